#!/usr/bin/env python3
"""Run a command once enough of the machine's memory is free for it.

make signoff builds and judges several levels side by side. A detailed
route or an eco stage peaks at 17 to 20 GB and a judge at about 13 GB, on a
machine of 47 GB, so make's job slots alone cannot keep them apart. Each
heavy step is started through this script with its weight in GB. A shared
ledger (one line per running step: process id, weight, label) is read and
written under a file lock. A step starts when the weights in the ledger and
its own fit under the cap, or when the ledger is empty; it waits otherwise.
Lines of processes that no longer exist are dropped, so a killed run
leaves no weight behind. Every start and end is written, with the time, to
a log beside the ledger, which gives the schedule of the run.

  slot.py [--ledger DIR] [--cap GB] --weight GB [--label NAME] -- command ...

The exit status is the command's. A weight above the cap, a missing
command or an unreadable ledger line is an error (status 2), never a run.
"""
import argparse
import fcntl
import os
import subprocess
import sys
import time

POLL_S = float(os.environ.get("SLOT_POLL_S", "15"))


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


def read_ledger(path):
    entries = []
    if not os.path.exists(path):
        return entries
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            entries.append((int(fields[0]), int(fields[1]), fields[2]))
    return entries


def write_ledger(path, entries):
    tmp = path + ".tmp"
    with open(tmp, "w") as f:
        for pid, weight, label in entries:
            f.write(f"{pid} {weight} {label}\n")
    os.replace(tmp, path)


def log(directory, text):
    stamp = time.strftime("%Y-%m-%d %H:%M:%S")
    with open(os.path.join(directory, "log"), "a") as f:
        f.write(f"{stamp} {text}\n")


class Ledger:
    def __init__(self, directory):
        self.directory = directory
        self.path = os.path.join(directory, "ledger")
        os.makedirs(directory, exist_ok=True)
        self.lock = open(os.path.join(directory, "lock"), "a")

    def __enter__(self):
        fcntl.flock(self.lock, fcntl.LOCK_EX)
        entries = read_ledger(self.path)
        self.entries = [e for e in entries if alive(e[0])]
        return self

    def __exit__(self, *exc):
        write_ledger(self.path, self.entries)
        fcntl.flock(self.lock, fcntl.LOCK_UN)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--ledger", default="build/slots")
    parser.add_argument("--cap", type=int, default=int(os.environ.get("SLOT_CAP_GB", "46")))
    parser.add_argument("--weight", type=int, required=True)
    parser.add_argument("--label", default="step")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("slot: no command given", file=sys.stderr)
        return 2
    if args.weight < 0 or args.weight > args.cap:
        print(f"slot: weight {args.weight} GB is outside 0 to {args.cap} GB", file=sys.stderr)
        return 2
    label = args.label.replace(" ", "_")
    me = os.getpid()
    waited = False
    try:
        while True:
            with Ledger(args.ledger) as ledger:
                used = sum(e[1] for e in ledger.entries)
                if not ledger.entries or used + args.weight <= args.cap:
                    ledger.entries.append((me, args.weight, label))
                    log(args.ledger, f"start {label} {args.weight} GB, {used + args.weight} of {args.cap} GB taken")
                    break
                if not waited:
                    running = ", ".join(e[2] for e in ledger.entries)
                    print(f"slot: {label} ({args.weight} GB) waits; {used} of {args.cap} GB taken by {running}",
                          flush=True)
                    log(args.ledger, f"wait  {label} {args.weight} GB, {used} of {args.cap} GB taken")
                    waited = True
            time.sleep(POLL_S)
    except ValueError as error:
        print(f"slot: {error}", file=sys.stderr)
        return 2
    status = 1
    try:
        status = subprocess.call(command, close_fds=False)
    finally:
        with Ledger(args.ledger) as ledger:
            ledger.entries = [e for e in ledger.entries if e[0] != me]
            log(args.ledger, f"end   {label} status {status}")
    return status


if __name__ == "__main__":
    sys.exit(main())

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
  slot.py --self-test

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


def self_test():
    """Cases with known outcomes on a ledger of its own; the script is run as a
    command, as make runs it."""
    import tempfile
    env = dict(os.environ, SLOT_POLL_S="0.2")
    me = [sys.executable, os.path.abspath(__file__)]
    failures = []

    def expect(name, ok):
        print(f"{'PASS' if ok else 'FAIL'}  {name}")
        if not ok:
            failures.append(name)

    with tempfile.TemporaryDirectory() as tmp:
        ledger = os.path.join(tmp, "slots")
        def run(*a):
            try:
                return subprocess.call(me + ["--ledger", ledger, "--cap", "10"] + list(a), env=env, timeout=20,
                                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
            except subprocess.TimeoutExpired:
                return "time-out"
        expect("a weight above the cap is an error", run("--weight", "11", "--", "true") == 2)
        expect("no command is an error", run("--weight", "1") == 2)
        expect("the command's status is passed on", run("--weight", "1", "--", "sh", "-c", "exit 3") == 3)

        def pair(first, second, label):
            marks = os.path.join(tmp, label)
            step = "echo start $0 >> {m}; sleep 1; echo end $0 >> {m}".format(m=marks)
            a = subprocess.Popen(me + ["--ledger", ledger, "--cap", "10", "--weight", first, "--label", "a",
                                       "--", "sh", "-c", step, "a"], env=env)
            time.sleep(0.4)
            b = subprocess.Popen(me + ["--ledger", ledger, "--cap", "10", "--weight", second, "--label", "b",
                                       "--", "sh", "-c", step, "b"], env=env)
            try:
                a.wait(timeout=20), b.wait(timeout=20)
            except subprocess.TimeoutExpired:
                a.kill(), b.kill()
                return ["time-out"]
            return open(marks).read().split("\n")[:4]

        expect("two steps above the cap run one after the other",
               pair("6", "6", "serial") == ["start a", "end a", "start b", "end b"])
        expect("two steps within the cap run side by side",
               pair("6", "4", "parallel") == ["start a", "start b", "end a", "end b"])
        dead = subprocess.Popen(["true"])
        dead.wait()
        with open(os.path.join(ledger, "ledger"), "w") as f:
            f.write(f"{dead.pid} 10 gone\n")
        expect("the weight of an ended process is dropped", run("--weight", "10", "--", "true") == 0)
        with open(os.path.join(ledger, "ledger"), "w") as f:
            f.write("not a ledger line\n")
        expect("an unreadable ledger line is an error", run("--weight", "1", "--", "true") == 2)
    print(f"SELFTEST {'PASS' if not failures else 'FAIL'}: {7 - len(failures)} of 7 cases")
    return 1 if failures else 0


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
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

#!/usr/bin/env python3
# ==========================================================================
# check_views_signoff.py  -  views against the files sign-off judged
# ==========================================================================

import argparse
import hashlib
import json
import os
import shutil
import sys
import tempfile


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path, checks):
    with open(path) as handle:
        report = json.load(handle)
    for key in ("verdict", "checks", "inputs"):
        if key not in report:
            raise CheckError(f"{path} has no '{key}'")
    ran = []
    for name in checks:
        if name not in report["checks"] or "status" not in report["checks"][name]:
            raise CheckError(f"{path}: the check '{name}' did not run")
        ran.append(f"{name} {report['checks'][name]['status']}")
    return report, ran


def compare(report, views):
    found = []
    for view, judged in views:
        if judged not in report["inputs"]:
            raise CheckError(f"sign-off did not judge {judged}")
        digest = sha256(view)
        if digest != report["inputs"][judged]:
            raise CheckError(f"{view} (sha256 {digest[:16]}) is not the {judged} that sign-off judged "
                             f"(sha256 {report['inputs'][judged][:16]})")
        found.append(f"{view} (sha256 {digest[:16]})")
    return found


# One byte of the first view changed must fail
def self_test(report, views):
    view, judged = views[0]
    with tempfile.TemporaryDirectory() as work:
        changed = os.path.join(work, os.path.basename(view))
        shutil.copyfile(view, changed)
        with open(changed, "r+b") as handle:
            handle.seek(os.path.getsize(changed) // 2)
            byte = handle.read(1)
            handle.seek(-1, os.SEEK_CUR)
            handle.write(bytes([byte[0] ^ 0x01]))
        try:
            compare(report, [(changed, judged)])
        except CheckError as error:
            return f"one byte of {view} changed, caught ({error})"
    raise CheckError(f"self-test: one byte of {view} changed and not caught")


def main():
    parser = argparse.ArgumentParser(description="hold views to the inputs of a sign-off report")
    parser.add_argument("report", help="report.json of the signoff command")
    parser.add_argument("--view", nargs=2, action="append", required=True, metavar=("VIEW", "JUDGED"),
                        help="a view and the path under which sign-off recorded its source")
    parser.add_argument("--checks", nargs="*", default=["drc", "lvs"],
                        help="sign-off checks that must have run on these files")
    parser.add_argument("--self-test", action="store_true", help="expect a failure on a changed byte")
    arguments = parser.parse_args()

    try:
        report, ran = read_report(arguments.report, arguments.checks)
        if arguments.self_test:
            print(f"PASS: check_views_signoff self-test: {self_test(report, arguments.view)}")
            return
        found = compare(report, arguments.view)
    except (CheckError, OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"FAIL: check_views_signoff: {error}")
        sys.exit(1)
    print(f"PASS: {', '.join(found)} as judged in {arguments.report} "
          f"(verdict {report['verdict']}, {', '.join(ran)})")


if __name__ == "__main__":
    main()

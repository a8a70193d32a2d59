#!/usr/bin/env python3
################################################################################
# check_reset_x.py : verdicts of the reset X runs
################################################################################

import argparse
import re
import sys

VERDICT = re.compile(r"^(PASS|FAIL) reset x (\S+): (.*)$")
UNKNOWN = re.compile(r"^reset x: (\S+) unknown at")
ERROR = re.compile(r"^(ERROR|FATAL|\S+:\d+: error)", re.I)


# A run passes only on a PASS verdict with no error from the simulator
def judge(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return False, f"no log ({error.strerror})"
    verdicts = [VERDICT.match(line) for line in lines if VERDICT.match(line)]
    errors = [line for line in lines if ERROR.match(line)]
    unknown = [UNKNOWN.match(line).group(1) for line in lines if UNKNOWN.match(line)]
    if errors:
        return False, f"simulator error: {errors[0][:160]}"
    if not verdicts:
        return False, "no verdict in the log"
    last = verdicts[-1]
    detail = last.group(3)
    if unknown:
        detail += f" ({', '.join(unknown[:8])})"
    return last.group(1) == "PASS", detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="NAME=LOG")
    args = parser.parse_args()

    failed = []
    for item in args.run:
        name, _, path = item.partition("=")
        passed, detail = judge(path)
        print(f"{'pass' if passed else 'fail'}  {name:28s} {detail}")
        if not passed:
            failed.append(name)

    if failed:
        print(f"FAIL reset x: {len(failed)} of {len(args.run)} runs fail ({', '.join(failed)})")
        return 1
    print(f"PASS reset x: {len(args.run)} runs, every output known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())

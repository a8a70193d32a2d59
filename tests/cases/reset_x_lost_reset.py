#!/usr/bin/env python3
################################################################################
# reset_x_lost_reset.py : output queue with its fill count left unreset
################################################################################

"""The reset X check must fail on this case. It copies the output queue and
drops the reset of its fill count, so the count, and with it result_valid and
status_valid, stay unknown from an unknown start."""

import re
import sys

RESET_LINE = re.compile(r"^\s*stored\s*<=\s*'0;\s*$")


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if not RESET_LINE.match(line)]
    if len(kept) != len(lines) - 1:
        sys.exit(f"lost reset: {len(lines) - len(kept)} reset lines of the fill count in {source}, 1 expected")
    with open(target, "w") as handle:
        handle.writelines(kept)
    print(f"lost reset: {target} is {source} without the reset of its fill count")


if __name__ == "__main__":
    main()

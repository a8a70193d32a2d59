#!/usr/bin/env python3
################################################################################
# frozen_except.py : frozen-check exceptions from the late change's removals
################################################################################
"""Rewrites the except list of a sign-off configuration's [frozen] table with
the cells that the late change's netlist patch removed, after its fixed
patterns. Usage: frozen_except.py CONFIG CELLS_REMOVED PATTERN..."""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: frozen_except.py CONFIG CELLS_REMOVED PATTERN...")
    config, removed_file, patterns = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(removed_file) as handle:
        removed = [line.strip() for line in handle if line.strip()]
    if not removed:
        sys.exit(f"frozen_except: {removed_file} lists no cell")
    for name in removed:
        if not re.fullmatch(r"[A-Za-z0-9_\\\[\].$]+", name):
            sys.exit(f"frozen_except: unparsed cell name {name!r} in {removed_file}")

    names = [f'"{name}"' for name in patterns + removed]
    lines = []
    for start in range(0, len(names), 8):
        lines.append(", ".join(names[start:start + 8]))
    block = "except = [" + ",\n          ".join(lines) + "]\n"

    with open(config) as handle:
        text = handle.read()
    text, count = re.subn(r"except = \[.*?\]\n(?=reason = )", lambda match: block, text, flags=re.S)
    if count != 1:
        sys.exit(f"frozen_except: {config} has no except list ahead of a reason")
    text, count = re.subn(r"removes \d+ gates", f"removes {len(removed)} gates", text)
    if count != 1:
        sys.exit(f"frozen_except: {config} has no reason that counts the removed gates")
    with open(config, "w") as handle:
        handle.write(text)
    print(f"frozen_except: {len(patterns)} patterns and {len(removed)} removed cells in {config}")


if __name__ == "__main__":
    main()

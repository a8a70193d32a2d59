#!/usr/bin/env python3
################################################################################
# scan_cut_chain.py : scan netlist with one chain cut
################################################################################

"""The scan shift check must fail on this case. It copies a scan-stitched
netlist and ties low the scan input of the scan flop named first in the file
after the middle of all scan flops, so the chain through it breaks there."""

import re
import sys

SCAN_INPUT = re.compile(r"^(\s*\.SI\()([^)]*)(\)[,)]?.*)$")


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.readlines()
    flops = [number for number, line in enumerate(lines) if re.match(r"^\s*SDFH\w+\s", line)]
    if not flops:
        sys.exit(f"scan cut: no scan flop in {source}")
    start = flops[len(flops) // 2]
    for number in range(start, len(lines)):
        match = SCAN_INPUT.match(lines[number])
        if match:
            lines[number] = f"{match.group(1)}1'b0{match.group(3)}\n"
            print(f"scan cut: {lines[start].split()[1]} takes 0 for {match.group(2)} at its scan input")
            break
        if number > start and lines[number].rstrip().endswith(";"):
            sys.exit(f"scan cut: {lines[start].split()[1]} has no scan input")
    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()

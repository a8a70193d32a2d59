#!/usr/bin/env python3
################################################################################
# check_slvt.py : SLVT share of the cells at each level
################################################################################

import argparse
import re
import sys

LIMIT_PCT = 35.0
CELL     = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
MACRO    = re.compile(r"^fakeram")

# Tap, filler and decap cells hold no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class DefError(Exception):
    pass


def components(path):
    with open(path) as handle:
        text = re.sub(r"(^|\s)#[^\n]*", r"\1", handle.read())
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if section is None:
        raise DefError(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"{path}: component '{' '.join(words[:4])}' is not parsed")
        masters.append(words[2])
    if len(masters) != declared:
        raise DefError(f"{path}: {len(masters)} components read, {declared} declared")
    return masters


def count(path, levels):
    figures = {"cells": 0, "slvt": 0, "physical": 0, "macros": 0, "instances": {}}
    for master in components(path):
        if PHYSICAL.match(master):
            figures["physical"] += 1
        elif CELL.match(master):
            figures["cells"] += 1
            figures["slvt"] += master.endswith("_SL")
        elif master in levels:
            figures["instances"][master] = figures["instances"].get(master, 0) + 1
        elif MACRO.match(master):
            figures["macros"] += 1
        else:
            raise DefError(f"{path}: master {master} is neither a cell, a macro nor a level")
    return figures


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                        help="a level and its placed DEF, partitions first")
    args = parser.parse_args()

    try:
        paths = dict(item.split("=", 1) for item in args.level)
        figures = {name: count(path, paths) for name, path in paths.items()}
    except (OSError, ValueError, DefError) as error:
        print(f"FAIL slvt: could not count: {error}")
        return 1

    # Whole chip, with each partition counted once for each of its instances
    def totals(name):
        cells, slvt = figures[name]["cells"], figures[name]["slvt"]
        for child, instances in figures[name]["instances"].items():
            child_cells, child_slvt = totals(child)
            cells += instances * child_cells
            slvt += instances * child_slvt
        return cells, slvt

    failures = []
    rows = []
    print(f"{'level':30s} {'cells':>8s} {'slvt':>8s} {'share':>7s}")
    for name in paths:
        level = figures[name]
        if level["cells"] == 0:
            failures.append(f"{name} has no cells")
        rows.append((name, level["cells"], level["slvt"]))
    tops = [name for name in paths if not any(name in figures[other]["instances"] for other in paths)]
    if len(tops) != 1:
        failures.append(f"{len(tops)} top levels among {', '.join(paths)}")
    elif len(paths) > 1:
        cells, slvt = totals(tops[0])
        below = ", ".join(f"{count} x {child}" for child, count in figures[tops[0]]["instances"].items())
        rows.append((f"all ({below} + top)", cells, slvt))

    summary = []
    for name, cells, slvt in rows:
        percent = share(slvt, cells)
        print(f"{name:30s} {cells:8d} {slvt:8d} {percent:6.1f}%")
        summary.append(f"{name.split(' ')[0]} {percent:.1f}%")
        if percent > LIMIT_PCT:
            failures.append(f"{name}: {percent:.1f}% SLVT cells, above {LIMIT_PCT:.0f}%")
    for name in paths:
        level = figures[name]
        print(f"{name}: {level['physical']} tap, filler and decap cells and {level['macros']} macros left out")

    for failure in failures:
        print(f"fail: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} slvt: {', '.join(summary)} (limit {LIMIT_PCT:.0f}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

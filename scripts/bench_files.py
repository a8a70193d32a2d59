#!/usr/bin/env python3
################################################################################
# bench_files.py : testbench files, top and runs of a design description
################################################################################
import glob
import json
import sys


def expand(patterns):
    paths = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"bench_files: {pattern} matches no file")
        paths.extend(matches)
    return paths


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("files", "top", "plusargs"):
        sys.exit("usage: bench_files.py DESIGN.json files|top|plusargs")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    bench = design["bench"]
    if sys.argv[2] == "top":
        print(bench["top"])
    elif sys.argv[2] == "plusargs":
        if not bench.get("plusargs"):
            sys.exit("bench_files: the design lists no runs")
        print("\n".join(bench["plusargs"]))
    else:
        files = expand(design["files"]) + expand(["tb/models/*.v"]) + expand(bench["files"])
        print("\n".join(files))


if __name__ == "__main__":
    main()

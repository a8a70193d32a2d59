#!/usr/bin/env python3
################################################################################
# cell_models.py : LVT and SLVT simulation models from the kit's
################################################################################

import argparse
import pathlib
import re
import sys

SOURCES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\b", re.M)
PRIMITIVE = re.compile(r"`ifdef\s+_udp_def_\w+_.*?`endif", re.S)
CELL = re.compile(r"(`timescale[^\n]*\n)?`celldefine.*?`endcelldefine", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    primitives = {}
    cells = []
    for name in SOURCES:
        text = (kit / name).read_text()
        for block in PRIMITIVE.findall(text):
            primitives.setdefault(block.split()[1], block)
        blocks = [match.group(0) for match in CELL.finditer(text)]
        if not blocks or len(MODULE.findall(text)) != len(blocks):
            sys.exit(f"cell models: {name}: {len(blocks)} cells for {len(MODULE.findall(text))} modules")
        cells.extend(blocks)

    # The kit models its RVT cells only. LVT (_L) and SLVT (_SL) cells have the
    # same function, so each model is written again under both names, into the
    # build folder.
    lines = ["`timescale 1ns/10ps"]
    lines.extend(primitives.values())
    count = 0
    for suffix in ("L", "SL"):
        for block in cells:
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", block))
            count += 1
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"cell models: {count} cells, {len(primitives)} primitives in {args.out}")


if __name__ == "__main__":
    main()

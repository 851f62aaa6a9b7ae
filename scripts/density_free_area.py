#!/usr/bin/env python3
# ==============================================================================
# density_free_area.py
# Area left for metal fill inside the block's outline
# ==============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db

CELL_BOUNDARY = (189, 4)

# Clearance to drawn metal and smallest fill square, as in the kit's filler
# (Metal1 to Metal5 squares of 1 um kept 0.42 um off, TopMetal squares of
# 5 um kept 3 um off).
METALS = [
    ("Metal1",    8,   0.42, 1.0),
    ("Metal2",    10,  0.42, 1.0),
    ("Metal3",    30,  0.42, 1.0),
    ("Metal4",    50,  0.42, 1.0),
    ("Metal5",    67,  0.42, 1.0),
    ("TopMetal1", 126, 3.0,  5.0),
    ("TopMetal2", 134, 3.0,  5.0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"density_free_area: {args.gds} has no cell {args.top}")
    boundary = layout.find_layer(*CELL_BOUNDARY)
    if boundary is None:
        raise SystemExit("density_free_area: no placement boundaries to give the outline")
    outline = db.Region(db.Region(top.begin_shapes_rec(boundary)).bbox())
    outline_area = outline.area()
    if outline_area == 0:
        raise SystemExit("density_free_area: the outline is empty")

    def units(microns):
        return int(round(microns / layout.dbu))

    lines = [
        f"Free area of {args.top} ({args.gds})",
        f"outline  {outline.bbox().to_dtype(layout.dbu)}, {outline_area * layout.dbu ** 2:.2f} um2",
        "",
        f"{'layer':<10} {'drawn':>8} {'keep-out um':>12} {'free':>8} {'square um':>10} {'fits a square':>14}",
    ]
    for name, number, clearance, square in METALS:
        index = layout.find_layer(number, 0)
        drawn = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        drawn.merge()
        free = outline - drawn.sized(units(clearance))
        fits = free.sized(-units(square / 2)).sized(units(square / 2))
        lines.append(f"{name:<10} {(drawn & outline).area() / outline_area:>8.2%} {clearance:>12.2f}"
                     f" {free.area() / outline_area:>8.2%} {square:>10.1f} {fits.area() / outline_area:>14.2%}")

    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# write_cases.py
# Striped GDS cases for the density check
# ==============================================================================

import argparse
from pathlib import Path

import klayout.db as db

SIDE = 1000.0
PITCH = 10.0

# layer, datatype, stripe width in um (density = width / pitch)
LAYERS = {
    "Activ":     (1, 0, 4.0),
    "GatPoly":   (5, 0, 4.0),
    "Metal1":    (8, 0, 4.0),
    "Metal2":    (10, 0, 4.0),
    "Metal3":    (30, 0, 4.0),
    "Metal4":    (50, 0, 4.0),
    "Metal5":    (67, 0, 4.0),
    "TopMetal1": (126, 0, 4.0),
    "TopMetal2": (134, 0, 4.0),
}

# Metal3 far below its minimum and Metal4 above its maximum. The 8 um
# stripes stay under the 35 um plate size, so no slit rule is touched.
SPARSE = {"Metal3": 1.0, "Metal4": 8.0}

PR_BOUNDARY = (189, 0)


def write_case(path, cell_name, widths):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(cell_name)
    for name, (layer, datatype, width) in LAYERS.items():
        width = widths.get(name, width)
        shapes = cell.shapes(layout.layer(layer, datatype))
        for index in range(int(SIDE / PITCH)):
            left = index * PITCH + (PITCH - width) / 2
            shapes.insert(db.DBox(left, 0.0, left + width, SIDE))
    cell.shapes(layout.layer(*PR_BOUNDARY)).insert(db.DBox(0.0, 0.0, SIDE, SIDE))
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the GDS files")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_case(out / "density_good.gds", "density_good", {})
    write_case(out / "density_bad.gds", "density_bad", SPARSE)


if __name__ == "__main__":
    main()

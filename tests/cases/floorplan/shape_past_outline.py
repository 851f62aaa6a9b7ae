#!/usr/bin/env python3
# ==============================================================================
# shape_past_outline.py
# Bad input of the layer check: a GDS with NWell past its outline
# ==============================================================================

import argparse

import klayout.db

NWELL = (31, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    args = parser.parse_args()

    layout = klayout.db.Layout()
    layout.read(args.gds_in)
    top = layout.top_cells()[0]
    box = top.dbbox()

    # A row end's well, 0.24 um past the west edge, as release 1.2 drew it
    layer = layout.layer(*NWELL)
    top.shapes(layer).insert(klayout.db.DBox(box.left - 0.24, box.bottom + 60.0, box.left + 2.0, box.bottom + 63.78))
    layout.write(args.gds_out)


if __name__ == "__main__":
    main()

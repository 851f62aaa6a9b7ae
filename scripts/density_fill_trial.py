#!/usr/bin/env python3
# ==============================================================================
# density_fill_trial.py
# Trial fill of a block copy with the kit's filler
# ==============================================================================

import argparse
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

EDGE_SEAL = (39, 0)
CELL_BOUNDARY = (189, 4)
FRAME_WIDTH = 10.0


def outline_of(layout, top):
    """Bounding box of the placement boundaries, which is the block's outline."""
    index = layout.find_layer(*CELL_BOUNDARY)
    if index is None:
        raise SystemExit(f"density_fill_trial: no {CELL_BOUNDARY[0]}/{CELL_BOUNDARY[1]} shapes to give the outline")
    box = db.Region(top.begin_shapes_rec(index)).bbox()
    if box.empty():
        raise SystemExit("density_fill_trial: the outline is empty")
    return box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--filler", required=True, help="the kit's filler.py")
    parser.add_argument("--work", required=True, help="folder for the framed and filled copies")
    parser.add_argument("--out", required=True, help="filled copy without the frame")
    parser.add_argument("--no-activ", action="store_true")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Frame on the seal ring layer
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"density_fill_trial: {args.gds} has no cell {args.top}")
    outline = outline_of(layout, top)
    frame = db.Region(outline.enlarged(int(FRAME_WIDTH / layout.dbu))) - db.Region(outline)
    top.shapes(layout.layer(*EDGE_SEAL)).insert(frame)
    framed = work / "framed.gds"
    layout.write(str(framed))

    # The kit's filler fills the hole of the seal ring only, so the frame
    # keeps the fill inside the outline. It reads the kit from PDK_ROOT/PDK.
    filled = work / "filled_framed.gds"
    environment = dict(os.environ, PDK="ihp-sg13g2",
                       KLAYOUT_PATH=str(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout"))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", args.filler, "-rd", f"output_file={filled}"]
    if args.no_activ:
        command += ["-rd", "no_activ"]
    command.append(str(framed))
    with open(work / "filler.log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not filled.is_file():
        raise SystemExit(f"density_fill_trial: the filler ended with status {status}, see {work / 'filler.log'}")

    # Frame removed again
    layout = db.Layout()
    layout.read(str(filled))
    top = layout.cell(args.top)
    index = layout.find_layer(*EDGE_SEAL)
    if index is not None:
        top.shapes(index).clear()
    layout.write(args.out)
    print(f"density_fill_trial: {args.out} filled inside {outline.to_dtype(layout.dbu)}")


if __name__ == "__main__":
    sys.exit(main())

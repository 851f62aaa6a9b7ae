#!/usr/bin/env python3
# ==============================================================================
# fill_clock_arrivals.py
# Clock arrival moves and timing bounds of the filled block
# ==============================================================================

import argparse
import sys
from pathlib import Path

MODES = ["func", "shift", "mbist"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
FIGURES = ["setup_wns_ns", "hold_wns_ns", "insertion_max_ns", "skew_ns", "advance_min_ns", "advance_max_ns"]


def fail(message):
    raise SystemExit(f"fill_clock_arrivals: {message}")


def read_arrivals(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number} is not pin, early, late")
        try:
            table[fields[0]] = (float(fields[1]), float(fields[2]))
        except ValueError:
            fail(f"{path}:{number} holds no number")
    return table


def read_figures(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "fault":
            fail(f"{path} records a fault: {' '.join(fields[1:])}")
        if fields[0] in FIGURES:
            figures[fields[0]] = float(fields[1])
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--with", dest="filled", required=True, help="flat timing folder with grounded fill")
    parser.add_argument("--without", required=True, help="flat timing folder without fill")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    arrivals = ["Clock arrivals with grounded fill less without, at every clock pin, early and late",
                "",
                f"{'mode':<6} {'corner':<16} {'pins':>6} {'largest ps':>11}  pin"]
    bounds = ["Bounds: setup with fill and hold without, each less the largest move",
              "",
              f"{'mode':<6} {'corner':<16} {'setup fill':>11} {'hold plain':>11} {'move':>7} "
              f"{'setup bound':>12} {'hold bound':>11}"]
    clocks = ["Clock figures without and with fill, ns",
              "",
              f"{'mode':<6} {'corner':<16} {'insertion':>17} {'skew':>15} {'SRAM advance':>27}"]
    missed = []
    overall = 0.0
    for mode in MODES:
        for corner in CORNERS:
            filled = read_arrivals(Path(args.filled) / mode / corner / "arrivals.tsv")
            plain = read_arrivals(Path(args.without) / mode / corner / "arrivals.tsv")
            if set(filled) != set(plain):
                fail(f"{mode} {corner}: the two runs time different clock pins")
            moves = []
            for pin in filled:
                for side in (0, 1):
                    moves.append((abs(filled[pin][side] - plain[pin][side]) * 1000.0, pin))
            largest = max(moves)
            overall = max(overall, largest[0])
            arrivals.append(f"{mode:<6} {corner:<16} {len(filled):>6} {largest[0]:>11.2f}  {largest[1]}")

            with_fill = read_figures(Path(args.filled) / mode / corner / "figures.tsv")
            without = read_figures(Path(args.without) / mode / corner / "figures.tsv")
            move = largest[0] / 1000.0
            setup = with_fill["setup_wns_ns"] - move
            hold = without["hold_wns_ns"] - move
            bounds.append(f"{mode:<6} {corner:<16} {with_fill['setup_wns_ns']:>11.3f} {without['hold_wns_ns']:>11.3f} "
                          f"{move:>7.3f} {setup:>12.3f} {hold:>11.3f}")
            for name, value in (("setup", setup), ("hold", hold)):
                if value < 0:
                    missed.append(f"{mode} {corner} {name} bound {value:.3f} ns")
            clocks.append(f"{mode:<6} {corner:<16} {without['insertion_max_ns']:>8.3f} {with_fill['insertion_max_ns']:>8.3f} "
                          f"{without['skew_ns']:>7.3f} {with_fill['skew_ns']:>7.3f} "
                          f"{without['advance_min_ns']:>6.3f} {without['advance_max_ns']:>6.3f} "
                          f"{with_fill['advance_min_ns']:>6.3f} {with_fill['advance_max_ns']:>6.3f}")

    lines = arrivals + ["", f"largest move {overall:.2f} ps", ""] + bounds + [""] + clocks + [""]
    for miss in missed:
        lines.append(f"MISS {miss}")
    verdict = "FAIL" if missed else "PASS"
    lines.append(f"RESULT {verdict}: {len(missed)} bounds below zero, largest clock move {overall:.2f} ps")
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# fill_clock_arrivals.py
# Clock arrival moves and per-path timing bounds with fill
# ==============================================================================

import argparse
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
SLOW = "slow_1p08V_125C"
CLOCK_FIGURES = ["insertion_max_ns", "skew_ns", "advance_min_ns", "advance_max_ns"]


def fail(message):
    raise SystemExit(f"fill_clock_arrivals: {message}")


def rows(path, columns):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) not in columns:
            fail(f"{path}:{number} has {len(fields)} fields")
        yield number, fields


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line} holds no number: {text}")


def read_clock_pins(path):
    """Early and late arrival at every clock sink, and each clock's reference pin."""
    sinks = {}
    references = {}
    for line, fields in rows(path, (3, 4)):
        arrival = (number(path, line, fields[1]), number(path, line, fields[2]))
        if fields[0].startswith("reference:"):
            references[fields[0]] = arrival
        else:
            sinks[fields[0]] = arrival
    if not sinks:
        fail(f"{path} lists no clock sink")
    return sinks, references


def read_paths(path, check):
    paths = []
    for line, fields in rows(path, (6,)):
        if fields[0] == check:
            paths.append((number(path, line, fields[1]), fields[2], fields[3], fields[4], fields[5]))
    return paths


def read_figures(path, wanted):
    figures = {}
    for _, fields in rows(path, range(2, 10)):
        if fields[0] == "fault":
            fail(f"{path} records a fault: {' '.join(fields[1:])}")
        figures[fields[0]] = fields[1]
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return {name: float(figures[name]) for name in wanted}


def arrival(run, pin, side):
    """Arrival of one side (0 early, 1 late) at a sink or a reference."""
    sinks, references = run
    table = references if pin.startswith("reference:") else sinks
    if pin not in table:
        fail(f"no arrival for {pin} in one of the runs")
    return table[pin][side]


def move(later, earlier, pins, side):
    """Largest amount by which the later run's arrival exceeds the earlier's."""
    if pins == "-":
        return 0.0
    return max(0.0, max(arrival(later, pin, side) - arrival(earlier, pin, side) for pin in pins.split(",")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--with", dest="filled", required=True, help="timing folder with grounded fill")
    parser.add_argument("--without", required=True, help="timing folder without fill")
    parser.add_argument("--report", required=True)
    parser.add_argument("--level", default="evp_top, flat")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--window", type=float, required=True, help="ns of the path tables beside each run")
    parser.add_argument("--setup-cost", type=float, default=0.030,
                        help="largest setup bound under the slack without fill at the slow corner, ns")
    parser.add_argument("--clock-figures", action="store_true", help="report insertion, skew and SRAM advance")
    args = parser.parse_args()

    moves = [f"Clock arrival moves, grounded fill less none, at every clock sink, early and late ({args.level})",
             "",
             f"{'mode':<6} {'corner':<16} {'sinks':>6} {'largest ps':>11}  pin"]
    setups = ["Setup with grounded fill: each path within the window, less the moves at its own launch and capture",
              "",
              f"{'mode':<6} {'corner':<16} {'no fill':>8} {'fill':>8} {'bound':>8} {'cost':>7} "
              f"{'paths':>6} {'block move':>11} {'fill-move':>10}  bounding path"]
    holds = ["Hold without fill: each path within the window, less the moves at its own launch and capture",
             "",
             f"{'mode':<6} {'corner':<16} {'no fill':>8} {'bound':>8} {'paths':>6} {'block move':>11} "
             f"{'plain-move':>11}  bounding path"]
    clocks = ["Clock figures without and with fill, ns",
              "",
              f"{'mode':<6} {'corner':<16} {'insertion':>17} {'skew':>15} {'SRAM advance':>27}"]
    missed = []
    overall = (0.0, "")
    for mode in args.modes:
        for corner in CORNERS:
            filled_folder = Path(args.filled) / mode / corner
            plain_folder = Path(args.without) / mode / corner
            filled = read_clock_pins(filled_folder / "clock_pins.tsv")
            plain = read_clock_pins(plain_folder / "clock_pins.tsv")
            if set(filled[0]) != set(plain[0]) or set(filled[1]) != set(plain[1]):
                fail(f"{mode} {corner}: the two runs list different clock sinks")

            # Largest move of the block, at any sink and on either side
            largest = max((abs(filled[0][pin][side] - plain[0][pin][side]) * 1000.0, pin)
                          for pin in filled[0] for side in (0, 1))
            overall = max(overall, largest)
            moves.append(f"{mode:<6} {corner:<16} {len(filled[0]):>6} {largest[0]:>11.2f}  {largest[1]}")
            block = largest[0] / 1000.0
            if args.window < 2 * block:
                missed.append(f"{mode} {corner} path window {args.window:.3f} ns under twice the largest "
                              f"clock move {block:.3f} ns")

            wanted = ["setup_wns_ns", "hold_wns_ns"] + (CLOCK_FIGURES if args.clock_figures else [])
            with_fill = read_figures(filled_folder / "figures.tsv", wanted)
            without = read_figures(plain_folder / "figures.tsv", wanted)

            # Setup: the run with fill, capture no earlier than without fill,
            # launch no later than with it
            paths = read_paths(filled_folder / "paths.tsv", "setup")
            if not paths or abs(min(path[0] for path in paths) - with_fill["setup_wns_ns"]) > 0.0015:
                fail(f"{filled_folder}/paths.tsv does not hold the worst setup path")
            bound, worst = min((slack - move(filled, plain, capture, 0) - move(plain, filled, launch, 1),
                                f"{start} -> {end}") for slack, launch, capture, start, end in paths)
            cost = without["setup_wns_ns"] - bound
            setups.append(f"{mode:<6} {corner:<16} {without['setup_wns_ns']:>8.3f} {with_fill['setup_wns_ns']:>8.3f} "
                          f"{bound:>8.3f} {cost:>7.3f} {len(paths):>6} {block:>11.3f} "
                          f"{with_fill['setup_wns_ns'] - block:>10.3f}  {worst}")
            if bound < 0:
                missed.append(f"{mode} {corner} setup bound {bound:.3f} ns")
            if corner == SLOW and cost > args.setup_cost + 1e-9:
                missed.append(f"{mode} {corner} setup bound {bound:.3f} ns is {cost:.3f} ns under the slack "
                              f"without fill, over {args.setup_cost:.3f}")

            # Hold: the run without fill, capture no later than with fill,
            # launch no earlier than without it
            paths = read_paths(plain_folder / "paths.tsv", "hold")
            if not paths or abs(min(path[0] for path in paths) - without["hold_wns_ns"]) > 0.0015:
                fail(f"{plain_folder}/paths.tsv does not hold the worst hold path")
            bound, worst = min((slack - move(filled, plain, capture, 1) - move(plain, filled, launch, 0),
                                f"{start} -> {end}") for slack, launch, capture, start, end in paths)
            holds.append(f"{mode:<6} {corner:<16} {without['hold_wns_ns']:>8.3f} {bound:>8.3f} {len(paths):>6} "
                         f"{block:>11.3f} {without['hold_wns_ns'] - block:>11.3f}  {worst}")
            if bound < 0:
                missed.append(f"{mode} {corner} hold bound {bound:.3f} ns")

            if args.clock_figures:
                clocks.append(f"{mode:<6} {corner:<16} {without['insertion_max_ns']:>8.3f} "
                              f"{with_fill['insertion_max_ns']:>8.3f} {without['skew_ns']:>7.3f} "
                              f"{with_fill['skew_ns']:>7.3f} {without['advance_min_ns']:>6.3f} "
                              f"{without['advance_max_ns']:>6.3f} {with_fill['advance_min_ns']:>6.3f} "
                              f"{with_fill['advance_max_ns']:>6.3f}")

    lines = moves + ["", f"largest move {overall[0]:.2f} ps", ""] + setups + [""] + holds + [""]
    if args.clock_figures:
        lines += clocks + [""]
    for miss in missed:
        lines.append(f"MISS {miss}")
    verdict = "FAIL" if missed else "PASS"
    lines.append(f"RESULT {verdict}: {len(missed)} bounds missed, largest clock move {overall[0]:.2f} ps")
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())

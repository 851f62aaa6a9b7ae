#!/usr/bin/env python3
# ==============================================================================
# unit_counts.py
# Cells and registers per unit of a synthesized netlist
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

# Instance paths of each level's units, first match wins. Clock gates and
# synchronizers count with the unit that holds them.
UNITS = {
    "evp_lane": [
        (r"u_correlator\d+\.u_score\.", "evp_score"),
        (r"u_correlator\d+\.", "evp_correlator"),
        (r"u_sram\d+\.", "evp_sram_512x64"),
        (r"u_patch_buffer\.", "evp_patch_buffer"),
        (r"u_sequencer\.", "evp_sequencer"),
        (r"u_argmin\.", "evp_argmin"),
        (r"u_interpolator\.", "evp_interpolator"),
    ],
    "evp_top": [
        (r"u_event_buffer\.g_half\[\d+\]\.u_sram\.", "evp_sram_256x32_2p"),
        (r"u_event_buffer\.", "evp_event_buffer"),
        (r"u_input_stage\.", "evp_input_stage"),
        (r"u_preprocessor\.", "evp_preprocessor"),
        (r"u_dispatcher\.", "evp_dispatcher"),
        (r"u_tag_fifo\.", "evp_tag_fifo"),
        (r"u_collector\.", "evp_collector"),
        (r"u_reg_port\.", "evp_reg_port"),
        (r"u_template_bus\.", "evp_template_bus"),
        (r"u_mbist\.", "evp_mbist"),
        (r"u_(core|reg)_reset_sync\.", "evp_reset_sync"),
    ],
}

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
REGISTER = re.compile(r"^sg13g2_s?df")
FILLER = re.compile(r"^sg13g2_(fill|decap)_")


def count(netlist, level):
    patterns = [(re.compile(pattern), unit) for pattern, unit in UNITS[level]]
    cells = Counter()
    registers = Counter()
    macros = 0
    for master, name in INSTANCE.findall(open(netlist).read()):
        if master.startswith("RM_"):
            macros += 1
            continue
        name = name.lstrip("\\")
        unit = next((unit for pattern, unit in patterns if pattern.match(name)), f"{level}, no unit in name")
        cells[unit] += 1
        if REGISTER.match(master):
            registers[unit] += 1
    return cells, registers, macros


# Cells of each kind (master less its drive strength), filler left out, and
# the cells of the spare map apart
def kinds(netlist, spares=()):
    masters = Counter()
    spare_masters = Counter()
    for master, name in INSTANCE.findall(open(netlist).read()):
        if master.startswith("RM_") or FILLER.match(master):
            continue
        kind = re.sub(r"_\d+$", "", master)
        if name.lstrip("\\") in spares:
            spare_masters[kind] += 1
        else:
            masters[kind] += 1
    return masters, spare_masters


def read_spare_map(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise SystemExit(f"unit_counts: {path} is no spare cell map")
    return {line.split("\t")[0] for line in lines[1:] if line}


def report_placed(synthesized, placed, spares):
    before, _ = kinds(synthesized)
    after, spare_kinds = kinds(placed, spares)
    print(f"placed cells {sum(after.values())} of the function and {sum(spare_kinds.values())} spare, "
          f"synthesized {sum(before.values())}, change of the function by kind:")
    changes = {kind: after[kind] - before[kind] for kind in set(before) | set(after)}
    for kind, change in sorted(changes.items(), key=lambda item: (-abs(item[1]), item[0])):
        if change:
            print(f"  {kind:<24} {change:>+8}")
    if spares:
        print("spare cells by kind:")
        for kind, count in sorted(spare_kinds.items()):
            print(f"  {kind:<24} {count:>8}")
    if sum(spare_kinds.values()) != len(spares):
        print(f"unit_counts: {len(spares)} cells in the spare map, {sum(spare_kinds.values())} in {placed}",
              file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="cells and registers per unit")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--placed", help="final netlist, compared by cell kind")
    parser.add_argument("--spare-map", help="spare cells of the final netlist, counted apart")
    parser.add_argument("netlist")
    options = parser.parse_args()

    cells, registers, macros = count(options.netlist, options.level)
    if not cells:
        print(f"unit_counts: no cells read from {options.netlist}", file=sys.stderr)
        return 1
    units = [unit for _, unit in UNITS[options.level]]
    units = list(dict.fromkeys(units)) + [f"{options.level}, no unit in name"]
    print(f"{'unit':<28} {'cells':>8} {'registers':>10}")
    for unit in units:
        print(f"{unit:<28} {cells[unit]:>8} {registers[unit]:>10}")
    print(f"{'total':<28} {sum(cells.values()):>8} {sum(registers.values()):>10}")
    print(f"{'SRAM macros':<28} {macros:>8}")
    if options.placed:
        spares = read_spare_map(options.spare_map) if options.spare_map else set()
        return report_placed(options.netlist, options.placed, spares)
    return 0


sys.exit(main())

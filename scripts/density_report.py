#!/usr/bin/env python3
# ==============================================================================
# density_report.py
# Layer density report from the kit's density run
# ==============================================================================

import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
          "TopMetal1", "TopMetal2", "LBE"]

# ------------------------------------------------------------------------------
# Rules of the density deck
# ------------------------------------------------------------------------------

# rule, layer, kind, side, key of the rule value in the kit's JSON
RULES = [
    ("AFil.g",  "Activ",   "global", "min", "AFil_g"),
    ("AFil.g1", "Activ",   "global", "max", "AFil_g1"),
    ("AFil.g2", "Activ",   "window", "min", "AFil_g2"),
    ("AFil.g3", "Activ",   "window", "max", "AFil_g3"),
    ("GFil.g",  "GatPoly", "global", "min", "GFil_g"),
    ("M1.j",    "Metal1",  "global", "min", "M1_j"),
    ("M1.k",    "Metal1",  "global", "max", "M1_k"),
]
for number in range(2, 6):
    RULES += [
        (f"M{number}.j", f"Metal{number}", "global", "min", "Mn_j"),
        (f"M{number}.k", f"Metal{number}", "global", "max", "Mn_k"),
    ]
for number in range(1, 6):
    RULES += [
        (f"M{number}Fil.h", f"Metal{number}", "window", "min", "MFil_h"),
        (f"M{number}Fil.k", f"Metal{number}", "window", "max", "MFil_k"),
    ]
RULES += [
    ("TM1.c", "TopMetal1", "global", "min", "TM1_c"),
    ("TM1.d", "TopMetal1", "global", "max", "TM1_d"),
    ("TM2.c", "TopMetal2", "global", "min", "TM2_c"),
    ("TM2.d", "TopMetal2", "global", "max", "TM2_d"),
    ("LBE.i", "LBE",       "global", "max", "LBE_i"),
]
for short, layer in (("M1", "Metal1"), ("M2", "Metal2"), ("M3", "Metal3"), ("M4", "Metal4"),
                     ("M5", "Metal5"), ("TM1", "TopMetal1"), ("TM2", "TopMetal2")):
    RULES.append((f"Slt.i_{short}", layer, "slit", "min", "Slt_i"))

RULE_NAMES = [rule[0] for rule in RULES]

LOG_LINE = re.compile(r"Memory Usage \(\d+K\) : (.*)$")
AREA_LINE = re.compile(r"^(\w+)\s+Area\s+=\s*([\d.]+) µm²$")
DENSITY_LINE = re.compile(r"^(\w+)\s+Density % =\s*([\d.]+)%\s*(\[.*\])?$")
TOTAL_LINE = re.compile(r"^Total Area\s+=\s*([\d.]+) um\^2$")
RULE_LINE = re.compile(r"^Executing rule (\S+)$")
DONE_LINE = re.compile(r"^KLayout DRC run for density table completed in ([\d.]+) seconds$")
TEXT_VALUE = re.compile(r"^text: '(\w+)\s*: (.*)'$")
BOX_TEXT = re.compile(r"\(([-\d.]+),([-\d.]+)\) - \(([-\d.]+),([-\d.]+)\)")


class DensityError(Exception):
    pass


# ------------------------------------------------------------------------------
# Runner and deck logs
# ------------------------------------------------------------------------------

def only_file(folder, pattern, what):
    files = sorted(folder.glob(pattern))
    if len(files) != 1:
        raise DensityError(f"{folder} holds {len(files)} {what} files ({pattern}), expected one")
    return files[0]


def read_runner_log(path):
    text = path.read_text(errors="replace")
    json_match = re.search(r"Using DRC JSON file: (\S+)", text)
    if not json_match:
        raise DensityError(f"{path} does not name the rule value file")
    violated = re.search(r"Violated rules are : \{(.*)\}", text)
    passed = "KLayout DRC Check Passed" in text
    if violated:
        names = {name.strip().strip("'\"") for name in violated.group(1).split(",") if name.strip()}
        return Path(json_match.group(1)), names
    if passed:
        return Path(json_match.group(1)), set()
    raise DensityError(f"{path} ends with neither a pass nor a list of violated rules")


def read_deck_log(path):
    deck = {"layers": {}, "executed": [], "area": None, "source": None, "seconds": None,
            "outside": False}
    areas = {}
    for raw in path.read_text(errors="replace").splitlines():
        match = LOG_LINE.search(raw)
        if not match:
            continue
        line = match.group(1).strip()
        if RULE_LINE.match(line):
            deck["executed"].append(RULE_LINE.match(line).group(1))
        elif TOTAL_LINE.match(line):
            deck["area"] = float(TOTAL_LINE.match(line).group(1))
        elif AREA_LINE.match(line):
            name, value = AREA_LINE.match(line).groups()
            areas[name] = float(value)
        elif DENSITY_LINE.match(line):
            name, value, _ = DENSITY_LINE.match(line).groups()
            if name not in areas:
                raise DensityError(f"{path}: density of {name} without its area")
            deck["layers"][name] = (areas[name], float(value))
        elif DONE_LINE.match(line):
            deck["seconds"] = float(DONE_LINE.match(line).group(1))
        elif line.startswith("Using prBoundary"):
            deck["source"] = "prBoundary (189/0)"
        elif line.startswith("Using EdgeSeal.boundary"):
            deck["source"] = "seal ring boundary (39/4)"
        elif line.startswith("No prBoundary found"):
            deck["source"] = "layout extent (no prBoundary or seal boundary drawn)"
        elif line.startswith("Layout extent") and "Shapes exist outside boundary" in line:
            deck["outside"] = True

    if deck["seconds"] is None:
        raise DensityError(f"{path} has no completion line, the deck did not finish")
    if deck["area"] is None or deck["area"] <= 0:
        raise DensityError(f"{path} has no total area")
    if deck["source"] is None:
        raise DensityError(f"{path} does not say which boundary gave the area")
    missing = [name for name in LAYERS if name not in deck["layers"]]
    if missing:
        raise DensityError(f"{path} has no density line for {', '.join(missing)}")
    unknown = [name for name in deck["executed"] if name not in RULE_NAMES]
    if unknown:
        raise DensityError(f"{path} ran rules this report does not know: {', '.join(unknown)}")
    skipped = [name for name in RULE_NAMES if name not in deck["executed"]]
    if skipped:
        raise DensityError(f"{path} did not run {', '.join(skipped)}")
    return deck


# ------------------------------------------------------------------------------
# Marker database
# ------------------------------------------------------------------------------

def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise DensityError(f"{path} is not readable: {error}") from error
    items = root.find("items")
    if items is None:
        raise DensityError(f"{path} has no item list")

    markers = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'\"")
        if category not in RULE_NAMES:
            raise DensityError(f"{path}: marker of unknown rule '{category}'")
        fields = {}
        for value in item.iter("value"):
            match = TEXT_VALUE.match((value.text or "").strip())
            if match:
                fields[match.group(1)] = match.group(2).strip()
        markers.setdefault(category, []).append(fields)
    return markers


def ratio_of(rule, fields, path):
    try:
        return float(fields["ratio_percent"])
    except (KeyError, ValueError) as error:
        raise DensityError(f"{path}: a marker of {rule} carries no density value") from error


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

def judge(deck, markers, values, lyrdb):
    results = []
    for name, layer, kind, side, key in RULES:
        if key not in values:
            raise DensityError(f"the rule value file has no {key}")
        limit = float(values[key]) * 100.0
        found = markers.get(name, [])
        entry = {"rule": name, "layer": layer, "kind": kind, "side": side, "limit": limit,
                 "count": len(found), "worst": None, "where": ""}

        if kind == "global":
            density = deck["layers"][layer][1]
            expected = density < limit if side == "min" else density > limit
            # The log rounds to 0.01 %, so a value on the limit is left to the markers.
            if abs(density - limit) > 0.01 and expected != bool(found):
                raise DensityError(f"{name}: the log gives {layer} {density:.2f}% against "
                                   f"{side} {limit:.2f}% but the markers say otherwise")
            entry["worst"] = density
        elif kind == "window" and found:
            ratios = [(ratio_of(name, fields, lyrdb), fields.get("window_bbox_um", "")) for fields in found]
            worst = min(ratios) if side == "min" else max(ratios)
            entry["worst"] = worst[0]
            box = BOX_TEXT.search(worst[1])
            if box:
                entry["where"] = "({:.0f},{:.0f})-({:.0f},{:.0f})".format(*map(float, box.groups()))
        entry["fail"] = bool(found)
        results.append(entry)
    return results


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def percent(value):
    return "-" if value is None else f"{value:.2f}%"


def write_report(args, deck, values, results, json_path):
    by_rule = {entry["rule"]: entry for entry in results}
    lines = [
        f"Density of {args.level}",
        f"layout          {args.gds}",
        f"area            {deck['area']:.2f} um2 from the {deck['source']}",
        f"rule values     {json_path}",
        "windows         {0:.0f} x {0:.0f} um (Activ), {1:.0f} x {1:.0f} um (Metal1 to Metal5), "
        "half a window apart".format(float(values["AFil_g_w"]), float(values["MFil_h_w"])),
        f"deck time       {deck['seconds']:.0f} s",
    ]
    if deck["outside"]:
        lines.append("note            shapes lie outside the boundary that gave the area")

    lines += ["", f"{'layer':<10} {'area um2':>12} {'density':>8} {'min':>7} {'max':>7}"
                  f" {'windows below':>14} {'worst':>7} {'windows above':>14} {'worst':>7}"]
    for layer in LAYERS:
        area, density = deck["layers"][layer]
        rules = [entry for entry in results if entry["layer"] == layer]
        low = next((entry["limit"] for entry in rules if entry["kind"] == "global" and entry["side"] == "min"), None)
        high = next((entry["limit"] for entry in rules if entry["kind"] == "global" and entry["side"] == "max"), None)
        below = next((entry for entry in rules if entry["kind"] == "window" and entry["side"] == "min"), None)
        above = next((entry for entry in rules if entry["kind"] == "window" and entry["side"] == "max"), None)
        lines.append(
            f"{layer:<10} {area:>12.2f} {density:>7.2f}% {percent(low):>7} {percent(high):>7}"
            f" {'-' if below is None else below['count']:>14} {percent(below and below['worst']):>7}"
            f" {'-' if above is None else above['count']:>14} {percent(above and above['worst']):>7}")

    lines += ["", f"{'rule':<10} {'layer':<10} {'kind':<7} {'limit':<12} {'measured':<30} result"]
    for name in RULE_NAMES:
        entry = by_rule[name]
        limit = f"{entry['side']} {entry['limit']:.2f}%"
        if entry["kind"] == "global":
            measured = percent(entry["worst"])
        elif entry["kind"] == "window":
            measured = (f"{entry['count']} windows, worst {percent(entry['worst'])}"
                        if entry["fail"] else "no window")
        else:
            measured = f"{entry['count']} markers" if entry["fail"] else "no marker"
        lines.append(f"{name:<10} {entry['layer']:<10} {entry['kind']:<7} {limit:<12} "
                     f"{measured:<30} {'FAIL' if entry['fail'] else 'pass'}")
        if entry["where"]:
            lines.append(f"{'':<10} worst window {entry['where']} um")

    failing = [entry["rule"] for entry in results if entry["fail"]]
    handling = "gating" if args.gate else "reported, not gating"
    lines += ["", f"RESULT {args.level}: {len(results) - len(failing)} pass, {len(failing)} fail"
                  f" ({handling})" + (": " + " ".join(failing) if failing else "")]
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return failing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run-dir", required=True, help="folder of the kit runner's density run")
    parser.add_argument("--runner-status", type=int, required=True, help="exit status of the runner")
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--gate", action="store_true", help="exit 1 when a rule fails")
    args = parser.parse_args()

    Path(args.report).unlink(missing_ok=True)
    run_dir = Path(args.run_dir)
    try:
        if not Path(args.gds).is_file():
            raise DensityError(f"layout {args.gds} is missing")
        if not run_dir.is_dir():
            raise DensityError(f"{run_dir} is missing, the runner did not start")
        if args.runner_status not in (0, 1):
            raise DensityError(f"the runner ended with status {args.runner_status}")
        json_path, violated = read_runner_log(only_file(run_dir, "drc_run_*.log", "runner log"))
        deck = read_deck_log(only_file(run_dir, "*_density.log", "deck log"))
        lyrdb = only_file(run_dir, "*_density.lyrdb", "marker database")
        markers = read_markers(lyrdb)
        values = json.loads(json_path.read_text())["drc_rules"]

        if violated != set(markers):
            raise DensityError(f"the runner lists {sorted(violated)} but the markers are of {sorted(markers)}")
        if (args.runner_status == 1) != bool(violated):
            raise DensityError(f"the runner's status {args.runner_status} does not match its verdict")

        results = judge(deck, markers, values, lyrdb)
        failing = write_report(args, deck, values, results, json_path)
    except (DensityError, OSError, ValueError, KeyError) as error:
        print(f"density_report: ERROR {args.level}: {error}")
        return 2
    return 1 if args.gate and failing else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# reset_edge_bench.py
# Core reset hold-window runs on a chosen RTL copy
# ==============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from glob import glob
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

RUN_SECONDS = 300

# The runs that hold the hold-window cases, found in the design by their test,
# and the two cases alone
HOLDING_TESTS = ["reset_transfer", "reset_traffic"]
CASES = ["+test=write_hold_reset", "+test=read_hold_reset"]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------


def log(message):
    print(message, flush=True)


def run(command, cwd, output, timeout):
    with open(output, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            return result.returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nBENCH: stopped after {timeout} s\n")
            return None


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


def write_table(path, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    path.write_text("\n".join(lines) + "\n")
    log("\n".join(lines))


# ------------------------------------------------------------------------------
# RTL copy
# ------------------------------------------------------------------------------


def rtl_copy(work, source, patch):
    """rtl/ or another RTL folder, copied and patched when a patch is given."""
    if not patch:
        return source
    copy = work / "rtl"
    shutil.copytree(source, copy)
    command = ["patch", "-p2", "--fuzz=0", "--batch", "--no-backup-if-mismatch", "-d", str(copy),
               "-i", str(patch.resolve())]
    if run(command, ROOT, work / "patch.log", 60) != 0:
        sys.exit(f"reset_edge_bench: {patch} does not apply, see {work / 'patch.log'}")
    return copy


# ------------------------------------------------------------------------------
# Build and runs
# ------------------------------------------------------------------------------


def design_files(design, rtl):
    """Bench top and source list, with the design's rtl/ files taken from rtl."""
    files = []
    for pattern in design["files"]:
        moved = str(rtl / pattern[len("rtl/"):]) if pattern.startswith("rtl/") else str(ROOT / pattern)
        found = sorted(glob(moved))
        if not found:
            sys.exit(f"reset_edge_bench: no file matches {moved}")
        files.extend(found)
    models = sorted(glob(str(ROOT / "tb" / "models" / "*.sv")))
    gate = [str(ROOT / "tb" / "proofs" / "sg13g2_slgcp_1.sv")]
    benches = [str(ROOT / name) for name in design["bench"]["files"]]
    return design["bench"]["top"], models + gate + files + benches


def build(top, files, objects, jobs, optimize):
    objects.mkdir(parents=True, exist_ok=True)
    verilate = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe", "--prefix", "Vbench",
                "--top-module", top, "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
                "--output-split", "3000", "--output-split-cfuncs", "300", "--Mdir", str(objects), *files]
    if run(verilate, ROOT, objects / "verilate.log", 600) != 0:
        return None
    level = f"-O{optimize}"
    compile_command = ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{jobs}",
                       f"OPT_FAST={level}", f"OPT_GLOBAL={level}", f"OPT_SLOW={level}", "OBJCACHE="]
    if run(compile_command, ROOT, objects / "compile.log", 1200) != 0:
        return None
    return objects / "bench"


def judge(code, output):
    """Result, first failure and clk_core cycles of one run."""
    text = output.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = (code == 0 and "BENCH FAIL" not in text and lines and lines[-1].strip() == "BENCH PASS")
    reason = ""
    if not passed:
        match = re.search(r"BENCH FAIL: (.*)", text)
        reason = match.group(1) if match else ("timeout" if code is None else f"exit {code}")
    cycles = re.search(r"^INFO \d+ events checked.*, (\d+) cycles$", text, re.M)
    return passed, reason, int(cycles.group(1)) if cycles else None


def run_plusargs(binary, plusargs, logs, period):
    """One run from the project's root, as the sign-off bench runs it."""
    output = logs / f"{run_name(plusargs)}.log"
    start = time.time()
    code = run([str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"],
               ROOT, output, RUN_SECONDS)
    seconds = time.time() - start
    return (*judge(code, output), seconds)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Core reset hold-window runs on a chosen RTL copy")
    parser.add_argument("--design", type=Path, default=Path("designs/evp_top.json"))
    parser.add_argument("--rtl", type=Path, default=Path("rtl"), help="RTL folder in place of rtl/")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the RTL folder")
    parser.add_argument("--cases", action="store_true", help="also run each hold-window case alone")
    parser.add_argument("--plusargs", action="append", default=[], help="a run of its own, in place of the design's")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--optimize", type=int, default=0, help="C++ optimization level of the build")
    options = parser.parse_args()

    design = json.loads((ROOT / options.design).read_text())
    period = design["clocks"][0]["period_ns"]
    work = (ROOT / options.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    rtl = rtl_copy(work, (ROOT / options.rtl).resolve(), options.patch)
    top, files = design_files(design, rtl)

    # build
    start = time.time()
    binary = build(top, files, work / "obj", options.jobs, options.optimize)
    if binary is None:
        log(f"reset_edge_bench: the bench does not build, see {work / 'obj'}")
        return 1
    log(f"build: {time.time() - start:.0f} s, RTL from {rtl}")

    # runs
    runs = options.plusargs or [plusargs for plusargs in design["bench"]["plusargs"]
                                if re.search(r"\+test=(\w+)", plusargs).group(1) in HOLDING_TESTS]
    if not runs:
        log(f"reset_edge_bench: {options.design} has no run of {', '.join(HOLDING_TESTS)}")
        return 1
    if options.cases:
        runs += CASES
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda plusargs: run_plusargs(binary, plusargs, work, period), runs))
    rows = [(run_name(plusargs), "pass" if passed else "FAIL", cycles or "", f"{seconds:.1f}", reason[:150])
            for plusargs, (passed, reason, cycles, seconds) in zip(runs, results)]
    write_table(work / "runs.txt", ("Run", "Result", "Cycles", "Seconds", "Failure"), rows)
    failed = sum(1 for row in rows if row[1] != "pass")
    log(f"{len(rows) - failed} of {len(rows)} runs passed; table in {work / 'runs.txt'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

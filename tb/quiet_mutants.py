#!/usr/bin/env python3
# ==============================================================================
# quiet_mutants.py
# Mutants of the quiet window and template acknowledge
# ==============================================================================

import argparse
import difflib
import json
import re
import shutil
import subprocess
import sys
import time
from glob import glob
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CASES = ["quiet_candidates", "load_lock", "bist_core_reset", "bist_reg_reset",
         "quiet_events", "quiet_end", "bist_reload", "bist_early_reset", "bist_flag_reset",
         "template_retake", "template_at_start", "write_edge_reset"]

TREE = ["rtl", "tb", "model", "tests", "designs"]

# The frozen RTL, which this commit still holds under rtl/. Every line of
# logic added since must have a mutant.
REFERENCE = "c055082"

RUN_SECONDS = 300

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

# Each mutant replaces one snippet, which must occur exactly once in its file.
# Neighbour lines are part of a snippet only where a port connection is
# repeated in another instance.
TOP_INPUT_STOP  = "    .cand_ready         (cand_ready),\n    .streams_stop       (streams_stop),"
TOP_BUFFER_STOP = "    .evt_ready        (evt_ready),\n    .streams_stop     (streams_stop),"


def connection(name, file, snippet, signal):
    return [
        (f"{name}_0", file, snippet, snippet.replace(f"({signal})", "(1'b0)")),
        (f"{name}_1", file, snippet, snippet.replace(f"({signal})", "(1'b1)")),
    ]


MUTANTS = [
    # event buffer
    ("eb_blocked_0", "rtl/top/evp_event_buffer.sv",
     "assign offer_blocked = streams_stop & ~evt_valid_q;", "assign offer_blocked = 1'b0;"),
    ("eb_blocked_1", "rtl/top/evp_event_buffer.sv",
     "assign offer_blocked = streams_stop & ~evt_valid_q;", "assign offer_blocked = 1'b1;"),
    ("eb_blocked_no_valid", "rtl/top/evp_event_buffer.sv",
     "assign offer_blocked = streams_stop & ~evt_valid_q;", "assign offer_blocked = streams_stop;"),
    ("eb_blocked_no_stop", "rtl/top/evp_event_buffer.sv",
     "assign offer_blocked = streams_stop & ~evt_valid_q;", "assign offer_blocked = ~evt_valid_q;"),
    ("eb_blocked_or", "rtl/top/evp_event_buffer.sv",
     "assign offer_blocked = streams_stop & ~evt_valid_q;",
     "assign offer_blocked = streams_stop | ~evt_valid_q;"),
    ("eb_blocked_not_stop", "rtl/top/evp_event_buffer.sv",
     "assign offer_blocked = streams_stop & ~evt_valid_q;",
     "assign offer_blocked = ~streams_stop & ~evt_valid_q;"),
    ("eb_blocked_valid", "rtl/top/evp_event_buffer.sv",
     "assign offer_blocked = streams_stop & ~evt_valid_q;",
     "assign offer_blocked = streams_stop & evt_valid_q;"),
    ("eb_valid_no_block", "rtl/top/evp_event_buffer.sv",
     "evt_valid_q <= (read_pending_q | (evt_valid_q & ~evt_ready)) & ~offer_blocked;",
     "evt_valid_q <= (read_pending_q | (evt_valid_q & ~evt_ready));"),
    ("eb_valid_block", "rtl/top/evp_event_buffer.sv",
     "evt_valid_q <= (read_pending_q | (evt_valid_q & ~evt_ready)) & ~offer_blocked;",
     "evt_valid_q <= (read_pending_q | (evt_valid_q & ~evt_ready)) & offer_blocked;"),
    ("eb_valid_or", "rtl/top/evp_event_buffer.sv",
     "evt_valid_q <= (read_pending_q | (evt_valid_q & ~evt_ready)) & ~offer_blocked;",
     "evt_valid_q <= (read_pending_q | (evt_valid_q & ~evt_ready)) | ~offer_blocked;"),

    # input stage
    ("is_ready_0", "rtl/top/evp_input_stage.sv",
     "assign ready       = ready_q & ~streams_stop;", "assign ready       = 1'b0;"),
    ("is_ready_1", "rtl/top/evp_input_stage.sv",
     "assign ready       = ready_q & ~streams_stop;", "assign ready       = 1'b1;"),
    ("is_ready_no_stop", "rtl/top/evp_input_stage.sv",
     "assign ready       = ready_q & ~streams_stop;", "assign ready       = ready_q;"),
    ("is_ready_or", "rtl/top/evp_input_stage.sv",
     "assign ready       = ready_q & ~streams_stop;", "assign ready       = ready_q | ~streams_stop;"),
    ("is_ready_stop", "rtl/top/evp_input_stage.sv",
     "assign ready       = ready_q & ~streams_stop;", "assign ready       = ready_q & streams_stop;"),
    ("is_accept_ready_q", "rtl/top/evp_input_stage.sv",
     "assign accept      = cand_valid & ready;", "assign accept      = cand_valid & ready_q;"),
    ("is_accept_no_ready", "rtl/top/evp_input_stage.sv",
     "assign accept      = cand_valid & ready;", "assign accept      = cand_valid;"),
    ("is_port_ready_q", "rtl/top/evp_input_stage.sv",
     "assign cand_ready = ready;", "assign cand_ready = ready_q;"),

    # BIST controller
    ("mb_quiet_reset_1", "rtl/top/evp_mbist.sv", "quiet_q <= 1'b0;", "quiet_q <= 1'b1;"),
    ("mb_quiet_never_set", "rtl/top/evp_mbist.sv", "quiet_q <= 1'b1;", "quiet_q <= 1'b0;"),
    ("mb_quiet_set_always", "rtl/top/evp_mbist.sv",
     "end else if (begin_run) begin\n      quiet_q", "end else if (1'b1) begin\n      quiet_q"),
    ("mb_quiet_set_not", "rtl/top/evp_mbist.sv",
     "end else if (begin_run) begin\n      quiet_q", "end else if (~begin_run) begin\n      quiet_q"),
    ("mb_stop_0", "rtl/top/evp_mbist.sv",
     "assign streams_stop  = begin_run | quiet_q;", "assign streams_stop  = 1'b0;"),
    ("mb_stop_1", "rtl/top/evp_mbist.sv",
     "assign streams_stop  = begin_run | quiet_q;", "assign streams_stop  = 1'b1;"),
    ("mb_stop_no_begin", "rtl/top/evp_mbist.sv",
     "assign streams_stop  = begin_run | quiet_q;", "assign streams_stop  = quiet_q;"),
    ("mb_stop_no_quiet", "rtl/top/evp_mbist.sv",
     "assign streams_stop  = begin_run | quiet_q;", "assign streams_stop  = begin_run;"),
    ("mb_stop_and", "rtl/top/evp_mbist.sv",
     "assign streams_stop  = begin_run | quiet_q;", "assign streams_stop  = begin_run & quiet_q;"),
    ("mb_quiet_out_0", "rtl/top/evp_mbist.sv",
     "assign streams_quiet = quiet_q;", "assign streams_quiet = 1'b0;"),
    ("mb_quiet_out_1", "rtl/top/evp_mbist.sv",
     "assign streams_quiet = quiet_q;", "assign streams_quiet = 1'b1;"),

    # register port
    ("rp_quiet_in_0", "rtl/top/evp_reg_port.sv",
     ".data_in  (core_quiet),", ".data_in  (1'b0),"),
    ("rp_quiet_in_1", "rtl/top/evp_reg_port.sv",
     ".data_in  (core_quiet),", ".data_in  (1'b1),"),
    ("rp_quiet_sync_reset", "rtl/top/evp_reg_port.sv",
     "evp_sync #(.WIDTH(1), .RESET(1'b0)) u_quiet_sync (",
     "evp_sync #(.WIDTH(1), .RESET(1'b1), .RESET_VALUE(1'b0)) u_quiet_sync ("),
    ("rp_hold_reset_1", "rtl/top/evp_reg_port.sv",
     "start_hold_q <= 1'b0;", "start_hold_q <= 1'b1;"),
    ("rp_hold_0", "rtl/top/evp_reg_port.sv",
     "start_hold_q <= start_rise;", "start_hold_q <= 1'b0;"),
    ("rp_hold_1", "rtl/top/evp_reg_port.sv",
     "start_hold_q <= start_rise;", "start_hold_q <= 1'b1;"),
    ("rp_hold_not", "rtl/top/evp_reg_port.sv",
     "start_hold_q <= start_rise;", "start_hold_q <= ~start_rise;"),
    ("rp_lock_0", "rtl/top/evp_reg_port.sv",
     "assign load_lock = start_hold_q | quiet_sync;", "assign load_lock = 1'b0;"),
    ("rp_lock_1", "rtl/top/evp_reg_port.sv",
     "assign load_lock = start_hold_q | quiet_sync;", "assign load_lock = 1'b1;"),
    ("rp_lock_no_hold", "rtl/top/evp_reg_port.sv",
     "assign load_lock = start_hold_q | quiet_sync;", "assign load_lock = quiet_sync;"),
    ("rp_lock_no_quiet", "rtl/top/evp_reg_port.sv",
     "assign load_lock = start_hold_q | quiet_sync;", "assign load_lock = start_hold_q;"),
    ("rp_lock_and", "rtl/top/evp_reg_port.sv",
     "assign load_lock = start_hold_q | quiet_sync;", "assign load_lock = start_hold_q & quiet_sync;"),
    ("rp_set_no_rise", "rtl/top/evp_reg_port.sv",
     "end else if (start_rise | load_lock) begin", "end else if (load_lock) begin"),
    ("rp_set_no_lock", "rtl/top/evp_reg_port.sv",
     "end else if (start_rise | load_lock) begin", "end else if (start_rise) begin"),
    ("rp_set_and", "rtl/top/evp_reg_port.sv",
     "end else if (start_rise | load_lock) begin", "end else if (start_rise & load_lock) begin"),
    ("rp_set_not_lock", "rtl/top/evp_reg_port.sv",
     "end else if (start_rise | load_lock) begin", "end else if (start_rise | ~load_lock) begin"),

    # template crossing
    ("tb_apply_no_quiet", "rtl/top/evp_template_bus.sv",
     "assign apply = take & ~run_sync & block_idle & ~bist_quiet;",
     "assign apply = take & ~run_sync & block_idle;"),
    ("tb_apply_quiet", "rtl/top/evp_template_bus.sv",
     "assign apply = take & ~run_sync & block_idle & ~bist_quiet;",
     "assign apply = take & ~run_sync & block_idle & bist_quiet;"),
    ("tb_take_no_ack", "rtl/top/evp_template_bus.sv",
     "assign take  = request_sync & (ack_q == 2'b00) & (verdict_q == 2'b00) & (verdict_delay_q == 2'b00);",
     "assign take  = request_sync & (verdict_q == 2'b00) & (verdict_delay_q == 2'b00);"),
    ("tb_take_no_verdict", "rtl/top/evp_template_bus.sv",
     "assign take  = request_sync & (ack_q == 2'b00) & (verdict_q == 2'b00) & (verdict_delay_q == 2'b00);",
     "assign take  = request_sync & (ack_q == 2'b00) & (verdict_delay_q == 2'b00);"),
    ("tb_take_no_delay", "rtl/top/evp_template_bus.sv",
     "assign take  = request_sync & (ack_q == 2'b00) & (verdict_q == 2'b00) & (verdict_delay_q == 2'b00);",
     "assign take  = request_sync & (ack_q == 2'b00) & (verdict_q == 2'b00);"),
    ("tb_verdict_reset_applied", "rtl/top/evp_template_bus.sv",
     "verdict_q       <= 2'b00;", "verdict_q       <= 2'b01;"),
    ("tb_verdict_reset_dropped", "rtl/top/evp_template_bus.sv",
     "verdict_q       <= 2'b00;", "verdict_q       <= 2'b10;"),
    ("tb_delay_reset_applied", "rtl/top/evp_template_bus.sv",
     "verdict_delay_q <= 2'b00;", "verdict_delay_q <= 2'b01;"),
    ("tb_verdict_swapped", "rtl/top/evp_template_bus.sv",
     "verdict_q       <= take ? {~apply, apply} : 2'b00;", "verdict_q       <= take ? {apply, ~apply} : 2'b00;"),
    ("tb_verdict_applied", "rtl/top/evp_template_bus.sv",
     "verdict_q       <= take ? {~apply, apply} : 2'b00;", "verdict_q       <= take ? 2'b01 : 2'b00;"),
    ("tb_verdict_dropped", "rtl/top/evp_template_bus.sv",
     "verdict_q       <= take ? {~apply, apply} : 2'b00;", "verdict_q       <= take ? 2'b10 : 2'b00;"),
    ("tb_verdict_held", "rtl/top/evp_template_bus.sv",
     "verdict_q       <= take ? {~apply, apply} : 2'b00;", "verdict_q       <= take ? {~apply, apply} : verdict_q;"),
    ("tb_delay_skipped", "rtl/top/evp_template_bus.sv",
     "verdict_delay_q <= verdict_q;", "verdict_delay_q <= take ? {~apply, apply} : 2'b00;"),
    ("tb_delay_0", "rtl/top/evp_template_bus.sv",
     "verdict_delay_q <= verdict_q;", "verdict_delay_q <= 2'b00;"),
    ("tb_ack_early", "rtl/top/evp_template_bus.sv",
     "end else if (verdict_delay_q != 2'b00) begin\n      ack_q <= verdict_delay_q;",
     "end else if (verdict_q != 2'b00) begin\n      ack_q <= verdict_q;"),
    ("tb_ack_load_never", "rtl/top/evp_template_bus.sv",
     "end else if (verdict_delay_q != 2'b00) begin", "end else if (1'b0) begin"),
    ("tb_ack_load_inverted", "rtl/top/evp_template_bus.sv",
     "end else if (verdict_delay_q != 2'b00) begin", "end else if (verdict_delay_q == 2'b00) begin"),
    ("tb_ack_applied", "rtl/top/evp_template_bus.sv",
     "ack_q <= verdict_delay_q;", "ack_q <= 2'b01;"),
    ("tb_ack_swapped", "rtl/top/evp_template_bus.sv",
     "ack_q <= verdict_delay_q;", "ack_q <= {verdict_delay_q[0], verdict_delay_q[1]};"),

    # top connections
    *connection("top_input_stop", "rtl/top/evp_top.sv", TOP_INPUT_STOP, "streams_stop"),
    *connection("top_buffer_stop", "rtl/top/evp_top.sv", TOP_BUFFER_STOP, "streams_stop"),
    *connection("top_core_quiet", "rtl/top/evp_top.sv", "    .core_quiet        (streams_quiet),",
                "streams_quiet"),
    *connection("top_bist_quiet", "rtl/top/evp_top.sv", "    .bist_quiet      (streams_quiet),",
                "streams_quiet"),
]

# Added lines that carry no logic of their own: declarations, block frames,
# the reset branch headers (their values are mutated), the synchronizer's
# clock, reset and output pins, and the BIST controller's two outputs at the
# top, which the mutants of their drivers cover.
UNMUTATED = re.compile(r"^((input|output)\s+logic\b|logic\b|always_ff\b|begin$|end$|end else begin$|"
                       r"if \(!rst(_core)?_n\) begin$|\);$|\.(clk|rst_n|data_out)\s*\(|"
                       r"\.streams_quiet\s+\(streams_quiet\),$)")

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
            handle.write(f"\nMUTANTS: stopped after {timeout} s\n")
            return None


def git(*arguments):
    try:
        result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    except FileNotFoundError:
        sys.exit("mutants: git is not installed, and the added lines need the frozen RTL")
    return result


def added_lines(reference):
    """Lines of logic in rtl/ that the frozen RTL at the reference commit lacks."""
    if git("cat-file", "-e", f"{reference}^{{commit}}").returncode != 0:
        sys.exit(f"mutants: commit {reference} is not in this checkout's history, "
                 "and the added lines need the frozen RTL (fetch the whole history)")
    listing = git("ls-tree", "-r", "--name-only", reference, "--", "rtl")
    if listing.returncode != 0 or not listing.stdout.strip():
        sys.exit(f"mutants: no RTL at commit {reference}:\n{listing.stderr}")
    frozen = set(listing.stdout.split())

    lines = {}
    for path in sorted((ROOT / "rtl").rglob("*.sv")):
        name = path.relative_to(ROOT).as_posix()
        before = []
        if name in frozen:
            shown = git("show", f"{reference}:{name}")
            if shown.returncode != 0:
                sys.exit(f"mutants: cannot read {name} at {reference}:\n{shown.stderr}")
            before = shown.stdout.splitlines()
        after = path.read_text().splitlines()
        for line in difflib.unified_diff(before, after, lineterm="", n=0):
            if line.startswith("+") and not line.startswith("+++"):
                text = line[1:].strip()
                if text and not text.startswith("//"):
                    lines.setdefault(name, []).append(text)
    return lines


def mutated_lines(find, replace):
    before = [line.strip() for line in find.splitlines()]
    after = [line.strip() for line in replace.splitlines()]
    return {line[2:] for line in difflib.ndiff(before, after) if line.startswith("- ")}


def uncovered(reference):
    covered = {}
    for _name, file, find, replace in MUTANTS:
        covered.setdefault(file, set()).update(mutated_lines(find, replace))
    missing = []
    for file, lines in added_lines(reference).items():
        for text in lines:
            if not UNMUTATED.match(text) and text not in covered.get(file, set()):
                missing.append(f"{file}: {text}")
    return missing


# ------------------------------------------------------------------------------
# Build and runs
# ------------------------------------------------------------------------------


def design_files(tree):
    design = json.loads((tree / "designs" / "evp_top.json").read_text())
    files = []
    for pattern in design["files"]:
        files.extend(sorted(glob(str(tree / pattern))))
    models = sorted(glob(str(tree / "tb" / "models" / "*.sv")))
    gate = [str(tree / "tb" / "proofs" / "sg13g2_slgcp_1.sv")]
    bench = [str(tree / name) for name in design["bench"]["files"]]
    return design["bench"]["top"], models + gate + files + bench


def build(tree, objects, jobs):
    top, files = design_files(tree)
    objects.mkdir(parents=True, exist_ok=True)
    verilate = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe", "--prefix", "Vbench",
                "--top-module", top, "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
                "--output-split", "3000", "--output-split-cfuncs", "300", "--Mdir", str(objects), *files]
    if run(verilate, tree, objects / "verilate.log", 600) != 0:
        return None
    # Unoptimized C++ builds in a fifth of the time, which outweighs the
    # slower runs of a mutant that most cases catch early
    compile_command = ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{jobs}",
                       "OPT_FAST=-O0", "OPT_GLOBAL=-O0", "OPT_SLOW=-O0", "OBJCACHE="]
    if run(compile_command, tree, objects / "compile.log", 1200) != 0:
        return None
    return objects / "bench"


def run_case(tree, binary, case, logs):
    output = logs / f"{case}.log"
    code = run([str(binary), "+verilator+seed+1", f"+test={case}", "+period_ns=8.51"],
               tree, output, RUN_SECONDS)
    text = output.read_text(errors="replace")
    passed = code == 0 and "BENCH PASS" in text
    reason = ""
    if not passed:
        match = re.search(r"BENCH FAIL: (.*)", text)
        reason = match.group(1) if match else ("timeout" if code is None else f"exit {code}")
    return passed, reason


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Mutants of the quiet window and template acknowledge")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "quiet_mutants")
    parser.add_argument("--reference", default=REFERENCE, help="commit of the frozen RTL")
    parser.add_argument("--cases", default=",".join(CASES))
    parser.add_argument("--only", default="", help="comma list of mutant names")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    cases = [case for case in options.cases.split(",") if case]
    chosen = [name for name in options.only.split(",") if name]
    mutants = [m for m in MUTANTS if not chosen or m[0] in chosen]
    if chosen and len(mutants) != len(chosen):
        sys.exit(f"mutants: unknown names in --only {options.only}")

    # every line of logic added since the frozen RTL has a mutant
    missing = uncovered(options.reference)
    if missing:
        log("mutants: added lines without a mutant:")
        for line in missing:
            log(f"  {line}")
        return 1

    # copy of the tree
    work = options.work.resolve()
    base = work / "base"
    shutil.rmtree(base, ignore_errors=True)
    base.mkdir(parents=True)
    for name in TREE:
        shutil.copytree(ROOT / name, base / name)

    # the unmutated design passes every case
    start = time.time()
    binary = build(base, work / "obj" / "base", options.jobs)
    if binary is None:
        log(f"mutants: the tree does not build, see {work / 'obj' / 'base'}")
        return 1
    for case in cases:
        passed, reason = run_case(base, binary, case, work / "obj" / "base")
        if not passed:
            log(f"mutants: {case} fails without a mutant: {reason}")
            return 1
    log(f"base: {len(cases)} cases pass ({time.time() - start:.0f} s)")

    results = []
    for name, file, find, replace in mutants:
        start = time.time()
        tree = work / "mutants" / name
        shutil.rmtree(tree, ignore_errors=True)
        shutil.copytree(base, tree, ignore=shutil.ignore_patterns("obj"))
        source = tree / file
        text = source.read_text()
        if text.count(find) != 1 or find == replace:
            log(f"mutants: {name}: the snippet occurs {text.count(find)} times in {file}")
            return 1
        source.write_text(text.replace(find, replace))
        line = text[:text.index(find)].count("\n") + 1
        objects = work / "obj" / name
        binary = build(tree, objects, options.jobs)
        if binary is None:
            log(f"mutants: {name} does not build, see {objects}")
            return 1
        caught_by, reason = "", ""
        for case in cases:
            passed, reason = run_case(tree, binary, case, objects)
            if not passed:
                caught_by = case
                break
        status = "caught" if caught_by else "survived"
        location = f"{Path(file).name}:{line}"
        results.append((name, location, status, caught_by, reason))
        log(f"{name:22s} {location:26s} {status:9s} {caught_by:18s} "
            f"{time.time() - start:4.0f} s  {reason[:110]}")
        shutil.rmtree(tree, ignore_errors=True)
        for item in objects.glob("*"):
            if item.suffix not in (".log",):
                item.unlink() if item.is_file() else shutil.rmtree(item)

    survivors = [r for r in results if r[2] == "survived"]
    summary = work / "mutants.txt"
    with open(summary, "w") as handle:
        for result in results:
            handle.write("\t".join(result) + "\n")
    log(f"{len(results) - len(survivors)} of {len(results)} mutants caught, "
        f"{len(survivors)} survived; table in {summary}")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())

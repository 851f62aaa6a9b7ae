#!/usr/bin/env python3
# ==============================================================================
# bench_multipliers.py
# Top bench runs with four multipliers per correlator
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from glob import glob
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "evp_top.json"
GATE_MODEL = ROOT / "tb" / "proofs" / "sg13g2_slgcp_1.sv"
SIZE_ROOT = ROOT / "tb" / "evp_tb_multipliers_4.sv"
MULTIPLIERS = "4 4 4 4"
BENCH_MULTIPLIERS = "4"


class CheckFailure(Exception):
    pass


def log(text):
    print(text, flush=True)


# ==============================================================================
# Files
# ==============================================================================

def require(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckFailure(f"missing file {path}")
    return path


def bench_files(rtl):
    """The top's sign-off file list, with rtl/ taken from another tree if given."""
    design = json.loads(require(DESIGN).read_text())
    files = []
    for pattern in design["files"]:
        if not pattern.startswith("rtl/"):
            raise CheckFailure(f"design file {pattern} lies outside rtl/")
        matches = sorted(glob(str(Path(rtl) / pattern[len("rtl/"):])))
        if not matches:
            raise CheckFailure(f"design file {pattern} matches nothing under {rtl}")
        files.extend(Path(match) for match in matches)
    packages = [f for f in files if f.name.endswith("_pkg.sv")]
    files = packages + [f for f in files if f not in packages]
    models = sorted((ROOT / "tb" / "models").glob("*.sv"))
    if not models:
        raise CheckFailure("no SRAM models under tb/models")
    bench = [require(ROOT / name) for name in design["bench"]["files"]]
    files = [require(GATE_MODEL)] + models + files + bench + [require(SIZE_ROOT)]
    return files, design["bench"]["plusargs"]


# ==============================================================================
# Runs
# ==============================================================================

def run(command, log_path, timeout):
    """Run a command into a log; a time-out fails, the exit code is returned."""
    start = time.monotonic()
    with open(log_path, "w") as output:
        # A session of its own, so that a time-out ends the compiler below too
        process = subprocess.Popen(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                   cwd=ROOT, start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckFailure(f"time-out after {timeout} s: see {log_path}")
    return returncode, Path(log_path).read_text(errors="replace"), time.monotonic() - start


def judge(returncode, text):
    """The reason a run failed, or None for a pass."""
    sizes = re.findall(r"^INFO lane MULTIPLIERS (.*)$", text, re.M)
    bench_sizes = re.findall(r"^INFO bench LANE_MULTIPLIERS (.*)$", text, re.M)
    failures = re.findall(r"^BENCH FAIL: .*$", text, re.M)
    if failures:
        return failures[0]
    if returncode != 0:
        lines = [line for line in text.splitlines() if line.strip()]
        return f"exit {returncode}: " + (lines[-1] if lines else "no output")
    if sizes != [MULTIPLIERS]:
        return f"lanes ran with MULTIPLIERS {sizes or 'unreported'}, not {MULTIPLIERS}"
    if bench_sizes != [BENCH_MULTIPLIERS]:
        return f"bench ran with LANE_MULTIPLIERS {bench_sizes or 'unreported'}, not {BENCH_MULTIPLIERS}"
    if not re.search(r"^BENCH PASS$", text, re.M):
        return "no BENCH PASS line"
    return None


def main():
    parser = argparse.ArgumentParser(description="The top's sign-off runs with MULTIPLIERS at 4")
    parser.add_argument("--start", action="append", default=[], metavar="NAME=COMMAND",
                        help="start state and its simulation command, with {files}; the command "
                             "must also make evp_tb_multipliers_4 a root")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL tree to simulate")
    parser.add_argument("--work", default=str(ROOT / "build" / "bench_multipliers"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds per run")
    options = parser.parse_args()

    work = Path(options.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start_time = time.monotonic()
    results = []
    try:
        if not options.start:
            raise CheckFailure("no start state given")
        files, runs = bench_files(options.rtl)
        file_list = work / "files.f"
        file_list.write_text("".join(f"{f.resolve()}\n" for f in files))
        log(f"rtl: {Path(options.rtl).resolve()}")
        for start in options.start:
            name, _, template = start.partition("=")
            if not template:
                raise CheckFailure(f"start {start} has no command")
            program = shlex.split(template)[0]
            if shutil.which(program) is None:
                raise CheckFailure(f"simulator {program} not found")
            for plusargs in runs:
                test = re.search(r"\+test=(\S+)", plusargs)
                if not test:
                    raise CheckFailure(f"run {plusargs} names no test")
                tag = re.sub(r"\W+", "_", f"{name} {plusargs}").strip("_")
                command = f"{template.format(files=file_list)} {plusargs}"
                code, text, elapsed = run(command, work / f"{tag}.log", options.timeout)
                reason = judge(code, text)
                cycles = re.search(r"^INFO \d+ events checked, .* (\d+) cycles$", text, re.M)
                results.append((name, plusargs, reason, cycles.group(1) if cycles else "-", elapsed))
                log(f"{name:<10} {plusargs:<70} {'pass' if reason is None else 'FAIL'}"
                    f" {cycles.group(1) if cycles else '-':>9} cycles {elapsed:6.1f} s")
                if reason is not None:
                    log(f"    {reason}")
        if not results:
            raise CheckFailure("the design lists no bench run")
    except CheckFailure as failure:
        log(f"FAIL bench-multipliers: {failure}")
        return 1
    finally:
        log(f"time {time.monotonic() - start_time:.0f} s")

    failed = [result for result in results if result[2] is not None]
    if failed:
        log(f"FAIL bench-multipliers: {len(failed)} of {len(results)} runs failed")
        return 1
    log(f"PASS bench-multipliers: {len(results)} runs, lanes at MULTIPLIERS {MULTIPLIERS}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

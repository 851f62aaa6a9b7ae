#!/usr/bin/env python3
# ==============================================================================
# quiet_mutants.py
# Mutants of the logic added since the frozen RTL
# ==============================================================================

import argparse
import difflib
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

# The register cases of ERROR.UNMAPPED take well under a second, so they run
# first. Its reset cases wait for events without a bound of their own, and a
# mutant that stops the events would run them to the watchdog, so they come
# after the window cases, which catch such mutants sooner.
CASES = ["unmapped",
         "quiet_candidates", "load_lock", "bist_core_reset", "bist_reg_reset",
         "quiet_events", "quiet_end", "bist_reload", "bist_early_reset", "bist_flag_reset",
         "template_retake", "template_at_start", "write_edge_reset",
         "unmapped_resets", "write_hold_reset", "read_hold_reset", "ack_reset_edge",
         "mbist_fault +sram_fault=u_event_buffer.g_half1.u_sram:stuck1:77:13"]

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
TOP_INPUT_STOP  = "    .cand_ready         (input_ready),\n    .streams_stop       (streams_stop),"
TOP_BUFFER_STOP = "    .evt_ready        (evt_ready),\n    .streams_stop     (streams_stop),"

PORT = "rtl/top/evp_reg_port.sv"
TOP  = "rtl/top/evp_top.sv"

UNMAPPED_DECODE = ("assign unmapped_access = register_access & (reg_addr[15:11] != 5'd0) & "
                   "(reg_addr[15:2] != 14'h2000);")
UNMAPPED_SET     = "end else if (unmapped_access) begin"
UNMAPPED_CLEAR   = "end else if (error_write & unmapped_bit) begin"
UNMAPPED_RESET   = "if (!rst_n) begin\n      unmapped_error_q <= 1'b0;"
UNMAPPED_CLEARED = "unmapped_bit) begin\n      unmapped_error_q <= 1'b0;"
ERROR_READ       = "ADDR_ERROR:   read_value = {30'd0, unmapped_error_q, tw_dropped_error_q};"

RESET_COPIES = "core_reset_copy_q <= {5{core_edge_rst_n}};"
EDGE_SYNC    = "  evp_sync u_core_reset_edge_sync (\n    .clk      (clk_core),\n    .rst_n    (1'b1),"
BIST_OUTPUTS = "    .mbist_done       (bist_done),\n    .mbist_fail       (bist_fail),"


def connection(name, file, snippet, signal):
    return [
        (f"{name}_0", file, snippet, snippet.replace(f"({signal})", "(1'b0)")),
        (f"{name}_1", file, snippet, snippet.replace(f"({signal})", "(1'b1)")),
    ]


def decode(name, replacement):
    return (name, PORT, UNMAPPED_DECODE, f"assign unmapped_access = {replacement};")


def error_read(name, replacement):
    return (name, PORT, ERROR_READ, f"ADDR_ERROR:   read_value = {replacement};")


def copies(name, replacement):
    return (name, TOP, RESET_COPIES, f"core_reset_copy_q <= {replacement};")


def pin_gate(name, port, inner):
    line = f"assign {port} = {inner} & core_pin_rst_n;"
    return [
        (f"{name}_open", TOP, line, f"assign {port} = {inner};"),
        (f"{name}_inverted", TOP, line, f"assign {port} = {inner} & ~core_pin_rst_n;"),
        (f"{name}_edge", TOP, line, f"assign {port} = {inner} & core_edge_rst_n;"),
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

    # ERROR.UNMAPPED decode
    decode("ua_0", "1'b0"),
    decode("ua_1", "1'b1"),
    decode("ua_no_access", "(reg_addr[15:11] != 5'd0) & (reg_addr[15:2] != 14'h2000)"),
    decode("ua_no_template", "register_access & (reg_addr[15:2] != 14'h2000)"),
    decode("ua_no_registers", "register_access & (reg_addr[15:11] != 5'd0)"),
    decode("ua_template_inverted",
           "register_access & (reg_addr[15:11] == 5'd0) & (reg_addr[15:2] != 14'h2000)"),
    decode("ua_registers_inverted",
           "register_access & (reg_addr[15:11] != 5'd0) & (reg_addr[15:2] == 14'h2000)"),
    decode("ua_template_wide",
           "register_access & (reg_addr[15:12] != 4'd0) & (reg_addr[15:2] != 14'h2000)"),
    decode("ua_template_narrow",
           "register_access & (reg_addr[15:10] != 6'd0) & (reg_addr[15:2] != 14'h2000)"),
    decode("ua_registers_wide",
           "register_access & (reg_addr[15:11] != 5'd0) & (reg_addr[15:3] != 13'h1000)"),
    decode("ua_registers_narrow",
           "register_access & (reg_addr[15:11] != 5'd0) & (reg_addr[15:1] != 15'h4000)"),
    decode("ua_registers_moved",
           "register_access & (reg_addr[15:11] != 5'd0) & (reg_addr[15:2] != 14'h2001)"),
    decode("ua_or", "register_access & ((reg_addr[15:11] != 5'd0) | (reg_addr[15:2] != 14'h2000))"),
    decode("ua_reads_only",
           "register_access & ~reg_write & (reg_addr[15:11] != 5'd0) & (reg_addr[15:2] != 14'h2000)"),
    decode("ua_writes_only",
           "register_access & reg_write & (reg_addr[15:11] != 5'd0) & (reg_addr[15:2] != 14'h2000)"),

    # ERROR.UNMAPPED flag
    ("uq_reset_1", PORT, UNMAPPED_RESET, "if (!rst_n) begin\n      unmapped_error_q <= 1'b1;"),
    ("uq_reset_lost", PORT, UNMAPPED_RESET, "if (1'b0) begin\n      unmapped_error_q <= 1'b0;"),
    ("uq_set_never", PORT, UNMAPPED_SET, "end else if (1'b0) begin"),
    ("uq_set_always", PORT, UNMAPPED_SET, "end else if (1'b1) begin"),
    ("uq_set_inverted", PORT, UNMAPPED_SET, "end else if (~unmapped_access) begin"),
    ("uq_set_value_0", PORT, "unmapped_error_q <= 1'b1;", "unmapped_error_q <= 1'b0;"),
    ("uq_clear_never", PORT, UNMAPPED_CLEAR, "end else if (1'b0) begin"),
    ("uq_clear_any_error_write", PORT, UNMAPPED_CLEAR, "end else if (error_write) begin"),
    ("uq_clear_any_bit_1", PORT, UNMAPPED_CLEAR, "end else if (unmapped_bit) begin"),
    ("uq_clear_bit_0", PORT, UNMAPPED_CLEAR, "end else if (error_write & write_bit) begin"),
    ("uq_clear_bit_inverted", PORT, UNMAPPED_CLEAR, "end else if (error_write & ~unmapped_bit) begin"),
    ("uq_clear_or", PORT, UNMAPPED_CLEAR, "end else if (error_write | unmapped_bit) begin"),
    ("uq_clear_value_1", PORT, UNMAPPED_CLEARED, "unmapped_bit) begin\n      unmapped_error_q <= 1'b1;"),

    # ERROR read value
    error_read("rd_release", "{31'd0, tw_dropped_error_q}"),
    error_read("rd_swapped", "{30'd0, tw_dropped_error_q, unmapped_error_q}"),
    error_read("rd_bit1_1", "{30'd0, 1'b1, tw_dropped_error_q}"),
    error_read("rd_bit1_0", "{30'd0, 1'b0, tw_dropped_error_q}"),
    error_read("rd_bit0_unmapped", "{30'd0, unmapped_error_q, unmapped_error_q}"),
    error_read("rd_bit2", "{29'd0, unmapped_error_q, unmapped_error_q, tw_dropped_error_q}"),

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
    ("top_bit_0", TOP, ".unmapped_bit      (reg_wdata[1]),", ".unmapped_bit      (1'b0),"),
    ("top_bit_1", TOP, ".unmapped_bit      (reg_wdata[1]),", ".unmapped_bit      (1'b1),"),
    ("top_bit_wdata_0", TOP, ".unmapped_bit      (reg_wdata[1]),", ".unmapped_bit      (reg_wdata[0]),"),
    ("top_bit_wdata_2", TOP, ".unmapped_bit      (reg_wdata[1]),", ".unmapped_bit      (reg_wdata[2]),"),
    *connection("top_core_done", TOP, "    .core_mbist_done   (bist_done),", "bist_done"),
    *connection("top_core_fail", TOP, "    .core_mbist_fail   (bist_fail),", "bist_fail"),
    ("top_bist_swapped", TOP, BIST_OUTPUTS,
     "    .mbist_done       (bist_fail),\n    .mbist_fail       (bist_done),"),

    # core reset taken at a clock edge
    copies("rc_copies_never", "'1"),
    copies("rc_copies_pin", "{5{core_pin_rst_n}}"),
    copies("rc_copies_top_never", "{{4{core_edge_rst_n}}, 1'b1}"),
    copies("rc_copies_lanes_never", "{{4{1'b1}}, core_edge_rst_n}"),
    *connection("rc_edge_in", TOP, "    .data_in  (rst_core_n),", "rst_core_n"),
    ("rc_edge_cleared", TOP, EDGE_SYNC,
     "  evp_sync #(.RESET(1'b1)) u_core_reset_edge_sync (\n    .clk      (clk_core),\n"
     "    .rst_n    (rst_core_n),"),
    *pin_gate("rc_cand_ready", "cand_ready", "input_ready"),
    *pin_gate("rc_evt_valid", "evt_valid", "buffer_valid"),
    *pin_gate("rc_mbist_done", "mbist_done", "bist_done"),
    *pin_gate("rc_mbist_fail", "mbist_fail", "bist_fail"),
]

# Added lines that carry no logic of their own: declarations, block frames,
# the reset branch headers (their values are mutated), the synchronizers'
# clock, reset and output pins, and the outputs at the top that only feed
# logic with mutants of its own (the BIST controller's two streams outputs,
# the input stage's ready and the event buffer's valid ahead of their pin
# gates).
UNMUTATED = re.compile(r"^((input|output)\s+logic\b|logic\b|always_ff\b|begin$|end$|end else begin$|"
                       r"if \(!rst(_core)?_n\) begin$|\);$|\.(clk|rst_n|rst_n_out|data_out)\s*\(|"
                       r"\.streams_quiet\s+\(streams_quiet\),$|\.cand_ready\s+\(input_ready\),$|"
                       r"\.evt_valid\s+\(buffer_valid\),$)")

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


def simulation_only(lines):
    """Indexes of the lines that synthesis never reads, directives included."""
    # Assertions and their helpers inside `ifndef SYNTHESIS are not logic of
    # the block, so they need no mutant. The blocks are found by position,
    # with nesting, so that an `else branch counts for the right side.
    frames = []
    hidden = set()
    for index, line in enumerate(lines):
        words = line.split()
        directive = words[0] if words else ""
        name = words[1] if len(words) > 1 else ""
        if directive in ("`ifdef", "`ifndef"):
            frames.append([directive == "`ifndef", name == "SYNTHESIS"])
        elif directive == "`elsif" and frames:
            frames[-1] = [False, name == "SYNTHESIS"]
        elif directive == "`else" and frames:
            if any(negated and synthesis for negated, synthesis in frames):
                hidden.add(index)
            frames[-1][0] = not frames[-1][0]
        if any(negated and synthesis for negated, synthesis in frames):
            hidden.add(index)
        if directive == "`endif" and frames:
            frames.pop()
    return hidden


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
        hidden = simulation_only(after)
        matcher = difflib.SequenceMatcher(None, before, after)
        for tag, _start, _end, first, last in matcher.get_opcodes():
            if tag not in ("replace", "insert"):
                continue
            for index in range(first, last):
                text = after[index].strip()
                if text and not text.startswith("//") and index not in hidden:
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
    test, *plusargs = case.split()
    output = logs / f"{test}.log"
    code = run([str(binary), "+verilator+seed+1", f"+test={test}", *plusargs, "+period_ns=8.51"],
               tree, output, RUN_SECONDS)
    text = output.read_text(errors="replace")
    passed = code == 0 and "BENCH PASS" in text
    reason = ""
    if not passed:
        match = re.search(r"BENCH FAIL: (.*)", text)
        reason = match.group(1) if match else ("timeout" if code is None else f"exit {code}")
    return passed, reason


def try_mutant(work, base, mutant, cases, jobs):
    """Result row of one mutant, or an error that stops the run."""
    name, file, find, replace = mutant
    start = time.time()
    tree = work / "mutants" / name
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(base, tree, ignore=shutil.ignore_patterns("obj"))
    source = tree / file
    text = source.read_text()
    if text.count(find) != 1 or find == replace:
        return None, 0, f"mutants: {name}: the snippet occurs {text.count(find)} times in {file}"
    source.write_text(text.replace(find, replace))
    line = text[:text.index(find)].count("\n") + 1
    objects = work / "obj" / name
    binary = build(tree, objects, jobs)
    if binary is None:
        return None, 0, f"mutants: {name} does not build, see {objects}"
    caught_by, reason = "", ""
    for case in cases:
        passed, reason = run_case(tree, binary, case, objects)
        if not passed:
            caught_by = case.split()[0]
            break
    status = "caught" if caught_by else "survived"
    location = f"{Path(file).name}:{line}"
    shutil.rmtree(tree, ignore_errors=True)
    for item in objects.glob("*"):
        if item.suffix not in (".log",):
            item.unlink() if item.is_file() else shutil.rmtree(item)
    return (name, location, status, caught_by, reason), time.time() - start, ""


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Mutants of the logic added since the frozen RTL")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "quiet_mutants")
    parser.add_argument("--reference", default=REFERENCE, help="commit of the frozen RTL")
    parser.add_argument("--cases", default=",".join(CASES))
    parser.add_argument("--only", default="", help="comma list of mutant names")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs of one build")
    parser.add_argument("--parallel", type=int, default=3, help="mutants built and run at a time")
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

    # mutants, a few at a time, logged in list order
    results = []
    with ThreadPoolExecutor(max_workers=options.parallel) as pool:
        rows = pool.map(lambda mutant: try_mutant(work, base, mutant, cases, options.jobs), mutants)
        for result, seconds, error in rows:
            if error:
                log(error)
                pool.shutdown(cancel_futures=True)
                return 1
            name, location, status, caught_by, reason = result
            log(f"{name:24s} {location:26s} {status:9s} {caught_by:18s} {seconds:4.0f} s  {reason[:110]}")
            results.append(result)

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

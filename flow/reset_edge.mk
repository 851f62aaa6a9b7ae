# ==============================================================================
# reset_edge.mk
# Core reset runs against the SRAM hold windows
# ==============================================================================

EDGE_BENCH        ?= build/reset_edge
EDGE_BENCH_PATCH  ?= tests/cases/reset_edge/release_2_1_reset_stage.patch
EDGE_BENCH_JOBS   ?= $(or $(SIM_THREADS),4)
EDGE_BENCH_RUNS    = python3 scripts/reset_edge_bench.py --design designs/evp_top.json --cases \
                     --jobs $(EDGE_BENCH_JOBS)

.PHONY: reset-edge-bench reset-edge-bench-fault

# reset_transfer and reset_traffic as the design lists them, then
# write_hold_reset and read_hold_reset alone, on rtl/. Every run must pass.
reset-edge-bench:
	$(EDGE_BENCH_RUNS) --work $(EDGE_BENCH)/runs

# The bad input is a copy of rtl/ whose reset copies clear at once when
# rst_core_n falls, as in release 2.1. Each of the four runs must fail on the
# SRAM model's hold check.
reset-edge-bench-fault:
	@mkdir -p $(EDGE_BENCH)
	! $(EDGE_BENCH_RUNS) --patch $(EDGE_BENCH_PATCH) --work $(EDGE_BENCH)/runs_fault \
	    > $(EDGE_BENCH)/runs_fault.log 2>&1
	grep -q '^0 of 4 runs passed' $(EDGE_BENCH)/runs_fault.log
	test $$(grep -cE '^test=[^ ]+ +FAIL .*SRAM HOLD ' $(EDGE_BENCH)/runs_fault.log) -eq 4
	grep -E '^test=[^ ]+ +FAIL ' $(EDGE_BENCH)/runs_fault.log

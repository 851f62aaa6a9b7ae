# ==============================================================================
# sim.mk
# Scan, reset and BIST simulations of the netlists
# ==============================================================================

NETSIM       ?= build/netsim
SIM_THREADS  ?= 4
SIM_TIMEOUT  ?= 900

# Lane netlist from the routed lane; the top's once its flow writes one with
# stitched scan. A DEF of the top is turned into Verilog by the script.
SIM_LANE_BUILD   ?= $(or $(LANE),build/evp_lane)
SIM_TOP_BUILD    ?= $(or $(TOP),build/evp_top)
SIM_LANE_NETLIST ?= $(SIM_LANE_BUILD)/final/evp_lane.v
SIM_TOP_NETLIST  ?= $(firstword $(wildcard $(SIM_TOP_BUILD)/final/evp_top.v $(SIM_TOP_BUILD)/evp_top.def))

# ------------------------------------------------------------------------------
# Simulator command
# ------------------------------------------------------------------------------

# Four-state runs from X, kit cell and SRAM models without timing
FOUR_STATE_SIM := poppy sim -nospecify --seed 7 --threads $(SIM_THREADS) \
                  --build-threads $(SIM_THREADS) --top {top} -f {files}

NETLIST_SIM = python3 scripts/netlist_sim.py --work $(NETSIM) --timeout $(SIM_TIMEOUT) \
              --four-state '$(FOUR_STATE_SIM)' --lane-netlist $(SIM_LANE_NETLIST) \
              $(if $(SIM_TOP_NETLIST),--top-netlist $(SIM_TOP_NETLIST) --lane-views $(SIM_LANE_BUILD)/views)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: check-scan check-reset-x check-mbist check-sims check-sims-fault

# The scan check leaves out the flops of each level's spare cell map, the
# placed one where the top is read from its placed DEF.
SIM_LANE_SPARES ?= $(SIM_LANE_BUILD)/final/evp_lane_spares.tsv
SIM_TOP_SPARES  ?= $(if $(filter %.def,$(SIM_TOP_NETLIST)),$(SIM_TOP_BUILD)/spares/evp_top_placed.tsv,\
                   $(SIM_TOP_BUILD)/final/evp_top_spares.tsv)
SIM_SPARES       = $(SIM_LANE_SPARES) $(if $(SIM_TOP_NETLIST),$(SIM_TOP_SPARES))

check-scan: $(SIM_SPARES)
	$(NETLIST_SIM) scan $(addprefix --spare-map ,$(SIM_SPARES))

check-reset-x:
	$(NETLIST_SIM) reset-x

check-mbist:
	$(NETLIST_SIM) mbist

check-sims: check-scan check-reset-x check-mbist

# ------------------------------------------------------------------------------
# Failure demonstrations
# ------------------------------------------------------------------------------

# Each check runs on its bad input and must fail with the expected report.
# $(call expect_failure,NAME,PATTERN,ARGUMENTS)
define expect_failure
	@mkdir -p $(NETSIM)
	@if $(NETLIST_SIM) $(3) > $(NETSIM)/fault_$(1).log 2>&1; then \
	    echo "$(1): passed on its bad input"; exit 1; \
	elif grep -qE '$(2)' $(NETSIM)/fault_$(1).log; then \
	    echo "$(1): failed as expected"; grep -E '$(2)' $(NETSIM)/fault_$(1).log | head -3; \
	else \
	    echo "$(1): failed for another reason"; tail -20 $(NETSIM)/fault_$(1).log; exit 1; \
	fi
endef

# The bad inputs, in order: the scan input of the middle flop of lane chain 1
# tied low (top pins 1, 5, 9 and 13), that of the middle flop of top chain 17
# tied to X, the middle flop of lane chain 1 taken off it with the spare flops
# left out, the patch buffer's next_full without reset in the RTL and in the
# lane netlist, one stuck SRAM cell and one cell that reads X in the
# fault-free BIST run, and one lane macro's memory enable held high.
check-sims-fault: $(SIM_SPARES)
	$(call expect_failure,scan,MISMATCH,scan $(addprefix --spare-map ,$(SIM_SPARES)) --fault-cut 1)
	$(call expect_failure,scan_unknown,17 +[0-9]+ +none +[0-9]+ +MISMATCH,scan $(addprefix --spare-map ,$(SIM_SPARES)) --fault-cut 17 --fault-value x)
	$(call expect_failure,scan_off_chain,registers on no chain,scan $(addprefix --spare-map ,$(SIM_SPARES)) --fault-off-chain 1)
	$(call expect_failure,reset_rtl,rtl: RESET unknown u_lane.\.cand_free,reset-x --rtl-case tests/cases/netlist/evp_patch_buffer.sv)
	$(call expect_failure,reset_netlist,netlists: RESET unknown u_lane.\.cand_free,reset-x --fault-unreset 'u_patch_buffer.next_full$$_DFF_PN0_')
	$(call expect_failure,mbist_stuck,mbist_fail = 1 in the fault-free run,mbist --fault-stuck u_lane1.u_sram0:300:17)
	$(call expect_failure,mbist_unknown,mbist_fail = x in the fault-free run,mbist --fault-stuck u_lane1.u_sram0:300:17:x)
	$(call expect_failure,mbist_guard,GUARD ERROR,mbist --fault-guard)

# ------------------------------------------------------------------------------
# BIST across held streams
# ------------------------------------------------------------------------------

# NETLIST_TOP selects the top. The bad input is a top synthesized by the top's
# recipe from a copy of the RTL whose BIST controller neither stops the
# streams nor raises the quiet flag, so the block has no quiet window.
NETLIST_TOP     ?= $(SIM_TOP_NETLIST)
STREAMS_BAD     ?= $(NETSIM)/quiet_off_top
STREAMS_BAD_TOP ?= $(STREAMS_BAD)/synth/synth.v

STREAMS_SIM = python3 scripts/netlist_sim.py --work $(NETSIM) --timeout $(SIM_TIMEOUT) \
              --four-state '$(FOUR_STATE_SIM)' --lane-netlist $(SIM_LANE_NETLIST) \
              --top-netlist '$(NETLIST_TOP)' --lane-views $(SIM_LANE_BUILD)/views

$(STREAMS_BAD)/synth/synth.v: $(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(LANE_SLOW_VIEW) tb/proofs/mutate.py
	@rm -rf $(STREAMS_BAD)/rtl && mkdir -p $(STREAMS_BAD)
	cp -r rtl $(STREAMS_BAD)/rtl
	python3 tb/proofs/mutate.py rtl/top/evp_mbist.sv $(STREAMS_BAD)/rtl/top/evp_mbist.sv \
	    --replace "assign streams_stop  = begin_run | quiet_q;" "assign streams_stop  = 1'b0;" \
	    --replace "assign streams_quiet = quiet_q;" "assign streams_quiet = 1'b0;"
	$(call synthesize,evp_top,$(patsubst rtl/%,$(STREAMS_BAD)/rtl/%,$(TOP_RTL)),,$(TOP_SDC),$(STREAMS_BAD)/synth,$(TOP_LIBERTY),$(TECH_LEF),$(DONT_USE))

.PHONY: check-mbist-streams check-mbist-streams-fault

check-mbist-streams:
	$(STREAMS_SIM) mbist-streams

check-mbist-streams-fault: $(STREAMS_BAD_TOP)
	$(call expect_failure,streams_quiet_off,edge 3: beat transferred,mbist-streams --top-netlist $(STREAMS_BAD_TOP) --work $(NETSIM)/quiet_off)
	$(call expect_failure,streams_stuck,run 2: mbist_fail 1,mbist-streams --top-netlist '$(NETLIST_TOP)' --fault-stuck u_lane1.u_sram0:300:17)

# ------------------------------------------------------------------------------
# Top bench with four multipliers per correlator
# ------------------------------------------------------------------------------

# The sign-off runs the bench with the lanes at their default size. These
# runs repeat the top's sign-off list with every lane at four multipliers,
# from X and from a random two-state start.
MULTIPLIERS_SIM   := poppy sim --seed 7 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
                     --top evp_tb --top evp_tb_multipliers_4 -f {files}
BENCH_MULTIPLIERS := python3 scripts/bench_multipliers.py --timeout $(SIM_TIMEOUT) \
                     --start 'x=$(MULTIPLIERS_SIM)' \
                     --start 'random1=$(MULTIPLIERS_SIM) --two-state=random:1 --two-state-module evp_top'
MULTIPLIERS_WORK  ?= build/bench_multipliers
MULTIPLIERS_BAD   ?= $(MULTIPLIERS_WORK)_fault

.PHONY: bench-multipliers bench-multipliers-fault

bench-multipliers:
	$(BENCH_MULTIPLIERS) --work $(MULTIPLIERS_WORK)

# The bad input takes the second half of a word's pixels from below the first
# byte, which reads nothing at eight multipliers.
bench-multipliers-fault:
	@rm -rf $(MULTIPLIERS_BAD) && mkdir -p $(MULTIPLIERS_BAD)
	cp -r rtl $(MULTIPLIERS_BAD)/rtl
	python3 tb/proofs/mutate.py rtl/lane/evp_correlator.sv $(MULTIPLIERS_BAD)/rtl/lane/evp_correlator.sv \
	    --replace "lane : lane + 4 * int'(half_read);" "lane : lane - 4 * int'(half_read);"
	@if $(BENCH_MULTIPLIERS) --rtl $(MULTIPLIERS_BAD)/rtl --work $(MULTIPLIERS_BAD)/runs \
	        > $(MULTIPLIERS_BAD)/check.log 2>&1; then \
	    echo "bench-multipliers: passed on its bad input"; exit 1; \
	elif grep -qE 'BENCH FAIL: test=exact_sweep .*event of case' $(MULTIPLIERS_BAD)/check.log; then \
	    echo "bench-multipliers: failed as expected"; \
	    grep -E 'BENCH FAIL: test=exact_sweep|runs failed' $(MULTIPLIERS_BAD)/check.log | head -3; \
	else \
	    echo "bench-multipliers: failed for another reason"; tail -20 $(MULTIPLIERS_BAD)/check.log; exit 1; \
	fi

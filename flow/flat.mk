# ==============================================================================
# flat.mk
# Flat timing of the top with its four lanes
# ==============================================================================

FLAT          ?= build/flat
FLAT_TIMER    ?= sta -no_init -no_splash -exit
FLAT_SCRIPT   := scripts/flat_timing.tcl
FLAT_REPORT   ?= $(FLAT)/flat_timing.rpt

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Each level's final netlist and extracted parasitics from its sign-off run.
FLAT_LANE_OUT     ?= build/signoff/evp_lane
FLAT_TOP_OUT      ?= build/signoff/evp_top
FLAT_LANE_NETLIST ?= $(FLAT_LANE_OUT)/layout/final.v
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_LANE_SPEF    ?= $(FLAT_LANE_OUT)/parasitics/$(1).spef
FLAT_TOP_SPEF     ?= $(FLAT_TOP_OUT)/parasitics/$(1).spef
FLAT_LANES        ?= u_lane0 u_lane1 u_lane2 u_lane3

FLAT_MODES    := func shift mbist
FLAT_CORNERS  := slow_1p08V_125C fast_1p32V_m40C

# The SRAMs' fast view is characterised at -55 C.
FLAT_SRAM_CORNER_slow_1p08V_125C := slow_1p08V_125C
FLAT_SRAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C
FLAT_LIBERTY   = $(call CELL_LIB,$(1)) \
                 $(call SRAM_LIB,$(LANE_SRAM),$(FLAT_SRAM_CORNER_$(1))) \
                 $(call SRAM_LIB,$(TOP_SRAM),$(FLAT_SRAM_CORNER_$(1)))

# Empty targets take the specification's limits, and a looser one fails.
FLAT_INSERTION_MAX_NS ?=
FLAT_SKEW_NS          ?=
FLAT_SETUP_WNS_NS     ?=
FLAT_HOLD_WNS_NS      ?=
FLAT_ADVANCE_MIN_NS   ?=
FLAT_ADVANCE_MAX_NS   ?=

# Set by the fill's checks: clock pins and the paths within this many ns of
# the worst are written beside each run's figures.
FLAT_PATH_WINDOW_NS   ?=

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)/$(corner)/figures.tsv))

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

.PHONY: flat-timing flat-timing-fault

# One session for each mode and corner. A session that ends badly leaves a
# fault among its figures, so that the report fails on it.
$(FLAT)/%/figures.tsv: FORCE
	@mkdir -p $(@D) && rm -f $@ $(FLAT_REPORT)
	@FLAT_STEP=time FLAT_FIGURES=$@ FLAT_TOP=evp_top FLAT_CLOCK=clk_core \
	FLAT_MODE=$(notdir $(*D)) FLAT_CORNER=$(*F) FLAT_LANES="$(FLAT_LANES)" \
	FLAT_SDC=constraints/evp_top/$(notdir $(*D)).sdc \
	FLAT_LIBERTY="$(call FLAT_LIBERTY,$(*F))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call FLAT_TOP_SPEF,$(*F)) \
	FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(call FLAT_LANE_SPEF,$(*F)) \
	FLAT_PATH_WINDOW_NS=$(FLAT_PATH_WINDOW_NS) \
	$(FLAT_TIMER) $(FLAT_SCRIPT) > $(@D)/timing.log 2>&1; \
	status=$$?; test $$status -eq 0 || echo "fault	session ended with status $$status, see $(@D)/timing.log" >> $@
	@echo "flat timing $*: $$(grep -cw '^fault' $@) faults"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# $(call flat_report,FIGURES,REPORT)
define flat_report
	FLAT_STEP=report FLAT_RUNS="$(1)" FLAT_REPORT=$(2) FLAT_TOP=evp_top FLAT_CLOCK=clk_core \
	FLAT_INSERTION_MAX_NS=$(FLAT_INSERTION_MAX_NS) FLAT_SKEW_NS=$(FLAT_SKEW_NS) \
	FLAT_SETUP_WNS_NS=$(FLAT_SETUP_WNS_NS) FLAT_HOLD_WNS_NS=$(FLAT_HOLD_WNS_NS) \
	FLAT_ADVANCE_MIN_NS=$(FLAT_ADVANCE_MIN_NS) FLAT_ADVANCE_MAX_NS=$(FLAT_ADVANCE_MAX_NS) \
	$(FLAT_TIMER) $(FLAT_SCRIPT)
endef

flat-timing: $(FLAT_RUNS)
	$(call flat_report,$^,$(FLAT_REPORT))

# The check must fail on a top whose fourth lane has no parasitics.
FLAT_FAULT     := $(FLAT)/fault
FLAT_FAULT_RUN := $(FLAT_FAULT)/func/slow_1p08V_125C/figures.tsv

$(FLAT_FAULT_RUN): FLAT_LANES = u_lane0 u_lane1 u_lane2
$(FLAT_FAULT_RUN): FLAT_REPORT = $(FLAT_FAULT)/flat_timing.rpt

# It must also fail where an SRAM clock advance misses its target, here the
# good runs judged against a floor of 0.9 ns.
flat-timing-fault: $(FLAT_FAULT_RUN) $(FLAT_RUNS)
	! $(call flat_report,$(FLAT_FAULT_RUN),$(FLAT_FAULT)/flat_timing.rpt)
	grep -q 'u_lane3: [0-9]* drivers without parasitics' $(FLAT_FAULT)/flat_timing.rpt
	! $(MAKE) --no-print-directory flat-timing-report FLAT_ADVANCE_MIN_NS=0.9 FLAT_REPORT=$(FLAT_FAULT)/advance.rpt
	grep -q 'advance_min_ns [0-9.]* against the target 0.9'  $(FLAT_FAULT)/advance.rpt

.PHONY: flat-timing-report
flat-timing-report:
	$(call flat_report,$(FLAT_RUNS),$(FLAT_REPORT))

# ------------------------------------------------------------------------------
# Core reset into the SRAMs
# ------------------------------------------------------------------------------

# Every path from the core reset copies through the registers they clear to
# an SRAM input, in the two modes in which the SRAMs run, at both corners.
RESET_EDGE        ?= build/reset_edge_timing
RESET_EDGE_SCRIPT := scripts/reset_edge_timing.tcl
RESET_EDGE_MODES  := func mbist
RESET_EDGE_RUNS   := $(foreach mode,$(RESET_EDGE_MODES),$(foreach corner,$(FLAT_CORNERS),$(RESET_EDGE)/$(mode)/$(corner)/figures.tsv))

.PHONY: reset-edge-timing reset-edge-timing-fault

# $(call reset_edge_run,FIGURES,MODE,CORNER,BREAK)
define reset_edge_run
	@mkdir -p $(dir $(1)) && rm -f $(1)
	@FLAT_STEP=time FLAT_FIGURES=$(1) FLAT_TOP=evp_top FLAT_MODE=$(2) FLAT_CORNER=$(3) \
	FLAT_LANES="$(FLAT_LANES)" FLAT_SDC=constraints/evp_top/$(2).sdc FLAT_LIBERTY="$(call FLAT_LIBERTY,$(3))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call FLAT_TOP_SPEF,$(3)) \
	FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(call FLAT_LANE_SPEF,$(3)) RESET_EDGE_BREAK=$(4) \
	$(FLAT_TIMER) $(RESET_EDGE_SCRIPT) > $(dir $(1))timing.log 2>&1; \
	status=$$?; test $$status -eq 0 || echo "fault	session ended with status $$status" >> $(1)
endef

$(RESET_EDGE)/%/figures.tsv: FORCE
	$(call reset_edge_run,$@,$(notdir $(*D)),$(*F),)

reset-edge-timing: $(RESET_EDGE_RUNS)
	FLAT_STEP=report FLAT_RUNS="$^" FLAT_REPORT=$(RESET_EDGE)/reset_edge_timing.rpt \
	    $(FLAT_TIMER) $(RESET_EDGE_SCRIPT)
	@cat $(RESET_EDGE)/reset_edge_timing.rpt

# The bad input: the reset copies wired as in release 2.1, cleared by the
# pin-following synchronizer, so that the pin reaches the SRAMs' inputs.
reset-edge-timing-fault:
	$(call reset_edge_run,$(RESET_EDGE)/fault/func/slow_1p08V_125C/figures.tsv,func,slow_1p08V_125C,1)
	! FLAT_STEP=report FLAT_RUNS=$(RESET_EDGE)/fault/func/slow_1p08V_125C/figures.tsv \
	    FLAT_REPORT=$(RESET_EDGE)/fault/reset_edge_timing.rpt $(FLAT_TIMER) $(RESET_EDGE_SCRIPT)
	grep -q 'SRAM inputs reached from rst_core_n through reset pins' $(RESET_EDGE)/fault/reset_edge_timing.rpt

# ------------------------------------------------------------------------------
# Lane path against the flat timing
# ------------------------------------------------------------------------------

# The flat block's worst setup path inside a lane, timed three ways: the lane
# alone as its release 1.0 sign-off read it with the flow platform's cells,
# the lane alone on the kit's cells, and the flat block.
COMPARE        ?= build/path_compare
COMPARE_TIMER  ?= sta -no_init -no_splash -exit
COMPARE_CORNER ?= slow_1p08V_125C
COMPARE_LANE   ?= u_lane2
COMPARE_RUNS   := $(COMPARE)/signoff.tsv $(COMPARE)/lane_kit.tsv $(COMPARE)/flat.tsv

COMPARE_ENV = COMPARE_CLOCK=clk_core \
    COMPARE_FROM='u_patch_buffer.patch_sum[6]$$_DFF_PN0_' \
    COMPARE_TO='u_correlator1.u_score.energy_part0[23]$$_DFF_PN0_'

COMPARE_LANE_ENV = $(COMPARE_ENV) COMPARE_TOP=evp_lane COMPARE_PREFIX= \
    COMPARE_NETLISTS=$(FLAT_LANE_NETLIST) COMPARE_SDC=constraints/evp_lane/func.sdc \
    COMPARE_SPEF="top:$(call FLAT_LANE_SPEF,$(COMPARE_CORNER))"
COMPARE_LANE_SRAM = $(call SRAM_LIB,$(LANE_SRAM),$(FLAT_SRAM_CORNER_$(COMPARE_CORNER)))

.PHONY: path-compare

$(COMPARE)/signoff.tsv: FORCE
	@mkdir -p $(@D)
	COMPARE_STEP=time COMPARE_NAME=signoff COMPARE_OUT=$@ $(COMPARE_LANE_ENV) \
	COMPARE_LIBERTY="$(PLATFORM)/lib/sg13g2_stdcell_$(COMPARE_CORNER).lib $(COMPARE_LANE_SRAM)" \
	$(COMPARE_TIMER) scripts/path_compare.tcl > $(@:.tsv=.log) 2>&1

$(COMPARE)/lane_kit.tsv: FORCE
	@mkdir -p $(@D)
	COMPARE_STEP=time COMPARE_NAME=lane_kit COMPARE_OUT=$@ $(COMPARE_LANE_ENV) \
	COMPARE_LIBERTY="$(call CELL_LIB,$(COMPARE_CORNER)) $(COMPARE_LANE_SRAM)" \
	$(COMPARE_TIMER) scripts/path_compare.tcl > $(@:.tsv=.log) 2>&1

$(COMPARE)/flat.tsv: FORCE
	@mkdir -p $(@D)
	COMPARE_STEP=time COMPARE_NAME=flat COMPARE_OUT=$@ $(COMPARE_ENV) \
	COMPARE_TOP=evp_top COMPARE_PREFIX=$(COMPARE_LANE)/ \
	COMPARE_LIBERTY="$(call FLAT_LIBERTY,$(COMPARE_CORNER))" \
	COMPARE_NETLISTS="$(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST)" \
	COMPARE_SPEF="top:$(call FLAT_TOP_SPEF,$(COMPARE_CORNER)) $(foreach lane,$(FLAT_LANES),$(lane):$(call FLAT_LANE_SPEF,$(COMPARE_CORNER)))" \
	COMPARE_SDC=constraints/evp_top/func.sdc \
	$(COMPARE_TIMER) scripts/path_compare.tcl > $(@:.tsv=.log) 2>&1

path-compare: $(COMPARE_RUNS)
	COMPARE_STEP=table COMPARE_RUNS="$^" COMPARE_REPORT=$(COMPARE)/path_compare.rpt $(COMPARE_ENV) \
	$(COMPARE_TIMER) scripts/path_compare.tcl
	@cat $(COMPARE)/path_compare.rpt

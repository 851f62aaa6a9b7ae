# ==============================================================================
# handoff.mk
# Views of the block for chip integration
# ==============================================================================

.PHONY: handoff check-handoff check-handoff-fault compare-models

HANDOFF         ?= build/handoff
HANDOFF_CHECK   ?= build/handoff_check
HANDOFF_THREADS ?= 4
HANDOFF_RC_CORNERS := $(foreach corner,$(TOP_CORNERS),$(corner):$(TOP_RC_CORNER_$(corner)))

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------

# The signed-off build is taken as it stands: make is told that these files
# are up to date, so that a changed flow script cannot start a new layout
# under the hand-off. A missing one stops the target. The top's abstract,
# which sign-off does not need, is written here from the final database.
# The ECO's hand-off sets the top folder, built files and view targets.
HANDOFF_TOP   ?= $(TOP)
HANDOFF_BUILT ?= $(TOP)/6_final.odb $(TOP)/final/evp_top.gds $(TOP)/final/evp_top.v \
                 $(LANE)/final/evp_lane.gds $(LANE)/final/evp_lane.v $(LANE)/views/evp_lane.lef \
                 $(foreach corner,$(TOP_CORNERS),$(LANE)/views/evp_lane_$(corner).lib)
HANDOFF_VIEWS ?= mode-views-top $(TOP)/views/evp_top.lef
HANDOFF_SPEF  := $(TOP_VIEW_SPEF)

# Layout, abstract and netlist of both levels, the sign-off parasitics of
# both levels by corner, the top's resolved constraints and timing models by
# mode, the lane's timing views, the tap map and the reports, the layer
# density among them. The memory test models are left out where their arcs
# equal the functional ones.
handoff: check-ir-flat check-density
	$(MAKE) --no-print-directory THREADS=$(HANDOFF_THREADS) $(addprefix -o ,$(HANDOFF_BUILT)) \
	    $(HANDOFF_VIEWS)
	@for file in $(HANDOFF_BUILT) $(HANDOFF_SPEF); do \
	    test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/reports
	cp $(HANDOFF_TOP)/final/evp_top.gds $(HANDOFF_TOP)/final/evp_top.v $(HANDOFF_TOP)/views/evp_top.lef $(HANDOFF)/
	cp $(LANE)/final/evp_lane.gds $(LANE)/final/evp_lane.v $(LANE)/views/evp_lane.lef $(HANDOFF)/
	for pair in $(HANDOFF_RC_CORNERS); do \
	    corner=$${pair%%:*}; rc=$${pair#*:}; \
	    cp $(TOP_SIGNOFF)/parasitics/$$rc.spef $(HANDOFF)/evp_top_$$corner.spef; \
	    cp $(LANE_SIGNOFF)/parasitics/$$rc.spef $(HANDOFF)/evp_lane_$$corner.spef; \
	    cp $(LANE)/views/evp_lane_$$corner.lib $(HANDOFF)/; \
	done
	for mode in $(TOP_MODES); do cp $(HANDOFF_TOP)/views/evp_top_$$mode.sdc $(HANDOFF)/; done
	for mode in $(TOP_MODES); do for corner in $(TOP_CORNERS); do \
	    if [ $$mode = mbist ] && sed 's/evp_top_mbist_/evp_top_func_/' $(HANDOFF_TOP)/views/evp_top_mbist_$$corner.lib \
	        | cmp -s - $(HANDOFF_TOP)/views/evp_top_func_$$corner.lib; then continue; fi; \
	    cp $(HANDOFF_TOP)/views/evp_top_$${mode}_$$corner.lib $(HANDOFF)/; \
	done; done
	cp $(GRID_BUILD)/tap_map.csv $(HANDOFF)/evp_top_taps.csv
	cp $(GRID_BUILD)/ir_flat.rpt $(GRID_BUILD)/ir_drop.png $(HANDOFF)/reports/
	cp $(LANE_SIGNOFF)/report.json $(HANDOFF)/reports/evp_lane.signoff.json
	cp $(TOP_SIGNOFF)/report.json $(HANDOFF)/reports/evp_top.signoff.json
	cp $(FLAT_REPORT) $(GRID_BUILD)/tm2_spacing.rpt $(GRID_BUILD)/channels.rpt $(HANDOFF)/reports/
	cp $(DENSITY_BUILD)/evp_lane.rpt $(HANDOFF)/reports/evp_lane.density.rpt
	cp $(DENSITY_BUILD)/evp_top.rpt $(HANDOFF)/reports/evp_top.density.rpt
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --views $(HANDOFF_TOP)/views --modes $(TOP_MODES) \
	    --corners $(HANDOFF_RC_CORNERS) --top-signoff $(TOP_SIGNOFF) --lane-signoff $(LANE_SIGNOFF) \
	    --top $(HANDOFF_TOP) --lane $(LANE) --grid $(GRID_BUILD)

# ------------------------------------------------------------------------------
# Check of the hand-off set
# ------------------------------------------------------------------------------

# Each mode and corner is read from the hand-off folder alone, in a fresh
# session of the timer run from an empty folder, and its worst setup and hold
# slack must equal the flat timing's within the tolerance. The typical corner
# has no flat run of its own in flat.mk, so it is timed here the same way.
# The hand-off constraints take one reference register for all three corners
# where the flat timing takes the best one at each, which moved port paths by
# up to 7 ps, so the tolerance is 10 ps.
HANDOFF_TIMER        ?= sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_TOLERANCE_NS ?= 0.010
HANDOFF_CORNERS      := $(foreach corner,$(TOP_CORNERS),$(TOP_RC_CORNER_$(corner)))
HANDOFF_SHORT_slow_1p08V_125C := slow
HANDOFF_SHORT_typ_1p20V_25C   := typ
HANDOFF_SHORT_fast_1p32V_m40C := fast
FLAT_SRAM_CORNER_typ_1p20V_25C := typ_1p20V_25C

HANDOFF_FLAT = $(if $(filter typ_%,$(2)),$(HANDOFF_CHECK)/flat,$(FLAT))/$(1)/$(2)/figures.tsv
HANDOFF_RUNS := $(foreach mode,$(TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/runs/$(mode)/$(corner)/figures.tsv))

# $(call handoff_time,FIGURES,MODE,CORNER,SDC,TOP_SPEF,LANE_SPEF)
define handoff_time
	@rm -rf $(dir $(1)) && mkdir -p $(dir $(1))
	@cd $(dir $(1)) && CHECK_STEP=time CHECK_FIGURES=$(abspath $(1)) CHECK_TOP=evp_top \
	CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LANES="$(FLAT_LANES)" CHECK_TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) \
	CHECK_LIBERTY="$(call FLAT_LIBERTY,$(3))" CHECK_SDC=$(abspath $(4)) \
	CHECK_TOP_NETLIST=$(abspath $(HANDOFF)/evp_top.v) CHECK_LANE_NETLIST=$(abspath $(HANDOFF)/evp_lane.v) \
	CHECK_TOP_SPEF=$(abspath $(5)) CHECK_LANE_SPEF=$(abspath $(6)) \
	CHECK_FLAT=$(abspath $(call HANDOFF_FLAT,$(2),$(3))) \
	$(HANDOFF_TIMER) $(abspath scripts/handoff_check.tcl) > timing.log 2>&1; \
	status=$$?; test $$status -eq 0 || echo "fault	session ended with status $$status, see $(dir $(1))timing.log" >> $(abspath $(1))
	@echo "hand-off timing $(2)/$(3): $$(grep -cw '^fault' $(1)) faults"
endef

# $(call handoff_report,FIGURES,REPORT)
define handoff_report
	CHECK_STEP=report CHECK_RUNS="$(1)" CHECK_REPORT=$(2) CHECK_TOP=evp_top \
	CHECK_TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) $(HANDOFF_TIMER) scripts/handoff_check.tcl
endef

$(HANDOFF_CHECK)/runs/%/figures.tsv: FORCE
	$(call handoff_time,$@,$(*D),$(*F),$(HANDOFF)/evp_top_$(*D).sdc,\
	    $(HANDOFF)/evp_top_$(HANDOFF_SHORT_$(*F)).spef,$(HANDOFF)/evp_lane_$(HANDOFF_SHORT_$(*F)).spef)

.PHONY: handoff-flat-typ
handoff-flat-typ:
	$(MAKE) --no-print-directory FLAT=$(HANDOFF_CHECK)/flat \
	    $(foreach mode,$(TOP_MODES),$(HANDOFF_CHECK)/flat/$(mode)/typ_1p20V_25C/figures.tsv)

check-handoff: handoff-flat-typ
	$(MAKE) --no-print-directory $(HANDOFF_RUNS)
	$(call handoff_report,$(HANDOFF_RUNS),$(HANDOFF_CHECK)/handoff_check.rpt)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The check must fail on functional constraints that still source the
# sign-off helper, on constraints that name a missing port, and on the
# flow's own parasitics, which are extracted at nominal RC for every corner.
HANDOFF_CASES  := tests/cases/handoff
HANDOFF_FAULTS := $(HANDOFF_CHECK)/fault
HANDOFF_SLOW   := func/slow_1p08V_125C

$(HANDOFF_FAULTS)/%.sdc: $(HANDOFF_CASES)/%.sdc $(HANDOFF)/evp_top_func.sdc
	@mkdir -p $(@D)
	cat $(HANDOFF)/evp_top_func.sdc $< > $@

# $(1) case, $(2) message that the report must hold
define expect_handoff_failure
	@if $(call handoff_report,$(HANDOFF_FAULTS)/$(1)/$(HANDOFF_SLOW)/figures.tsv,$(HANDOFF_FAULTS)/$(1).rpt) \
	    > $(HANDOFF_FAULTS)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q -- "$(2)" $(HANDOFF_FAULTS)/$(1).rpt || { \
	    echo "$(1): the check failed without '$(2)'"; tail -8 $(HANDOFF_FAULTS)/$(1).rpt; exit 1; }
	@printf '%-16s fails as it must: ' $(1); grep -m1 -- "$(2)" $(HANDOFF_FAULTS)/$(1).rpt | sed 's/^ *//'
endef

# The third bad input takes the flow's own nominal parasitics, which the
# top's slow view step writes from the final database.
check-handoff-fault: $(HANDOFF_FAULTS)/helper.sdc $(HANDOFF_FAULTS)/missing_port.sdc
	$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_BUILT)) $(HANDOFF_TOP)/views/evp_top_slow.lib
	$(call handoff_time,$(HANDOFF_FAULTS)/helper/$(HANDOFF_SLOW)/figures.tsv,func,slow_1p08V_125C,\
	    $(HANDOFF_FAULTS)/helper.sdc,$(HANDOFF)/evp_top_slow.spef,$(HANDOFF)/evp_lane_slow.spef)
	$(call expect_handoff_failure,helper,does not read alone)
	$(call handoff_time,$(HANDOFF_FAULTS)/missing_port/$(HANDOFF_SLOW)/figures.tsv,func,slow_1p08V_125C,\
	    $(HANDOFF_FAULTS)/missing_port.sdc,$(HANDOFF)/evp_top_slow.spef,$(HANDOFF)/evp_lane_slow.spef)
	$(call expect_handoff_failure,missing_port,not found)
	$(call handoff_time,$(HANDOFF_FAULTS)/nominal/$(HANDOFF_SLOW)/figures.tsv,func,slow_1p08V_125C,\
	    $(HANDOFF)/evp_top_func.sdc,$(HANDOFF_TOP)/views/evp_top_slow.spef,$(LANE)/views_slow.spef)
	$(call expect_handoff_failure,nominal,against the flat timing's)

# ------------------------------------------------------------------------------
# Timing models against the flat timing
# ------------------------------------------------------------------------------

# Port slacks of a few ports, once through the netlists and parasitics and
# once through the top's model in an empty wrapper, under the same hand-off
# constraints with the reference pins taken out.
MODEL_MODES        := func shift
MODEL_TOLERANCE_NS ?= 0.020
MODEL_PESSIMISM_NS ?= 0.050
MODEL_RUNS         := $(foreach mode,$(MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/models/$(mode)/$(corner)))

# $(call model_side,FOLDER,SIDE,MODE,CORNER)
define model_side
	cd $(1) && MODEL_SIDE=$(2) MODEL_MODE=$(3) MODEL_CORNER=$(4) MODEL_OUT=$(abspath $(1))/$(2).tsv \
	MODEL_LIBERTY="$(call FLAT_LIBERTY,$(4))" MODEL_LANES="$(FLAT_LANES)" \
	MODEL_SDC=$(abspath $(HANDOFF)/evp_top_$(3).sdc) MODEL_VIEW=$(abspath $(HANDOFF)/evp_top_$(3)_$(HANDOFF_SHORT_$(4)).lib) \
	MODEL_TOP_NETLIST=$(abspath $(HANDOFF)/evp_top.v) MODEL_LANE_NETLIST=$(abspath $(HANDOFF)/evp_lane.v) \
	MODEL_TOP_SPEF=$(abspath $(HANDOFF)/evp_top_$(HANDOFF_SHORT_$(4)).spef) \
	MODEL_LANE_SPEF=$(abspath $(HANDOFF)/evp_lane_$(HANDOFF_SHORT_$(4)).spef) \
	$(HANDOFF_TIMER) $(abspath scripts/model_compare.tcl) > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef

$(HANDOFF_CHECK)/models/%/model.tsv: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call model_side,$(@D),flat,$(*D),$(*F))
	$(call model_side,$(@D),model,$(*D),$(*F))

compare-models:
	$(MAKE) --no-print-directory $(addsuffix /model.tsv,$(MODEL_RUNS))
	python3 scripts/model_compare.py --tolerance-ns $(MODEL_TOLERANCE_NS) --pessimism-ns $(MODEL_PESSIMISM_NS) --report $(HANDOFF_CHECK)/models/model_compare.rpt $(MODEL_RUNS)

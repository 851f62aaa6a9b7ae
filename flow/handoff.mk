# ==============================================================================
# handoff.mk
# Views of the block for chip integration
# ==============================================================================

.PHONY: handoff check-handoff check-handoff-fault check-handoff-sdc-fault compare-models compare-models-fault \
        compare-top-models compare-lane-parasitics compare-lane-views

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
	for mode in $(TOP_MODES); do for corner in $(TOP_CORNERS); do \
	    cp $(HANDOFF_TOP)/views/evp_top_$${mode}_$$corner.sdc $(HANDOFF)/; done; done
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
# The hand-off constraints of each mode and corner are resolved as the flat
# timing resolves them, each at its one corner, and the filled set's setup
# and hold constraints each on the parasitics of their own views.
HANDOFF_TIMER        ?= sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_TOLERANCE_NS ?= 0.010
HANDOFF_CORNERS      := $(foreach corner,$(TOP_CORNERS),$(TOP_RC_CORNER_$(corner)))
HANDOFF_SHORT_slow_1p08V_125C := slow
HANDOFF_SHORT_typ_1p20V_25C   := typ
HANDOFF_SHORT_fast_1p32V_m40C := fast
FLAT_SRAM_CORNER_typ_1p20V_25C := typ_1p20V_25C

HANDOFF_FLAT = $(if $(filter typ_%,$(2)),$(HANDOFF_CHECK)/flat,$(FLAT))/$(1)/$(2)/figures.tsv
# The spare flops of these maps are the only registers allowed without a clock.
HANDOFF_SPARE_MAPS ?= $(LANE_SPARES) $(TOP_SPARES)

HANDOFF_RUNS := $(foreach mode,$(TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/runs/$(mode)/$(corner)/figures.tsv))

# $(call handoff_time,FIGURES,MODE,CORNER,SDC,TOP_SPEF,LANE_SPEF)
define handoff_time
	@rm -rf $(dir $(1)) && mkdir -p $(dir $(1))
	@cd $(dir $(1)) && CHECK_STEP=time CHECK_FIGURES=$(abspath $(1)) CHECK_TOP=evp_top \
	CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LANES="$(FLAT_LANES)" CHECK_TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) \
	CHECK_LIBERTY="$(call FLAT_LIBERTY,$(3))" CHECK_SDC=$(abspath $(4)) \
	CHECK_TOP_NETLIST=$(abspath $(HANDOFF)/evp_top.v) CHECK_LANE_NETLIST=$(abspath $(HANDOFF)/evp_lane.v) \
	CHECK_TOP_SPEF=$(abspath $(5)) CHECK_LANE_SPEF=$(abspath $(6)) \
	CHECK_FLAT=$(abspath $(call HANDOFF_FLAT,$(2),$(3))) CHECK_SPARES="$(abspath $(HANDOFF_SPARE_MAPS))" \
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
	$(call handoff_time,$@,$(*D),$(*F),$(HANDOFF)/evp_top_$(*D)_$(HANDOFF_SHORT_$(*F)).sdc,\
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

$(HANDOFF_FAULTS)/%.sdc: $(HANDOFF_CASES)/%.sdc $(HANDOFF)/evp_top_func_slow.sdc
	@mkdir -p $(@D)
	cat $(HANDOFF)/evp_top_func_slow.sdc $< > $@

# $(1) case, $(2) message that the report must hold
define expect_handoff_failure
	@if $(call handoff_report,$(HANDOFF_FAULTS)/$(1)/$(HANDOFF_SLOW)/figures.tsv,$(HANDOFF_FAULTS)/$(1).rpt) \
	    > $(HANDOFF_FAULTS)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q -- "$(2)" $(HANDOFF_FAULTS)/$(1).rpt || { \
	    echo "$(1): the check failed without '$(2)'"; tail -8 $(HANDOFF_FAULTS)/$(1).rpt; exit 1; }
	@printf '%-16s fails as it must: ' $(1); grep -m1 -- "$(2)" $(HANDOFF_FAULTS)/$(1).rpt | sed 's/^ *//'
endef

# The third bad input takes the flows' own nominal parasitics: the top's,
# which its slow view step writes from the final database, and the lane's
# typical extraction.
check-handoff-fault: $(HANDOFF_FAULTS)/helper.sdc $(HANDOFF_FAULTS)/missing_port.sdc
	$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_BUILT)) $(HANDOFF_TOP)/views/evp_top_slow.lib
	$(call handoff_time,$(HANDOFF_FAULTS)/helper/$(HANDOFF_SLOW)/figures.tsv,func,slow_1p08V_125C,\
	    $(HANDOFF_FAULTS)/helper.sdc,$(HANDOFF)/evp_top_slow.spef,$(HANDOFF)/evp_lane_slow.spef)
	$(call expect_handoff_failure,helper,does not read alone)
	$(call handoff_time,$(HANDOFF_FAULTS)/missing_port/$(HANDOFF_SLOW)/figures.tsv,func,slow_1p08V_125C,\
	    $(HANDOFF_FAULTS)/missing_port.sdc,$(HANDOFF)/evp_top_slow.spef,$(HANDOFF)/evp_lane_slow.spef)
	$(call expect_handoff_failure,missing_port,not found)
	$(call handoff_time,$(HANDOFF_FAULTS)/nominal/$(HANDOFF_SLOW)/figures.tsv,func,slow_1p08V_125C,\
	    $(HANDOFF)/evp_top_func_slow.sdc,$(HANDOFF_TOP)/views/evp_top_slow.spef,$(call LANE_FLOW_SPEF,typ))
	$(call expect_handoff_failure,nominal,against the flat timing's)

# The resolver of the hand-off constraints must stop on drivers without
# parasitics: here the lanes' parasitics are left out, and nothing is written.
SDC_FAULT := $(HANDOFF_FAULTS)/unannotated

check-handoff-sdc-fault:
	@rm -rf $(SDC_FAULT) && mkdir -p $(SDC_FAULT)
	@if SDC_LIBERTY="$(call FLAT_LIBERTY,$(TOP_RC_CORNER_slow))" SDC_LANES="" SDC_IN=constraints/evp_top/func.sdc \
	    SDC_OUT=$(SDC_FAULT)/evp_top_func_slow.sdc SDC_TOP_NETLIST=$(TOP)/final/evp_top.v \
	    SDC_LANE_NETLIST=$(LANE)/final/evp_lane.v SDC_TOP_SPEF=$(call TOP_SIGNOFF_SPEF,slow) \
	    SDC_LANE_SPEF=$(call LANE_SIGNOFF_SPEF,slow) $(TOP_TIMER) scripts/handoff_sdc.tcl > $(SDC_FAULT)/resolve.log 2>&1; then \
	    echo "unannotated: the resolver passed a bad input"; exit 1; fi
	@test ! -e $(SDC_FAULT)/evp_top_func_slow.sdc || { echo "unannotated: the resolver wrote constraints"; exit 1; }
	@grep -q 'handoff_sdc: fault: u_lane0: [0-9]* drivers without parasitics' $(SDC_FAULT)/resolve.log \
	    || { echo "unannotated: the resolver failed without naming the lane"; tail -5 $(SDC_FAULT)/resolve.log; exit 1; }
	@printf '%-16s fails as it must: ' unannotated; grep -m1 'handoff_sdc: fault:' $(SDC_FAULT)/resolve.log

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
TOP_MODEL_VIEW     ?= $(HANDOFF)/evp_top_$(1)_$(2).lib

# $(call model_side,FOLDER,SIDE,MODE,CORNER)
define model_side
	cd $(1) && MODEL_LEVEL=evp_top MODEL_SIDE=$(2) MODEL_MODE=$(3) MODEL_CORNER=$(4) MODEL_OUT=$(abspath $(1))/$(2).tsv \
	MODEL_LIBERTY="$(call FLAT_LIBERTY,$(4))" MODEL_LANES="$(FLAT_LANES)" \
	MODEL_SDC=$(abspath $(HANDOFF)/evp_top_$(3)_$(HANDOFF_SHORT_$(4)).sdc) MODEL_VIEW=$(abspath $(call TOP_MODEL_VIEW,$(3),$(HANDOFF_SHORT_$(4)))) \
	MODEL_TOP_NETLIST=$(abspath $(HANDOFF)/evp_top.v) MODEL_LANE_NETLIST=$(abspath $(HANDOFF)/evp_lane.v) \
	MODEL_TOP_SPEF=$(abspath $(HANDOFF)/evp_top_$(HANDOFF_SHORT_$(4)).spef) \
	MODEL_LANE_SPEF=$(abspath $(HANDOFF)/evp_lane_$(HANDOFF_SHORT_$(4)).spef) \
	$(HANDOFF_TIMER) $(abspath scripts/model_compare.tcl) > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef

# The mode is the run's folder and the corner its subfolder.
$(HANDOFF_CHECK)/models/%/model.tsv: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call model_side,$(@D),flat,$(notdir $(*D)),$(*F))
	$(call model_side,$(@D),model,$(notdir $(*D)),$(*F))

compare-top-models:
	$(MAKE) --no-print-directory $(addsuffix /model.tsv,$(MODEL_RUNS))
	python3 scripts/model_compare.py --tolerance-ns $(MODEL_TOLERANCE_NS) --pessimism-ns $(MODEL_PESSIMISM_NS) --report $(HANDOFF_CHECK)/models/model_compare.rpt $(MODEL_RUNS)

# The top's models, the lane's extraction against sign-off's, and the lane's
# views against the lane's netlist timing
compare-models: compare-top-models compare-lane-parasitics compare-lane-views

# ------------------------------------------------------------------------------
# Lane parasitics against sign-off
# ------------------------------------------------------------------------------

# The lane flow's extraction of each corner against sign-off's, net by net.
# Both come from the same extractor, rules and DEF, so they may differ only
# by the rounding of the written values.
LANE_CHECK         ?= $(HANDOFF_CHECK)/lane
LANE_RC_RELATIVE   ?= 0.0001
LANE_RC_FLOOR_FF   ?= 0.001
LANE_RC_FLOOR_OHM  ?= 0.01

# $(call lane_parasitics,REPORT,PAIRS)
define lane_parasitics
	python3 scripts/handoff_parasitics.py --report $(1) --relative $(LANE_RC_RELATIVE) \
	    --floor-ff $(LANE_RC_FLOOR_FF) --floor-ohm $(LANE_RC_FLOOR_OHM) $(2)
endef

lane_rc_pair = $(1)=$(call LANE_FLOW_SPEF,$(2)),$(call LANE_SIGNOFF_SPEF,$(1))

compare-lane-parasitics:
	$(call lane_parasitics,$(LANE_CHECK)/parasitics.rpt,$(foreach corner,$(TOP_CORNERS),$(call lane_rc_pair,$(corner),$(corner))))

# ------------------------------------------------------------------------------
# Lane views against the lane's netlist timing
# ------------------------------------------------------------------------------

# Every port of the lane, through its final netlist with sign-off's
# parasitics and through the view of the corner in an empty wrapper, under
# each mode's own constraints with budgets from the clock port. The fill
# hand-off points the views, netlist and parasitics at its own set.
LANE_MODEL_MODES    := func shift mbist
LANE_MODEL_VIEW     ?= $(LANE_VIEWS)/evp_lane_$(1).lib
LANE_MODEL_SPEF     ?= $(call LANE_SIGNOFF_SPEF,$(1))
LANE_MODEL_NETLIST  ?= $(LANE)/final/evp_lane.v
LANE_VIEW_RUNS      := $(foreach mode,$(LANE_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(LANE_CHECK)/views/$(mode)/$(corner)))

# $(call lane_model_side,FOLDER,SIDE,MODE,CORNER)
define lane_model_side
	cd $(1) && MODEL_LEVEL=evp_lane MODEL_SIDE=$(2) MODEL_MODE=$(3) MODEL_OUT=$(abspath $(1))/$(2).tsv \
	MODEL_LIBERTY="$(call FLAT_LIBERTY,$(4))" MODEL_SDC=$(abspath constraints/evp_lane/$(3).sdc) \
	MODEL_VIEW=$(abspath $(call LANE_MODEL_VIEW,$(HANDOFF_SHORT_$(4)))) \
	MODEL_LANE_NETLIST=$(abspath $(LANE_MODEL_NETLIST)) \
	MODEL_LANE_SPEF=$(abspath $(call LANE_MODEL_SPEF,$(HANDOFF_SHORT_$(4)))) \
	$(HANDOFF_TIMER) $(abspath scripts/model_compare.tcl) > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef

# The mode is the run's folder and the corner its subfolder.
$(LANE_CHECK)/views/%/model.tsv: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call lane_model_side,$(@D),flat,$(notdir $(*D)),$(*F))
	$(call lane_model_side,$(@D),model,$(notdir $(*D)),$(*F))

compare-lane-views:
	$(MAKE) --no-print-directory $(addsuffix /model.tsv,$(LANE_VIEW_RUNS))
	python3 scripts/model_compare.py --level evp_lane --summary --tolerance-ns $(MODEL_TOLERANCE_NS) \
	    --pessimism-ns $(MODEL_PESSIMISM_NS) --report $(LANE_CHECK)/lane_views.rpt $(LANE_VIEW_RUNS)

# ------------------------------------------------------------------------------
# Bad inputs of the comparisons
# ------------------------------------------------------------------------------

# The typical extraction against sign-off's slow parasitics, and the
# typical view and model against the netlists at the slow corner, must each
# fail.
COMPARE_FAULTS  := $(HANDOFF_CHECK)/compare_faults
LANE_FAULT_RUN  := $(LANE_CHECK)/views/fault/func/slow_1p08V_125C
TOP_FAULT_RUN   := $(HANDOFF_CHECK)/models/fault/func/slow_1p08V_125C

$(LANE_FAULT_RUN)/model.tsv: LANE_MODEL_VIEW = $(LANE_VIEWS)/evp_lane_typ.lib
$(TOP_FAULT_RUN)/model.tsv: TOP_MODEL_VIEW = $(HANDOFF)/evp_top_func_typ.lib

# $(call expect_compare_failure,NAME,REPORT,MESSAGE,COMMAND)
define expect_compare_failure
	@mkdir -p $(COMPARE_FAULTS)
	@if $(4) > $(COMPARE_FAULTS)/$(1).log 2>&1; then echo "$(1): the comparison passed a bad input"; exit 1; fi
	@grep -q -- "$(3)" $(2) || { echo "$(1): the comparison failed without '$(3)'"; tail -8 $(COMPARE_FAULTS)/$(1).log; exit 1; }
	@printf '%-20s fails as it must: ' $(1); grep -m1 -- "$(3)" $(2) | sed 's/^ *//'
endef

compare-models-fault:
	$(call expect_compare_failure,typ_as_slow_rc,$(COMPARE_FAULTS)/parasitics.rpt,slow: .*: cap ,\
	    $(call lane_parasitics,$(COMPARE_FAULTS)/parasitics.rpt,$(call lane_rc_pair,slow,typ)))
	$(MAKE) --no-print-directory $(LANE_FAULT_RUN)/model.tsv
	$(call expect_compare_failure,typ_as_slow_view,$(COMPARE_FAULTS)/lane_views.rpt,through the model$(comma) ,\
	    python3 scripts/model_compare.py --level evp_lane --summary --tolerance-ns $(MODEL_TOLERANCE_NS) \
	        --pessimism-ns $(MODEL_PESSIMISM_NS) --report $(COMPARE_FAULTS)/lane_views.rpt $(LANE_FAULT_RUN))
	$(MAKE) --no-print-directory $(TOP_FAULT_RUN)/model.tsv
	$(call expect_compare_failure,typ_as_slow_model,$(COMPARE_FAULTS)/top_models.rpt,through the model$(comma) ,\
	    python3 scripts/model_compare.py --tolerance-ns $(MODEL_TOLERANCE_NS) --pessimism-ns $(MODEL_PESSIMISM_NS) \
	        --report $(COMPARE_FAULTS)/top_models.rpt $(TOP_FAULT_RUN))

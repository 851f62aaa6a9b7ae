# ==============================================================================
# fill_handoff.mk
# Hand-off set of the filled block
# ==============================================================================

.PHONY: fill-handoff fill-handoff-set fill-handoff-links check-fill-handoff check-fill-handoff-fault \
        fill-handoff-swapped fill-handoff-spares fill-handoff-spares-fault

FILL_HANDOFF       ?= build/handoff_fill
FILL_HANDOFF_CHECK ?= build/handoff_fill_check
FILL_VIEWS         ?= $(FILL_HANDOFF_CHECK)/views
FILL_GRID          ?= build/gridcheck_fill

# The fill's grid check writes its own tap map. Without it the routed top's grid
# reports are handed off, which the fill leaves valid because fill is
# floating metal and carries no current.
FILL_HANDOFF_GRID = $(if $(wildcard $(FILL_GRID)/tap_map.csv),$(FILL_GRID),$(GRID_BUILD))

# The spare-cell maps of the routed levels, each under its own name. Every
# file named here must be there, and with none named the set holds no map.
SPARE_MAP ?= $(LANE_SPARES) $(TOP_SPARES)

fill-handoff-spares:
	@for map in $(SPARE_MAP); do \
	    test -s $$map || { echo "fill-handoff: the spare-cell map $$map is missing"; exit 1; }; done
	$(if $(strip $(SPARE_MAP)),,@echo "fill-handoff: SPARE_MAP names no file, the set holds no spare-cell map")

# A named map that is missing must stop the set.
fill-handoff-spares-fault:
	@mkdir -p $(FILL_HANDOFF_CHECK)
	@if $(MAKE) --no-print-directory fill-handoff-spares SPARE_MAP=$(FILL_HANDOFF_CHECK)/no_spares.tsv \
	    > $(FILL_HANDOFF_CHECK)/spares_fault.log 2>&1; then echo "fill-handoff-spares-fault: a missing map passed"; exit 1; fi
	@grep -q 'spare-cell map .*no_spares.tsv is missing' $(FILL_HANDOFF_CHECK)/spares_fault.log \
	    || { echo "fill-handoff-spares-fault: failed without naming the map"; exit 1; }
	@echo "fill-handoff-spares-fault: a missing map stops the set as it must"

# Set and checks
fill-handoff: fill-handoff-set
	$(MAKE) -k --no-print-directory check-fill-handoff check-fill-handoff-fault

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The fill stage, its flat timing and the sign-off runs of the filled levels
# are taken as they stand and never rebuilt here. A missing one stops the set.
FILL_HANDOFF_SPEF = $(foreach level,$(FILL_SIGNOFF_TOP) $(FILL_SIGNOFF_LANE) $(TOP_FILL) $(LANE_FILL),\
                    $(foreach corner,$(HANDOFF_CORNERS),$(level)/parasitics/$(corner).spef))

FILL_HANDOFF_INPUTS = $(TOP_FILL)/evp_top.gds $(LANE_FILL)/evp_lane.gds \
    $(TOP)/views/evp_top.lef $(LANE)/views/evp_lane.lef $(TOP)/final/evp_top.v $(LANE)/final/evp_lane.v \
    $(LANE)/views/func_views.sdc $(FILL_HANDOFF_SPEF) \
    $(FILL_SIGNOFF_TOP)/report.json $(FILL_SIGNOFF_LANE)/report.json \
    $(TOP_FILL)/evp_top_fill.rpt $(LANE_FILL)/evp_lane_fill.rpt \
    $(FILL_FLAT)/fill_timing.rpt $(FILL_FLAT)/flat_timing.rpt $(FILL_FLAT_PLAIN)/flat_timing.rpt \
    $(addprefix $(FILL_HANDOFF_GRID)/,tap_map.csv ir_flat.rpt ir_drop.png tm2_spacing.rpt channels.rpt)

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# The top's view recipes run again by sub-make in a folder of their own, once
# on the sign-off parasitics without fill (hold) and once on the grounded-fill
# parasitics (setup). Each folder holds a copy of the top's netlist. The
# parasitics and netlists are marked old, so that no rule of the fill stage
# or the top's flow is started from here.
# $(call fill_views,FOLDER,TOP_PARASITICS,LANE_PARASITICS)
fill_views = $(MAKE) --no-print-directory THREADS=$(HANDOFF_THREADS) PNR="$(PNR) -threads $(HANDOFF_THREADS)" \
    TOP=$(1) TOP_SIGNOFF=$(2) LANE_SIGNOFF=$(3) \
    $(addprefix -o ,$(1)/final/evp_top.v $(LANE)/final/evp_lane.v $(FILL_HANDOFF_SPEF)) mode-views-top

# Each kind of view has its own constraints, resolved on the parasitics that
# its models are written from. Every budget's reference register is then the
# one that the flat timing with or without fill takes, and a register picked
# without fill can sit on a deeper branch, whose late arrival under the
# derates differs from the mean by more than its midpoint does.

# Lane views from the lane's own netlist, constraints and parasitics, one
# corner a session.
FILL_LANE_VIEWS := $(foreach corner,$(TOP_CORNERS),$(FILL_VIEWS)/lane/evp_lane_$(corner)_setup.lib \
                   $(FILL_VIEWS)/lane/evp_lane_$(corner)_hold.lib)

# $(call fill_lane_view,VIEW,CORNER,PARASITICS)
define fill_lane_view
	@mkdir -p $(dir $(1))logs
	MODEL_LIBERTY="$(call FLAT_LIBERTY,$(TOP_RC_CORNER_$(2)))" MODEL_SDC=$(LANE)/views/func_views.sdc \
	MODEL_NETLIST=$(LANE)/final/evp_lane.v MODEL_SPEF=$(3)/parasitics/$(TOP_RC_CORNER_$(2)).spef \
	MODEL_NAME=$(basename $(notdir $(1))) MODEL_OUT=$(1) \
	$(PNR) -threads $(HANDOFF_THREADS) -exit scripts/handoff_lane_model.tcl > $(dir $(1))logs/$(basename $(notdir $(1))).log 2>&1 \
	    || { tail -20 $(dir $(1))logs/$(basename $(notdir $(1))).log; exit 1; }
	@grep '^handoff_lane_model:' $(dir $(1))logs/$(basename $(notdir $(1))).log
endef

$(FILL_VIEWS)/lane/evp_lane_%_setup.lib: FORCE
	$(call fill_lane_view,$@,$*,$(LANE_FILL))

$(FILL_VIEWS)/lane/evp_lane_%_hold.lib: FORCE
	$(call fill_lane_view,$@,$*,$(FILL_SIGNOFF_LANE))

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------

# Filled layout of both levels, their abstracts and netlists, both
# sets of parasitics, setup and hold views, constraints by mode, the tap map
# and the reports. Each model library is renamed after its file, so that a
# setup and a hold model can be loaded side by side.
fill-handoff-set: fill-handoff-spares
	@for file in $(FILL_HANDOFF_INPUTS); do \
	    test -s $$file || { echo "fill-handoff: $$file is missing"; exit 1; }; done
	@grep -q '^RESULT PASS' $(FILL_FLAT)/fill_timing.rpt \
	    || { echo "fill-handoff: $(FILL_FLAT)/fill_timing.rpt does not pass"; exit 1; }
	@grep -q '^RESULT evp_top: 0 targets missed' $(TOP_FILL)/evp_top_fill.rpt \
	    && grep -q '^RESULT evp_lane: 0 targets missed' $(LANE_FILL)/evp_lane_fill.rpt \
	    || { echo "fill-handoff: the fill misses a density target"; exit 1; }
	$(if $(filter $(FILL_GRID),$(FILL_HANDOFF_GRID)),,@echo "fill-handoff: $(FILL_GRID) holds no tap map, the grid reports come from $(GRID_BUILD)")

	@rm -rf $(FILL_VIEWS) && mkdir -p $(FILL_VIEWS)/hold/final $(FILL_VIEWS)/setup/final
	cp $(TOP)/final/evp_top.v $(FILL_VIEWS)/hold/final/
	cp $(TOP)/final/evp_top.v $(FILL_VIEWS)/setup/final/
	$(call fill_views,$(FILL_VIEWS)/hold,$(FILL_SIGNOFF_TOP),$(FILL_SIGNOFF_LANE))
	$(call fill_views,$(FILL_VIEWS)/setup,$(TOP_FILL),$(LANE_FILL))
	$(MAKE) --no-print-directory $(FILL_LANE_VIEWS)

	@rm -rf $(FILL_HANDOFF) && mkdir -p $(FILL_HANDOFF)/reports
	cp $(TOP_FILL)/evp_top.gds $(TOP)/views/evp_top.lef $(TOP)/final/evp_top.v $(FILL_HANDOFF)/
	cp $(LANE_FILL)/evp_lane.gds $(LANE)/views/evp_lane.lef $(LANE)/final/evp_lane.v $(FILL_HANDOFF)/
	for pair in $(HANDOFF_RC_CORNERS); do \
	    corner=$${pair%%:*}; rc=$${pair#*:}; \
	    cp $(FILL_SIGNOFF_TOP)/parasitics/$$rc.spef $(FILL_HANDOFF)/evp_top_$${corner}_no_fill.spef; \
	    cp $(TOP_FILL)/parasitics/$$rc.spef $(FILL_HANDOFF)/evp_top_$${corner}_grounded_fill.spef; \
	    cp $(FILL_SIGNOFF_LANE)/parasitics/$$rc.spef $(FILL_HANDOFF)/evp_lane_$${corner}_no_fill.spef; \
	    cp $(LANE_FILL)/parasitics/$$rc.spef $(FILL_HANDOFF)/evp_lane_$${corner}_grounded_fill.spef; \
	    cp $(FILL_VIEWS)/lane/evp_lane_$${corner}_setup.lib $(FILL_VIEWS)/lane/evp_lane_$${corner}_hold.lib $(FILL_HANDOFF)/; \
	done
	for check in setup hold; do for mode in $(TOP_MODES); do for corner in $(TOP_CORNERS); do \
	    views=$(FILL_VIEWS)/$$check/views; name=evp_top_$${mode}_$$corner; \
	    cp $$views/$$name.sdc $(FILL_HANDOFF)/$${name}_$$check.sdc; \
	    if [ $$mode = mbist ] && sed 's/evp_top_mbist_/evp_top_func_/' $$views/$$name.lib \
	        | cmp -s - $$views/evp_top_func_$$corner.lib; then continue; fi; \
	    sed "2s/^library ($$name) {$$/library ($${name}_$$check) {/" $$views/$$name.lib > $(FILL_HANDOFF)/$${name}_$$check.lib; \
	    sed -n 2p $(FILL_HANDOFF)/$${name}_$$check.lib | grep -qx "library ($${name}_$$check) {" \
	        || { echo "fill-handoff: $$name.lib has no library line to rename"; exit 1; }; \
	done; done; done

	cp $(FILL_HANDOFF_GRID)/tap_map.csv $(FILL_HANDOFF)/evp_top_taps.csv
	$(if $(strip $(SPARE_MAP)),cp $(SPARE_MAP) $(FILL_HANDOFF)/)
	cp $(FILL_HANDOFF_GRID)/ir_flat.rpt $(FILL_HANDOFF_GRID)/ir_drop.png $(FILL_HANDOFF_GRID)/tm2_spacing.rpt \
	    $(FILL_HANDOFF_GRID)/channels.rpt $(FILL_HANDOFF)/reports/
	cp $(FILL_SIGNOFF_LANE)/report.json $(FILL_HANDOFF)/reports/evp_lane.signoff.json
	cp $(FILL_SIGNOFF_TOP)/report.json $(FILL_HANDOFF)/reports/evp_top.signoff.json
	cp $(LANE_FILL)/evp_lane_fill.rpt $(FILL_HANDOFF)/reports/evp_lane.density.rpt
	cp $(TOP_FILL)/evp_top_fill.rpt $(FILL_HANDOFF)/reports/evp_top.density.rpt
	cp $(FILL_FLAT)/fill_timing.rpt $(FILL_HANDOFF)/reports/fill_timing.rpt
	cp $(FILL_FLAT)/flat_timing.rpt $(FILL_HANDOFF)/reports/flat_timing_grounded_fill.rpt
	cp $(FILL_FLAT_PLAIN)/flat_timing.rpt $(FILL_HANDOFF)/reports/flat_timing_no_fill.rpt

	python3 scripts/handoff_manifest.py --folder $(FILL_HANDOFF) --views $(FILL_VIEWS)/hold/views --modes $(TOP_MODES) \
	    --corners $(HANDOFF_RC_CORNERS) --top-signoff $(FILL_SIGNOFF_TOP) --lane-signoff $(FILL_SIGNOFF_LANE) \
	    --top $(TOP) --lane $(LANE) --grid $(FILL_HANDOFF_GRID) \
	    --fill-top $(TOP_FILL) --fill-lane $(LANE_FILL) --setup-views $(FILL_VIEWS)/setup/views --lane-views $(FILL_VIEWS)/lane \
	    $(if $(strip $(SPARE_MAP)),--spare-maps $(foreach map,$(SPARE_MAP),$(notdir $(map))=$(map))) \
	    --sources $(foreach file,ir_flat.rpt ir_drop.png tm2_spacing.rpt channels.rpt,$(file)=$(FILL_HANDOFF_GRID)/$(file)) \
	        evp_lane.signoff.json=$(FILL_SIGNOFF_LANE)/report.json evp_top.signoff.json=$(FILL_SIGNOFF_TOP)/report.json \
	        evp_lane.density.rpt=$(LANE_FILL)/evp_lane_fill.rpt evp_top.density.rpt=$(TOP_FILL)/evp_top_fill.rpt \
	        fill_timing.rpt=$(FILL_FLAT)/fill_timing.rpt flat_timing_grounded_fill.rpt=$(FILL_FLAT)/flat_timing.rpt \
	        flat_timing_no_fill.rpt=$(FILL_FLAT_PLAIN)/flat_timing.rpt

# ==============================================================================
# Checks of the filled set
# ==============================================================================

# The release checks run again by sub-make, once for each kind of view, each
# on a folder of links that gives the set's files the names those checks
# read. Setup runs read the grounded-fill parasitics, setup constraints and
# setup models against the flat timing with fill, hold runs their hold
# counterparts against the flat timing without fill. Each run compares both worst
# slacks, and the one that its views serve is the figure that counts for the
# chip.
FILL_PARASITICS_setup := grounded_fill
FILL_PARASITICS_hold  := no_fill
FILL_FLAT_setup        = $(FILL_FLAT)
FILL_FLAT_hold         = $(FILL_FLAT_PLAIN)
FILL_TYP_SPEF_setup    = FLAT_TOP_SPEF='$(TOP_FILL)/parasitics/$$(1).spef' FLAT_LANE_SPEF='$(LANE_FILL)/parasitics/$$(1).spef'
FILL_TYP_SPEF_hold     =

# $(call fill_check,CHECK)
fill_check = $(MAKE) --no-print-directory HANDOFF=$(FILL_HANDOFF_CHECK)/$(1)/set HANDOFF_CHECK=$(FILL_HANDOFF_CHECK)/$(1) \
    HANDOFF_TOP=$(TOP) FLAT=$(FILL_FLAT_$(1)) \
    FLAT_TOP_OUT=$(FILL_SIGNOFF_TOP) FLAT_LANE_OUT=$(FILL_SIGNOFF_LANE) $(FILL_TYP_SPEF_$(1)) FILL_CHECK_KIND=$(1) \
    LANE_MODEL_VIEW='$(FILL_HANDOFF_CHECK)/$(1)/set/evp_lane_$$(1).lib' \
    LANE_MODEL_SPEF='$(FILL_HANDOFF_CHECK)/$(1)/set/evp_lane_$$(1).spef' \
    LANE_MODEL_NETLIST=$(FILL_HANDOFF_CHECK)/$(1)/set/evp_lane.v

# Links by the release names, each to a file of the set
fill-handoff-links:
	@test -s $(FILL_HANDOFF)/MANIFEST.txt || { echo "fill-handoff: $(FILL_HANDOFF) holds no set, run make fill-handoff-set"; exit 1; }
	@for check in setup hold; do \
	    folder=$(FILL_HANDOFF_CHECK)/$$check/set; rm -rf $$folder && mkdir -p $$folder; \
	    for file in evp_top.v evp_lane.v; do \
	        ln -s $(abspath $(FILL_HANDOFF))/$$file $$folder/$$file; done; \
	    for file in $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),evp_top_$(mode)_$(corner))); do \
	        ln -s $(abspath $(FILL_HANDOFF))/$${file}_$$check.sdc $$folder/$$file.sdc; done; \
	    for corner in $(TOP_CORNERS); do \
	        case $$check in setup) kind=$(FILL_PARASITICS_setup);; hold) kind=$(FILL_PARASITICS_hold);; esac; \
	        for level in top lane; do \
	            ln -s $(abspath $(FILL_HANDOFF))/evp_$${level}_$${corner}_$$kind.spef $$folder/evp_$${level}_$$corner.spef; done; \
	        ln -s $(abspath $(FILL_HANDOFF))/evp_lane_$${corner}_$$check.lib $$folder/evp_lane_$$corner.lib; \
	        for mode in $(TOP_MODES); do \
	            model=$(abspath $(FILL_HANDOFF))/evp_top_$${mode}_$${corner}_$$check.lib; \
	            if [ -e $$model ]; then ln -s $$model $$folder/evp_top_$${mode}_$$corner.lib; fi; done; \
	    done; \
	done

# Timing of every mode and corner against the flat timing, and the top's
# models and the lane's views against the netlists, for each kind of view.
# The lane's extraction and the views that the top's flow and sign-off read
# are compared once, on the lane without fill.
# Every comparison runs, and the target fails at the end if any of them
# failed; a report that a comparison did not write reads as missing.
FILL_CHECK_REPORTS = $(foreach check,setup hold,$(addprefix $(FILL_HANDOFF_CHECK)/$(check)/,\
                     handoff_check.rpt models/model_compare.rpt lane/lane_views.rpt)) \
                     $(FILL_HANDOFF_CHECK)/lane/parasitics.rpt $(FILL_HANDOFF_CHECK)/lane/lane_views.rpt

check-fill-handoff: fill-handoff-links
	@rm -f $(FILL_CHECK_REPORTS)
	@status=0; \
	$(call fill_check,setup) -k check-handoff compare-top-models compare-lane-views || status=1; \
	$(call fill_check,hold) -k check-handoff compare-top-models compare-lane-views || status=1; \
	$(MAKE) -k --no-print-directory HANDOFF_CHECK=$(FILL_HANDOFF_CHECK) compare-lane-parasitics compare-lane-views || status=1; \
	last() { if [ -s $$1 ]; then tail -1 $$1; else echo "no report"; fi; }; \
	for check in setup hold; do \
	    echo "$$check views: $$(last $(FILL_HANDOFF_CHECK)/$$check/handoff_check.rpt), models $$(last $(FILL_HANDOFF_CHECK)/$$check/models/model_compare.rpt), lane views $$(last $(FILL_HANDOFF_CHECK)/$$check/lane/lane_views.rpt)"; \
	done; \
	echo "lane parasitics: $$(last $(FILL_HANDOFF_CHECK)/lane/parasitics.rpt), lane flow views $$(last $(FILL_HANDOFF_CHECK)/lane/lane_views.rpt)"; \
	for report in $(FILL_CHECK_REPORTS); do test -s $$report || status=1; done; \
	exit $$status

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The release's three bad inputs on each kind of view, and the set's own:
# the other kind's parasitics, which must fail against the flat timing. The
# comparisons' bad inputs run once, the top's on the hold set, and so does
# the spare-cell map's.
FILL_SWAPPED_setup := no_fill
FILL_SWAPPED_hold  := grounded_fill

check-fill-handoff-fault: fill-handoff-links
	$(call fill_check,setup) check-handoff-fault fill-handoff-swapped
	$(call fill_check,hold) check-handoff-fault fill-handoff-swapped
	$(MAKE) --no-print-directory HANDOFF=$(FILL_HANDOFF_CHECK)/hold/set HANDOFF_CHECK=$(FILL_HANDOFF_CHECK) compare-models-fault
	$(MAKE) --no-print-directory fill-handoff-spares-fault
	$(MAKE) --no-print-directory HANDOFF_CHECK=$(FILL_HANDOFF_CHECK) check-handoff-sdc-fault

fill-handoff-swapped:
	@test -n "$(FILL_SWAPPED_$(FILL_CHECK_KIND))" || { echo "fill-handoff-swapped: FILL_CHECK_KIND must be setup or hold"; exit 1; }
	$(call handoff_time,$(HANDOFF_FAULTS)/swapped/$(HANDOFF_SLOW)/figures.tsv,func,slow_1p08V_125C,\
	    $(HANDOFF)/evp_top_func_slow.sdc,$(FILL_HANDOFF)/evp_top_slow_$(FILL_SWAPPED_$(FILL_CHECK_KIND)).spef,\
	    $(FILL_HANDOFF)/evp_lane_slow_$(FILL_SWAPPED_$(FILL_CHECK_KIND)).spef)
	$(call expect_handoff_failure,swapped,against the flat timing's)

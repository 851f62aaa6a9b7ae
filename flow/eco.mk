# ==============================================================================
# eco.mk
# Functional ECO of the top on the release database
# ==============================================================================

# The release's RTL and scripts stay as they are, and make rebuilds its routed
# top. The ECO's RTL and bench are a patched copy, and the layout change is a
# script on that routed top.
ECO          ?= build/evp_top_eco
ECO_PATCHES  ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCES   = $(sort $(shell find rtl tb model -type f) designs/evp_top.json)
ECO_RTL       = $(sort $(shell find $(ECO)/src/rtl/common $(ECO)/src/rtl/top -name '*.sv'))
ECO_CONFIG   := signoff/evp_top_eco.toml

export ECO_START := $(abspath $(TOP)/6_final.odb)

.PHONY: eco eco-src eco-synth eco-signoff

eco-src: $(ECO)/src/patched
eco-synth: $(ECO)/synth/synth.v
eco: $(ECO)/final/evp_top.gds $(ECO)/evp_top_routed.png $(ECO)/views/evp_top.lef $(foreach corner,$(TOP_CORNERS),$(ECO)/views/evp_top_$(corner).lib)

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

$(ECO)/stamps/src: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO)/stamps/synth: $(ECO)/src/patched FORCE
	$(call content_stamp,$(ECO_RTL) tools/synth.tcl $(TOP_SDC) $(LANE_SLOW_VIEW),$(DONT_USE) $(TOOL_VERSIONS))

$(ECO)/stamps/eco: FORCE
	$(call content_stamp,$(TOP_SETUP) $(TOP_FLOW)/eco_streams.tcl $(TOP_FLOW)/tree.tcl \
	    $(wildcard tools/hooks/parasitics.tcl tools/hooks/eco_streams.tcl),$(TOOL_VERSIONS))

$(ECO)/stamps/gds: FORCE
	$(call content_stamp,flow/lib/merge_gds.py,$(TOP_LEF) $(STREAM_TECH) $(STREAM_MAP) $(TOP_GDS_KIT) $(shell $(STREAM) -v))

# ------------------------------------------------------------------------------
# Patched RTL and bench
# ------------------------------------------------------------------------------

# Every patch must apply exactly, or the copy is not made.
$(ECO)/src/patched: $(ECO)/stamps/src
	@rm -rf $(@D) && mkdir -p $(@D)/designs
	cp -r rtl tb model $(@D)/
	cp designs/evp_top.json $(@D)/designs/
	$(foreach patch,$(ECO_PATCHES),patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(@D) -i $(abspath $(patch)) &&) true
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------

# The release top's recipe and settings, so that the netlist serves as the
# sign-off reference for the ECO's equivalence.
$(ECO)/synth/synth.v: $(ECO)/stamps/synth $(LANE_SLOW_VIEW)
	$(call synthesize,evp_top,$(ECO_RTL),,$(TOP_SDC),$(ECO)/synth,$(TOP_LIBERTY),$(TECH_LEF),$(DONT_USE))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The script reads the routed top that make builds, and writes the ECO
# database, DEF and netlist into the ECO's own folder.
$(ECO)/7_eco.odb $(ECO)/final/evp_top.def $(ECO)/final/evp_top.v &: $(TOP)/6_final.odb $(ECO)/stamps/eco
	$(call layout_step,$(ECO),$(TOP_FLOW)/eco_streams.tcl,7_eco)

# The lane's GDS is merged as it stands, exactly as in the release top.
$(ECO)/final/evp_top.gds: $(ECO)/final/evp_top.def $(ECO)/stamps/gds $(LANE_GDS)
	$(call stream_gds,evp_top,$<,$(TOP_LEF),$(TOP_GDS_KIT),$(STREAM_TECH),$(STREAM_MAP),$@,evp_lane=$(LANE_GDS),$(SRAM_BITKIT))

# The picture is drawn as the release top's and scaled to 800 px.
$(ECO)/evp_top_routed.png: $(ECO)/final/evp_top.def
	$(call layout_picture,$(TOP_LEF),$<,$(@:.png=_full.png))
	convert $(@:.png=_full.png) -resize 800x800 $@

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

$(ECO)/views/func_views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO)/views/evp_top.lef: $(ECO)/7_eco.odb $(TOP_FLOW)/eco_streams.tcl
	$(call layout_step,$(ECO),$(TOP_FLOW)/eco_streams.tcl,views_lef,lef)

$(ECO)/views/evp_top_%.lib: $(ECO)/7_eco.odb $(ECO)/views/func_views.sdc $(TOP_FLOW)/eco_streams.tcl
	$(call layout_step,$(ECO),$(TOP_FLOW)/eco_streams.tcl,views_$*,$*)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The levels check reads the lane's own sign-off run, which make signoff
# writes first.
eco-signoff: eco $(ECO)/synth/synth.v $(ECO)/src/patched
	signoff run $(ECO_CONFIG)

# ==============================================================================
# Checks of the ECO layout
# ==============================================================================

# The release's own checks run again by sub-make, each with its inputs taken
# from the ECO and its results written to a folder of its own, so that the
# release 1.0 results stay as they are.
ECO_SIGNOFF       ?= build/signoff/evp_top_eco
ECO_FLAT          ?= build/flat_eco
ECO_GRID          ?= build/gridcheck_eco
ECO_NETSIM        ?= build/netsim_eco2
ECO_PROOFS        ?= build/mut_work/proofs_eco
ECO_DENSITY       ?= build/density_eco
ECO_HANDOFF       ?= build/handoff_eco
ECO_HANDOFF_CHECK ?= build/handoff_eco_check

# The layout files come from make eco and are taken as they stand, as in the
# release hand-off.
ECO_BUILT = $(ECO)/7_eco.odb $(ECO)/final/evp_top.def $(ECO)/final/evp_top.v $(ECO)/final/evp_top.gds \
            $(ECO)/views/evp_top.lef $(foreach corner,$(TOP_CORNERS),$(ECO)/views/evp_top_$(corner).lib) \
            $(LANE)/final/evp_lane.gds $(LANE)/final/evp_lane.v $(LANE)/views/evp_lane.lef \
            $(foreach corner,$(TOP_CORNERS),$(LANE)/views/evp_lane_$(corner).lib)

ECO_CHECK = $(MAKE) --no-print-directory \
    FLAT=$(ECO_FLAT) FLAT_TOP_OUT=$(ECO_SIGNOFF) \
    GRID_BUILD=$(ECO_GRID) GRID_TOP_DEF=$(ECO)/final/evp_top.def \
    GRID_TOP_POWER=$(ECO_SIGNOFF)/power/instances.tsv \
    NETSIM=$(ECO_NETSIM) SIM_TOP_NETLIST=$(ECO)/final/evp_top.v \
    SIM_RTL_CASES="$(sort $(wildcard $(ECO)/src/rtl/top/*.sv))" \
    PROOF_ROOT=$(ECO)/src PROOF_BUILD=$(ECO_PROOFS) \
    DENSITY_BUILD=$(ECO_DENSITY) DENSITY_TOP_GDS=$(ECO)/final/evp_top.gds \
    TOP_SIGNOFF=$(ECO_SIGNOFF) HANDOFF=$(ECO_HANDOFF) HANDOFF_CHECK=$(ECO_HANDOFF_CHECK) \
    HANDOFF_TOP=$(ECO) HANDOFF_BUILT="$(ECO_BUILT)" HANDOFF_VIEWS=eco-mode-views

.PHONY: eco-checks eco-flat-timing eco-grid eco-sims eco-proofs eco-handoff eco-mode-views

eco-checks: eco-flat-timing eco-grid eco-sims eco-proofs

# ------------------------------------------------------------------------------
# Flat timing, grid and channels
# ------------------------------------------------------------------------------

eco-flat-timing:
	$(ECO_CHECK) flat-timing flat-timing-fault

# Without the ECO's own power table the grid check would fall back on the
# area estimate, which does not count as a result for the ECO.
eco-grid:
	@test -s $(ECO_SIGNOFF)/power/instances.tsv || { echo "eco-grid: $(ECO_SIGNOFF)/power/instances.tsv is missing"; exit 1; }
	$(ECO_CHECK) check-ir-flat check-tm2-spacing check-channels check-grid-faults

# ------------------------------------------------------------------------------
# Netlist simulations
# ------------------------------------------------------------------------------

# The RTL run of the reset check reads the patched top files in place of the
# release files of the same names.
SIM_RTL_CASES ?=
check-reset-x check-sims-fault: NETLIST_SIM += $(addprefix --rtl-case ,$(SIM_RTL_CASES))

eco-sims: $(ECO)/src/patched
	$(ECO_CHECK) check-sims check-sims-fault check-mbist-streams check-mbist-streams-fault

# ------------------------------------------------------------------------------
# Mutant proofs
# ------------------------------------------------------------------------------

# Every proof runs on the patched copy, where eco/proofs.patch carries the
# ECO's changes to the top proofs.
eco-proofs: $(ECO)/src/patched
	$(ECO_CHECK) check-proofs check-proofs-fault
	$(MAKE) --no-print-directory eco-proofs-fault

# The top's proof walks one trace from reset, a whole BIST run and then a
# template write, as a bounded check. On the patched top it must pass. On a
# copy whose crossing drops writes on the BIST state, as in release 1.0, it
# must fail on no_write_after_bist alone. The trace is 21,011 steps long,
# too deep for a check with free inputs.
ECO_QUIET_FAULT = $(abspath $(ECO_PROOFS))/quiet_fault
ECO_QUIET_SBY   = cd $(ECO)/src/tb/proofs && PROOF_GENERATED=$(ECO_QUIET_FAULT)/generated timeout 1800 \
                  sby -f -d $(ECO_QUIET_FAULT)/$(1) top_lane_inputs.sby $(1) > $(ECO_QUIET_FAULT)/$(1).log 2>&1

.PHONY: eco-proofs-fault

eco-proofs-fault: $(ECO)/src/patched
	@rm -rf $(ECO_QUIET_FAULT) && mkdir -p $(ECO_QUIET_FAULT)/generated
	cd $(ECO)/src && python3 tb/proofs/mutate.py rtl/top/evp_top.sv $(ECO_QUIET_FAULT)/generated/evp_top_release_crossing.sv \
	    --replace ".bist_quiet      (streams_quiet)," ".bist_quiet      (bist_active),"
	@$(call ECO_QUIET_SBY,trace) && echo "top_lane_inputs trace: PASS" \
	    || { echo "top_lane_inputs trace: fails on the patched top"; tail -15 $(ECO_QUIET_FAULT)/trace.log; exit 1; }
	@$(call ECO_QUIET_SBY,fault); \
	status=$$?; \
	failed=$$(grep -c "summary: *failed assertion" $(ECO_QUIET_FAULT)/fault.log); \
	if [ $$status -eq 2 ] && [ $$failed -eq 1 ] && grep -q "summary: *failed assertion .*no_write_after_bist" $(ECO_QUIET_FAULT)/fault.log; then \
	    echo "top_lane_inputs fault: failed as expected"; grep -h "summary: *failed assertion" $(ECO_QUIET_FAULT)/fault.log; \
	else \
	    echo "top_lane_inputs fault: exit $$status with $$failed failed assertions, expected no_write_after_bist alone"; \
	    tail -15 $(ECO_QUIET_FAULT)/fault.log; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------

# The set, its check against the ECO's flat timing, the bad inputs and the
# model comparison, each in the ECO's own folders. The grid target comes
# first for its check of the power table.
eco-handoff: eco-flat-timing eco-grid
	$(ECO_CHECK) handoff
	$(ECO_CHECK) check-handoff check-handoff-fault compare-models

# Constraints and timing models by mode, written as for the release top from
# the ECO's netlist and sign-off parasitics.
ECO_SIGNOFF_SPEF = $(ECO_SIGNOFF)/parasitics/$(TOP_RC_CORNER_$(1)).spef
ECO_VIEW_SPEF   := $(foreach corner,$(TOP_CORNERS),$(call ECO_SIGNOFF_SPEF,$(corner)) $(call LANE_SIGNOFF_SPEF,$(corner)))
ECO_MODE_SDC    := $(foreach mode,$(TOP_MODES),$(ECO)/views/evp_top_$(mode).sdc)
ECO_MODEL_SDC   := $(ECO_MODE_SDC:.sdc=_model.sdc)
ECO_MODE_LIBS    = $(foreach corner,$(TOP_CORNERS),$(ECO)/views/evp_top_$(1)_$(corner).lib)
ECO_SDC_CORNERS  = $(foreach corner,$(TOP_CORNERS),$(corner) {liberty {$(call FLAT_LIBERTY,$(TOP_RC_CORNER_$(corner)))} \
                   top_spef $(call ECO_SIGNOFF_SPEF,$(corner)) lane_spef $(call LANE_SIGNOFF_SPEF,$(corner))})

eco-mode-views: $(ECO_MODE_SDC) $(foreach mode,$(TOP_MODES),$(call ECO_MODE_LIBS,$(mode)))

$(ECO_MODE_SDC): $(ECO)/views/evp_top_%.sdc: constraints/evp_top/%.sdc $(ECO)/final/evp_top.v $(LANE)/final/evp_lane.v \
    $(ECO_VIEW_SPEF) scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(ECO)/logs
	SDC_CORNERS="$(ECO_SDC_CORNERS)" SDC_LANES="$(FLAT_LANES)" SDC_IN=$< SDC_OUT=$@ \
	SDC_TOP_NETLIST=$(ECO)/final/evp_top.v SDC_LANE_NETLIST=$(LANE)/final/evp_lane.v \
	$(TOP_TIMER) scripts/handoff_sdc.tcl > $(ECO)/logs/views_sdc_$*.log 2>&1 || { tail -20 $(ECO)/logs/views_sdc_$*.log; exit 1; }
	@grep '^handoff_sdc:' $(ECO)/logs/views_sdc_$*.log

$(ECO_MODEL_SDC): $(ECO)/views/evp_top_%_model.sdc: $(ECO)/views/evp_top_%.sdc
	grep -v '^set_driving_cell' $< > $@

define eco_mode_model
$(call ECO_MODE_LIBS,$(1)): $(ECO)/views/evp_top_$(1)_%.lib: $(ECO)/views/evp_top_$(1)_model.sdc $(ECO)/final/evp_top.v \
    $(LANE)/final/evp_lane.v $(ECO_VIEW_SPEF) scripts/handoff_model.tcl
	MODEL_LIBERTY="$$(call FLAT_LIBERTY,$$(TOP_RC_CORNER_$$*))" MODEL_SDC=$$< MODEL_OUT=$$@ \
	MODEL_NAME=evp_top_$(1)_$$* MODEL_LANES="$$(FLAT_LANES)" \
	MODEL_TOP_NETLIST=$(ECO)/final/evp_top.v MODEL_LANE_NETLIST=$(LANE)/final/evp_lane.v \
	MODEL_TOP_SPEF=$$(call ECO_SIGNOFF_SPEF,$$*) MODEL_LANE_SPEF=$$(call LANE_SIGNOFF_SPEF,$$*) \
	$(PNR) -exit scripts/handoff_model.tcl > $(ECO)/logs/views_$(1)_$$*.log 2>&1 \
	    || { tail -20 $(ECO)/logs/views_$(1)_$$*.log; exit 1; }
	@grep '^handoff_model:' $(ECO)/logs/views_$(1)_$$*.log
endef
$(foreach mode,$(TOP_MODES),$(eval $(call eco_mode_model,$(mode))))

# ------------------------------------------------------------------------------
# Mutants of the new logic
# ------------------------------------------------------------------------------

# Every mutant of each line that the RTL patch adds must fail a new bench run.
# The bad input keeps only one run, under which a mutant of the lock's
# flip-flop survives, so the script must end with status 1.
ECO_MUTANTS      ?= build/eco_mutants
ECO_MUTANT_JOBS  ?= 8

.PHONY: eco-mutants eco-mutants-fault

eco-mutants:
	python3 eco/mutants.py --work $(ECO_MUTANTS) --jobs $(ECO_MUTANT_JOBS)

eco-mutants-fault:
	! python3 eco/mutants.py --work $(ECO_MUTANTS)_fault --jobs 2 \
	    --cases quiet_candidates --only rp_hold_0,is_ready_no_stop > $(ECO_MUTANTS)_fault.log 2>&1
	grep -q '1 of 2 mutants caught, 1 survived' $(ECO_MUTANTS)_fault.log

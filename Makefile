# ==============================================================================
# Makefile
# Build of Farnham-EVP from RTL to hand-off views
# ==============================================================================

include tools/flow.mk

.PHONY: FORCE
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

# Technology and cell LEF are the flow platform's, which sign-off reads too.
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF  := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF  := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_LIB   = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib
SRAM_LEF   = $(KIT)/sg13g2_sram/lef/$(1).lef
SRAM_LIB   = $(KIT)/sg13g2_sram/lib/$(1)_$(2).lib
CELL_GDS  := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS   = $(KIT)/sg13g2_sram/gds/$(1).gds

# The platform's technology file and layer map put pins on the pin datatype
# and their labels on the text datatype of each metal.
STREAM_TECH := $(PLATFORM)/sg13g2.lyt
STREAM_MAP  := $(PLATFORM)/sg13g2.map

# The SRAMs' bit-cell wrappers are empty in the kit's GDS.
SRAM_BITKIT := RM_IHPSG13_[0-9]P_BITKIT_.*

# Clock gates come from the RTL's own slgcp instances, scan flops from the
# scan swap after the floorplan.
DONT_USE  := sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* \
             sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_* sg13g2_dlhr_* \
             sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*

# ==============================================================================
# Lane
# ==============================================================================

LANE          ?= build/evp_lane
LANE_RTL      ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_SRAM     := RM_IHPSG13_1P_512x64_c2_bm_bist
LANE_SDC      := constraints/evp_lane/func.sdc
LANE_LIBERTY  := $(call CELL_LIB,slow_1p08V_125C) $(call SRAM_LIB,$(LANE_SRAM),slow_1p08V_125C)
LANE_FLOW     := flow/evp_lane
LANE_SETUP    := $(LANE_FLOW)/setup.tcl flow/lib/stage.tcl $(LANE_SDC) $(wildcard tools/hooks/parasitics.tcl)
LANE_SETTINGS  = $(addprefix $(LANE_FLOW)/settings/,$(addsuffix .tcl,$(1)))
MULTIPLIERS   ?= 8

# A trial build places this many spare groups at each level, and an empty
# value every group that the distance of the specification needs.
SPARE_GROUPS  ?=
export SPARE_GROUPS
LANE_SPARES_PLACED := $(LANE)/spares/evp_lane_placed.tsv
LANE_SPARES        := $(LANE)/final/evp_lane_spares.tsv

.PHONY: synth-lane ci-lane place-lane equiv-lane lane-def lane-abstract count-lane count-units \
        check-floorplan-lane check-floorplan-spares-bad cts-lane route-lane final-lane gds-lane

synth-lane: $(LANE)/synth/synth.v
ci-lane: $(LANE)/reports/ci_checks.ok
place-lane: $(LANE)/7_placed.odb $(LANE)/evp_lane.png
lane-def: $(LANE)/evp_lane.def
cts-lane: $(LANE)/8_cts.odb
route-lane: $(LANE)/9_route.odb
final-lane: $(LANE)/10_final.odb
gds-lane: $(LANE)/final/evp_lane.def $(LANE)/final/evp_lane.v $(LANE)/final/evp_lane.gds $(LANE)/evp_lane_routed.png

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

$(LANE)/stamps/synth: FORCE
	$(call content_stamp,$(LANE_RTL) tools/synth.tcl $(LANE_SDC),MULTIPLIERS=$(MULTIPLIERS) $(LANE_LIBERTY) $(TECH_LEF) $(DONT_USE) $(TOOL_VERSIONS))

$(LANE)/stamps/floorplan: FORCE
	$(call content_stamp,$(LANE_SETUP) $(call LANE_SETTINGS,floorplan) $(LANE_FLOW)/floorplan.tcl $(wildcard tools/hooks/floorplan.tcl),$(TOOL_VERSIONS))

$(LANE)/stamps/pdn: FORCE
	$(call content_stamp,$(LANE_SETUP) $(call LANE_SETTINGS,pdn) $(LANE_FLOW)/pdn.tcl $(wildcard tools/hooks/pdn.tcl),$(TOOL_VERSIONS))

$(LANE)/stamps/place: FORCE
	$(call content_stamp,$(LANE_SETUP) $(call LANE_SETTINGS,place route spares) $(LANE_FLOW)/place.tcl flow/lib/scan.tcl flow/lib/spares.tcl $(wildcard tools/hooks/scan.tcl tools/hooks/global.tcl tools/hooks/stitch.tcl tools/hooks/detail.tcl),SPARE_GROUPS=$(SPARE_GROUPS) $(TOOL_VERSIONS))

$(LANE)/stamps/checks: FORCE
	$(call content_stamp,$(LANE_SETUP) flow/lib/checks.tcl $(LANE_FLOW)/checks.tcl,$(TOOL_VERSIONS))

$(LANE)/stamps/views: FORCE
	$(call content_stamp,$(LANE_SETUP) $(LANE_FLOW)/views.tcl,$(LANE_VIEW_STAGE) $(TOOL_VERSIONS))

$(LANE)/stamps/gds: FORCE
	$(call content_stamp,flow/lib/merge_gds.py,$(STREAM_TECH) $(STREAM_MAP) $(CELL_GDS) $(call SRAM_GDS,$(LANE_SRAM)) $(shell $(STREAM) -v))

$(LANE)/stamps/cts: FORCE
	$(call content_stamp,$(LANE_SETUP) $(call LANE_SETTINGS,cts route) $(LANE_FLOW)/cts.tcl flow/lib/clock.tcl $(wildcard tools/hooks/cts.tcl),$(TOOL_VERSIONS))

$(LANE)/stamps/route: FORCE
	$(call content_stamp,$(LANE_SETUP) $(call LANE_SETTINGS,cts route) $(LANE_FLOW)/route.tcl $(wildcard tools/hooks/route.tcl),$(TOOL_VERSIONS))

$(LANE)/stamps/eco: FORCE
	$(call content_stamp,$(LANE_SETUP) $(call LANE_SETTINGS,cts route) $(LANE_FLOW)/eco.tcl $(wildcard tools/hooks/eco.tcl),$(TOOL_VERSIONS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(LANE)/synth/synth.v: $(LANE)/stamps/synth
	$(call synthesize,evp_lane,$(LANE_RTL),MULTIPLIERS=$(MULTIPLIERS),$(LANE_SDC),$(LANE)/synth,$(LANE_LIBERTY),$(TECH_LEF),$(DONT_USE))

$(LANE)/2_floorplan.odb: $(LANE)/synth/synth.v $(LANE)/stamps/floorplan
	$(call layout_step,$(LANE),$(LANE_FLOW)/floorplan.tcl,2_floorplan)

$(LANE)/3_pdn.odb: $(LANE)/2_floorplan.odb $(LANE)/stamps/pdn
	$(call layout_step,$(LANE),$(LANE_FLOW)/pdn.tcl,3_pdn)

$(LANE)/4_scan.odb: $(LANE)/3_pdn.odb $(LANE)/stamps/place
	$(call layout_step,$(LANE),$(LANE_FLOW)/place.tcl,4_scan,scan)

$(LANE)/5_global.odb: $(LANE)/4_scan.odb $(LANE)/stamps/place
	$(call layout_step,$(LANE),$(LANE_FLOW)/place.tcl,5_global,global)

$(LANE)/6_stitched.odb: $(LANE)/5_global.odb $(LANE)/stamps/place
	$(call layout_step,$(LANE),$(LANE_FLOW)/place.tcl,6_stitched,stitch)

$(LANE)/7_placed.odb: $(LANE)/6_stitched.odb $(LANE)/stamps/place
	$(call layout_step,$(LANE),$(LANE_FLOW)/place.tcl,7_placed,detail)

$(LANE)/8_cts.odb: $(LANE)/7_placed.odb $(LANE)/stamps/cts
	$(call layout_step,$(LANE),$(LANE_FLOW)/cts.tcl,8_cts)

$(LANE)/9_route.odb: $(LANE)/8_cts.odb $(LANE)/stamps/route
	$(call layout_step,$(LANE),$(LANE_FLOW)/route.tcl,9_route)

$(LANE)/10_final.odb: $(LANE)/9_route.odb $(LANE)/stamps/eco
	$(call layout_step,$(LANE),$(LANE_FLOW)/eco.tcl,10_final)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies fail the lane in CI.
$(LANE)/reports/ci_checks.ok: $(LANE)/6_stitched.odb $(LANE)/stamps/checks
	@rm -f $@
	$(call layout_step,$(LANE),$(LANE_FLOW)/checks.tcl,checks)
	@touch $@

equiv-lane: $(LANE)/6_stitched.odb $(LANE)/synth/synth.v
	$(call equivalence,evp_lane,$(LANE_RTL),MULTIPLIERS=$(MULTIPLIERS),$(LANE)/6_stitched.odb,$(LANE)/synth/stages,$(LANE)/equivalence,$(LANE_LIBERTY),scan_out,scan_en=0,clk_core)

check-floorplan-lane: $(LANE)/evp_lane.def $(LANE_SPARES_PLACED)
	python3 scripts/check_floorplan.py --def $< --settings $(LANE_FLOW)/settings \
	    --lef $(TECH_LEF) $(CELL_LEF) $(call SRAM_LEF,$(LANE_SRAM)) --spare-map $(LANE_SPARES_PLACED)

# The checker must reject a layout that breaks the floorplan rules.
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad_lane.def \
	    --settings $(LANE_FLOW)/settings --lef $(TECH_LEF) $(CELL_LEF) $(call SRAM_LEF,$(LANE_SRAM))

# With the spare flops of the map left out, a functional flop taken off its
# chain must still fail the scan targets.
check-floorplan-spares-bad: $(LANE)/evp_lane.def $(LANE_SPARES_PLACED)
	@if python3 scripts/check_floorplan.py --def $< --settings $(LANE_FLOW)/settings \
	    --lef $(TECH_LEF) $(CELL_LEF) $(call SRAM_LEF,$(LANE_SRAM)) --spare-map $(LANE_SPARES_PLACED) \
	    --fault-off-chain 1 > $(LANE)/spares/fault_off_chain.log 2>&1; then \
	    echo "check-floorplan-spares-bad: passed with a flop off its chain"; exit 1; fi
	@grep -q 'scan flops are in no chain' $(LANE)/spares/fault_off_chain.log \
	    || { echo "check-floorplan-spares-bad: failed for another reason"; tail -5 $(LANE)/spares/fault_off_chain.log; exit 1; }
	@grep -E '^(fault|FAIL)' $(LANE)/spares/fault_off_chain.log

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

$(LANE)/evp_lane.def: $(LANE)/7_placed.odb
	FLOW_BUILD=$(LANE) DEF_STAGE=7_placed DEF_OUT=$@ $(PNR) -exit flow/lib/write_def.tcl > $(LANE)/logs/def.log 2>&1 \
	    || { tail -20 $(LANE)/logs/def.log; exit 1; }

$(LANE)/evp_lane.png: $(LANE)/evp_lane.def
	$(call layout_picture,$(TECH_LEF) $(CELL_LEF) $(call SRAM_LEF,$(LANE_SRAM)),$<,$@)

# The routed repair writes the final DEF and netlist beside its database.
$(LANE)/final/evp_lane.def $(LANE)/final/evp_lane.v: $(LANE)/10_final.odb
	@test -s $@ || { echo "$@ missing, remove $< to rebuild it"; exit 1; }

$(LANE)/final/evp_lane.gds: $(LANE)/final/evp_lane.def $(LANE)/stamps/gds
	$(call stream_gds,evp_lane,$<,$(TECH_LEF) $(CELL_LEF) $(call SRAM_LEF,$(LANE_SRAM)),$(CELL_GDS) $(call SRAM_GDS,$(LANE_SRAM)),$(STREAM_TECH),$(STREAM_MAP),$@,,$(SRAM_BITKIT))

$(LANE)/evp_lane_routed.png: $(LANE)/final/evp_lane.def
	$(call layout_picture,$(TECH_LEF) $(CELL_LEF) $(call SRAM_LEF,$(LANE_SRAM)),$<,$@)

# Each corner's timing view is written in a session of its own, from the
# constraints less set_driving_cell, which would count the port driver twice.
LANE_CORNERS   := slow fast typ
LANE_FLOW_SPEF  = $(LANE)/parasitics/$(1).spef
export LANE_VIEW_STAGE ?= 10_final

.PHONY: lane-parasitics
lane-abstract: $(LANE)/views/evp_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE)/views/evp_lane_$(corner).lib)
lane-parasitics: $(foreach corner,$(LANE_CORNERS),$(call LANE_FLOW_SPEF,$(corner)))

$(LANE)/views/func_views.sdc: $(LANE)/stamps/synth
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(LANE_SDC) > $@

$(LANE)/views/evp_lane.lef: $(LANE)/$(LANE_VIEW_STAGE).odb $(LANE)/stamps/views
	@mkdir -p $(@D)
	$(call layout_step,$(LANE),$(LANE_FLOW)/views.tcl,views_lef,lef)

# The final lane's views read the lane's own extraction of their corner,
# never the sign-off folder, which each sign-off run empties.
$(LANE)/views/evp_lane_%.lib: $(LANE)/$(LANE_VIEW_STAGE).odb $(LANE)/views/func_views.sdc $(LANE)/stamps/views \
    $(if $(filter 10_final,$(LANE_VIEW_STAGE)),$(LANE)/parasitics/%.spef)
	$(call layout_step,$(LANE),$(LANE_FLOW)/views.tcl,views_$*,$*)

# Each corner is extracted from the final DEF by OpenROAD, which sign-off
# runs, with sign-off's rules and capacitance scaling. The router's own
# extraction of the same DEF read 3.7% more capacitance.
LANE_EXTRACTOR ?= openroad -no_init -no_splash

$(LANE)/stamps/parasitics: FORCE
	$(call content_stamp,$(LANE_SETUP) $(LANE_FLOW)/parasitics.tcl,$(shell $(firstword $(LANE_EXTRACTOR)) -version) $(TECH_LEF))

$(LANE)/parasitics/%.spef: $(LANE)/final/evp_lane.def $(LANE)/stamps/parasitics
	@mkdir -p $(@D) $(LANE)/logs
	FLOW_BUILD=$(LANE) FLOW_THREADS=$(THREADS) FLOW_STEP=$* \
	$(LANE_EXTRACTOR) -exit $(LANE_FLOW)/parasitics.tcl > $(LANE)/logs/parasitics_$*.log 2>&1 \
	    || { tail -20 $(LANE)/logs/parasitics_$*.log; exit 1; }
	@grep -h '^parasitics:' $(LANE)/logs/parasitics_$*.log

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

count-lane:
	$(call synthesize,evp_lane,$(LANE_RTL),MULTIPLIERS=8,$(LANE_SDC),$(LANE)/count/multipliers_8,$(LANE_LIBERTY),$(TECH_LEF),$(DONT_USE))
	$(call synthesize,evp_lane,$(LANE_RTL),MULTIPLIERS=4,$(LANE_SDC),$(LANE)/count/multipliers_4,$(LANE_LIBERTY),$(TECH_LEF),$(DONT_USE))
	@for count in 8 4; do \
	    printf 'MULTIPLIERS=%s ' $$count; \
	    grep -E '^(cells|registers|area) ' $(LANE)/count/multipliers_$$count/synth.log | tr '\n' ' '; echo; \
	done

# ==============================================================================
# Top
# ==============================================================================

-include flow/evp_top/top.mk

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

.PHONY: count-spares count-spares-fault

# Each map lists a level's spare cells as placed. Written from the routed
# layout, it shows that every spare that placement inserted is still there
# and still unused.
TOP_SPARES_PLACED := $(TOP)/spares/evp_top_placed.tsv
TOP_SPARES        := $(TOP)/final/evp_top_spares.tsv

# $(call spare_map,LEVEL,BUILD,DEF,MAP)
spare_map = python3 scripts/spare_map.py --level $(1) --inserted $(2)/spares/inserted.tsv --def $(3) \
            --lef $(CELL_LEF) --out $(4)

$(LANE_SPARES_PLACED): $(LANE)/evp_lane.def
	$(call spare_map,evp_lane,$(LANE),$<,$@)

$(LANE_SPARES): $(LANE)/final/evp_lane.def
	$(call spare_map,evp_lane,$(LANE),$<,$@)

$(TOP_SPARES_PLACED): $(TOP)/evp_top.def
	$(call spare_map,evp_top,$(TOP),$<,$@)

$(TOP_SPARES): $(TOP)/final/evp_top.def
	$(call spare_map,evp_top,$(TOP),$<,$@)

# The count writes maps of its own, so that checks running beside it read the
# level's maps untouched.
count-spares: $(LANE)/final/evp_lane.def $(TOP)/final/evp_top.def
	@mkdir -p $(LANE)/spares/count $(TOP)/spares/count
	$(call spare_map,evp_lane,$(LANE),$(LANE)/final/evp_lane.def,$(LANE)/spares/count/evp_lane_spares.tsv)
	$(call spare_map,evp_top,$(TOP),$(TOP)/final/evp_top.def,$(TOP)/spares/count/evp_top_spares.tsv)

# The count must fail on the routed lane less its first spare flop.
count-spares-fault: $(LANE)/final/evp_lane.def
	@mkdir -p $(LANE)/spares/fault
	grep -v '^ *- spare_00_00 ' $< > $(LANE)/spares/fault/evp_lane.def
	@if $(call spare_map,evp_lane,$(LANE),$(LANE)/spares/fault/evp_lane.def,$(LANE)/spares/fault/map.tsv) \
	    > $(LANE)/spares/fault/count.log 2>&1; then echo "count-spares-fault: passed without spare_00_00"; exit 1; fi
	@grep -q '^FAIL spare_00_00 (sg13g2_sdfrbp_1) is missing' $(LANE)/spares/fault/count.log \
	    || { echo "count-spares-fault: failed for another reason"; tail -5 $(LANE)/spares/fault/count.log; exit 1; }
	@echo "count-spares-fault: failed as it must"; grep -E '^(FAIL|total)' $(LANE)/spares/fault/count.log

# Cells and registers per unit at synthesis, and what placement added, for
# both levels, with the spare cells of each level's map counted apart.
count-units: $(LANE)/synth/synth.v $(LANE)/final/evp_lane.v $(TOP)/synth/synth.v $(TOP)/final/evp_top.v \
    $(LANE_SPARES) $(TOP_SPARES)
	python3 scripts/unit_counts.py --level evp_lane --placed $(LANE)/final/evp_lane.v \
	    --spare-map $(LANE_SPARES) $(LANE)/synth/synth.v
	python3 scripts/unit_counts.py --level evp_top --placed $(TOP)/final/evp_top.v \
	    --spare-map $(TOP_SPARES) $(TOP)/synth/synth.v

include tools/sim.mk

# ==============================================================================
# Integration
# ==============================================================================

.PHONY: ci

# The checks of every landing: function and lock at both levels, the lane flow
# through global placement with its equivalence proof, the floorplan targets,
# and the early sign-off of both levels' constraints.
ci:
	bash scripts/ci.sh
include flow/flat.mk
include flow/checks.mk
include tb/proofs/proofs.mk

# ==============================================================================
# Sign-off and hand-off
# ==============================================================================

.PHONY: signoff handoff

# Every level from a clean checkout to GDS, the top's abstract and views for
# the hand-off set and the fill of both levels; then the sign-off command at
# each level and on each filled level, and the project's own checks of what
# the command does not measure.
signoff: gds-lane lane-abstract gds-top views-top fill
	$(MAKE) -j2 signoff-run-evp_lane signoff-run-evp_lane_fill
	$(MAKE) -j2 signoff-run-evp_top signoff-run-evp_top_fill
	$(MAKE) -j3 -k $(SIGNOFF_CHECKS)

# Each level's run follows its lane's, which the top's levels check reads.
signoff-run-%:
	signoff run signoff/$*.toml

# The own checks run in three groups side by side, each group in order. No
# two groups write the same file: each check has its own folders, and the
# spare maps that several read are written by the first group's first step.
SIGNOFF_CHECKS := signoff-checks-fill signoff-checks-logic signoff-checks-proofs

.PHONY: signoff-checks-fill signoff-checks-logic signoff-checks-proofs

signoff-checks-logic:
	$(MAKE) count-spares count-spares-fault check-floorplan-lane check-floorplan-spares-bad
	$(MAKE) equiv-lane-final equiv-lane-final-fault equiv-top-final equiv-top-final-fault
	$(MAKE) check-sims check-sims-fault check-mbist-streams check-mbist-streams-fault
	$(MAKE) quiet-mutants quiet-mutants-fault quiet-proof-fault
	$(MAKE) compare-lane-parasitics compare-lane-views

signoff-checks-fill:
	$(MAKE) flat-timing flat-timing-fault reset-edge-timing reset-edge-timing-fault
	$(MAKE) fill-checks fill-faults
	$(MAKE) check-ir-flat check-tm2-spacing check-channels check-grid-faults
	$(MAKE) check-outline-layers check-outline-layers-fault

signoff-checks-proofs:
	$(MAKE) check-proofs check-proofs-fault
	$(MAKE) reset-edge-bench reset-edge-bench-fault
	$(MAKE) bench-multipliers bench-multipliers-fault

include flow/handoff.mk
include flow/density.mk
include flow/quiet.mk
include flow/fill.mk
include flow/releases.mk
include flow/equiv_top.mk
include flow/reset_edge.mk

# ==============================================================================
# top.mk
# Implementation targets of the top
# ==============================================================================

TOP          ?= build/evp_top
TOP_RTL      ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SRAM     := RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_SDC      := constraints/evp_top/func.sdc
TOP_FLOW     := flow/evp_top
TOP_SETUP    := $(TOP_FLOW)/setup.tcl flow/lib/stage.tcl $(TOP_SDC)
TOP_CORNERS  := slow fast typ

# The lanes enter the top as hardened blocks, by their abstract and timing
# views.
LANE_VIEWS   ?= $(LANE)/views
LANE_LEF_VIEW  = $(LANE_VIEWS)/evp_lane.lef
LANE_SLOW_VIEW = $(LANE_VIEWS)/evp_lane_slow.lib

TOP_LIBERTY  := $(call CELL_LIB,slow_1p08V_125C) $(call SRAM_LIB,$(TOP_SRAM),slow_1p08V_125C) \
                $(LANE_SLOW_VIEW)
TOP_LEF      := $(TECH_LEF) $(CELL_LEF) $(call SRAM_LEF,$(TOP_SRAM)) $(LANE_LEF_VIEW)

.PHONY: synth-top place-top top-def ci-top cts-top route-top final-top gds-top picture-top views-top

synth-top: $(TOP)/synth/synth.v
place-top: $(TOP)/3_place.odb $(TOP)/evp_top.png
top-def: $(TOP)/evp_top.def
ci-top: $(TOP)/reports/ci_checks.ok
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/final/evp_top.gds
picture-top: $(TOP)/evp_top_routed.png
views-top: $(TOP)/views/evp_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP)/views/evp_top_$(corner).lib)

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

$(TOP)/stamps/synth: FORCE
	$(call content_stamp,$(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(LANE_SLOW_VIEW),$(DONT_USE) $(TOOL_VERSIONS))

$(TOP)/stamps/floorplan: FORCE
	$(call content_stamp,$(TOP_SETUP) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/pins.tcl \
	    flow/lib/scan.tcl $(LANE_LEF_VIEW) $(wildcard $(LANE_VIEWS)/evp_lane_*.lib) \
	    $(wildcard tools/hooks/floorplan.tcl),$(TOOL_VERSIONS))

$(TOP)/stamps/place: FORCE
	$(call content_stamp,$(TOP_SETUP) $(TOP_FLOW)/place.tcl flow/lib/scan.tcl flow/lib/spares.tcl \
	    $(TOP_FLOW)/settings/spares.tcl $(wildcard tools/hooks/place.tcl),SPARE_GROUPS=$(SPARE_GROUPS) $(TOOL_VERSIONS))

$(TOP)/stamps/checks: FORCE
	$(call content_stamp,$(TOP_SETUP) flow/lib/checks.tcl flow/lib/scan.tcl $(TOP_FLOW)/checks.tcl,$(TOOL_VERSIONS))

$(TOP)/stamps/cts: FORCE
	$(call content_stamp,$(TOP_SETUP) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/tree.tcl flow/lib/clock.tcl \
	    $(wildcard tools/hooks/cts.tcl),$(TOOL_VERSIONS))

$(TOP)/stamps/route: FORCE
	$(call content_stamp,$(TOP_SETUP) $(TOP_FLOW)/route.tcl $(wildcard tools/hooks/route.tcl),$(TOOL_VERSIONS))

$(TOP)/stamps/eco: FORCE
	$(call content_stamp,$(TOP_SETUP) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/tree.tcl $(wildcard tools/hooks/eco.tcl),$(TOOL_VERSIONS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(TOP)/synth/synth.v: $(TOP)/stamps/synth $(LANE_SLOW_VIEW)
	$(call synthesize,evp_top,$(TOP_RTL),,$(TOP_SDC),$(TOP)/synth,$(TOP_LIBERTY),$(TECH_LEF),$(DONT_USE))

# Every layout step of the top reads the lanes' views, whichever target
# started it (a grouped target such as the DEF of placement included).
export TOP_LANE_VIEWS := $(abspath $(LANE_VIEWS))

$(TOP)/2_floorplan.odb: $(TOP)/synth/synth.v $(LANE_LEF_VIEW) $(LANE_VIEWS)/evp_lane_fast.lib \
    $(LANE_VIEWS)/evp_lane_typ.lib $(TOP)/stamps/floorplan
	$(call layout_step,$(TOP),$(TOP_FLOW)/floorplan.tcl,2_floorplan)

$(TOP)/3_place.odb $(TOP)/evp_top.def &: $(TOP)/2_floorplan.odb $(TOP)/stamps/place
	$(call layout_step,$(TOP),$(TOP_FLOW)/place.tcl,3_place)

$(TOP)/evp_top.png: $(TOP)/evp_top.def
	$(call layout_picture,$(TOP_LEF),$<,$@)

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(TOP)/stamps/cts
	$(call layout_step,$(TOP),$(TOP_FLOW)/cts.tcl,4_cts)

$(TOP)/5_route.odb: $(TOP)/4_cts.odb $(TOP)/stamps/route
	$(call layout_step,$(TOP),$(TOP_FLOW)/route.tcl,5_route)

$(TOP)/6_final.odb $(TOP)/final/evp_top.def $(TOP)/final/evp_top.v &: $(TOP)/5_route.odb $(TOP)/stamps/eco
	$(call layout_step,$(TOP),$(TOP_FLOW)/eco.tcl,6_final)

# The picture is drawn at about 1 px for 2 um and scaled to 800 px for the
# README.
$(TOP)/evp_top_routed.png: $(TOP)/final/evp_top.def
	$(call layout_picture,$(TOP_LEF),$<,$(@:.png=_full.png))
	convert $(@:.png=_full.png) -resize 800x800 $@

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The routed DEF is streamed with the kit's cells and SRAM and the lane's own
# GDS.
LANE_GDS    ?= $(LANE)/final/evp_lane.gds
TOP_GDS_KIT := $(PLATFORM)/gds/sg13g2_stdcell.gds $(call SRAM_GDS,$(TOP_SRAM))

$(TOP)/stamps/gds: FORCE
	$(call content_stamp,flow/lib/merge_gds.py,$(TOP_LEF) $(STREAM_TECH) $(STREAM_MAP) $(TOP_GDS_KIT) $(shell $(STREAM) -v))

$(TOP)/final/evp_top.gds: $(TOP)/final/evp_top.def $(TOP)/stamps/gds $(LANE_GDS)
	$(call stream_gds,evp_top,$<,$(TOP_LEF),$(TOP_GDS_KIT),$(STREAM_TECH),$(STREAM_MAP),$@,evp_lane=$(LANE_GDS),$(SRAM_BITKIT))

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Each corner's timing view and parasitics are written in a session of their
# own, from the constraints less set_driving_cell, which would count the port
# driver twice.
$(TOP)/views/func_views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP)/views/evp_top.lef: $(TOP)/6_final.odb $(TOP_FLOW)/views.tcl
	@mkdir -p $(@D)
	$(call layout_step,$(TOP),$(TOP_FLOW)/views.tcl,views_lef,lef)

$(TOP)/views/evp_top_%.lib: $(TOP)/6_final.odb $(TOP)/views/func_views.sdc $(TOP_FLOW)/views.tcl
	$(call layout_step,$(TOP),$(TOP_FLOW)/views.tcl,views_$*,$*)

# Hand-off constraints and timing models of every mode and corner. Each is
# written from a timing session of the flat block on the sign-off parasitics
# of its one corner: the constraints with every budget resolved, and the
# model from those constraints less set_driving_cell.
TOP_MODES          := func shift mbist
TOP_SIGNOFF        ?= build/signoff/evp_top
LANE_SIGNOFF       ?= build/signoff/evp_lane
TOP_TIMER          ?= sta -no_init -no_splash -exit -threads 4
TOP_RC_CORNER_slow := slow_1p08V_125C
TOP_RC_CORNER_typ  := typ_1p20V_25C
TOP_RC_CORNER_fast := fast_1p32V_m40C
TOP_SIGNOFF_SPEF    = $(TOP_SIGNOFF)/parasitics/$(TOP_RC_CORNER_$(1)).spef
LANE_SIGNOFF_SPEF   = $(LANE_SIGNOFF)/parasitics/$(TOP_RC_CORNER_$(1)).spef
TOP_VIEW_SPEF      := $(foreach corner,$(TOP_CORNERS),$(call TOP_SIGNOFF_SPEF,$(corner)) $(call LANE_SIGNOFF_SPEF,$(corner)))
TOP_MODE_SDC       := $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP)/views/evp_top_$(mode)_$(corner).sdc))
TOP_MODEL_SDC      := $(TOP_MODE_SDC:.sdc=_model.sdc)
TOP_MODE_LIBS       = $(foreach corner,$(TOP_CORNERS),$(TOP)/views/evp_top_$(1)_$(corner).lib)

.PHONY: mode-views-top
mode-views-top: $(TOP_MODE_SDC) $(foreach mode,$(TOP_MODES),$(call TOP_MODE_LIBS,$(mode)))

# $(call top_mode_sdc,MODE,CORNER)
define top_mode_sdc
$(TOP)/views/evp_top_$(1)_$(2).sdc: constraints/evp_top/$(1).sdc $(TOP)/final/evp_top.v $(LANE)/final/evp_lane.v \
    $(call TOP_SIGNOFF_SPEF,$(2)) $(call LANE_SIGNOFF_SPEF,$(2)) scripts/handoff_sdc.tcl scripts/flat_session.tcl
	@mkdir -p $$(@D) $(TOP)/logs
	SDC_LIBERTY="$$(call FLAT_LIBERTY,$$(TOP_RC_CORNER_$(2)))" SDC_LANES="$$(FLAT_LANES)" SDC_IN=$$< SDC_OUT=$$@ \
	SDC_TOP_NETLIST=$(TOP)/final/evp_top.v SDC_LANE_NETLIST=$(LANE)/final/evp_lane.v \
	SDC_TOP_SPEF=$(call TOP_SIGNOFF_SPEF,$(2)) SDC_LANE_SPEF=$(call LANE_SIGNOFF_SPEF,$(2)) \
	$(TOP_TIMER) scripts/handoff_sdc.tcl > $(TOP)/logs/views_sdc_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(TOP)/logs/views_sdc_$(1)_$(2).log; exit 1; }
	@grep '^handoff_sdc: .* written' $(TOP)/logs/views_sdc_$(1)_$(2).log
endef
$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(eval $(call top_mode_sdc,$(mode),$(corner)))))

$(TOP_MODEL_SDC): $(TOP)/views/evp_top_%_model.sdc: $(TOP)/views/evp_top_%.sdc
	grep -v '^set_driving_cell' $< > $@

define top_mode_model
$(call TOP_MODE_LIBS,$(1)): $(TOP)/views/evp_top_$(1)_%.lib: $(TOP)/views/evp_top_$(1)_%_model.sdc $(TOP)/final/evp_top.v \
    $(LANE)/final/evp_lane.v $(TOP_VIEW_SPEF) scripts/handoff_model.tcl
	MODEL_LIBERTY="$$(call FLAT_LIBERTY,$$(TOP_RC_CORNER_$$*))" MODEL_SDC=$$< MODEL_OUT=$$@ \
	MODEL_NAME=evp_top_$(1)_$$* MODEL_LANES="$$(FLAT_LANES)" \
	MODEL_TOP_NETLIST=$(TOP)/final/evp_top.v MODEL_LANE_NETLIST=$(LANE)/final/evp_lane.v \
	MODEL_TOP_SPEF=$$(call TOP_SIGNOFF_SPEF,$$*) MODEL_LANE_SPEF=$$(call LANE_SIGNOFF_SPEF,$$*) \
	$(PNR) -exit scripts/handoff_model.tcl > $(TOP)/logs/views_$(1)_$$*.log 2>&1 \
	    || { tail -20 $(TOP)/logs/views_$(1)_$$*.log; exit 1; }
	@grep '^handoff_model:' $(TOP)/logs/views_$(1)_$$*.log
endef
$(foreach mode,$(TOP_MODES),$(eval $(call top_mode_model,$(mode))))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Unconstrained endpoints, constraints that match nothing, illegal macros,
# unconnected supplies and a scan enable without a buffer tree fail the top.
$(TOP)/reports/ci_checks.ok: $(TOP)/3_place.odb $(TOP)/stamps/checks
	@rm -f $@
	$(call layout_step,$(TOP),$(TOP_FLOW)/checks.tcl,checks)
	@touch $@

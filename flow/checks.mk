# ==============================================================================
# checks.mk
# Flat grid, TopMetal2 spacing and channel checks
# ==============================================================================

.PHONY: check-ir-flat check-tm2-spacing check-channels check-grid-faults grid-python

GRID_KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GRID_TECH_LEF    := $(GRID_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
GRID_LEF         := $(GRID_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                    $(GRID_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                    $(GRID_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
GRID_BUILD       ?= build/gridcheck
GRID_CASES       := tests/cases/grid
GRID_SETTINGS    := flow/evp_lane/settings/floorplan.tcl

# The routed top is taken where it exists, else the placed one. Each report
# names the file that it read.
GRID_LANE_DEF    ?= $(or $(LANE),build/evp_lane)/final/evp_lane.def
GRID_TOP_DEF     ?= $(firstword $(wildcard $(or $(TOP),build/evp_top)/final/evp_top.def) $(or $(TOP),build/evp_top)/evp_top.def)
GRID_TOP_POWER   ?= build/signoff/evp_top/power/instances.tsv
GRID_LANE_POWER  ?= build/signoff/evp_lane/power/instances.tsv

# Without both sign-off power tables the block's 250 mW estimate is spread by
# cell area, and the report says so.
GRID_POWER = $(if $(and $(wildcard $(GRID_TOP_POWER)),$(wildcard $(GRID_LANE_POWER))),\
             --top-power $(GRID_TOP_POWER) --lane-power $(GRID_LANE_POWER),--estimate-mw 250)

# ------------------------------------------------------------------------------
# Checks of the block
# ------------------------------------------------------------------------------

# The sparse solver comes from PyPI, because the machine's Python has NumPy only.
grid-python:
	@python3 -c "import scipy" 2>/dev/null || python3 -m pip install --quiet scipy

check-ir-flat: grid-python
	python3 scripts/power_grid_check.py --top-def $(GRID_TOP_DEF) --lane-def $(GRID_LANE_DEF) \
	    --tech-lef $(GRID_TECH_LEF) --lef $(GRID_LEF) $(GRID_POWER) --out $(GRID_BUILD)

check-tm2-spacing:
	python3 scripts/tm2_spacing_check.py --def $(GRID_TOP_DEF) --tech-lef $(GRID_TECH_LEF) \
	    --report $(GRID_BUILD)/tm2_spacing.rpt

check-channels:
	python3 scripts/channel_check.py --top-def $(GRID_TOP_DEF) --lane-def $(GRID_LANE_DEF) \
	    --lef $(GRID_LEF) --settings $(GRID_SETTINGS) --report $(GRID_BUILD)/channels.rpt

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# $(1) case, $(2) command, $(3) message that the failure must print
define expect_grid_failure
	@mkdir -p $(GRID_BUILD)/faults
	@if $(2) > $(GRID_BUILD)/faults/$(1).log 2>&1; then \
	    echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q -- '$(3)' $(GRID_BUILD)/faults/$(1).log || { \
	    echo "$(1): the check failed without '$(3)'"; tail -5 $(GRID_BUILD)/faults/$(1).log; exit 1; }
	@printf '%-18s fails as it must: ' $(1); grep -m1 -- '$(3)' $(GRID_BUILD)/faults/$(1).log
endef

GRID_IR_CASE = python3 scripts/power_grid_check.py --lane-def $(GRID_CASES)/lane.def \
               --tech-lef $(GRID_TECH_LEF) --lef $(GRID_LEF)
GRID_CHANNEL_CASE = python3 scripts/channel_check.py --lane-def $(GRID_CASES)/lane.def \
                    --lef $(GRID_LEF) --settings $(GRID_SETTINGS) --report $(GRID_BUILD)/faults/channels.rpt

check-grid-faults: grid-python
	@mkdir -p $(GRID_BUILD)/faults
	@$(GRID_IR_CASE) --top-def $(GRID_CASES)/top.def --estimate-mw 0.2 --out $(GRID_BUILD)/faults/good \
	    > $(GRID_BUILD)/faults/good.log 2>&1 || { tail -5 $(GRID_BUILD)/faults/good.log; exit 1; }
	@$(GRID_CHANNEL_CASE) --top-def $(GRID_CASES)/lanes_channels.def > $(GRID_BUILD)/faults/channels_good.log 2>&1 \
	    || { tail -5 $(GRID_BUILD)/faults/channels_good.log; exit 1; }
	@echo "good cases        pass"
	$(call expect_grid_failure,tap_missing,$(GRID_IR_CASE) --top-def $(GRID_CASES)/top_tap_missing.def --estimate-mw 0.2 --out $(GRID_BUILD)/faults/tap,south-edge taps)
	$(call expect_grid_failure,overload,$(GRID_IR_CASE) --top-def $(GRID_CASES)/top.def --estimate-mw 20 --out $(GRID_BUILD)/faults/overload,over the limit of)
	$(call expect_grid_failure,tm2_too_close,python3 scripts/tm2_spacing_check.py --def $(GRID_CASES)/tm2_too_close.def --tech-lef $(GRID_TECH_LEF) --report $(GRID_BUILD)/faults/tm2.rpt,^1 violations)
	$(call expect_grid_failure,wide_channel,$(GRID_CHANNEL_CASE) --top-def $(GRID_CASES)/lanes_wide_channel.def,is 40.00 um wide)
	$(call expect_grid_failure,missing_def,$(GRID_IR_CASE) --top-def $(GRID_CASES)/absent.def --estimate-mw 0.2 --out $(GRID_BUILD)/faults/absent,is missing)

# ------------------------------------------------------------------------------
# Layers inside the outlines
# ------------------------------------------------------------------------------

.PHONY: check-outline-layers check-outline-layers-fault

OUTLINE_BUILD ?= build/outline
OUTLINE_LANE  ?= $(or $(LANE),build/evp_lane)/final/evp_lane
OUTLINE_TOP   ?= $(or $(TOP),build/evp_top)/final/evp_top
OUTLINE_FILLED ?= $(or $(LANE_FILL),build/evp_lane_fill)/evp_lane $(or $(TOP_FILL),build/evp_top_fill)/evp_top

# Every layer of both levels' GDS, routed and filled, measured against each
# level's outline.
check-outline-layers:
	@mkdir -p $(OUTLINE_BUILD)
	@for layout in $(OUTLINE_LANE) $(OUTLINE_TOP) $(OUTLINE_FILLED); do \
	    report=$(OUTLINE_BUILD)/$$(echo $$layout | tr / _).rpt; \
	    python3 scripts/check_floorplan.py --gds $$layout.gds --def $$layout.def > $$report \
	        || { cat $$report; exit 1; }; \
	    echo "$$layout: $$(tail -n 1 $$report)"; \
	done

# The lane's GDS with one NWell shape 0.24 um past the west edge must fail.
check-outline-layers-fault:
	@mkdir -p $(OUTLINE_BUILD)
	python3 tests/cases/floorplan/shape_past_outline.py $(OUTLINE_LANE).gds $(OUTLINE_BUILD)/past_outline.gds
	! python3 scripts/check_floorplan.py --gds $(OUTLINE_BUILD)/past_outline.gds --def $(OUTLINE_LANE).def \
	    > $(OUTLINE_BUILD)/past_outline.rpt
	grep -q '^31/0 .* FAIL$$' $(OUTLINE_BUILD)/past_outline.rpt
	@echo "check-outline-layers-fault: NWell past the outline fails as it must"

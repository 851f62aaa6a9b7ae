# ==============================================================================
# fill.mk
# Metal and Activ fill of both levels, release 1.2
# ==============================================================================

# The fill is drawn into the GDS of each level alone, so the databases stay
# those of release 1.1. Timing reads a copy of each DEF whose fill is made
# one grounded net.
LANE_FILL     ?= build/evp_lane_fill
TOP_FILL      ?= build/evp_top_fill
FILL_PYTHON   ?= $(or $(PYTHON_EXE),python3)
FILL_SCRIPT   := flow/lib/fill.py
FILL_RULES    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_PATHS    ?= 200
FILL_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Sign-off scales one extraction's capacitance to each corner.
FILL_C_UNIT_slow_1p08V_125C := 1.12
FILL_C_UNIT_typ_1p20V_25C   := 1
FILL_C_UNIT_fast_1p32V_m40C := 0.88

LANE_FILL_LEF := $(TECH_LEF) $(CELL_LEF) $(call SRAM_LEF,$(LANE_SRAM))
TOP_FILL_LEF  := $(TOP_LEF)

.PHONY: fill fill-lane fill-top fill-parasitics

fill: fill-lane fill-top
fill-lane: $(LANE_FILL)/evp_lane.gds
fill-top: $(TOP_FILL)/evp_top.gds
fill-parasitics: $(foreach corner,$(FILL_CORNERS),$(LANE_FILL)/parasitics/$(corner).spef $(TOP_FILL)/parasitics/$(corner).spef)

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

FILL_KLAYOUT = $(shell $(FILL_PYTHON) -c 'import klayout.db as d; print(d.__version__)' 2>/dev/null)

$(LANE_FILL)/stamps/nets: FORCE
	$(call content_stamp,flow/lib/fill_nets.tcl $(LANE_SETUP),FILL_PATHS=$(FILL_PATHS) $(TOOL_VERSIONS))

$(TOP_FILL)/stamps/nets: FORCE
	$(call content_stamp,flow/lib/fill_nets.tcl $(TOP_SETUP),FILL_PATHS=$(FILL_PATHS) $(TOOL_VERSIONS))

$(LANE_FILL)/stamps/fill: FORCE
	$(call content_stamp,$(FILL_SCRIPT) $(LANE_FLOW)/settings/fill.toml,$(STREAM_TECH) $(STREAM_MAP) $(FILL_KLAYOUT))

$(TOP_FILL)/stamps/fill: FORCE
	$(call content_stamp,$(FILL_SCRIPT) $(TOP_FLOW)/settings/fill.toml,$(STREAM_TECH) $(STREAM_MAP) $(FILL_KLAYOUT))

$(LANE_FILL)/stamps/parasitics $(TOP_FILL)/stamps/parasitics: %/stamps/parasitics: FORCE
	$(call content_stamp,flow/lib/fill_parasitics.tcl,$(FILL_RULES) $(TOOL_VERSIONS))

# ------------------------------------------------------------------------------
# Nets of the worst paths
# ------------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, each in a session of
# its own, on the release database of the level.
# $(call fill_nets,BUILD,SETUP,DATABASE,CORNER)
define fill_nets
	@mkdir -p $(1)/logs
	FLOW_BUILD=$(1) FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(HOOKS) FLOW_STEP=$(4) \
	FILL_SETUP=$(2) FILL_DB=$(3) FILL_NETS=$(1)/nets_$(4).txt FILL_PATHS=$(FILL_PATHS) \
	$(PNR) -exit flow/lib/fill_nets.tcl > $(1)/logs/nets_$(4).log 2>&1 || { tail -20 $(1)/logs/nets_$(4).log; exit 1; }
	@grep -h '^fill_nets:' $(1)/logs/nets_$(4).log
endef

$(LANE_FILL)/nets_slow.txt $(LANE_FILL)/nets_fast.txt: $(LANE_FILL)/nets_%.txt: $(LANE)/10_final.odb $(LANE_FILL)/stamps/nets
	$(call fill_nets,$(LANE_FILL),$(LANE_FLOW)/setup.tcl,$(LANE)/10_final.odb,$*)

$(TOP_FILL)/nets_slow.txt $(TOP_FILL)/nets_fast.txt: $(TOP_FILL)/nets_%.txt: $(TOP)/6_final.odb $(TOP_FILL)/stamps/nets $(LANE_SLOW_VIEW)
	$(call fill_nets,$(TOP_FILL),$(TOP_FLOW)/setup.tcl,$(TOP)/6_final.odb,$*)

%/nets.txt: %/nets_slow.txt %/nets_fast.txt
	sort -u $^ > $@

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# $(call fill_level,BUILD,NAME,GDS,DEF,LEF,SETTINGS,BLOCKS)
define fill_level
	@mkdir -p $(1)/logs
	$(FILL_PYTHON) $(FILL_SCRIPT) --gds $(3) --top $(2) --def $(4) \
	    --tech $(STREAM_TECH) --map $(STREAM_MAP) --lef $(5) --settings $(6) \
	    --critical $(1)/nets.txt $(7) --out $(1)/$(2).gds --filled-def $(1)/$(2).def \
	    --report $(1)/$(2)_fill.rpt > $(1)/logs/fill.log 2>&1 || { grep -v '^Warning' $(1)/logs/fill.log | tail -20; exit 1; }
	@grep -E '^(RESULT|MISS)' $(1)/$(2)_fill.rpt
endef

# The lane is filled once, in its own cell.
$(LANE_FILL)/evp_lane.gds $(LANE_FILL)/evp_lane.def &: $(LANE)/final/evp_lane.gds $(LANE)/final/evp_lane.def \
        $(LANE_FILL)/nets.txt $(LANE_FILL)/stamps/fill
	$(call fill_level,$(LANE_FILL),evp_lane,$(LANE)/final/evp_lane.gds,$(LANE)/final/evp_lane.def,$(LANE_FILL_LEF),$(LANE_FLOW)/settings/fill.toml,)

# The top takes the filled lane into its lane cell and fills only its own
# area around the lanes.
$(TOP_FILL)/evp_top.gds $(TOP_FILL)/evp_top.def &: $(TOP)/final/evp_top.gds $(TOP)/final/evp_top.def \
        $(LANE_FILL)/evp_lane.gds $(TOP_FILL)/nets.txt $(TOP_FILL)/stamps/fill
	$(call fill_level,$(TOP_FILL),evp_top,$(TOP)/final/evp_top.gds,$(TOP)/final/evp_top.def,$(TOP_FILL_LEF),$(TOP_FLOW)/settings/fill.toml,--block evp_lane=$(LANE_FILL)/evp_lane.gds)

# ------------------------------------------------------------------------------
# Parasitics with grounded fill
# ------------------------------------------------------------------------------

# OpenROAD's extractor, which sign-off runs, extracts the grounded copy. The
# router's own extraction equals sign-off's on an unchanged DEF, but read a
# DEF with one empty ground net added as 3.7% more capacitance in total.
FILL_EXTRACTOR ?= openroad -no_init -no_splash

# $(call fill_extract,BUILD,NAME,LEF)
define fill_extract
	@mkdir -p $(1)/parasitics $(1)/logs
	FLOW_THREADS=$(THREADS) FILL_LEF="$(3)" FILL_DEF=$(1)/$(2).def \
	FILL_RULES=$(FILL_RULES) FILL_SPEF=$(1)/parasitics/extracted.spef \
	$(FILL_EXTRACTOR) -exit flow/lib/fill_parasitics.tcl > $(1)/logs/parasitics.log 2>&1 || { tail -20 $(1)/logs/parasitics.log; exit 1; }
	@grep -h '^fill_parasitics:' $(1)/logs/parasitics.log
endef

$(LANE_FILL)/parasitics/extracted.spef: $(LANE_FILL)/evp_lane.def $(LANE_FILL)/stamps/parasitics
	$(call fill_extract,$(LANE_FILL),evp_lane,$(LANE_FILL_LEF))

$(TOP_FILL)/parasitics/extracted.spef: $(TOP_FILL)/evp_top.def $(TOP_FILL)/stamps/parasitics
	$(call fill_extract,$(TOP_FILL),evp_top,$(TOP_FILL_LEF))

# Each corner's copy differs only in its capacitance unit, as at sign-off.
define fill_corner
%/parasitics/$(1).spef: %/parasitics/extracted.spef
	grep -q '^\*C_UNIT 1 PF$$$$' $$< || { echo "$$<: unexpected capacitance unit"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$$$/*C_UNIT $(FILL_C_UNIT_$(1)) PF/' $$< > $$@
endef
$(foreach corner,$(FILL_CORNERS),$(eval $(call fill_corner,$(corner))))

# ==============================================================================
# Checks of the filled block
# ==============================================================================

.PHONY: fill-checks fill-flat-timing fill-flat-plain fill-clock-arrivals fill-faults

FILL_SIGNOFF_LANE ?= build/signoff/evp_lane_fill
FILL_SIGNOFF_TOP  ?= build/signoff/evp_top_fill
FILL_FLAT         ?= build/flat_fill
FILL_FLAT_PLAIN   ?= build/flat_fill_plain

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# The flat block twice from the same sign-off netlists: with the grounded-fill
# parasitics of both levels, and with the sign-off parasitics without fill.
fill-flat-timing: fill-parasitics
	$(MAKE) --no-print-directory FLAT=$(FILL_FLAT) FLAT_TOP_OUT=$(FILL_SIGNOFF_TOP) FLAT_LANE_OUT=$(FILL_SIGNOFF_LANE) \
	    FLAT_TOP_SPEF='$(TOP_FILL)/parasitics/$$(1).spef' FLAT_LANE_SPEF='$(LANE_FILL)/parasitics/$$(1).spef' \
	    flat-timing

fill-flat-plain:
	$(MAKE) --no-print-directory FLAT=$(FILL_FLAT_PLAIN) FLAT_TOP_OUT=$(FILL_SIGNOFF_TOP) FLAT_LANE_OUT=$(FILL_SIGNOFF_LANE) \
	    flat-timing

# Every clock arrival with fill against without, and the bound of each check:
# setup with fill and hold without, each less the largest clock arrival move.
fill-clock-arrivals: fill-flat-timing fill-flat-plain
	python3 scripts/fill_clock_arrivals.py --with $(FILL_FLAT) --without $(FILL_FLAT_PLAIN) \
	    --report $(FILL_FLAT)/fill_timing.rpt

# ------------------------------------------------------------------------------
# Grid, TopMetal2, channels and netlist simulations
# ------------------------------------------------------------------------------

# The release checks again by sub-make on the filled DEFs and the fill
# sign-off's power tables. Fill is floating metal and carries no current, so
# the grid's figures equal the release's. Fill changes no netlist, so the
# simulations run again on the routed netlists.
FILL_CHECK = $(MAKE) --no-print-directory \
    GRID_BUILD=build/gridcheck_fill GRID_TOP_DEF=$(TOP_FILL)/evp_top.def GRID_LANE_DEF=$(LANE_FILL)/evp_lane.def \
    GRID_TOP_POWER=$(FILL_SIGNOFF_TOP)/power/instances.tsv GRID_LANE_POWER=$(FILL_SIGNOFF_LANE)/power/instances.tsv \
    NETSIM=build/netsim_fill SIM_TOP_NETLIST=$(TOP)/final/evp_top.v SIM_LANE_NETLIST=$(LANE)/final/evp_lane.v

fill-checks: fill-clock-arrivals
	@test -s $(FILL_SIGNOFF_TOP)/power/instances.tsv || { echo "fill-checks: $(FILL_SIGNOFF_TOP)/power/instances.tsv is missing"; exit 1; }
	@test -s $(FILL_SIGNOFF_LANE)/power/instances.tsv || { echo "fill-checks: $(FILL_SIGNOFF_LANE)/power/instances.tsv is missing"; exit 1; }
	$(FILL_CHECK) check-ir-flat check-tm2-spacing check-channels
	$(FILL_CHECK) check-sims check-mbist-streams

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

FILL_CASES := build/fill_cases

# $(1) case, $(2) command, $(3) message that the failure must print
define expect_fill_failure
	@if $(2) > $(FILL_CASES)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q -- '$(3)' $(FILL_CASES)/$(1).log || { echo "$(1): the check failed without '$(3)'"; tail -5 $(FILL_CASES)/$(1).log; exit 1; }
	@printf '%-20s fails as it must: ' $(1); grep -m1 -- '$(3)' $(FILL_CASES)/$(1).log
endef

# The lane's fill against a Metal2 target it cannot reach; a DEF without fill
# for the grounded extraction; a clock arrival moved by 10 ns, which takes
# every bound of its run below zero; a flat run that is missing.
fill-faults: $(LANE_FILL)/nets.txt fill-clock-arrivals
	@rm -rf $(FILL_CASES) && mkdir -p $(FILL_CASES)
	sed 's/^Metal2    = { global_min = 35.5,/Metal2    = { global_min = 45.0,/' $(LANE_FLOW)/settings/fill.toml > $(FILL_CASES)/target.toml
	@grep -q 'global_min = 45.0' $(FILL_CASES)/target.toml
	$(call expect_fill_failure,target,$(MAKE) --no-print-directory $(FILL_CASES)/target/evp_lane.gds,MISS Metal2 global_min)
	$(call expect_fill_failure,no_fill,$(MAKE) --no-print-directory $(FILL_CASES)/no_fill/parasitics/extracted.spef,holds no fill)
	@rm -rf $(FILL_CASES)/moved && cp -r $(FILL_FLAT) $(FILL_CASES)/moved
	awk -F'\t' 'BEGIN {OFS = "\t"} NR == 1 {$$3 += 10} {print}' $(FILL_FLAT)/func/slow_1p08V_125C/arrivals.tsv \
	    > $(FILL_CASES)/moved/func/slow_1p08V_125C/arrivals.tsv
	$(call expect_fill_failure,moved,python3 scripts/fill_clock_arrivals.py --with $(FILL_CASES)/moved --without $(FILL_FLAT_PLAIN) --report $(FILL_CASES)/moved.rpt,MISS func slow_1p08V_125C setup bound)
	$(call expect_fill_failure,missing,python3 scripts/fill_clock_arrivals.py --with $(FILL_CASES)/absent --without $(FILL_FLAT_PLAIN) --report $(FILL_CASES)/missing.rpt,is missing or empty)

$(FILL_CASES)/target/evp_lane.gds: $(LANE)/final/evp_lane.gds $(LANE)/final/evp_lane.def $(LANE_FILL)/nets.txt
	@mkdir -p $(@D) && cp $(LANE_FILL)/nets.txt $(@D)/nets.txt
	$(call fill_level,$(@D),evp_lane,$(LANE)/final/evp_lane.gds,$(LANE)/final/evp_lane.def,$(LANE_FILL_LEF),$(FILL_CASES)/target.toml,)

$(FILL_CASES)/no_fill/parasitics/extracted.spef: $(LANE)/final/evp_lane.def
	@mkdir -p $(FILL_CASES)/no_fill && cp $< $(FILL_CASES)/no_fill/evp_lane.def
	$(call fill_extract,$(FILL_CASES)/no_fill,evp_lane,$(LANE_FILL_LEF))

include flow/fill_handoff.mk

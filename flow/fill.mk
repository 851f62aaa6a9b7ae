# ==============================================================================
# fill.mk
# Fill of both levels after routing, and its timing
# ==============================================================================

# The fill is drawn into the GDS of each level alone, so the routed databases
# stay as they are. Timing reads a copy of each DEF whose fill is made one
# grounded net.
LANE_FILL     ?= build/evp_lane_fill
TOP_FILL      ?= build/evp_top_fill
FILL_PYTHON   ?= $(or $(PYTHON_EXE),python3)
FILL_SCRIPT   := flow/lib/fill.py
FILL_RULES    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FILL_MODES    := func shift mbist
FILL_TIMER    ?= sta -no_init -no_splash -exit

# Nets of every path within these windows of the worst slack keep fill
# further off: setup at the slow corner, hold at the fast one, every mode.
FILL_SETUP_WINDOW_NS ?= 0.3
FILL_HOLD_WINDOW_NS  ?= 0.05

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

FILL_NETS_STAMP = $(FILL_SETUP_WINDOW_NS) $(FILL_HOLD_WINDOW_NS) $(shell $(firstword $(FILL_TIMER)) -version)

$(LANE_FILL)/stamps/nets: FORCE
	$(call content_stamp,flow/lib/fill_nets.tcl $(wildcard constraints/evp_lane/*.sdc),$(FILL_NETS_STAMP) $(call FILL_LIBERTY_LANE,slow) $(call FILL_LIBERTY_LANE,fast))

$(TOP_FILL)/stamps/nets: FORCE
	$(call content_stamp,flow/lib/fill_nets.tcl $(wildcard constraints/evp_top/*.sdc),$(FILL_NETS_STAMP) $(call FILL_LIBERTY_TOP,slow) $(call FILL_LIBERTY_TOP,fast))

$(LANE_FILL)/stamps/fill: FORCE
	$(call content_stamp,$(FILL_SCRIPT) $(LANE_FLOW)/settings/fill.toml,$(STREAM_TECH) $(STREAM_MAP) $(FILL_KLAYOUT))

$(TOP_FILL)/stamps/fill: FORCE
	$(call content_stamp,$(FILL_SCRIPT) $(TOP_FLOW)/settings/fill.toml,$(STREAM_TECH) $(STREAM_MAP) $(FILL_KLAYOUT))

$(LANE_FILL)/stamps/parasitics $(TOP_FILL)/stamps/parasitics: %/stamps/parasitics: FORCE
	$(call content_stamp,flow/lib/fill_parasitics.tcl,$(FILL_RULES) $(TOOL_VERSIONS))

# ------------------------------------------------------------------------------
# Nets of the paths near the worst
# ------------------------------------------------------------------------------

# Each level is timed as sign-off times it: its final netlist, the kit's
# Liberty and an extraction of its routed DEF by the sign-off's extractor and
# rules, scaled to the corner. The top is timed flat with its four lanes,
# since its port budgets count from a register clock pin that may lie in a
# lane.
FILL_SRAM_CORNER_slow := slow_1p08V_125C
FILL_SRAM_CORNER_fast := fast_1p32V_m55C
FILL_RC_CORNER_slow   := slow_1p08V_125C
FILL_RC_CORNER_fast   := fast_1p32V_m40C
FILL_LIBERTY_LANE = $(call CELL_LIB,$(FILL_RC_CORNER_$(1))) $(call SRAM_LIB,$(LANE_SRAM),$(FILL_SRAM_CORNER_$(1)))
FILL_LIBERTY_TOP  = $(call FILL_LIBERTY_LANE,$(1)) $(call SRAM_LIB,$(TOP_SRAM),$(FILL_SRAM_CORNER_$(1)))
FILL_LANES       ?= u_lane0 u_lane1 u_lane2 u_lane3
FILL_CHECK_CORNER_setup := slow
FILL_CHECK_CORNER_hold  := fast

$(LANE_FILL)/nets/extracted.spef: $(LANE)/final/evp_lane.def $(LANE_FILL)/stamps/parasitics
	$(call fill_extract,$(LANE_FILL),$<,$@,$(LANE_FILL_LEF),FILL_PLAIN=1)

$(TOP_FILL)/nets/extracted.spef: $(TOP)/final/evp_top.def $(TOP_FILL)/stamps/parasitics
	$(call fill_extract,$(TOP_FILL),$<,$@,$(TOP_FILL_LEF),FILL_PLAIN=1)

# $(call fill_nets,BUILD,NAME,NETLISTS,LIBERTY,MODE,CHECK,SETTINGS)
define fill_nets
	@mkdir -p $(1)/logs
	FILL_CHECK=$(6) FILL_WINDOW_NS=$(if $(filter setup,$(6)),$(FILL_SETUP_WINDOW_NS),$(FILL_HOLD_WINDOW_NS)) \
	FILL_LIBERTY="$(4)" FILL_NETLIST="$(3)" FILL_TOP=$(2) FILL_SDC=constraints/$(2)/$(5).sdc \
	FILL_SPEF=$(1)/nets/$(FILL_RC_CORNER_$(FILL_CHECK_CORNER_$(6))).spef FILL_NETS=$(1)/nets/$(5)_$(6).txt $(7) \
	$(FILL_TIMER) flow/lib/fill_nets.tcl > $(1)/logs/nets_$(5)_$(6).log 2>&1 || { tail -20 $(1)/logs/nets_$(5)_$(6).log; exit 1; }
	@grep -h '^fill_nets:' $(1)/logs/nets_$(5)_$(6).log
endef

FILL_NET_LISTS = $(foreach mode,$(FILL_MODES),$(1)/nets/$(mode)_setup.txt $(1)/nets/$(mode)_hold.txt)
FILL_NET_MODE  = $(firstword $(subst _, ,$(1)))
FILL_NET_CHECK = $(lastword $(subst _, ,$(1)))

$(call FILL_NET_LISTS,$(LANE_FILL)): $(LANE_FILL)/nets/%.txt: $(LANE)/final/evp_lane.v $(LANE_FILL)/stamps/nets \
        $(LANE_FILL)/nets/slow_1p08V_125C.spef $(LANE_FILL)/nets/fast_1p32V_m40C.spef
	$(call fill_nets,$(LANE_FILL),evp_lane,$<,$(call FILL_LIBERTY_LANE,$(FILL_CHECK_CORNER_$(call FILL_NET_CHECK,$*))),$(call FILL_NET_MODE,$*),$(call FILL_NET_CHECK,$*))

$(call FILL_NET_LISTS,$(TOP_FILL)): $(TOP_FILL)/nets/%.txt: $(LANE)/final/evp_lane.v $(TOP)/final/evp_top.v $(TOP_FILL)/stamps/nets \
        $(TOP_FILL)/nets/slow_1p08V_125C.spef $(TOP_FILL)/nets/fast_1p32V_m40C.spef \
        $(LANE_FILL)/nets/slow_1p08V_125C.spef $(LANE_FILL)/nets/fast_1p32V_m40C.spef
	$(call fill_nets,$(TOP_FILL),evp_top,$(LANE)/final/evp_lane.v $(TOP)/final/evp_top.v,$(call FILL_LIBERTY_TOP,$(FILL_CHECK_CORNER_$(call FILL_NET_CHECK,$*))),$(call FILL_NET_MODE,$*),$(call FILL_NET_CHECK,$*),FILL_LANES="$(FILL_LANES)" FILL_LANE_SPEF=$(LANE_FILL)/nets/$(FILL_RC_CORNER_$(FILL_CHECK_CORNER_$(call FILL_NET_CHECK,$*))).spef)

$(LANE_FILL)/nets.txt: $(call FILL_NET_LISTS,$(LANE_FILL))
	sort -u $^ > $@

$(TOP_FILL)/nets.txt: $(call FILL_NET_LISTS,$(TOP_FILL))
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

# $(call fill_extract,BUILD,DEF,SPEF,LEF,SETTINGS)
define fill_extract
	@mkdir -p $(dir $(3)) $(1)/logs
	FLOW_THREADS=$(THREADS) FILL_LEF="$(4)" FILL_DEF=$(2) $(5) \
	FILL_RULES=$(FILL_RULES) FILL_SPEF=$(3) \
	$(FILL_EXTRACTOR) -exit flow/lib/fill_parasitics.tcl > $(3:.spef=.log) 2>&1 || { tail -20 $(3:.spef=.log); exit 1; }
	@grep -h '^fill_parasitics:' $(3:.spef=.log)
endef

$(LANE_FILL)/parasitics/extracted.spef: $(LANE_FILL)/evp_lane.def $(LANE_FILL)/stamps/parasitics
	$(call fill_extract,$(LANE_FILL),$<,$@,$(LANE_FILL_LEF))

$(TOP_FILL)/parasitics/extracted.spef: $(TOP_FILL)/evp_top.def $(TOP_FILL)/stamps/parasitics
	$(call fill_extract,$(TOP_FILL),$<,$@,$(TOP_FILL_LEF))

# Each corner's copy differs only in its capacitance unit, as at sign-off.
define fill_corner
%/$(2)/$(1).spef: %/$(2)/extracted.spef
	grep -q '^\*C_UNIT 1 PF$$$$' $$< || { echo "$$<: unexpected capacitance unit"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$$$/*C_UNIT $(FILL_C_UNIT_$(1)) PF/' $$< > $$@
endef
$(foreach corner,$(FILL_CORNERS),$(foreach folder,parasitics nets,$(eval $(call fill_corner,$(corner),$(folder)))))

# ==============================================================================
# Checks of the filled block
# ==============================================================================

.PHONY: fill-checks fill-flat-timing fill-flat-plain fill-clock-arrivals fill-lane-timing fill-faults

FILL_SIGNOFF_LANE ?= build/signoff/evp_lane_fill
FILL_SIGNOFF_TOP  ?= build/signoff/evp_top_fill
FILL_FLAT         ?= build/flat_fill
FILL_FLAT_PLAIN   ?= build/flat_fill_plain
FILL_LANE_TIMING  ?= build/lane_fill_timing

# Each path is bounded by the clock moves at its own pins, so every run
# lists the paths within this window of its worst, which must be at least
# twice the largest move. Setup at the slow corner may fall by at most
# FILL_SETUP_COST_NS from its slack without fill.
FILL_PATH_WINDOW_NS ?= 0.1
FILL_SETUP_COST_NS  ?= 0.030
FILL_BOUNDS = python3 scripts/fill_clock_arrivals.py --window $(FILL_PATH_WINDOW_NS) --setup-cost $(FILL_SETUP_COST_NS)

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# The flat block twice from the same sign-off netlists: with the grounded-fill
# parasitics of both levels, and with the sign-off parasitics without fill.
fill-flat-timing: fill-parasitics
	$(MAKE) --no-print-directory FLAT=$(FILL_FLAT) FLAT_TOP_OUT=$(FILL_SIGNOFF_TOP) FLAT_LANE_OUT=$(FILL_SIGNOFF_LANE) \
	    FLAT_TOP_SPEF='$(TOP_FILL)/parasitics/$$(1).spef' FLAT_LANE_SPEF='$(LANE_FILL)/parasitics/$$(1).spef' \
	    FLAT_PATH_WINDOW_NS=$(FILL_PATH_WINDOW_NS) flat-timing

fill-flat-plain:
	$(MAKE) --no-print-directory FLAT=$(FILL_FLAT_PLAIN) FLAT_TOP_OUT=$(FILL_SIGNOFF_TOP) FLAT_LANE_OUT=$(FILL_SIGNOFF_LANE) \
	    FLAT_PATH_WINDOW_NS=$(FILL_PATH_WINDOW_NS) flat-timing

# Every clock arrival with fill against without, and the bound of each path:
# setup with fill and hold without, each less the moves at its own launch and
# capture pins.
fill-clock-arrivals: fill-flat-timing fill-flat-plain
	$(FILL_BOUNDS) --level "evp_top, flat" --clock-figures --with $(FILL_FLAT) --without $(FILL_FLAT_PLAIN) \
	    --report $(FILL_FLAT)/fill_timing.rpt

# ------------------------------------------------------------------------------
# Lane timing
# ------------------------------------------------------------------------------

# The lane alone with its own constraints, from its sign-off netlist, once
# with its grounded-fill parasitics and once with the sign-off's without fill.
# A session that ends badly leaves a fault among its figures.
FILL_LANE_NETLIST ?= $(FILL_SIGNOFF_LANE)/layout/final.v
FILL_LANE_RUNS = $(foreach mode,$(FILL_MODES),$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(1)/$(mode)/$(corner)/figures.tsv))
FILL_LANE_SRAM_CORNER_slow_1p08V_125C := slow_1p08V_125C
FILL_LANE_SRAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C

# $(call fill_lane_run,FIGURES,SPEF)
define fill_lane_run
	@mkdir -p $(dir $(1))
	@FILL_TIMING_MODE=$(notdir $(*D)) FILL_TIMING_CORNER=$(*F) FILL_TIMING_TOP=evp_lane \
	FILL_TIMING_LIBERTY="$(call CELL_LIB,$(*F)) $(call SRAM_LIB,$(LANE_SRAM),$(FILL_LANE_SRAM_CORNER_$(*F)))" \
	FILL_TIMING_NETLIST=$(FILL_LANE_NETLIST) FILL_TIMING_SPEF=$(2) FILL_TIMING_SDC=constraints/evp_lane/$(notdir $(*D)).sdc \
	FILL_TIMING_FIGURES=$(1) FILL_PATH_WINDOW_NS=$(FILL_PATH_WINDOW_NS) \
	$(FILL_TIMER) scripts/fill_lane_timing.tcl > $(dir $(1))timing.log 2>&1; \
	status=$$?; test $$status -eq 0 || echo "fault	session ended with status $$status, see $(dir $(1))timing.log" >> $(1)
	@echo "lane timing $(1): $$(grep -cw '^fault' $(1)) faults"
endef

$(FILL_LANE_TIMING)/fill/%/figures.tsv: FORCE
	$(call fill_lane_run,$@,$(LANE_FILL)/parasitics/$(*F).spef)

$(FILL_LANE_TIMING)/plain/%/figures.tsv: FORCE
	$(call fill_lane_run,$@,$(FILL_SIGNOFF_LANE)/parasitics/$(*F).spef)

fill-lane-timing: $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(LANE_FILL)/parasitics/$(corner).spef)
	$(MAKE) --no-print-directory $(call FILL_LANE_RUNS,$(FILL_LANE_TIMING)/fill) $(call FILL_LANE_RUNS,$(FILL_LANE_TIMING)/plain)
	$(FILL_BOUNDS) --level evp_lane --with $(FILL_LANE_TIMING)/fill --without $(FILL_LANE_TIMING)/plain \
	    --report $(FILL_LANE_TIMING)/fill_timing.rpt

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

fill-checks: fill-clock-arrivals fill-lane-timing
	@test -s $(FILL_SIGNOFF_TOP)/power/instances.tsv || { echo "fill-checks: $(FILL_SIGNOFF_TOP)/power/instances.tsv is missing"; exit 1; }
	@test -s $(FILL_SIGNOFF_LANE)/power/instances.tsv || { echo "fill-checks: $(FILL_SIGNOFF_LANE)/power/instances.tsv is missing"; exit 1; }
	$(FILL_CHECK) check-ir-flat check-tm2-spacing check-channels
	$(FILL_CHECK) check-sims check-mbist-streams

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

FILL_CASES ?= build/fill_cases

# $(1) case, $(2) command, $(3) message that the failure must print
define expect_fill_failure
	@if $(2) > $(FILL_CASES)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q -- '$(3)' $(FILL_CASES)/$(1).log || { echo "$(1): the check failed without '$(3)'"; tail -5 $(FILL_CASES)/$(1).log; exit 1; }
	@printf '%-20s fails as it must: ' $(1); grep -m1 -- '$(3)' $(FILL_CASES)/$(1).log
endef

# A copy of a timing folder whose worst setup path's capture clock arrives
# 10 ns later with fill, which takes that path's bound below zero.
# $(call fill_moved_capture,FOLDER,COPY)
define fill_moved_capture
	@rm -rf $(2) && cp -r $(1) $(2)
	capture=$$(awk -F'\t' '$$1 == "setup" {print $$4; exit}' $(1)/func/slow_1p08V_125C/paths.tsv); \
	awk -F'\t' -v pin="$$capture" 'BEGIN {OFS = "\t"} $$1 == pin {$$2 += 10; $$3 += 10} {print}' \
	    $(1)/func/slow_1p08V_125C/clock_pins.tsv > $(2)/func/slow_1p08V_125C/clock_pins.tsv
endef

# The lane's fill with a case's settings, and the grounded extraction of a
# DEF, each run straight, so that no flow product is remade for a case.
# $(call fill_case,CASE)
fill_case = mkdir -p $(FILL_CASES)/$(1) && $(FILL_PYTHON) $(FILL_SCRIPT) --gds $(LANE)/final/evp_lane.gds --top evp_lane \
    --def $(LANE)/final/evp_lane.def --tech $(STREAM_TECH) --map $(STREAM_MAP) --lef $(LANE_FILL_LEF) \
    --settings $(FILL_CASES)/$(1).toml --critical $(LANE_FILL)/nets.txt --out $(FILL_CASES)/$(1)/evp_lane.gds \
    --filled-def $(FILL_CASES)/$(1)/evp_lane.def --report $(FILL_CASES)/$(1)/evp_lane_fill.rpt
# $(call fill_case_extract,DEF,SPEF)
fill_case_extract = FLOW_THREADS=$(THREADS) FILL_LEF="$(LANE_FILL_LEF)" FILL_DEF=$(1) FILL_RULES=$(FILL_RULES) \
    FILL_SPEF=$(2) $(FILL_EXTRACTOR) -exit flow/lib/fill_parasitics.tcl

# The lane's fill against a Metal2 target it cannot reach, and with its
# GatPoly fill set in by less than the end cap; a DEF without fill for the
# grounded extraction; the worst setup path's capture clock moved by 10 ns,
# flat and in the lane alone; the lane held to a setup cost of 0 ns; a flat
# run that is missing.
fill-faults: $(LANE_FILL)/nets.txt fill-clock-arrivals fill-lane-timing
	@rm -rf $(FILL_CASES) && mkdir -p $(FILL_CASES)
	sed 's/^Metal2    = { global_min = 35.5,/Metal2    = { global_min = 45.0,/' $(LANE_FLOW)/settings/fill.toml > $(FILL_CASES)/target.toml
	@grep -q 'global_min = 45.0' $(FILL_CASES)/target.toml
	$(call expect_fill_failure,target,$(call fill_case,target),MISS Metal2 global_min)
	sed 's/^inset = 0.2$$/inset = 0.1/' $(LANE_FLOW)/settings/fill.toml > $(FILL_CASES)/gatpoly.toml
	@grep -q '^inset = 0.1$$' $(FILL_CASES)/gatpoly.toml
	$(call expect_fill_failure,gatpoly,$(call fill_case,gatpoly),GatPoly fill breaks the)
	$(call expect_fill_failure,no_fill,$(call fill_case_extract,$(LANE)/final/evp_lane.def,$(FILL_CASES)/no_fill.spef),holds no fill)
	$(call fill_moved_capture,$(FILL_FLAT),$(FILL_CASES)/moved)
	$(call expect_fill_failure,moved,$(FILL_BOUNDS) --clock-figures --with $(FILL_CASES)/moved --without $(FILL_FLAT_PLAIN) --report $(FILL_CASES)/moved.rpt,MISS func slow_1p08V_125C setup bound -)
	$(call fill_moved_capture,$(FILL_LANE_TIMING)/fill,$(FILL_CASES)/lane_moved)
	$(call expect_fill_failure,lane_moved,$(FILL_BOUNDS) --level evp_lane --with $(FILL_CASES)/lane_moved --without $(FILL_LANE_TIMING)/plain --report $(FILL_CASES)/lane_moved.rpt,MISS func slow_1p08V_125C setup bound -)
	$(call expect_fill_failure,lane_cost,python3 scripts/fill_clock_arrivals.py --window $(FILL_PATH_WINDOW_NS) --setup-cost 0 --level evp_lane --with $(FILL_LANE_TIMING)/fill --without $(FILL_LANE_TIMING)/plain --report $(FILL_CASES)/lane_cost.rpt,under the slack without fill$(comma) over 0.000)
	$(call expect_fill_failure,missing,$(FILL_BOUNDS) --clock-figures --with $(FILL_CASES)/absent --without $(FILL_FLAT_PLAIN) --report $(FILL_CASES)/missing.rpt,is missing or empty)

include flow/fill_handoff.mk

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The filled block without the grid's TopMetal1 and TopMetal2, whose straps
# would hide the lanes, the arm's logic and the SRAMs.
.PHONY: picture-fill
picture-fill: $(TOP_FILL)/evp_top_filled.png

$(TOP_FILL)/evp_top_filled.png: $(TOP_FILL)/evp_top.def
	PICTURE_HIDE="TopMetal1 TopMetal2 TopVia1 TopVia2" $(call layout_picture,$(TOP_LEF),$<,$(@:.png=_full.png))
	convert $(@:.png=_full.png) -resize 800x800 $@

# ==============================================================================
# density.mk
# Layer density of the block's GDS files
# ==============================================================================

.PHONY: check-density check-density-faults density-fill-trial

DENSITY_BUILD    ?= build/density
DENSITY_CASES    := $(DENSITY_BUILD)/cases
DENSITY_RUNNER   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_PYTHON   ?= $(or $(PYTHON_EXE),python3)
DENSITY_LANE_GDS ?= $(or $(LANE),build/evp_lane)/final/evp_lane.gds
DENSITY_TOP_GDS  ?= $(or $(TOP),build/evp_top)/final/evp_top.gds

# With --density_only the runner starts one KLayout process, and
# --density_thr pins its threads (the default is every core).
#
# $(1) level, $(2) GDS, $(3) top cell, $(4) report, $(5) report options
define density_run
	@rm -rf $(DENSITY_BUILD)/$(1) && mkdir -p $(DENSITY_BUILD)/$(1)
	@status=0; \
	$(DENSITY_PYTHON) $(DENSITY_RUNNER) --path=$(abspath $(2)) --topcell=$(3) --density_only \
	    --mp=4 --density_thr=4 --run_dir=$(abspath $(DENSITY_BUILD)/$(1)/run) \
	    > $(DENSITY_BUILD)/$(1)/runner.log 2>&1 || status=$$?; \
	python3 scripts/density_report.py --run-dir $(DENSITY_BUILD)/$(1)/run --runner-status $$status \
	    --level $(1) --gds $(2) --report $(4) $(5)
endef

# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------

# The block ships unfilled and the chip fills it, so the kit's density rules
# are reported here and do not gate. The target fails only where the runner
# cannot run or its logs and markers cannot be read in full.
check-density:
	$(call density_run,evp_lane,$(DENSITY_LANE_GDS),evp_lane,$(DENSITY_BUILD)/evp_lane.rpt)
	$(call density_run,evp_top,$(DENSITY_TOP_GDS),evp_top,$(DENSITY_BUILD)/evp_top.rpt)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# $(1) case, $(2) command, $(3) message that the failure must print
define expect_density_failure
	@if $(2) > $(DENSITY_CASES)/$(1).log 2>&1; then \
	    echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q -- '$(3)' $(DENSITY_CASES)/$(1).log || { \
	    echo "$(1): the check failed without '$(3)'"; tail -5 $(DENSITY_CASES)/$(1).log; exit 1; }
	@printf '%-16s fails as it must: ' $(1); grep -m1 -- '$(3)' $(DENSITY_CASES)/$(1).log
endef

DENSITY_BAD_RULES := M3.j M3Fil.h M4.k M4Fil.k
DENSITY_REPORT_BAD = python3 scripts/density_report.py --run-dir $(DENSITY_BUILD)/density_bad/run \
                     --level density_bad --gds $(DENSITY_CASES)/density_bad.gds

# Metal3 at 10% and Metal4 at 80% must be flagged, while the same stripes at
# 40% on every layer pass with the report gating.
check-density-faults:
	@rm -rf $(DENSITY_CASES) && mkdir -p $(DENSITY_CASES)
	python3 tests/cases/density/write_cases.py --out $(DENSITY_CASES)
	$(call density_run,density_good,$(DENSITY_CASES)/density_good.gds,density_good,$(DENSITY_CASES)/density_good.rpt,--gate) \
	    > $(DENSITY_CASES)/density_good.log
	@grep -q '^RESULT density_good: 37 pass, 0 fail' $(DENSITY_CASES)/density_good.rpt
	@echo "density_good     passes"
	$(call density_run,density_bad,$(DENSITY_CASES)/density_bad.gds,density_bad,$(DENSITY_CASES)/density_bad.rpt) \
	    > $(DENSITY_CASES)/density_bad.log
	@for rule in $(DENSITY_BAD_RULES); do \
	    grep -Eq "^$$rule +.* FAIL$$" $(DENSITY_CASES)/density_bad.rpt \
	        || { echo "density_bad: $$rule is not flagged"; exit 1; }; done
	@grep -q '^RESULT density_bad: 33 pass, 4 fail' $(DENSITY_CASES)/density_bad.rpt \
	    || { echo "density_bad: other rules than $(DENSITY_BAD_RULES) fail"; exit 1; }
	@printf '%-16s flagged: ' density_bad; grep '^RESULT' $(DENSITY_CASES)/density_bad.rpt
	$(call expect_density_failure,gated,$(DENSITY_REPORT_BAD) --runner-status 1 --report $(DENSITY_CASES)/gated.rpt --gate,^RESULT density_bad: 33 pass, 4 fail)
	@rm -rf $(DENSITY_CASES)/truncated && cp -r $(DENSITY_BUILD)/density_good/run $(DENSITY_CASES)/truncated
	@sed -i '/Executing rule M2Fil.h/,$$d' $(DENSITY_CASES)/truncated/*_density.log
	$(call expect_density_failure,truncated,python3 scripts/density_report.py --run-dir $(DENSITY_CASES)/truncated --runner-status 0 --level truncated --gds $(DENSITY_CASES)/density_good.gds --report $(DENSITY_CASES)/truncated.rpt,the deck did not finish)
	$(call expect_density_failure,no_runner,$(MAKE) --no-print-directory check-density DENSITY_BUILD=$(DENSITY_CASES)/no_runner DENSITY_RUNNER=$(DENSITY_CASES)/absent/run_drc.py DENSITY_LANE_GDS=$(DENSITY_CASES)/density_good.gds,the runner did not start)
	$(call expect_density_failure,no_gds,$(MAKE) --no-print-directory check-density DENSITY_BUILD=$(DENSITY_CASES)/no_gds DENSITY_LANE_GDS=$(DENSITY_CASES)/absent.gds,absent.gds is missing)

# ------------------------------------------------------------------------------
# Trial fill
# ------------------------------------------------------------------------------

DENSITY_FILLER ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py
DENSITY_TRIAL  := $(DENSITY_BUILD)/fill_trial

# $(1) level, $(2) LANE or TOP
define density_fill_trial
	python3 scripts/density_free_area.py --gds $(DENSITY_$(2)_GDS) --top $(1) --report $(DENSITY_TRIAL)/$(1)_free.rpt
	python3 scripts/density_fill_trial.py --gds $(DENSITY_$(2)_GDS) --top $(1) --filler $(DENSITY_FILLER) \
	    --work $(DENSITY_TRIAL)/$(1) --out $(DENSITY_TRIAL)/$(1)_filled.gds
	$(call density_run,$(1)_filled,$(DENSITY_TRIAL)/$(1)_filled.gds,$(1),$(DENSITY_TRIAL)/$(1)_filled.rpt)
endef

# What fill at the chip can reach inside the block's outline: the free area
# of each metal, then the kit's filler on a copy of each level with the
# density run on the filled copy. The copies are never handed off.
density-fill-trial:
	@rm -rf $(DENSITY_TRIAL) && mkdir -p $(DENSITY_TRIAL)
	$(call density_fill_trial,evp_lane,LANE)
	$(call density_fill_trial,evp_top,TOP)

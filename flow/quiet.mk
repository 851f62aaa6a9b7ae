# ==============================================================================
# quiet.mk
# Mutants and proof of the BIST quiet window
# ==============================================================================

# ------------------------------------------------------------------------------
# Mutants of the new logic
# ------------------------------------------------------------------------------

# Every mutant of each line that the RTL patch adds must fail a new bench run.
# The bad input keeps only one run, under which a mutant of the lock's
# flip-flop survives, so the script must end with status 1.
QUIET_MUTANTS      ?= build/quiet_mutants
QUIET_MUTANT_JOBS  ?= 8

.PHONY: quiet-mutants quiet-mutants-fault

quiet-mutants:
	python3 tb/quiet_mutants.py --work $(QUIET_MUTANTS) --jobs $(QUIET_MUTANT_JOBS)

quiet-mutants-fault:
	! python3 tb/quiet_mutants.py --work $(QUIET_MUTANTS)_fault --jobs 2 \
	    --cases quiet_candidates --only rp_hold_0,is_ready_no_stop > $(QUIET_MUTANTS)_fault.log 2>&1
	grep -q '1 of 2 mutants caught, 1 survived' $(QUIET_MUTANTS)_fault.log

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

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


# ==============================================================================
# quiet.mk
# Post-freeze mutants and the BIST quiet window proof
# ==============================================================================

# ------------------------------------------------------------------------------
# Mutants of the logic added since the freeze
# ------------------------------------------------------------------------------

# Every line of logic added to the RTL since the frozen RTL must have a mutant,
# and every mutant must fail a run of the listed cases. The bad input keeps
# only one case, under which a mutant of the lock's flip-flop survives, so the
# script must end with status 1.
QUIET_MUTANTS      ?= build/quiet_mutants
QUIET_MUTANT_JOBS  ?= 8

.PHONY: quiet-mutants quiet-mutants-fault

quiet-mutants:
	python3 tb/quiet_mutants.py --work $(QUIET_MUTANTS) --jobs $(QUIET_MUTANT_JOBS)

quiet-mutants-fault:
	@mkdir -p $(dir $(QUIET_MUTANTS))
	! python3 tb/quiet_mutants.py --work $(QUIET_MUTANTS)_fault --jobs 2 \
	    --cases quiet_candidates --only rp_hold_0,is_ready_no_stop > $(QUIET_MUTANTS)_fault.log 2>&1
	grep -q '1 of 2 mutants caught, 1 survived' $(QUIET_MUTANTS)_fault.log

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# The top's proof walks one trace from reset, a whole BIST run and then a
# template write, as a bounded check. On the top it must pass. On a copy whose
# crossing drops writes on the BIST state in place of the quiet flag it must
# fail on no_write_after_bist alone. The trace is 21,011 steps long, too deep
# for a check with free inputs.
QUIET_PROOF     ?= build/quiet_proof
QUIET_PROOF_DIR  = $(abspath $(QUIET_PROOF))
QUIET_SBY        = cd tb/proofs && PROOF_GENERATED=$(QUIET_PROOF_DIR)/generated timeout 1800 \
                   sby -f -d $(QUIET_PROOF_DIR)/$(1) top_lane_inputs.sby $(1) > $(QUIET_PROOF_DIR)/$(1).log 2>&1

.PHONY: quiet-proof-fault

quiet-proof-fault:
	@rm -rf $(QUIET_PROOF_DIR) && mkdir -p $(QUIET_PROOF_DIR)/generated
	python3 tb/proofs/mutate.py rtl/top/evp_top.sv $(QUIET_PROOF_DIR)/generated/evp_top_bist_crossing.sv \
	    --replace ".bist_quiet      (streams_quiet)," ".bist_quiet      (bist_active),"
	@$(call QUIET_SBY,trace) && echo "top_lane_inputs trace: PASS" \
	    || { echo "top_lane_inputs trace: fails on the top"; tail -15 $(QUIET_PROOF_DIR)/trace.log; exit 1; }
	@$(call QUIET_SBY,fault); \
	status=$$?; \
	failed=$$(grep -c "summary: *failed assertion" $(QUIET_PROOF_DIR)/fault.log); \
	if [ $$status -eq 2 ] && [ $$failed -eq 1 ] && grep -q "summary: *failed assertion .*no_write_after_bist" $(QUIET_PROOF_DIR)/fault.log; then \
	    echo "top_lane_inputs fault: failed as expected"; grep -h "summary: *failed assertion" $(QUIET_PROOF_DIR)/fault.log; \
	else \
	    echo "top_lane_inputs fault: exit $$status with $$failed failed assertions, expected no_write_after_bist alone"; \
	    tail -15 $(QUIET_PROOF_DIR)/fault.log; exit 1; \
	fi

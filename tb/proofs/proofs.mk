# ==============================================================================
# proofs.mk
# Proofs of what the benches cannot show
# ==============================================================================

PROOF_BUILD     ?= build/mut_work/proofs
PROOF_TIMEOUT   ?= 1800
PROOF_THREADS   ?= 2
PROOF_WORK      := $(abspath $(PROOF_BUILD))
PROOF_GENERATED := $(PROOF_WORK)/generated

# Tree whose RTL and proofs are read
PROOF_ROOT      ?= .

LANE_PROOF_RTL  := rtl/common/evp_clock_gate.sv rtl/lane/evp_lane_pkg.sv

.PHONY: check-proofs check-proofs-fault proof-sources \
        proof-interpolator-product proof-template-bus-reset proof-template-bus-ack proof-top-reset-copies \
        proof-sequencer-write-reset proof-lane-write-fanout proof-lane-decision \
        proof-lane-write-block proof-top-lane-inputs proof-lane-read-next \
        proof-correlator-read-data

check-proofs: proof-interpolator-product proof-template-bus-reset proof-template-bus-ack proof-top-reset-copies \
              proof-sequencer-write-reset proof-lane-write-fanout proof-lane-decision \
              proof-lane-write-block proof-top-lane-inputs proof-lane-read-next \
              proof-correlator-read-data
	@echo "check-proofs: every proof passed"

# ------------------------------------------------------------------------------
# Mutant copies and register lists
# ------------------------------------------------------------------------------

PROOF_MUTATE    := cd $(PROOF_ROOT) && python3 tb/proofs/mutate.py
PROOF_REGISTERS := cd $(PROOF_ROOT) && python3 tb/proofs/equal_registers.py --original u_original --mutant u_mutant

proof-sources:
	@rm -rf $(PROOF_GENERATED) && mkdir -p $(PROOF_GENERATED)
	$(PROOF_MUTATE) rtl/lane/evp_sram_512x64.sv $(PROOF_GENERATED)/evp_sram_512x64.sv --drop-properties
	$(PROOF_MUTATE) rtl/lane/evp_interpolator.sv $(PROOF_GENERATED)/evp_interpolator_mutant.sv \
	    --rename evp_interpolator=evp_interpolator_mutant \
	    --replace "(step == 4'd0) ? 48'sd0 : (product <<< 1)" "(step == 4'd0) ? 48'sh001000000000 : (product <<< 1)"
	$(PROOF_MUTATE) rtl/top/evp_template_bus.sv $(PROOF_GENERATED)/evp_template_bus_mutant.sv \
	    --rename evp_template_bus=evp_template_bus_mutant \
	    --replace "always_ff @(posedge clk_core or negedge rst_core_n) begin\n    if (!rst_core_n) begin\n      tw_valid_q <= 1'b0;\n    end else begin\n      tw_valid_q <= apply;\n    end" \
	              "always_ff @(posedge clk_core) begin\n      tw_valid_q <= apply;"
	$(PROOF_MUTATE) rtl/top/evp_template_bus.sv $(PROOF_GENERATED)/evp_template_bus_take_ack.sv \
	    --replace "end else if (verdict_delay_q != 2'b00) begin\n      ack_q <= verdict_delay_q;" \
	              "end else if (take) begin\n      ack_q <= {~apply, apply};"
	$(PROOF_MUTATE) rtl/lane/evp_sequencer.sv $(PROOF_GENERATED)/evp_sequencer_read_next.sv \
	    --rename evp_sequencer=evp_sequencer_read_next \
	    --replace "assign read_next = ((state_next == COARSE) | (state_next == FINE)) & ~half_next;" \
	              "assign read_next = ((state_next == COARSE) | 1'b1) & ~half_next;"
	$(PROOF_MUTATE) rtl/lane/evp_lane.sv $(PROOF_GENERATED)/evp_lane_read_next.sv \
	    --rename evp_lane=evp_lane_read_next --rename evp_sequencer=evp_sequencer_read_next
	$(PROOF_REGISTERS) --top evp_template_bus --exclude tw_valid_q --output $(PROOF_GENERATED)/template_bus_reset_registers.svh \
	    tb/proofs/sg13g2_slgcp_1.sv rtl/common/evp_clock_gate.sv rtl/common/evp_sync.sv rtl/top/evp_template_bus.sv
	$(PROOF_REGISTERS) --top evp_sequencer --exclude u_gate_write.u_cell.enable_latched \
	    --output $(PROOF_GENERATED)/sequencer_write_reset_registers.svh \
	    tb/proofs/sg13g2_slgcp_1.sv $(LANE_PROOF_RTL) rtl/lane/evp_sequencer.sv
	$(PROOF_REGISTERS) --top evp_lane --verilog tb/proofs/proof_steps.v --verilog tb/proofs/sram_stubs.v \
	    --exclude u_sequencer.read --exclude read_data0 --exclude read_data1 \
	    --exclude u_sram0.capture --exclude u_sram1.capture \
	    --exclude u_sram0.u_gate_capture.u_cell.enable_latched --exclude u_sram1.u_gate_capture.u_cell.enable_latched \
	    --output $(PROOF_GENERATED)/lane_read_next_registers.svh \
	    tb/proofs/sg13g2_slgcp_1.sv $(LANE_PROOF_RTL) tb/proofs/lane_stubs.sv rtl/lane/evp_sequencer.sv \
	    $(PROOF_GENERATED)/evp_sram_512x64.sv rtl/lane/evp_lane.sv

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Only a pass counts; a failure, an undecided proof, an error or the time-out
# fails the target.
# $(call sby_proof,NAME,TASK,EXPECT) with EXPECT pass or fail
define sby_proof
	@mkdir -p $(PROOF_WORK)
	@cd $(PROOF_ROOT)/tb/proofs && PROOF_GENERATED=$(PROOF_GENERATED) timeout $(PROOF_TIMEOUT) \
	    sby -f -d $(PROOF_WORK)/$(1)$(if $(2),_$(2)) $(1).sby $(2) > $(PROOF_WORK)/$(1)$(if $(2),_$(2)).log 2>&1; \
	status=$$?; \
	if [ "$(3)" = pass ] && [ $$status -eq 0 ]; then \
	    echo "$(1)$(if $(2), $(2)): PASS"; grep -h "summary: successful\|engine_0 (abc pdr) returned" $(PROOF_WORK)/$(1)$(if $(2),_$(2)).log | head -1; \
	elif [ "$(3)" = fail ] && [ $$status -eq 2 ]; then \
	    echo "$(1)$(if $(2), $(2)): failed as expected"; grep -h "failed assertion" $(PROOF_WORK)/$(1)$(if $(2),_$(2)).log | head -2; \
	else \
	    echo "$(1)$(if $(2), $(2)): exit $$status, expected $(3)"; tail -15 $(PROOF_WORK)/$(1)$(if $(2),_$(2)).log; exit 1; \
	fi
endef

proof-interpolator-product: proof-sources
	$(call sby_proof,interpolator_product,,pass)

proof-template-bus-reset: proof-sources
	$(call sby_proof,template_bus_reset,proof,pass)

proof-template-bus-ack: proof-sources
	$(call sby_proof,template_bus_ack,proof,pass)

proof-top-reset-copies: proof-sources
	$(call sby_proof,top_reset_copies,,pass)

proof-sequencer-write-reset: proof-sources
	$(call sby_proof,sequencer_write_reset,,pass)

proof-lane-write-fanout:
	@mkdir -p $(PROOF_WORK)
	@cd $(PROOF_ROOT) && yosys -q -l $(PROOF_WORK)/lane_write_fanout.log -s tb/proofs/lane_write_fanout.ys \
	    && echo "lane_write_fanout: PASS" || { tail -5 $(PROOF_WORK)/lane_write_fanout.log; exit 1; }

proof-lane-decision: proof-sources
	$(call sby_proof,lane_decision,proof,pass)

proof-lane-write-block: proof-sources
	$(call sby_proof,lane_write_block,,pass)

proof-top-lane-inputs: proof-sources
	$(call sby_proof,top_lane_inputs,,pass)

proof-lane-read-next: proof-sources
	$(call sby_proof,lane_read_next,,pass)

CORRELATOR_PROOF_RTL := rtl/common/evp_clock_gate.sv rtl/lane/evp_score.sv rtl/lane/evp_correlator.sv \
                        tb/proofs/correlator_read_data.sv

proof-correlator-read-data:
	@cd $(PROOF_ROOT) && PROOF_THREADS=$(PROOF_THREADS) bash $(CURDIR)/tools/equivalence_proof.sh $(PROOF_WORK)/correlator_read_data \
	    correlator_read_data_golden correlator_read_data_candidate clk_core rst_n $(CORRELATOR_PROOF_RTL) \
	    > $(PROOF_WORK)/correlator_read_data.log 2>&1 \
	    && { echo "correlator_read_data: PASS"; tail -1 $(PROOF_WORK)/correlator_read_data.log; } \
	    || { echo "correlator_read_data: not proved"; tail -10 $(PROOF_WORK)/correlator_read_data.log; exit 1; }

# ------------------------------------------------------------------------------
# Failure demonstrations
# ------------------------------------------------------------------------------

# Each proof below runs once on a broken variant and must fail: the template
# crossing miter asking tw_valid to agree inside a reset too, a crossing that
# acknowledges at the take, before the lanes write the word, the lane
# decision proof without its BIST allowance, and the correlator passing read
# data one cycle early.
check-proofs-fault: proof-sources
	$(call sby_proof,template_bus_reset,fault,fail)
	$(call sby_proof,template_bus_ack,fault,fail)
	@grep -q "summary: *failed assertion template_bus_ack.ack_with_write" $(PROOF_WORK)/template_bus_ack_fault.log \
	    || { echo "template_bus_ack fault: ack_with_write did not fail"; exit 1; }
	$(call sby_proof,lane_decision,fault,fail)
	@cd $(PROOF_ROOT) && PROOF_THREADS=$(PROOF_THREADS) bash $(CURDIR)/tools/equivalence_proof.sh $(PROOF_WORK)/correlator_read_data_fault \
	    correlator_read_data_early correlator_read_data_candidate clk_core rst_n $(CORRELATOR_PROOF_RTL) \
	    > $(PROOF_WORK)/correlator_read_data_fault.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "correlator_read_data early: failed as expected"; \
	    grep -h "Verdict" $(PROOF_WORK)/correlator_read_data_fault.log | tail -1; \
	else echo "correlator_read_data early: exit $$status, expected 1"; tail -10 $(PROOF_WORK)/correlator_read_data_fault.log; exit 1; fi

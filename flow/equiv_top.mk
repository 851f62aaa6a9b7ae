# ==============================================================================
# equiv_top.mk
# Final top netlist against the RTL, equivalence checker
# ==============================================================================

include tools/equiv_top.mk

# The sign-off leaves 59 registers of the preprocessor's squares and sums to
# random runs. This proof takes the final netlist with its scan flops, spare
# cells and lane blocks, and compares every output and every lane and SRAM
# input pin with the RTL, with scan_en at 0. Only a pass of the checker
# passes. The proof reads the build and rebuilds nothing.
EQUIV_TOP_NETLIST ?= $(TOP)/final/evp_top.v
EQUIV_TOP_RTL     ?= $(TOP_RTL)
EQUIV_TOP_STAGES  ?= $(TOP)/synth/stages
EQUIV_TOP_WORK    ?= build/equiv_top
EQUIV_TOP_THREADS ?= 4

# Bad input
# The second gate back from the data pin of pair_q[2][10], a NOR of its carry
# logic, becomes a NAND. The bit then differs for some pixel pairs only.
EQUIV_TOP_BAD_REGISTER ?= u_preprocessor.pair_q[2][10]
EQUIV_TOP_BAD_THROUGH  ?= B1
EQUIV_TOP_BAD_CELL     ?= sg13g2_nand2_1

# $(call top_final_equivalence,NETLIST,WORK)
top_final_equivalence = $(call top_equivalence,evp_top,$(EQUIV_TOP_RTL),$(1),$(EQUIV_TOP_STAGES),$(2),$(TOP_LIBERTY),scan_out,scan_en=0,clk_core clk_reg,$(TOP_LEF),$(EQUIV_TOP_THREADS))

.PHONY: equiv-top-final equiv-top-final-fault top-final-bad-proof

equiv-top-final:
	@test -n "$(strip $(EQUIV_TOP_RTL))" || { echo "equiv-top-final: no RTL"; exit 1; }
	@for input in $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_RTL) $(EQUIV_TOP_STAGES) $(TOP_LIBERTY) $(TOP_LEF); do \
	    test -e $$input || { echo "equiv-top-final: $$input missing"; exit 1; }; done
	$(call top_final_equivalence,$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_WORK)/final)

equiv-top-final-fault:
	@if $(MAKE) --no-print-directory top-final-bad-proof; then \
	    echo "equiv-top-final-fault: the proof passed on the bad input"; exit 1; fi
	@$(call equivalence_verdict,$(EQUIV_TOP_WORK)/bad,1) \
	    || { echo "equiv-top-final-fault: no verdict of not equivalent"; exit 1; }
	@echo "equiv-top-final-fault: not equivalent, as it must be"

top-final-bad-proof:
	@rm -rf $(EQUIV_TOP_WORK)/bad $(EQUIV_TOP_WORK)/bad_netlist
	python3 scripts/equiv_top_swap.py --netlist $(EQUIV_TOP_NETLIST) --register '$(EQUIV_TOP_BAD_REGISTER)' \
	    --through '$(EQUIV_TOP_BAD_THROUGH)' --cell $(EQUIV_TOP_BAD_CELL) --lef $(CELL_LEF) \
	    --out $(EQUIV_TOP_WORK)/bad_netlist/evp_top.v
	$(call top_final_equivalence,$(EQUIV_TOP_WORK)/bad_netlist/evp_top.v,$(EQUIV_TOP_WORK)/bad)

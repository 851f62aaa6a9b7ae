# ==============================================================================
# handoff.mk
# Views of the block for chip integration
# ==============================================================================

HANDOFF := build/handoff

# The block's views for chip integration: layout, abstract, timing per
# corner, netlist, parasitics per corner, the constraints by mode, the tap
# map from the flat grid analysis, and the reports of the sign-off runs and
# the project's own checks.
handoff: gds-top views-top check-ir-flat
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/reports
	cp $(TOP)/final/evp_top.gds $(TOP)/final/evp_top.v $(TOP)/views/evp_top.lef $(HANDOFF)/
	cp $(TOP)/views/evp_top_*.lib $(TOP)/views/evp_top_*.spef $(HANDOFF)/
	for mode in func shift mbist; do cp constraints/evp_top/$$mode.sdc $(HANDOFF)/evp_top_$$mode.sdc; done
	cp $(GRID_BUILD)/tap_map.csv $(HANDOFF)/evp_top_taps.csv
	cp $(GRID_BUILD)/ir_flat.rpt $(GRID_BUILD)/ir_drop.png $(HANDOFF)/reports/
	for level in evp_lane evp_top; do cp build/signoff/$$level/report.json $(HANDOFF)/reports/$$level.signoff.json; done
	cp $(FLAT_REPORT) $(GRID_BUILD)/tm2_spacing.rpt $(GRID_BUILD)/channels.rpt $(HANDOFF)/reports/

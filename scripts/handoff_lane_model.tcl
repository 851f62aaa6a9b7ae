# ==============================================================================
# handoff_lane_model.tcl
# Timing model of the lane from netlist and parasitics
# ==============================================================================

# One corner a session: with several loaded, the fast model would take the
# slow corner's delays.
foreach lib $::env(MODEL_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(MODEL_NETLIST)
link_design evp_lane
read_spef $::env(MODEL_SPEF)

# Behind the tree the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(MODEL_NAME) $::env(MODEL_OUT)
puts "handoff_lane_model: [file tail $::env(MODEL_OUT)] written"

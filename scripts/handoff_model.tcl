# ==============================================================================
# handoff_model.tcl
# Timing model of the flat block at one mode and corner
# ==============================================================================

# The block is read flat, the top and its lanes as netlists with the sign-off
# parasitics, so that paths through a lane are timed in the model's own mode.
# One corner a session: with several loaded, the fast model would take the
# slow corner's delays.
foreach lib $::env(MODEL_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(MODEL_LANE_NETLIST)
read_verilog $::env(MODEL_TOP_NETLIST)
link_design evp_top

read_spef $::env(MODEL_TOP_SPEF)
foreach lane $::env(MODEL_LANES) {
    read_spef -path $lane $::env(MODEL_LANE_SPEF)
}

read_sdc $::env(MODEL_SDC)
write_timing_model -library_name $::env(MODEL_NAME) $::env(MODEL_OUT)
puts "handoff_model: [file tail $::env(MODEL_OUT)] written"

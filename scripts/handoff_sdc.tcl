# ==============================================================================
# handoff_sdc.tcl
# Mode constraints of the top with every budget resolved
# ==============================================================================

# The constraints are read on the flat block, top and lanes with the sign-off
# parasitics, at all three corners at once. Each budget's reference register
# is then the one nearest the mean arrival over every flop of the block at
# every corner, as in the flat timing.
set corners $::env(SDC_CORNERS)

define_corners {*}[dict keys $corners]
dict for {corner files} $corners {
    foreach lib [dict get $files liberty] {
        read_liberty -corner $corner $lib
    }
}

read_verilog $::env(SDC_LANE_NETLIST)
read_verilog $::env(SDC_TOP_NETLIST)
link_design evp_top

dict for {corner files} $corners {
    read_spef -corner $corner [dict get $files top_spef]
    foreach lane $::env(SDC_LANES) {
        read_spef -corner $corner -path $lane [dict get $files lane_spef]
    }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
puts "handoff_sdc: [file tail $::env(SDC_OUT)] written"

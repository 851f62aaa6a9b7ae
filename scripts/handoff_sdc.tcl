# ==============================================================================
# handoff_sdc.tcl
# Constraints of the top at one mode and corner with every budget resolved
# ==============================================================================

# The constraints are read on the flat block, top and lanes with the sign-off
# parasitics of one corner, in a session of its own, read as the flat timing
# reads them. Each budget's reference register is then the one nearest the
# mean arrival over every flop of the block at that corner, the register
# that the flat timing takes at the same corner.
#
# In a session that named its corners, read_spef -corner left the flat
# block's drivers without parasitics (67,368 of them, run 027), so no corner
# is named here, and a driver left without parasitics stops the step.

source [file join [file dirname [info script]] flat_session.tcl]

set step resolve
set faults 0
set fault_lines {}

set blocks [read_design $::env(SDC_LIBERTY) $::env(SDC_LANE_NETLIST) $::env(SDC_TOP_NETLIST) evp_top $::env(SDC_LANES)]
if {!$faults} {
    read_parasitics $::env(SDC_TOP_SPEF) $::env(SDC_LANES) $::env(SDC_LANE_SPEF) 1
}
if {!$faults} {
    dict for {level count} [unannotated_drivers $blocks] {
        fault "$level: $count drivers without parasitics"
    }
}
if {$faults} {
    foreach line $fault_lines {
        puts "handoff_sdc: fault: $line"
    }
    error "handoff_sdc: [file tail $::env(SDC_OUT)] not written, $faults faults"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
puts "handoff_sdc: [file tail $::env(SDC_OUT)] written"

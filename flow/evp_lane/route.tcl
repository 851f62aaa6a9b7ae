# ==============================================================================
# route.tcl
# Lane global and detailed routing
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 8_cts 1
source_hook route
set reports $::env(FLOW_BUILD)/reports

set_routing_layers -signal [list $routing_layer_min-$routing_layer_max] \
    -clock [list $routing_layer_min-$routing_layer_max]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------

global_route -congestion_report_file $reports/9_route.congestion.rpt
estimate_parasitics -global_routing

# Slew and load are repaired again on routed wire lengths, with a margin,
# because sign-off's extraction reads the long SRAM input nets slower than
# the flow's estimate.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -hold_margin $hold_margin
repair_antennas -ratio_margin $antenna_margin
detailed_placement
check_placement

global_route -congestion_report_file $reports/9_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 9_global_route

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Fillers go in before the detailed route, which then routes them clean.
filler_placement $fill_cells
global_connect

detailed_route -output_drc $reports/9_route.drc.rpt -droute_end_iter $route_iterations

# Antenna rounds: diodes or jumpers on the nets that still break the rule,
# then the detailed route again.
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/9_route.drc.rpt -droute_end_iter $route_iterations
}
check_antennas -report_file $reports/9_route.antenna.rpt

save_stage 9_route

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

# ------------------------------------------------------------------------------
# Diodes at the SRAM address pins
# ------------------------------------------------------------------------------

# Sign-off counts an SRAM pin's own Metal2 into the cumulative antenna ratio
# and the router's check leaves it out, by about 100, so an address net that
# the router passed was read at 201.5 against 200. Every address pin gets a
# diode at the nearest row, which the legalizer finds.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster $antenna_diode]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || ![string match $diode_pins $pin] && ![string match $diode_bist_pins $pin]} continue
        set cell [odb::dbInst_create $block $diode sram_diode_$placed]
        set box  [$iterm getBBox]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect [$iterm getNet]
        incr placed
    }
}
global_connect
detailed_placement
check_placement
puts "route: $placed diodes at SRAM address pins"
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

# Antenna rounds: diodes on the nets within the margin of the rule, then
# the detailed route again. The check alone knows no margin, and sign-off
# read one SRAM address net at 201.5 that it had passed.
for {set round 0} {$round < $antenna_rounds} {incr round} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/9_route.drc.rpt -droute_end_iter $route_iterations
    if {[check_antennas] == 0} break
}
check_antennas -report_file $reports/9_route.antenna.rpt

save_stage 9_route

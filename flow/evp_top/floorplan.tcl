# ==============================================================================
# floorplan.tcl
# Die, lanes, event SRAMs and rows of the top
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_kit_lef
read_kit
read_verilog $::env(FLOW_BUILD)/synth/synth.v
link_design $design
read_sdc $sdc
free_test_ports
read_parasitics_model
apply_dont_use
source_hook floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set site NULL
foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
if {$site eq "NULL"} { error "floorplan: no library holds the site CoreSite" }
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h  [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} { expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0} }

# ------------------------------------------------------------------------------
# Macros by query
# ------------------------------------------------------------------------------

set lanes {}
set event_srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "evp_lane"} { lappend lanes $inst }
    if {[string match RM_IHPSG13_2P_* [$master getName]]} { lappend event_srams $inst }
}
set lanes       [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
set event_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $event_srams]
if {[llength $lanes] != 4 || [llength $event_srams] != 2} {
    error "floorplan: expected four evp_lane and two event SRAM instances, found [llength $lanes] and [llength $event_srams]"
}

set lane_master [[lindex $lanes 0] getMaster]
set lane_w [expr {double([$lane_master getWidth])  / $dbu}]
set lane_h [expr {double([$lane_master getHeight]) / $dbu}]
set sram_master [[lindex $event_srams 0] getMaster]
set sram_w [expr {double([$sram_master getWidth])  / $dbu}]
set sram_h [expr {double([$sram_master getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# Spine and die
# ------------------------------------------------------------------------------

# Channels stay within the 30 um limit after snapping to the site grid.
set west_channel [snap 30.0 $site_w]
set lane_channel [snap 30.0 $site_w]

# The arm holds both event SRAMs stacked with their pin edges facing a shared
# channel, so it is at least their two heights and that channel.
set sram_channel 60.0
set arm_h [expr {max(340.0, 2 * $sram_h + $sram_channel)}]
set arm_h [expr {ceil($arm_h / $row_h) * $row_h}]

# The supply band under the south lanes carries the tap pins (10 um), the
# VDD bar on TopMetal2 (14 um) and the VSS bar on TopMetal1, which the VSS
# straps overlap by 20 um, 5 um clear of the VDD bar (see the grid script).
set supply_band [expr {ceil(53.0 / $row_h) * $row_h}]

set die_w [expr {$west_channel + 2 * $lane_w + $lane_channel}]
set die_w [expr {ceil($die_w / $site_w - 1e-6) * $site_w}]

# One empty row height at the north edge keeps the grid's strap ends inside
# the die.
set core_h [expr {$supply_band + 2 * $lane_h + $arm_h}]
set core_h [expr {ceil($core_h / $row_h - 1e-6) * $row_h}]
set die_h  [expr {$core_h + $row_h}]

set south_lane_y $supply_band
set arm_y0       [expr {$south_lane_y + $lane_h}]
set arm_y1       [expr {$arm_y0 + $arm_h}]
set north_lane_y $arm_y1
set west_lane_x  $west_channel
set east_lane_x  [expr {$west_channel + $lane_w + $lane_channel}]
set center_x     [expr {$west_lane_x + $lane_w + $lane_channel / 2.0}]

initialize_floorplan -site [$site getName] \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list 0 $supply_band $die_w $core_h]

# The cells' NWell and pSD reach 0.24 um past a row's end, so every row stops
# one site short of the west and east edges, and every layer stays inside the
# outline. The core keeps the whole width, because the east lanes are flush
# with the east edge.
set die_east [expr {round($die_w * $dbu)}]
foreach row [$block getRows] {
    set box   [$row getBBox]
    set west  [expr {[$box xMin] <= 0}]
    set east  [expr {[$box xMax] >= $die_east}]
    if {!$west && !$east} continue
    lassign [$row getOrigin] x y
    set name    [$row getName]
    set master  [$row getSite]
    set orient  [$row getOrient]
    set count   [$row getSiteCount]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $master [expr {$x + $west * $spacing}] $y $orient HORIZONTAL \
        [expr {$count - $west - $east}] $spacing
}

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Tracks on Metal1 to Metal5 follow the cells' pin grid rather than the
# layers' own pitches, which leaves fewer off-grid pin accesses.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal Metal1-TopMetal2 -clock Metal2-TopMetal2

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# Each lane's port corner (south-east at R0) faces the center of the spine.
set lane_sites [list \
    [list $west_lane_x $north_lane_y R0] \
    [list $east_lane_x $north_lane_y MY] \
    [list $west_lane_x $south_lane_y MX] \
    [list $east_lane_x $south_lane_y R180]]
foreach lane $lanes place $lane_sites {
    lassign $place x y orient
    place_macro -macro_name [$lane getName] -location [list $x $y] -orientation $orient
    $lane setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Event SRAMs
# ------------------------------------------------------------------------------

# Both SRAMs sit at the east end of the arm, pins facing each other across
# the arm's middle channel. They keep 20 um east of the east lanes' ports on
# the arm's edges, and leave a column at the die's east edge for the event
# output registers next to their pins.
set sram_halo  2.0
set ports_east 0
foreach lane $lanes {
    if {[$lane getOrient] ni {MY R180}} continue
    foreach iterm [$lane getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {[$box yMax] < [expr {int($arm_y0 * $dbu) - 1}] || [$box yMin] > [expr {int($arm_y1 * $dbu) + 1}]} continue
        set ports_east [expr {max($ports_east, [$box xMax])}]
    }
}
set sram_x [expr {ceil(($ports_east / double($dbu) + 20.0) / $site_w) * $site_w}]
set event_column [expr {$die_w - $sram_x - $sram_w}]
if {$event_column < 10.0} {
    error [format "floorplan: the event SRAMs leave %.1f um at the east edge; the lane ports reach %.1f um" \
        $event_column [expr {$ports_east / double($dbu)}]]
}
set sram_sites [list \
    [list $sram_x [expr {$arm_y1 - $sram_halo - $sram_h}] R0] \
    [list $sram_x [expr {$arm_y0 + $sram_halo}]          MX]]
foreach memory $event_srams place $sram_sites {
    lassign $place x y orient
    place_macro -macro_name [$memory getName] -location [list $x [snap $y 0.01]] -orientation $orient
    $memory setPlacementStatus FIRM
}

# Rows keep 4 um from the SRAMs' sides, where the macros' NWell reaches their
# edge and needs 1.8 um of PWell to a cell's NWell.
cut_rows -halo_width_x 4.0 -halo_width_y $sram_halo

puts [format "floorplan: die %.2f x %.2f um, lanes %.2f x %.2f um, arm %.2f um, band %.2f um, event column %.2f um" \
    $die_w $die_h $lane_w $lane_h $arm_h $supply_band $event_column]

# ------------------------------------------------------------------------------
# Grid, pins and scan cells
# ------------------------------------------------------------------------------

source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

# Every flop becomes its scan twin; the chains are stitched after global
# placement.
source $root_dir/flow/lib/scan.tcl
set twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
puts "scan: [scan_swap $twins scan_en] flops swapped"
global_connect

save_stage 2_floorplan

# ==============================================================================
# pdn.tcl
# Supply straps, bars, taps and macro grids of the top
# ==============================================================================

set tech [$db getTech]
set layer_tm1 [$tech findLayer TopMetal1]
set layer_tm2 [$tech findLayer TopMetal2]

proc dbu {value} { expr {int(round($value * $::dbu))} }

proc shapes_on {name layer} {
    set found {}
    foreach swire [[$::block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Lane supply pins on TopMetal1
# ------------------------------------------------------------------------------

# Each lane's TopMetal1 straps are its supply pins. Their x ranges, in die
# coordinates, set where the top's TopMetal2 straps run. The abstract also
# lists short pins at the strap ends, which are skipped.
set lane_straps {}
foreach lane $lanes {
    lassign [list [[$lane getBBox] xMin] [[$lane getBBox] yMin] [[$lane getBBox] xMax] [[$lane getBBox] yMax]] lx ly ux uy
    set orient [$lane getOrient]
    foreach mterm [[$lane getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $layer_tm1 || [$box getDY] < [$lane_master getHeight] / 2} continue
                set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
                if {$orient in {MY R180}} { lassign [list [expr {$ux - $x1}] [expr {$ux - $x0}]] x0 x1 } else { incr x0 $lx; incr x1 $lx }
                if {$orient in {MX R180}} { lassign [list [expr {$uy - $y1}] [expr {$uy - $y0}]] y0 y1 } else { incr y0 $ly; incr y1 $ly }
                lappend lane_straps [list $net $x0 $y0 $x1 $y1]
            }
        }
    }
}

# One TopMetal2 strap per distinct lane strap column and net.
set columns {}
foreach strap $lane_straps {
    lassign $strap net x0 y0 x1 y1
    dict set columns "$net $x0 $x1" [list $net $x0 $x1 lane]
}
set columns [dict values $columns]
foreach name {VDD VSS} {
    dict set lane_columns $name [llength [lsearch -all -index 0 $columns $name]]
    if {[dict get $lane_columns $name] < 4} {
        error "pdn: the lane view shows [dict get $lane_columns $name] TopMetal1 $name straps, too few for the top's grid"
    }
}

# Each channel gets a narrow pair of its own: VDD in its middle and VSS at
# its east side. The channels' VSS straps join the VSS bar on TopMetal1; the
# VDD ones get TopMetal2 straps, which also let a VDD tap stand at the die's
# center line. Where no lane VSS column lies within 50 um of the die's east
# edge, the arm's east end beyond the SRAMs gets a VSS strap of its own with a
# TopMetal2 strap over it.
set channel_strap 4.0
foreach channel_x [list 0.0 [expr {$west_lane_x + $lane_w}]] width [list $west_channel $lane_channel] {
    set vdd_x [expr {$channel_x + ($width - $channel_strap) / 2}]
    set vss_x [expr {$channel_x + $width - 5.0 - $channel_strap}]
    lappend columns [list VDD [dbu $vdd_x] [dbu [expr {$vdd_x + $channel_strap}]] channel]
    lappend columns [list VSS [dbu $vss_x] [dbu [expr {$vss_x + $channel_strap}]] channel]
}
set east_vss 0
foreach column $columns {
    lassign $column name x0 x1 kind
    if {$name eq "VSS" && $kind eq "lane" && $x1 > [dbu [expr {$die_w - 50.0}]]} { set east_vss 1 }
}
if {!$east_vss} {
    set edge_x [expr {$die_w - 20.0}]
    lappend columns [list VSS [dbu $edge_x] [dbu [expr {$edge_x + $channel_strap}]] edge]
}
set columns [lsort -integer -index 1 $columns]

# ------------------------------------------------------------------------------
# Rails and TopMetal1 straps of the arm and channels
# ------------------------------------------------------------------------------

# TopMetal1 straps run under every TopMetal2 column, so the top's straps
# join the arm's grid, and the grid cuts them back at the lanes. The offset
# of a single strap is its center.
# Rails reach the TopMetal1 straps through via stacks. Horizontal Metal5
# straps are left out: in the channels they meet the lanes' Metal3 and Metal5
# pins at the port corners, where the grid generator cannot place them.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach column $columns {
    lassign $column name x0 x1
    add_pdn_stripe -grid core -layer TopMetal1 -nets $name -number_of_straps 1 -pitch $die_w \
        -width [expr {($x1 - $x0) / double($dbu)}] -offset [expr {($x0 + $x1) / 2.0 / $dbu}]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# Event SRAMs: Metal5 across their Metal4 supply pins
# ------------------------------------------------------------------------------

# The strap nearest each SRAM's pin edge keeps 15 um from it, so that no
# supply via stands where the SRAM's signals leave it. Offsets count from the
# macro's lower edge to a strap's center line.
set sram_strap_width 4.0
set sram_strap_pitch 24.0
set sram_nearest     [expr {15.0 + $sram_strap_width / 2}]
set sram_pairs       [expr {int(floor(($sram_h - 2 * $sram_nearest) / $sram_strap_pitch))}]
set sram_offsets [dict create \
    R0 $sram_nearest \
    MX [expr {$sram_h - $sram_nearest - ($sram_pairs - 0.5) * $sram_strap_pitch}]]

dict for {orientation offset} $sram_offsets {
    define_pdn_grid -name event_sram_$orientation -macro -cells $sram_cell -orient $orientation \
        -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
    add_pdn_stripe -grid event_sram_$orientation -layer Metal5 -width $sram_strap_width \
        -pitch $sram_strap_pitch -offset $offset -number_of_straps $sram_pairs
    add_pdn_connect -grid event_sram_$orientation -layers {Metal4 Metal5}
    add_pdn_connect -grid event_sram_$orientation -layers {Metal5 TopMetal1}
}

pdngen

# ------------------------------------------------------------------------------
# TopMetal2 strap width from the static drop budget
# ------------------------------------------------------------------------------

# The straps are sized for the block's estimate of 250 mW, 290 mA per rail
# at 1.25 times, shared by the lane columns of its net. The measured workload
# power, 91.8 mW, gives 106 mA per rail at 1.25 times. Of the top's 13.5 mV
# at 1.25 times, 8.5 mV is left to the straps and the rest to the south band,
# its vias and the lane pins.
# A strap fed at its south end with current drawn evenly along its length
# drops I * R / 2. The sign-off run sees the lanes' straps only as pins, so
# no current is assumed to flow in them. The width also keeps the current
# density under 70% of the layer's DC limit of 16 mA/um.
set rail_current  0.290
set strap_drop    0.0085
set sheet_tm2     [$layer_tm2 getResistance]
set density_limit [expr {0.7 * 16.0e-3}]
foreach name {VDD VSS} {
    set current [expr {$rail_current / [dict get $lane_columns $name]}]
    set width   [expr {$current * $sheet_tm2 * $die_h / (2.0 * $strap_drop)}]
    set width   [expr {max(ceil($width * 2) / 2.0, $current / $density_limit)}]
    dict set strap_w $name $width
    puts [format "pdn: %d %s straps on TopMetal2, %.1f um wide, %.1f mA each, %.2f mV drop" \
        [dict get $lane_columns $name] $name $width [expr {$current * 1e3}] \
        [expr {$current * $sheet_tm2 * $die_h / $width / 2 * 1e3}]]
}

# ------------------------------------------------------------------------------
# South band: taps and bars
# ------------------------------------------------------------------------------

# From the die edge: tap pins, the VDD bar on TopMetal2, then the VSS bar on
# TopMetal1 under the VDD straps. VSS straps stop 5 um short of the VDD bar
# and drop onto the VSS bar over a 20 um overlap; each VSS tap reaches the
# bar through a TopMetal1 leg under the VDD bar. The VSS bar keeps 2 um from
# the south lanes' TopMetal1 pins, and is 29 um wide because TopMetal1 wider
# than 30 um needs slits.
set tap_vss_top  9.9
set vdd_bar_y0   12.0
set vdd_bar_y1   26.0
set vss_strap_y0 [expr {$vdd_bar_y1 + 5.0}]
set vss_bar_y1   [expr {$supply_band - 2.0}]
set vss_bar_y0   [expr {$vss_bar_y1 - 29.0}]
if {$vss_bar_y1 - $vss_strap_y0 < 20.0} {
    error "pdn: the supply band of $supply_band um leaves the VSS straps less than 20 um on their bar"
}

set swires {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    $net setSpecial
    dict set swires $name [odb::dbSWire_create $net ROUTED]
}

proc add_shape {name layer x0 y0 x1 y1} {
    odb::dbSBox_create [dict get $::swires $name] $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

add_shape VDD $layer_tm2 0 $vdd_bar_y0 $die_w $vdd_bar_y1
add_shape VSS $layer_tm1 0 $vss_bar_y0 $die_w $vss_bar_y1

# The channels' VSS straps from the grid generator end just above the core
# edge; each is drawn down onto the bar so that no narrow gap remains.
foreach box [shapes_on VSS $layer_tm1] {
    lassign $box x0 y0 x1 y1
    if {$y0 > [dbu $vss_bar_y1] && $y0 < [dbu [expr {$supply_band + 2.0}]]} {
        add_shape VSS $layer_tm1 [expr {$x0 / double($dbu)}] $vss_bar_y1 [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}]
    }
}

# ------------------------------------------------------------------------------
# TopMetal2 straps over the lane and channel straps
# ------------------------------------------------------------------------------

# Lane straps first, then those over the channel and edge straps, each as
# wide as a lane strap where the room allows and 5 um clear of the others.
set tm2_straps {}
foreach column $columns {
    lassign $column name x0 x1 kind
    if {$kind ne "lane"} continue
    set center [expr {($x0 + $x1) / 2.0 / $dbu}]
    set width  [dict get $strap_w $name]
    lappend tm2_straps [list $name [expr {$center - $width / 2}] [expr {$center + $width / 2}] lane]
}
foreach column $columns {
    lassign $column name x0 x1 kind
    if {$kind eq "lane" || ($kind eq "channel" && $name eq "VSS")} continue
    set x0 [expr {$x0 / double($dbu)}]
    set x1 [expr {$x1 / double($dbu)}]
    set half [expr {[dict get $strap_w $name] / 2}]
    set left  [expr {max(0.0, ($x0 + $x1) / 2 - $half)}]
    set right [expr {min($die_w, ($x0 + $x1) / 2 + $half)}]
    foreach strap $tm2_straps {
        lassign $strap other strap_left strap_right
        if {$strap_right <= $x0} { set left  [expr {max($left, $strap_right + 5.0)}] }
        if {$strap_left >= $x1}  { set right [expr {min($right, $strap_left - 5.0)}] }
    }
    if {$left > $x0 || $right < $x1} {
        error [format "pdn: no room for a TopMetal2 strap over the %s strap at %.2f um" $kind $x0]
    }
    lappend tm2_straps [list $name $left $right $kind]
}
set tm2_straps [lsort -real -index 1 $tm2_straps]
foreach strap $tm2_straps {
    lassign $strap name left right
    add_shape $name $layer_tm2 $left [expr {$name eq "VDD" ? $vdd_bar_y0 : $vss_strap_y0}] $right $die_h
}

# Wide TopMetal2 lines keep 5 um apart over parallel runs beyond 50 um, which
# the router does not know. A band of 5 um along each side of every strap is
# closed to signal wires, and a gap too narrow for a wire between two bands
# is closed whole.
set wire_min [expr {[$layer_tm2 getWidth] / double($dbu)}]
set closed   0
set banded   0
set previous ""
foreach strap [concat $tm2_straps [list [list edge $die_w $die_w]]] {
    lassign $strap name left right
    set gap_left [expr {$previous eq "" ? 0.0 : [lindex $previous 2]}]
    if {$previous ne "" && $name ne "edge" && $left - $gap_left < 5.0} {
        error [format "pdn: TopMetal2 straps at %.2f and %.2f are closer than 5 um" $gap_left $left]
    }
    set band_left  [expr {$previous eq "" ? 0.0 : 5.0}]
    set band_right [expr {$name eq "edge" ? 0.0 : 5.0}]
    if {$left - $gap_left < $band_left + $band_right + $wire_min} {
        if {$left > $gap_left} {
            odb::dbObstruction_create $block $layer_tm2 [dbu $gap_left] [dbu $vdd_bar_y0] [dbu $left] [dbu $die_h]
            incr closed
        }
    } else {
        if {$band_left > 0} {
            odb::dbObstruction_create $block $layer_tm2 [dbu $gap_left] [dbu $vdd_bar_y0] \
                [dbu [expr {$gap_left + $band_left}]] [dbu $die_h]
            incr banded
        }
        if {$band_right > 0} {
            odb::dbObstruction_create $block $layer_tm2 [dbu [expr {$left - $band_right}]] [dbu $vdd_bar_y0] \
                [dbu $left] [dbu $die_h]
            incr banded
        }
    }
    set previous $strap
}
puts "pdn: $closed gaps between TopMetal2 straps closed to signal wires, $banded bands of 5 um beside straps"

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Five taps per net, each at the foot of a TopMetal2 strap of its net, so
# that most of a tap's current rises straight up its own strap. A VSS tap
# joins its bar through a TopMetal1 leg under the VDD bar. Taps are 29 um
# wide, about twice a strap, so that the VSS leg and its TopVia2 array keep
# their share of the drop. Straps of the two nets stand only 25 um apart, so
# each pair straddles the middle of one fifth of the die width: VDD on the
# strap nearest 37.5 um west of it and VSS nearest 37.5 um east, at least
# 20 um clear of every VDD tap.
set taps {VDD {} VSS {}}
set tap_width  29.0
set tap_offset [dict create VDD -37.5 VSS 37.5]
set tap_clear  [expr {$tap_width + 20.0}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    for {set k 0} {$k < 5} {incr k} {
        set target [expr {$die_w * (0.2 * $k + 0.1) + [dict get $tap_offset $name]}]
        set best ""
        foreach strap $tm2_straps {
            lassign $strap strap_net left right kind
            if {$strap_net ne $name} continue
            set center [expr {($left + $right) / 2}]
            set crowded 0
            foreach other [dict get $taps VDD] {
                if {$name eq "VSS" && abs($center - $other) < $tap_clear} { set crowded 1 }
            }
            if {$crowded} continue
            set distance [expr {abs($center - $target)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $left $right] }
        }
        lassign $best distance left right
        set center [expr {($left + $right) / 2}]
        set left   [expr {$center - $tap_width / 2}]
        set right  [expr {$center + $tap_width / 2}]
        set pin_top [expr {$name eq "VDD" ? $vdd_bar_y0 : $tap_vss_top}]
        add_shape $name $layer_tm2 $left 0 $right $pin_top
        if {$name eq "VSS"} { add_shape VSS $layer_tm1 $left 0 $right $vss_bar_y0 }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer_tm2 [dbu $left] 0 [dbu $right] [dbu $pin_top]
        $bpin setPlacementStatus FIRM
        dict lappend taps $name [format %.2f [expr {($left + $right) / 2}]]
    }
}
puts "pdn: taps VDD at [dict get $taps VDD] um, VSS at [dict get $taps VSS] um"

# ------------------------------------------------------------------------------
# TopVia2 between the top's straps and the lane pins
# ------------------------------------------------------------------------------

# Cut size, spacing and enclosure of the platform's generated TopVia2
# arrays.
set cut_size      0.90
set cut_pitch     [expr {0.90 + 1.06}]
set cut_enclosure 0.55
set via_masters   {}

proc via_master {rows cols} {
    if {[dict exists $::via_masters "$rows $cols"]} { return [dict get $::via_masters "$rows $cols"] }
    set params [odb::dbViaParams]
    $params setBottomLayer $::layer_tm1
    $params setCutLayer    [$::tech findLayer TopVia2]
    $params setTopLayer    $::layer_tm2
    $params setXCutSize    [dbu $::cut_size]
    $params setYCutSize    [dbu $::cut_size]
    $params setXCutSpacing [dbu [expr {$::cut_pitch - $::cut_size}]]
    $params setYCutSpacing [dbu [expr {$::cut_pitch - $::cut_size}]]
    foreach side {X Y} {
        $params set${side}BottomEnclosure [dbu $::cut_enclosure]
        $params set${side}TopEnclosure    [dbu $::cut_enclosure]
    }
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    set via [odb::dbVia_create $::block "evp_topvia2_${rows}x$cols"]
    $via setViaParams $params
    dict set ::via_masters "$rows $cols" $via
    return $via
}

# Fills the overlap of a TopMetal1 and a TopMetal2 shape of one net with cut
# arrays of at most 20 um a side, which keeps the cuts of neighbouring
# arrays at least their spacing apart.
proc join_overlap {name lower upper} {
    lassign $lower ax0 ay0 ax1 ay1
    lassign $upper bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0) / double($::dbu)}]; set x1 [expr {min($ax1, $bx1) / double($::dbu)}]
    set y0 [expr {max($ay0, $by0) / double($::dbu)}]; set y1 [expr {min($ay1, $by1) / double($::dbu)}]
    for {set bx $x0} {$bx < $x1 - 1e-6} {set bx [expr {$bx + 20.0}]} {
        for {set by $y0} {$by < $y1 - 1e-6} {set by [expr {$by + 20.0}]} {
            set w [expr {min(20.0, $x1 - $bx)}]
            set h [expr {min(20.0, $y1 - $by)}]
            set cols [expr {int(floor(($w - 2 * $::cut_enclosure - $::cut_size) / $::cut_pitch)) + 1}]
            set rows [expr {int(floor(($h - 2 * $::cut_enclosure - $::cut_size) / $::cut_pitch)) + 1}]
            if {$cols < 1 || $rows < 1} continue
            odb::dbSBox_create [dict get $::swires $name] [via_master $rows $cols] \
                [dbu [expr {$bx + $w / 2}]] [dbu [expr {$by + $h / 2}]] STRIPE
        }
    }
}

foreach name {VDD VSS} {
    set lower [shapes_on $name $layer_tm1]
    foreach strap $lane_straps {
        if {[lindex $strap 0] eq $name} { lappend lower [lrange $strap 1 end] }
    }
    foreach upper [shapes_on $name $layer_tm2] {
        foreach shape $lower {
            join_overlap $name $shape $upper
        }
    }
}

puts "pdn: [dict size $via_masters] TopVia2 array sizes in use"

# ==============================================================================
# eco_streams.tcl
# Stream stop and LOAD lock on the routed top
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/tree.tcl

set reports $::env(FLOW_BUILD)/reports
set final   $::env(FLOW_BUILD)/final
file mkdir $reports $final

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The views are written from the ECO database as the release top writes its
# own, one corner a session.
if {$::env(FLOW_STEP) ne ""} {
    set_thread_count $::env(FLOW_THREADS)
    set views $::env(FLOW_BUILD)/views
    file mkdir $views
    if {$::env(FLOW_STEP) eq "lef"} {
        read_db $::env(FLOW_BUILD)/7_eco.odb
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
    } else {
        set corner $::env(FLOW_STEP)
        foreach lib [dict get $liberty $corner] {
            read_liberty $lib
        }
        read_db $::env(FLOW_BUILD)/7_eco.odb
        read_parasitics_model
        set ::clock_tree_built 1
        read_sdc $views/func_views.sdc
        set_propagated_clock [all_clocks]
        extract_parasitics -ext_model_file $rc_rules
        write_spef $views/${design}_$corner.spef
        read_spef $views/${design}_$corner.spef
        write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
    }
    exit
}

# ------------------------------------------------------------------------------
# Release database
# ------------------------------------------------------------------------------

read_kit
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $sdc
free_test_ports
set_propagated_clock [all_clocks]
read_parasitics_model
apply_dont_use
source_hook eco_streams

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal Metal1-TopMetal2 -clock Metal2-TopMetal2
foreach {layer adjustment} {
    Metal1     0.80
    Metal2     0.50
    Metal3     0.40
    Metal4     0.15
    Metal5     0.15
    TopMetal1  0.30
    TopMetal2  0.30
} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Cells and nets of the release, to tell the ECO's own from them
set release_cells [dict create]
foreach inst [$block getInsts] {
    dict set release_cells [$inst getName] 1
}
set release_nets [dict create]
foreach net [$block getNets] {
    dict set release_nets [$net getName] 1
}
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set new_cells   {}
set touched     [dict create]
set removed_fill {}

# ------------------------------------------------------------------------------
# Edit helpers
# ------------------------------------------------------------------------------

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# A register by its RTL name, which the netlist follows with a suffix such as
# $_DFF_PP0_
proc register {name} {
    foreach inst [$::block getInsts] {
        set plain [plain_name $inst]
        if {$plain eq $name || [string first "$name\$" $plain] == 0} {
            return $inst
        }
    }
    error "eco: no register $name"
}

proc pin_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $name/$pin is not connected"
    }
    return $net
}

proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

proc move_pin {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Each new cell starts on the register it is placed beside, and is legalized
# into free sites near it.
proc add_cell {name master beside pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set anchor [[register $beside] getBBox]
    $inst setLocation [$anchor xMin] [$anchor yMin]
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::new_cells $inst
    return $inst
}

# A scan flop of the flow's kind, later joined to the clock, reset and scan
# enable trees of the register named as like, beside which it is placed
# unless another is named.
proc add_register {name like pins {beside {}}} {
    if {$beside eq ""} {
        set beside $like
    }
    set inst [add_cell $name sg13g2_sdfrbpq_1 $beside $pins]
    lappend ::new_registers $inst [register $like]
    return $inst
}
set new_registers {}

# Every functional load of a net moves to another; pins named in keep stay.
proc move_loads {from to keep} {
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $::new_cells} continue
        if {[[$iterm getMTerm] getName] in $keep} continue
        move_pin $iterm $to
    }
    foreach bterm [$from getBTerms] {
        $bterm disconnect
        $bterm connect $to
    }
    touch $from
}

# ------------------------------------------------------------------------------
# Cone helpers
# ------------------------------------------------------------------------------

proc is_register {inst} {
    expr {[$inst findITerm SCD] ne "NULL" || [[$inst getMaster] isBlock]}
}

# Registers in the combinational fan-in of a net, by their RTL names
proc cone_registers {net} {
    set found {}
    set seen [dict create]
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        if {[is_register $driver]} {
            lappend found [regsub {\$.*$} [plain_name $driver] {}]
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend todo [$iterm getNet]
            }
        }
    }
    lsort -unique $found
}

# Input pins of the combinational cells in the fan-in of a net
proc cone_inputs {net} {
    set pins {}
    set seen [dict create]
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq "NULL" || [is_register $driver]} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
                lappend todo [$iterm getNet]
            }
        }
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Tree helpers
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [center_of $a] ax ay
    lassign [center_of $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Net at the head of a buffer and inverter tree
proc tree_root {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {_(buf|inv)_} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# The flop whose scan output reaches a net through buffers and delay cells
proc chain_driver {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        if {[$driver findITerm SCD] ne "NULL"} {
            return $driver
        }
        if {![regexp {_(buf|dlygate)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# The net of the same tree as the pin of like that lies nearest, by its
# driver, and still has room under Liberty's fanout limit of 8. A reach in
# microns leaves out nets whose driver lies farther.
proc nearest_net {inst like pin {limit 8} {reach 1e9}} {
    set root [tree_root [[$like findITerm $pin] getNet]]
    set best {}
    set seen [dict create]
    foreach flop [$::block getInsts] {
        if {[$flop findITerm SCD] eq "NULL" || $flop eq $inst} continue
        set net [[$flop findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq "NULL" || [input_loads $net] >= $limit || [tree_root $net] ne $root} continue
        set cost [distance $inst $driver]
        if {$cost > $reach * $::dbu} continue
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    if {![llength $best]} {
        error "eco: no net of the tree at [$like getName]/$pin has room for [$inst getName]"
    }
    return [lindex $best 1]
}

# Where no leaf with room lies within 50 um, a new leaf buffer of the nearest
# leaf's kind goes beside the flop, driven from the branch above that leaf, so
# that its latency is close to the leaves'. A leaf farther off breaks the
# clock slew limit on its own flops.
proc clock_leaf {inst like} {
    if {![catch {nearest_net $inst $like CLK 8 50} net]} {
        return $net
    }
    set leaf   [nearest_net $inst $like CLK 1000]
    set buffer [driver_of $leaf]
    set branch [[$buffer findITerm A] getNet]
    if {[input_loads $branch] >= 8} {
        error "eco: the branch above the clock leaf nearest [$inst getName] is full"
    }
    set name [plain_name $buffer]_eco
    set new  [odb::dbInst_create $::block [$buffer getMaster] $name]
    set box  [$inst getBBox]
    $new setLocation [$box xMin] [$box yMin]
    $new setPlacementStatus PLACED
    set net [new_net [plain_name $leaf]_eco]
    $net setSigType [$leaf getSigType]
    [$new findITerm A] connect $branch
    [$new findITerm X] connect $net
    touch $branch
    lappend ::new_cells $new
    lappend ::new_leaves $new
    puts "eco: new clock leaf $name on [plain_name $branch]"
    return $net
}
set new_leaves {}

proc join_trees {} {
    foreach {inst like} $::new_registers {
        foreach pin {CLK RESET_B SCE} {
            if {$pin eq "CLK"} {
                set net [clock_leaf $inst $like]
            } else {
                set net [nearest_net $inst $like $pin]
            }
            [$inst findITerm $pin] connect $net
            touch $net
            puts "eco: [plain_name $inst] $pin from [plain_name $net]"
        }
    }
}

# New flops, in order, go into the chain of their clock between the two
# neighbouring flops that are cheapest to pass through. A link out of a
# synchronizer's first stage is never cut, so no chain ends on one.
proc stitch {names} {
    set flops [lmap name $names {register $name}]
    set first [lindex $flops 0]
    set last  [lindex $flops end]
    set root  [tree_root [[$first findITerm CLK] getNet]]
    set best {}
    foreach next [$::block getInsts] {
        set scan [$next findITerm SCD]
        if {$scan eq "NULL" || $next in $::new_cells} continue
        set link [$scan getNet]
        if {$link eq "NULL" || $link eq [[$next findITerm D] getNet]} continue
        if {[tree_root [[$next findITerm CLK] getNet]] ne $root} continue
        set previous [chain_driver $link]
        if {$previous eq "NULL" || [tree_root [[$previous findITerm CLK] getNet]] ne $root} continue
        set cost [expr {[distance $previous $first] + [distance $last $next] - [distance $previous $next]}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $previous $next]
        }
    }
    lassign $best cost previous next
    set scan [$next findITerm SCD]
    set net [$scan getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $net
        touch $net
        set net [[$flop findITerm Q] getNet]
    }
    move_pin $scan $net
    puts "eco: [join $names {, }] stitched between [plain_name $previous] and [plain_name $next]"
}

# Length of each chain of the top's own flops, traced back from its port
proc chain_lengths {} {
    set lengths {}
    foreach bterm [$::block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} continue
        set net [$bterm getNet]
        set count 0
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || [[$driver getMaster] isBlock]} break
            if {[$driver findITerm SCD] ne "NULL"} {
                incr count
                set net [[$driver findITerm SCD] getNet]
            } elseif {[regexp {_(buf|dlygate)} [[$driver getMaster] getName]]} {
                set net [[$driver findITerm A] getNet]
            } else {
                break
            }
        }
        if {$count} {
            lappend lengths [$bterm getName] $count
        }
    }
    return $lengths
}

# ------------------------------------------------------------------------------
# Placement helpers
# ------------------------------------------------------------------------------

proc is_fill {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# Fillers within 15 um and two rows of each cell are lifted, the cells are
# legalized with every other cell locked, and the lifted fillers that do not
# overlap a cell go back under their own names. The rest are listed as
# removed, and the gaps left are filled at the end.
proc legalize {cells} {
    set reach_x [expr {15 * $::dbu}]
    set reach_y [expr {8 * $::dbu}]
    set windows {}
    foreach cell $cells {
        set box [$cell getBBox]
        lappend windows [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
                              [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    }
    set lifted {}
    foreach inst [$::block getInsts] {
        if {![is_fill $inst]} continue
        set box [$inst getBBox]
        foreach window $windows {
            if {[overlaps $box {*}$window]} {
                lappend lifted [list [$inst getName] [$inst getMaster] [$box xMin] [$box yMin] [$inst getOrient]]
                odb::dbInst_destroy $inst
                break
            }
        }
    }

    set locked {}
    foreach inst [$::block getInsts] {
        if {$inst in $cells || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    foreach filler $lifted {
        lassign $filler name master x y orient
        set x1 [expr {$x + [$master getWidth]}]
        set y1 [expr {$y + [$master getHeight]}]
        set clash 0
        foreach cell $cells {
            if {[overlaps [$cell getBBox] $x $y $x1 $y1]} {
                set clash 1
                break
            }
        }
        if {$clash} {
            lappend ::removed_fill $name
            continue
        }
        set inst [odb::dbInst_create $::block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Cells that a repair added join the ECO's own, with all their nets.
proc adopt_new_cells {} {
    set added {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::release_cells [$inst getName]] || $inst in $::new_cells || [is_fill $inst]} continue
        lappend added $inst
        lappend ::new_cells $inst
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
    return $added
}

# Repairs reach only the ECO's own cells and nets: every cell and net of the
# release is held by dont_touch meanwhile, and its cells are locked too, since
# the repair otherwise moves neighbours to make room for its buffers. A
# release net that gained a load keeps its buffering, which counts fanout
# with a margin that would split reset and scan enable nets of seven loads.
proc fence {on} {
    if {$on} {
        set ::fenced {}
        set ::fence_locked {}
        foreach inst [$::block getInsts] {
            if {![dict exists $::release_cells [$inst getName]]} continue
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend ::fence_locked $inst
            }
            if {[$inst isDoNotTouch]} continue
            $inst setDoNotTouch 1
            lappend ::fenced $inst
        }
        foreach net [$::block getNets] {
            if {![dict exists $::release_nets [$net getName]] || [$net isDoNotTouch]} continue
            $net setDoNotTouch 1
            lappend ::fenced $net
        }
    } else {
        foreach object $::fenced {
            $object setDoNotTouch 0
        }
        foreach inst $::fence_locked {
            $inst setPlacementStatus PLACED
        }
        set ::fenced {}
        set ::fence_locked {}
    }
}

proc clear_touched_wires {} {
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

proc write_final {} {
    save_stage 7_eco
    write_verilog $::final/$::design.v
    write_def $::final/$::design.def
}

# ==============================================================================
# Edits
# ==============================================================================

global_route -start_incremental

# Flops that reset to 1 hold their complement (the register record gives them
# as inverted), so their Q is the inverted signal.
set mbist_sync_n [pin_net u_mbist.u_start_sync.stage2 Q]
set mbist_seen_n [pin_net u_mbist.start_seen_q Q]
set reg_sync_n   [pin_net u_reg_port.u_start_sync.stage2 Q]
set reg_seen_n   [pin_net u_reg_port.start_seen_q Q]

# ------------------------------------------------------------------------------
# evp_mbist: quiet flag and stream stop
# ------------------------------------------------------------------------------

# begin_run = start_sync & ~start_seen_q & (state_q == IDLE), IDLE = 0
set start_idle [new_net u_mbist.start_idle]
set stop       [new_net u_mbist.streams_stop]
set quiet      [new_net u_mbist.quiet_q]

add_cell u_mbist.start_idle_nor sg13g2_nor4_1 u_mbist.start_seen_q [list \
    A $mbist_sync_n B [pin_net u_mbist.state_q\[0\] Q] C [pin_net u_mbist.state_q\[1\] Q] \
    D [pin_net u_mbist.state_q\[2\] Q] Y $start_idle]
add_cell u_mbist.streams_stop_or sg13g2_a21o_1 u_mbist.start_seen_q [list \
    A1 $start_idle A2 $mbist_seen_n B1 $quiet X $stop]
add_register u_mbist.quiet_q\$_DFF_PP0_ u_mbist.start_seen_q [list D $stop Q $quiet]

# ------------------------------------------------------------------------------
# evp_input_stage: ready behind the stop
# ------------------------------------------------------------------------------

# ready = ready_q & ~streams_stop drives cand_ready and accept. The scan link
# out of ready_q stays on the flop.
set ready_q [pin_net u_input_stage.ready_q Q]
set ready   [new_net u_input_stage.ready]

add_cell u_input_stage.ready_gate sg13g2_nor2b_1 u_input_stage.ready_q [list \
    A $stop B_N $ready_q Y $ready]
move_loads $ready_q $ready {SCD}

# ------------------------------------------------------------------------------
# evp_event_buffer: no new event while stopped
# ------------------------------------------------------------------------------

# evt_valid_q's next value is ANDed with ~(streams_stop & ~evt_valid_q)
set valid_keep [new_net u_event_buffer.valid_keep]
set valid_next [new_net u_event_buffer.valid_next]

add_cell u_event_buffer.valid_keep_nand sg13g2_nand2b_1 u_event_buffer.evt_valid_q [list \
    A_N [pin_net u_event_buffer.evt_valid_q Q] B $stop Y $valid_keep]
add_cell u_event_buffer.valid_next_and sg13g2_and2_1 u_event_buffer.evt_valid_q [list \
    A [pin_net u_event_buffer.evt_valid_q D] B $valid_keep X $valid_next]
move_pin [[register u_event_buffer.evt_valid_q] findITerm D] $valid_next

# ------------------------------------------------------------------------------
# evp_reg_port: quiet synchronizer and LOAD lock (clk_reg)
# ------------------------------------------------------------------------------

set quiet_stage1 [new_net u_reg_port.u_quiet_sync.stage1]
set quiet_sync   [new_net u_reg_port.quiet_sync]
set start_rise   [new_net u_reg_port.start_rise_copy]
set hold         [new_net u_reg_port.start_hold_q]
set unlocked     [new_net u_reg_port.unlocked]
set run_next     [new_net u_reg_port.run_next]

# The synchronizer has no reset, as u_status_sync, and sits with the lock
# logic that it feeds.
add_register u_reg_port.u_quiet_sync.stage1\$_DFF_P_ u_reg_port.u_status_sync.stage1\[0\] [list \
    D $quiet Q $quiet_stage1] u_reg_port.start_seen_q
add_register u_reg_port.u_quiet_sync.stage2\$_DFF_P_ u_reg_port.u_status_sync.stage1\[0\] [list \
    D $quiet_stage1 Q $quiet_sync] u_reg_port.start_seen_q

# start_hold_q <= start_rise = start_sync & ~start_seen_q = ~sync_n & seen_n
add_cell u_reg_port.start_rise_nor sg13g2_nor2b_1 u_reg_port.start_seen_q [list \
    A $reg_sync_n B_N $reg_seen_n Y $start_rise]
add_register u_reg_port.start_hold_q\$_DFF_PP0_ u_reg_port.start_seen_q [list D $start_rise Q $hold]

# run_q's next value is ANDed with ~load_lock, load_lock = start_hold_q | quiet_sync
add_cell u_reg_port.unlocked_nor sg13g2_nor2_1 u_reg_port.run_q [list \
    A $hold B $quiet_sync Y $unlocked]
add_cell u_reg_port.run_next_and sg13g2_and2_1 u_reg_port.run_q [list \
    A [pin_net u_reg_port.run_q D] B $unlocked X $run_next]
move_pin [[register u_reg_port.run_q] findITerm D] $run_next

# ------------------------------------------------------------------------------
# evp_template_bus: writes dropped until the core reset
# ------------------------------------------------------------------------------

# apply = take & ~run_sync & block_idle & ~bist_active becomes the same with
# ~quiet_q. The pin to change is the one in the fan-in of tw_valid_q's D
# whose own fan-in is the BIST state alone, (state_q == IDLE), which the
# dispatcher shares and keeps.
set state_registers [lsort [list u_mbist.state_q\[0\] u_mbist.state_q\[1\] u_mbist.state_q\[2\]]]
set apply_pins {}
foreach iterm [cone_inputs [pin_net u_template_bus.tw_valid_q D]] {
    if {[cone_registers [$iterm getNet]] eq $state_registers} {
        lappend apply_pins $iterm
    }
}
if {[llength $apply_pins] != 1} {
    error "eco: [llength $apply_pins] pins of the apply cone read the BIST state alone, not 1"
}
set quiet_n [new_net u_template_bus.quiet_n]
add_cell u_template_bus.quiet_inv sg13g2_inv_1 u_template_bus.tw_valid_q [list A $quiet Y $quiet_n]
move_pin [lindex $apply_pins 0] $quiet_n

# ==============================================================================
# Placement, trees and chains
# ==============================================================================

set chains_before [chain_lengths]
legalize $new_cells
join_trees
if {[llength $new_leaves]} {
    legalize $new_leaves
}

stitch u_mbist.quiet_q
stitch {u_reg_port.u_quiet_sync.stage1 u_reg_port.u_quiet_sync.stage2}
stitch u_reg_port.start_hold_q
set chains_after [chain_lengths]
puts "eco: scan chains before $chains_before"
puts "eco: scan chains after  $chains_after"

# ------------------------------------------------------------------------------
# Electrical repair of the new nets
# ------------------------------------------------------------------------------

estimate_parasitics -placement
fence 1
repair_design
fence 0
set buffers [adopt_new_cells]
puts "eco: [llength $buffers] cells added by repair"
if {[llength $buffers]} {
    legalize $buffers
}

# ------------------------------------------------------------------------------
# Fill and route
# ------------------------------------------------------------------------------

filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
clear_touched_wires
global_route -end_incremental
detailed_route -output_drc $reports/7_eco.drc.rpt -droute_end_iter 64

write_final
extract_for_timing 7_eco
report_stage 7_eco

# ------------------------------------------------------------------------------
# Timing repair round
# ------------------------------------------------------------------------------

# A round runs only where setup or hold misses on extracted wires, and only on
# the ECO's cells and nets.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    global_route -start_incremental
    fence 1
    repair_timing -setup -hold -hold_margin 0.05
    fence 0
    set buffers [adopt_new_cells]
    puts "eco: [llength $buffers] cells added by timing repair"
    if {[llength $buffers]} {
        legalize $buffers
    }
    filler_placement -prefix ECO_REPAIR_FILLER_ $fill_masters
    global_connect
    clear_touched_wires
    global_route -end_incremental
    detailed_route -output_drc $reports/7_eco.drc.rpt -droute_end_iter 64
    write_final
    extract_for_timing 7_eco
    report_stage 7_eco
}

# ==============================================================================
# Checks and reports
# ==============================================================================

check_placement
check_antennas -report_file $reports/7_eco.antenna.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_checks -path_delay min -group_path_count 20 -corner fast > $reports/7_eco.hold.rpt
report_worst_slack -min -digits 3 >> $reports/7_eco.tns.rpt
puts [format "7_eco: worst hold slack %.3f ns" [sta::worst_slack -min]]
report_block_clock [block_clock_figures [lane_clock_tables slow]] $reports/7_eco.clock.rpt
report_clock_skew > $reports/7_eco.skew.rpt

set added_fill {}
foreach inst [$block getInsts] {
    if {[is_fill $inst] && ![dict exists $release_cells [$inst getName]]} {
        lappend added_fill [$inst getName]
    }
}
set channel [open $reports/7_eco.changes.rpt w]
puts $channel "cells added"
foreach inst $new_cells {
    lassign [center_of $inst] x y
    puts $channel [format "  %-48s %-18s %10.2f %10.2f" [plain_name $inst] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $channel "fillers removed\n  [join $removed_fill "\n  "]"
puts $channel "fillers added\n  [join $added_fill "\n  "]"
puts $channel "nets edited\n  [join [lsort [dict keys $touched]] "\n  "]"
puts $channel "scan chains before\n  $chains_before"
puts $channel "scan chains after\n  $chains_after"
close $channel
puts "eco: [llength $new_cells] cells added, [llength $removed_fill] fillers removed, [llength $added_fill] added, [dict size $touched] nets edited"

# ==============================================================================
# clock.tcl
# Macro clock pins taken off the tree and hung back earlier
# ==============================================================================

# Macro clock pins leave their net before the tree is built, so that the
# tree builder balances the flops alone. Returns {iterm net ...}.
proc clock_detach_macros {pins} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            lappend detached $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
    return $detached
}

# Mean arrival at the clock pins of one clock's registers of this level,
# those inside hardened blocks left out.
proc clock_mean_register_arrival {clock} {
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set blocks [[$inst getMaster] getName] 1
        }
    }
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[dict exists $blocks [get_property [get_property $pin instance] ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

# Nets of the tree below a root net, through buffers and inverters only, so
# that no net behind a clock gate is offered.
proc clock_tree_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {_(buf|inv)_} [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc clock_net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
        }
    }
    foreach bterm [$net getBTerms] {
        return [get_property [get_ports [$bterm getName]] arrival_max_rise]
    }
    return 0.0
}

proc clock_distance {net x y} {
    set box [$net getTermBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

# Each macro's clock pins go behind a buffer of their own beside the macro,
# fed from the tree net whose arrival, with that buffer, comes nearest to the
# registers' mean less the advance. Wire length is priced at 1 ps per 10 um.
# Returns the registers' mean arrival and each macro's advance.
proc clock_hang_macros {detached advance buffer clock} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set mean  [clock_mean_register_arrival $clock]
    set target [expr {$mean - $advance}]

    set groups {}
    foreach {iterm net} $detached {
        dict lappend groups [$iterm getInst] $iterm $net
    }

    set report {}
    dict for {inst pairs} $groups {
        set root   [lindex $pairs 1]
        set pins   [lmap {iterm net} $pairs {set iterm}]
        lassign [[lindex $pins 0] getAvgXY] ok x y
        # Brackets are taken out too, or the netlist and parasitics would read
        # the buffer's name as a bus bit.
        set name   "[string map {. _ / _ \\ {} [ _ ] _} [$inst getName]]_clock"

        set estimate 0.15
        for {set try 0} {$try < 4} {incr try} {
            set best {}
            foreach net [clock_tree_nets $root] {
                if {$try > 0 && $net eq [[lindex $pins 0] getNet]} continue
                set arrival [clock_net_arrival $net]
                if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
                set cost [expr {abs($arrival + $estimate - $target)
                                + [clock_distance $net $x $y] / double($dbu) * 0.0001}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $net]
                }
            }
            set source [lindex $best 1]
            if {$try == 0} {
                foreach iterm $pins {
                    $iterm connect $source
                }
                insert_buffer -buffer_cell $buffer -load_pins [lmap iterm $pins {$iterm getName /}] \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name ${name}_buffer -net_name ${name}
                foreach iterm [[[lindex $pins 0] getNet] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
            } else {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        $input disconnect
                        $input connect $source
                    }
                }
            }
            estimate_parasitics -placement
            set arrival  [get_property [get_pins [[lindex $pins 0] getName /]] arrival_max_rise]
            set estimate [expr {$arrival - [clock_net_arrival $source]}]
            if {abs($arrival - $target) < 0.05} break
        }
        lappend report [$inst getName] [expr {$mean - $arrival}]
    }
    return [list $mean $report]
}

# Each macro's clock advance against the registers' mean arrival, as timed now.
proc clock_macro_advances {pins clock} {
    set mean [clock_mean_register_arrival $clock]
    set advances {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [lindex $pins 0]]
        set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
        lappend advances [$inst getName] [expr {$mean - $arrival}]
    }
    return $advances
}

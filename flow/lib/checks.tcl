# ==============================================================================
# checks.tcl
# Constraint, macro and supply checks of a placed partition
# ==============================================================================

set ::checks_failures {}

proc checks_fail {text} {
    lappend ::checks_failures $text
    puts "checks: FAIL $text"
}

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------

# Object queries are wrapped before the constraints are read, and each pattern
# is looked up alone, so that one pattern of a list that matches nothing shows.
proc checks_watch_queries {} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command ::checks_plain_$command
        proc ::$command {args} [string map [list @ $command] {
            set flags    [lrange $args 0 end-1]
            set patterns [lindex $args end]
            if {[llength $args] && ![string match -* $patterns]
                    && "-of_objects" ni $flags && "-filter" ni $flags && "-quiet" ni $flags} {
                foreach pattern $patterns {
                    if {![string match _* $pattern]
                            && ![llength [::checks_plain_@ {*}$flags -quiet [list $pattern]]]} {
                        lappend ::checks_unmatched "@ $pattern"
                    }
                }
            }
            ::checks_plain_@ {*}$args
        }]
    }
    set ::checks_unmatched {}
}

proc checks_unmatched_constraints {} {
    foreach query [lsort -unique $::checks_unmatched] {
        checks_fail "constraint matches nothing: $query"
    }
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

# Spare flops, whose clocks are tied low, are the only registers that may go
# without a clock.
proc checks_unconstrained {{spare_flops {}}} {
    if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay]} {
        checks_fail "unconstrained endpoints or ports without delay (listed above)"
    }
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name [get_property $pin instance]]
        if {![llength [get_property $pin clocks]] && $name ni $spare_flops} {
            lappend unclocked $name
        }
    }
    if {[llength $unclocked]} {
        checks_fail "[llength $unclocked] registers without a clock, such as [lindex $unclocked 0]"
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# A macro must be fixed, inside the core, on the manufacturing grid, clear of
# other macros and clear of every placement row.
proc checks_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        lappend macros $inst
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            checks_fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            checks_fail "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            checks_fail "macro $name is off the manufacturing grid"
        }
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMin] < [$box xMax] && [$rbox xMax] > [$box xMin]
                    && [$rbox yMin] < [$box yMax] && [$rbox yMax] > [$box yMin]} {
                checks_fail "macro $name overlaps row [$row getName]"
                break
            }
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
                checks_fail "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
    return [llength $macros]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Before legalization cells sit off their rails, so only the grid's own
# shapes are traced then (-floorplanning).
proc checks_supplies {nets {trace_cells 1}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 20} {
                    checks_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                }
                incr open
            }
        }
    }
    if {$open >= 20} {
        checks_fail "$open supply pins are unconnected in all"
    }
    foreach net $nets {
        set options [expr {$trace_cells ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            checks_fail "supply net $net: $message"
        }
    }
}

proc checks_finish {report} {
    set file [open $report w]
    if {[llength $::checks_failures]} {
        puts $file [join $::checks_failures \n]
        close $file
        error "checks: [llength $::checks_failures] failures"
    }
    puts $file "no failures"
    close $file
    puts "checks: all passed"
}

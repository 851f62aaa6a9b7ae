# ==============================================================================
# handoff_check.tcl
# Timing of the hand-off set against the flat timing
# ==============================================================================

# CHECK_STEP=time reads one mode at one corner from the hand-off files alone
# and writes its figures. CHECK_STEP=report gathers every run and ends with
# status 1 on any fault.

set step $::env(CHECK_STEP)

source [file join [file dirname [info script]] flat_session.tcl]

# ==============================================================================
# Constraints alone
# ==============================================================================

# The hand-off constraints must hold plain SDC commands with literal values.
# Each command is run in a safe interpreter that knows only stubs of these,
# so that a source line, a helper, a variable or Tcl control flow fails.
set sdc_commands {
    current_design set_units create_clock create_generated_clock set_clock_groups
    set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_case_analysis set_timing_derate
    set_load set_driving_cell set_input_transition set_max_transition
    set_max_capacitance set_max_fanout set_max_area set_wire_load_mode
    set_wire_load_model set_operating_conditions
    get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers list
}

# Clock pins of the spare flops in each level's spare-cell map, the lane's
# once for each lane instance
proc spare_clock_pins {} {
    set pins {}
    if {![info exists ::env(CHECK_SPARES)]} {
        return $pins
    }
    foreach file $::env(CHECK_SPARES) {
        set stream [open $file]
        gets $stream
        while {[gets $stream line] >= 0} {
            lassign [split $line \t] instance cell level
            if {![string match *sdf* $cell]} continue
            if {$level eq "evp_lane"} {
                foreach lane $::env(CHECK_LANES) {
                    dict set pins $lane/$instance/CLK 1
                }
            } else {
                dict set pins $instance/CLK 1
            }
        }
        close $stream
    }
    return $pins
}

proc check_alone {file} {
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream

    set sandbox [interp create -safe]
    foreach name $::sdc_commands {
        $sandbox eval [list proc $name args {}]
    }
    foreach name [$sandbox eval {info commands}] {
        if {$name ni $::sdc_commands} {
            $sandbox hide $name
        }
    }

    set command ""
    set first 0
    set count 0
    set refused 0
    set number 0
    foreach line $lines {
        incr number
        if {$command eq ""} {
            set first $number
        }
        append command $line \n
        if {![info complete $command]} continue
        if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
            incr count
            if {[catch {$sandbox eval $command} message]} {
                incr refused
                if {$refused <= 5} {
                    fault "[file tail $file] line $first does not read alone: $message"
                }
            }
        }
        set command ""
    }
    if {$command ne ""} {
        fault "[file tail $file] ends inside a command begun at line $first"
    }
    interp delete $sandbox
    if {$refused > 5} {
        fault "[file tail $file]: [expr {$refused - 5}] more commands do not read alone"
    }
    emit sdc_commands $count
}

# ==============================================================================
# Timing of one mode at one corner
# ==============================================================================

proc time_run {} {
    set mode     $::env(CHECK_MODE)
    set corner   $::env(CHECK_CORNER)
    set lanes    $::env(CHECK_LANES)
    set liberty  $::env(CHECK_LIBERTY)
    set sdc      $::env(CHECK_SDC)
    set flat     $::env(CHECK_FLAT)
    set tolerance    $::env(CHECK_TOLERANCE_NS)
    set top_netlist  $::env(CHECK_TOP_NETLIST)
    set top_spef     $::env(CHECK_TOP_SPEF)
    set lane_netlist $::env(CHECK_LANE_NETLIST)
    set lane_spef    $::env(CHECK_LANE_SPEF)

    emit mode $mode
    emit corner $corner

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------

    set inputs [concat \
        [lmap file $liberty {list liberty $file}] \
        [list [list netlist $top_netlist] [list netlist $lane_netlist] [list parasitics $top_spef] \
              [list parasitics $lane_spef] [list constraints $sdc] [list flat $flat]]]
    if {![check_inputs $inputs]} return

    check_alone $sdc
    set base $::faults

    # --------------------------------------------------------------------------
    # Libraries, netlists and parasitics
    # --------------------------------------------------------------------------

    set blocks [read_design $liberty $lane_netlist $top_netlist $::env(CHECK_TOP) $lanes]
    if {$::faults > $base} return

    read_parasitics $top_spef $lanes $lane_spef 1
    set missing [tcl::mathop::+ 0 {*}[dict values [unannotated_drivers $blocks]]]
    emit unannotated_drivers $missing
    if {$missing} {
        fault "$missing loaded drivers without parasitics"
    }
    if {$::faults > $base} return

    # --------------------------------------------------------------------------
    # Constraints
    # --------------------------------------------------------------------------

    # Every warning while the constraints are read counts, the unmatched
    # names among them.
    if {[catch {captured [list read_sdc $sdc]} message]} {
        fault "constraints not read: $message"
        return
    }
    set notes [warnings $message]
    emit sdc_warnings [llength $notes]
    foreach line $notes {
        fault "constraints: $line"
    }

    # The spare flops of the spare-cell maps have their clocks tied low, so
    # exactly those clock pins may stand unclocked. Any other pin, or a count
    # that the listed spares do not make up, is a fault.
    set spares [spare_clock_pins]
    set notes {}
    set unclocked 0
    set listed 0
    foreach line [warnings [captured {check_setup -verbose}]] {
        if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count]} {
            set unclocked $count
            continue
        }
        if {[dict exists $spares $line]} {
            incr listed
            continue
        }
        lappend notes $line
    }
    if {$unclocked != $listed} {
        lappend notes "$unclocked unclocked register pins, of which $listed are spare flops of the maps"
    }
    emit spare_clock_pins $listed
    emit check_setup_lines [llength $notes]
    foreach line [lrange $notes 0 9] {
        fault "check_setup: $line"
    }

    # --------------------------------------------------------------------------
    # Slack against the flat timing
    # --------------------------------------------------------------------------

    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    if {$setup > 1e6 || $hold > 1e6} {
        fault "no timed path (worst slack $setup, $hold)"
        return
    }
    emit setup_wns_ns [figure $setup]
    emit hold_wns_ns  [figure $hold]

    set stream [open $flat]
    set reference {}
    foreach line [split [read $stream] \n] {
        set fields [split $line \t]
        dict set reference [lindex $fields 0] [lindex $fields 1]
    }
    close $stream
    foreach {key value} [list setup_wns_ns $setup hold_wns_ns $hold] {
        if {![dict exists $reference $key] || ![string is double -strict [dict get $reference $key]]} {
            fault "flat figures hold no $key: $flat"
            continue
        }
        set target [dict get $reference $key]
        emit flat_$key $target
        if {abs($value - $target) > $tolerance + 1e-9} {
            fault "$key [figure $value] against the flat timing's $target, beyond $tolerance ns"
        }
    }

    set folder [file dirname $::env(CHECK_FIGURES)]
    report_checks -path_delay max -format full_clock_expanded -digits 3 > $folder/setup.rpt
    report_checks -path_delay min -format full_clock_expanded -digits 3 > $folder/hold.rpt
}

# ==============================================================================
# Report over every run
# ==============================================================================

proc report_runs {} {
    set rows {}
    foreach file $::env(CHECK_RUNS) {
        set run [file tail [file dirname [file dirname $file]]]/[file tail [file dirname $file]]
        if {![file isfile $file]} {
            fault "$run: no figures"
            lappend rows [list $run {} fail]
            continue
        }
        set values {}
        set verdict pass
        set stream [open $file]
        foreach line [split [string trimright [read $stream] \n] \n] {
            set fields [split $line \t]
            set key [lindex $fields 0]
            switch -- $key {
                fault   { fault "$run: [lindex $fields 1]"; set verdict fail }
                input   {}
                default { dict set values $key [lindex $fields 1] }
            }
        }
        close $stream
        foreach key {setup_wns_ns hold_wns_ns flat_setup_wns_ns flat_hold_wns_ns} {
            if {![dict exists $values $key]} {
                set verdict fail
            }
        }
        lappend rows [list $run $values $verdict]
    }

    set report [open $::env(CHECK_REPORT) w]
    puts $report "Hand-off set of $::env(CHECK_TOP) against the flat timing"
    puts $report ""
    puts $report "Each mode and corner read in a session of its own from the hand-off folder:\
        the netlists of the top and the lane, each lane's parasitics by its instance path, and\
        the mode's constraints. Tolerance on the worst setup and hold slack: $::env(CHECK_TOLERANCE_NS) ns."
    puts $report ""
    set layout "%-22s %8s %8s %8s %8s %8s %8s %6s %6s  %s"
    puts $report [format $layout run setup flat diff hold flat diff warn setup verdict]
    foreach row $rows {
        lassign $row run values verdict
        set cells {}
        foreach key {setup_wns_ns hold_wns_ns} {
            if {[dict exists $values $key] && [dict exists $values flat_$key]} {
                set value [dict get $values $key]
                set target [dict get $values flat_$key]
                lappend cells $value $target [format %+.3f [expr {$value - $target}]]
            } else {
                lappend cells - - -
            }
        }
        foreach key {sdc_warnings check_setup_lines} {
            lappend cells [expr {[dict exists $values $key] ? [dict get $values $key] : "-"}]
        }
        puts $report [format $layout $run {*}$cells $verdict]
    }
    if {$::faults} {
        puts $report ""
        puts $report "Faults:"
        foreach line $::fault_lines { puts $report "  $line" }
    }
    puts $report ""
    puts $report "Result: [expr {$::faults ? "FAIL" : "PASS"}]"
    close $report
}

# ==============================================================================
# Main
# ==============================================================================

set faults 0
set fault_lines {}

switch -- $step {
    time {
        set figures [open $::env(CHECK_FIGURES) w]
        if {[catch time_run message]} {
            fault "timing stopped: $message"
        }
        close $figures
    }
    report {
        report_runs
        puts [string trimright [read [set stream [open $::env(CHECK_REPORT)]]]]
        close $stream
    }
    default {
        puts "unknown CHECK_STEP $step"
        exit 1
    }
}

exit [expr {$faults ? 1 : 0}]

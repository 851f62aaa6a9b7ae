# ==============================================================================
# flat_timing.tcl
# Flat timing of the top with its hardened lanes
# ==============================================================================

# FLAT_STEP=time times one mode at one corner and writes its figures.
# FLAT_STEP=report gathers every run's figures against the targets and ends
# with status 1 when a target is missed or an input was at fault.

set step $::env(FLAT_STEP)

# The specification's limits. The make variables may tighten them, never
# loosen them.
set limits {
    insertion_max_ns {5.1 max}
    skew_ns          {0.7 max}
    setup_wns_ns     {0.0 min}
    hold_wns_ns      {0.0 min}
    advance_min_ns   {0.7 min slow}
    advance_max_ns   {1.0 max slow}
}

source [file join [file dirname [info script]] flat_session.tcl]
source [file join [file dirname [info script]] fill_paths.tcl]

# ==============================================================================
# Timing of one mode at one corner
# ==============================================================================

proc time_run {} {
    set mode     $::env(FLAT_MODE)
    set corner   $::env(FLAT_CORNER)
    set clock    $::env(FLAT_CLOCK)
    set lanes    $::env(FLAT_LANES)
    set liberty  $::env(FLAT_LIBERTY)
    set sdc      $::env(FLAT_SDC)
    set top_netlist  $::env(FLAT_TOP_NETLIST)
    set top_spef     $::env(FLAT_TOP_SPEF)
    set lane_netlist $::env(FLAT_LANE_NETLIST)
    set lane_spef    $::env(FLAT_LANE_SPEF)

    emit mode $mode
    emit corner $corner

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------

    set inputs [concat \
        [lmap file $liberty {list liberty $file}] \
        [list [list netlist $top_netlist] [list netlist $lane_netlist]] \
        [list [list parasitics $top_spef] [list parasitics $lane_spef] [list constraints $sdc]]]
    if {![check_inputs $inputs]} return

    # --------------------------------------------------------------------------
    # Libraries, netlists and parasitics
    # --------------------------------------------------------------------------

    set blocks [read_design $liberty $lane_netlist $top_netlist $::env(FLAT_TOP) $lanes]
    if {![llength [get_libs -quiet "*_$corner"]]} {
        fault "no library of the $corner corner among the Liberty files"
    }
    if {$::faults} return

    read_parasitics $top_spef $lanes $lane_spef 0
    dict for {level count} [unannotated_drivers $blocks] {
        fault "$level: $count drivers without parasitics"
    }
    if {$::faults} return

    # --------------------------------------------------------------------------
    # Constraints
    # --------------------------------------------------------------------------

    # The constraints count port budgets from the built tree's mean arrival.
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        fault "constraints not read: $message"
        return
    }
    if {![llength [get_clocks -quiet $clock]]} {
        fault "the constraints define no clock $clock"
        return
    }
    set_propagated_clock [all_clocks]

    # --------------------------------------------------------------------------
    # Slack
    # --------------------------------------------------------------------------

    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    if {$setup > 1e6 || $hold > 1e6} {
        fault "no timed path (worst slack $setup, $hold)"
        return
    }
    emit setup_wns_ns [figure $setup]
    emit setup_tns_ns [figure [total_negative_slack -max]]
    emit hold_wns_ns  [figure $hold]

    foreach side {max min} key {setup_path hold_path} {
        set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        emit $key [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }

    set folder [file dirname $::env(FLAT_FIGURES)]
    report_checks -path_delay max -format full_clock_expanded -digits 3 > $folder/setup.rpt
    report_checks -path_delay min -format full_clock_expanded -digits 3 > $folder/hold.rpt

    # Clock pins and the paths near the worst, for the fill's bounds
    if {[info exists ::env(FLAT_PATH_WINDOW_NS)] && $::env(FLAT_PATH_WINDOW_NS) ne ""} {
        write_fill_paths $folder $::env(FLAT_PATH_WINDOW_NS)
    }

    # --------------------------------------------------------------------------
    # Clock insertion
    # --------------------------------------------------------------------------

    # The arrival of the rising edge at each flop, midway between early and
    # late, so that the derates cancel. SRAM clock pins are advanced on
    # purpose and stay out of the figures.
    set arrivals {}
    set levels {}
    set memories {}
    set table [open $folder/arrivals.tsv w]
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        puts $table "[get_full_name $pin]\t$early\t$late"
        set arrival [expr {($early + $late) / 2}]
        set level [lindex [split [get_full_name $pin] /] 0]
        set level [expr {$level in $blocks ? $level : "top"}]
        if {[get_property [get_property $cell liberty_cell] is_memory]} {
            lappend memories [list [get_full_name $pin] $level $arrival]
            continue
        }
        lappend arrivals $arrival
        dict lappend levels $level $arrival
    }
    close $table
    if {![llength $arrivals]} {
        fault "no flop on $clock"
        return
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    emit flops [llength $arrivals]
    emit insertion_min_ns  [figure $low]
    emit insertion_mean_ns [figure [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    emit insertion_max_ns  [figure $high]
    emit skew_ns           [figure [expr {$high - $low}]]
    foreach level [concat top $blocks] {
        if {![dict exists $levels $level]} {
            fault "no $clock flop in $level"
            continue
        }
        set times [dict get $levels $level]
        emit level $level [llength $times] [figure [tcl::mathfunc::min {*}$times]] [figure [tcl::mathfunc::max {*}$times]]
    }

    # --------------------------------------------------------------------------
    # SRAM clock advance
    # --------------------------------------------------------------------------

    # Each SRAM clock pin against the mean arrival at the flops of its level
    if {![llength $memories]} {
        fault "no SRAM clock pin on $clock"
        return
    }
    set advances {}
    foreach memory $memories {
        lassign $memory name level arrival
        if {![dict exists $levels $level]} continue
        set times [dict get $levels $level]
        set advance [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $arrival}]
        lappend advances $advance
        emit sram $name [figure $advance]
    }
    emit advance_min_ns [figure [tcl::mathfunc::min {*}$advances]]
    emit advance_max_ns [figure [tcl::mathfunc::max {*}$advances]]
}

# ==============================================================================
# Report over every run
# ==============================================================================

proc report_runs {} {
    global limits

    # --------------------------------------------------------------------------
    # Targets
    # --------------------------------------------------------------------------

    set targets {}
    foreach {key limit} $limits {
        lassign $limit value side corner
        set variable FLAT_[string toupper [string map {_ns ""} $key]]_NS
        set target $value
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            set target $::env($variable)
            if {($side eq "max" && $target > $value) || ($side eq "min" && $target < $value)} {
                fault "$variable = $target is looser than the specification's $value"
                set target $value
            }
        }
        dict set targets $key [list $target $side $corner]
    }

    # --------------------------------------------------------------------------
    # Runs
    # --------------------------------------------------------------------------

    set rows {}
    set levels {}
    set srams {}
    set paths {}
    set inputs {}
    foreach file $::env(FLAT_RUNS) {
        set run [file tail [file dirname [file dirname $file]]]/[file tail [file dirname $file]]
        if {![file isfile $file]} {
            fault "$run: no figures"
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
                input   { dict set inputs [lindex $fields 2] [lrange $fields 1 end] }
                level   { lappend levels [list $run {*}[lrange $fields 1 end]] }
                sram    { lappend srams [list $run {*}[lrange $fields 1 end]] }
                setup_path - hold_path { lappend paths [list $run $key {*}[lrange $fields 1 end]] }
                default { dict set values $key [lindex $fields 1] }
            }
        }
        close $stream

        dict for {key target} $targets {
            lassign $target limit side corner
            if {$corner ne "" && ![string match "*/$corner*" $run]} continue
            if {![dict exists $values $key]} {
                set verdict fail
                continue
            }
            set value [dict get $values $key]
            if {($side eq "max" && $value > $limit) || ($side eq "min" && $value < $limit)} {
                fault "$run: $key $value against the target $limit"
                set verdict fail
            }
        }
        lappend rows [list $run $values $verdict]
    }

    # --------------------------------------------------------------------------
    # Report
    # --------------------------------------------------------------------------

    set report [open $::env(FLAT_REPORT) w]
    puts $report "Flat timing of $::env(FLAT_TOP) with its lanes"
    puts $report ""
    puts $report "Targets: insertion <= [lindex [dict get $targets insertion_max_ns] 0] ns,\
        skew <= [lindex [dict get $targets skew_ns] 0] ns,\
        setup WNS >= [lindex [dict get $targets setup_wns_ns] 0] ns,\
        hold WNS >= [lindex [dict get $targets hold_wns_ns] 0] ns,\
        SRAM clock advance [lindex [dict get $targets advance_min_ns] 0] to\
        [lindex [dict get $targets advance_max_ns] 0] ns at the slow corner."
    puts $report "Insertion is the rising edge's arrival at every $::env(FLAT_CLOCK) flop,\
        midway between early and late, SRAM clock pins excluded."
    puts $report ""
    set columns {setup_wns_ns setup_tns_ns hold_wns_ns insertion_min_ns insertion_mean_ns insertion_max_ns skew_ns
                 advance_min_ns advance_max_ns}
    set layout "%-22s %8s %8s %8s %8s %8s %8s %8s %8s %8s %6s  %s"
    puts $report [format $layout run setup TNS hold "ins min" "ins mean" "ins max" skew "adv min" "adv max" flops verdict]
    foreach row $rows {
        lassign $row run values verdict
        set cells [lmap key [concat $columns flops] {
            if {[dict exists $values $key]} { dict get $values $key } else { list - }
        }]
        puts $report [format $layout $run {*}$cells $verdict]
    }
    if {[llength $levels]} {
        puts $report ""
        puts $report "Insertion by level (min-max in ns):"
        set spans {}
        foreach level $levels {
            lassign $level run name count low high
            dict lappend spans $run [format "%s %s-%s" $name $low $high]
        }
        dict for {run span} $spans {
            puts $report [format "  %-22s %s" $run [join $span "  "]]
        }
    }
    if {[llength $srams]} {
        puts $report ""
        puts $report "SRAM clock advance in the first slow run, against the mean flop arrival of the level (ns):"
        set first ""
        foreach sram $srams {
            lassign $sram run name advance
            if {![string match */slow* $run] || ($first ne "" && $run ne $first)} continue
            set first $run
            puts $report [format "  %-22s %-48s %s" $run $name $advance]
        }
    }
    if {[llength $paths]} {
        puts $report ""
        puts $report "Worst paths:"
        foreach path $paths {
            lassign $path run key from to
            puts $report [format "  %-22s %-6s %s -> %s" $run [lindex [split $key _] 0] $from $to]
        }
    }
    puts $report ""
    puts $report "Inputs:"
    foreach input [lsort -index 0 [dict values $inputs]] {
        lassign $input kind path stamp
        puts $report [format "  %-12s %s  %s" $kind $stamp $path]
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
        set figures [open $::env(FLAT_FIGURES) w]
        if {[catch time_run message]} {
            fault "timing stopped: $message"
        }
        close $figures
    }
    report {
        report_runs
        puts [string trimright [read [set stream [open $::env(FLAT_REPORT)]]]]
        close $stream
    }
    default {
        puts "unknown FLAT_STEP $step"
        exit 1
    }
}

exit [expr {$faults ? 1 : 0}]

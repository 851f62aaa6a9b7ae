# ==============================================================================
# path_compare.tcl
# One lane path timed in several sessions, side by side
# ==============================================================================

# COMPARE_STEP=time times the path in one session and writes its figures.
# COMPARE_STEP=table sets the figures of every session side by side.

set step $::env(COMPARE_STEP)

proc emit {args} {
    puts $::figures [join $args \t]
}

proc ns {time} {
    format %.4f $time
}

# ==============================================================================
# Timing of the path in one session
# ==============================================================================

proc time_path {} {
    set liberty  $::env(COMPARE_LIBERTY)
    set netlists $::env(COMPARE_NETLISTS)
    set sdc      $::env(COMPARE_SDC)
    set prefix   $::env(COMPARE_PREFIX)

    emit run $::env(COMPARE_NAME)

    # --------------------------------------------------------------------------
    # Libraries and netlists
    # --------------------------------------------------------------------------

    foreach file $liberty {
        set stream [open $file]
        set header [read $stream 4096]
        close $stream
        set revision ?
        regexp {revision\s*:\s*"?(?:\$Revision:\s*)?([0-9][^\s";$]*)} $header -> revision
        read_liberty $file
        emit liberty $file $revision
    }

    foreach file $netlists {
        read_verilog $file
    }
    link_design $::env(COMPARE_TOP)

    # --------------------------------------------------------------------------
    # Parasitics
    # --------------------------------------------------------------------------

    # Each entry is INSTANCE:FILE, with "top" for the linked design itself.
    foreach entry $::env(COMPARE_SPEF) {
        set at [string first : $entry]
        set instance [string range $entry 0 [expr {$at - 1}]]
        set file [string range $entry [expr {$at + 1}] end]
        set stream [open $file]
        set header [read $stream 4096]
        close $stream
        set capacitance ?
        set resistance ?
        regexp -line {^\*C_UNIT\s+(.*)$} $header -> capacitance
        regexp -line {^\*R_UNIT\s+(.*)$} $header -> resistance
        if {$instance eq "top"} {
            read_spef $file
        } else {
            read_spef -path $instance $file
        }
        emit spef $instance $file $capacitance $resistance
    }

    # --------------------------------------------------------------------------
    # Constraints
    # --------------------------------------------------------------------------

    # Port budgets count from the built tree's mean arrival.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    emit sdc $sdc

    # The derates and uncertainty as the timer holds them.
    set written [file join [file dirname $::env(COMPARE_OUT)] $::env(COMPARE_NAME).sdc]
    write_sdc -no_timestamp -digits 4 $written
    set stream [open $written]
    foreach line [split [read $stream] \n] {
        if {[regexp {^set_timing_derate\s+(.*)$} $line -> arguments]} {
            emit derate $arguments
        }
        if {[regexp {^set_clock_uncertainty -setup\s+(\S+)} $line -> value]} {
            emit uncertainty [ns $value]
        }
    }
    close $stream

    # --------------------------------------------------------------------------
    # Path
    # --------------------------------------------------------------------------

    set launch  [get_pins "$prefix$::env(COMPARE_FROM)/CLK"]
    set data    [get_pins "$prefix$::env(COMPARE_TO)/D"]
    set end [lindex [find_timing_paths -from $launch -to $data -path_delay max] 0]
    if {$end eq ""} {
        error "no path from $prefix$::env(COMPARE_FROM) to $prefix$::env(COMPARE_TO)"
    }

    # Everything is read from the path object before any other query. A
    # later arrival query invalidates it, and the timer then crashes.
    set points [get_property $end points]
    set arrival [get_property [lindex $points end] arrival]
    set slack [expr {[$end slack] * 1e9}]
    set setup [expr {[$end margin] * 1e9}]
    set capture_latency [expr {[$end target_clk_delay] * 1e9}]
    set period [get_property [get_clocks $::env(COMPARE_CLOCK)] period]
    set launch_latency [get_property $launch arrival_max_rise]

    # The report gives the reconvergence credit, which the path object
    # does not.
    set report [file join [file dirname $::env(COMPARE_OUT)] $::env(COMPARE_NAME).json]
    report_checks -from $launch -to $data -path_delay max -format json -fields {slew cap input_pins} > $report
    set stream [open $report]
    set json [read $stream]
    close $stream
    set crpr 0
    regexp {"crpr":\s*([-0-9.eE+]+)} $json -> crpr

    emit slack           [ns $slack]
    emit data_path       [ns [expr {$arrival - $launch_latency}]]
    emit launch_latency  [ns $launch_latency]
    emit capture_latency [ns $capture_latency]
    emit crpr            [ns [expr {$crpr * 1e9}]]
    emit setup_time      [ns $setup]
    emit period          [ns $period]

    # Slew into the lane's clock root and at the launching flop.
    set root [get_pins -quiet "${prefix}clkbuf_0_$::env(COMPARE_CLOCK)/A"]
    if {[llength $root]} {
        emit root_slew [ns [get_property $root slew_max_rise]]
    }
    emit launch_slew [ns [get_property $launch slew_max_rise]]

    # --------------------------------------------------------------------------
    # Stages
    # --------------------------------------------------------------------------

    # One line per cell of the data path: slew at its input, load on its
    # output, the wire before it and the cell's own arc.
    set body [string range $json [string first {"source_path"} $json] end]
    set body [string range $body 0 [string first {"target_clock_path"} $body]]
    set previous ""
    set input_arrival ""
    set input_slew ""
    foreach {record fields} [regexp -all -inline {\{([^{}]*)\}} $body] {
        regexp {"pin":\s*"([^"]*)"} $fields -> pin
        regexp {"cell":\s*"([^"]*)"} $fields -> cell
        regexp {"arrival":\s*([-0-9.eE+]+)} $fields -> time
        regexp {"slew":\s*([-0-9.eE+]+)} $fields -> slew
        set time [expr {$time * 1e9}]
        set slew [expr {$slew * 1e9}]
        set name [string range $pin [string length $prefix] end]
        set object [get_pins $pin]
        if {[get_property $object direction] eq "input"} {
            set wire [expr {$previous eq "" ? 0 : $time - $previous}]
            set input_arrival $time
            set input_slew $slew
            continue
        }
        set capacitance 0
        regexp {"capacitance":\s*([-0-9.eE+]+)} $fields -> capacitance
        set arc [expr {$input_arrival eq "" ? $time - $launch_latency : $time - $input_arrival}]
        set slew_in [expr {$input_slew eq "" ? [get_property $launch slew_max_rise] : $input_slew}]
        set wire_in [expr {$input_arrival eq "" ? 0 : $wire}]
        emit stage $name $cell [ns $slew_in] [format %.2f [expr {$capacitance * 1e15}]] [ns $wire_in] [ns $arc]
        set previous $time
        set input_arrival ""
    }
}

# ==============================================================================
# Side-by-side table
# ==============================================================================

proc table {} {
    set runs {}
    foreach file $::env(COMPARE_RUNS) {
        set stream [open $file]
        set lines [split [string trim [read $stream]] \n]
        close $stream
        set name [lindex [split [lindex $lines 0] \t] 1]
        lappend runs $name
        foreach line $lines {
            set fields [split $line \t]
            set key [lindex $fields 0]
            switch -- $key {
                liberty - spef - derate - sdc { dict lappend inputs($name) $key [lrange $fields 1 end] }
                stage {
                    lassign $fields -> pin cell slew load wire arc
                    dict set stages($name) $pin [list $cell $slew $load $wire $arc]
                    if {$pin ni $::order} { lappend ::order $pin }
                }
                default { dict set figures($name) $key [lindex $fields 1] }
            }
        }
    }

    set out [open $::env(COMPARE_REPORT) w]
    puts $out "Path $::env(COMPARE_FROM) to $::env(COMPARE_TO)"

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------

    foreach name $runs {
        puts $out ""
        puts $out "Inputs of $name"
        dict for {key values} $inputs($name) {
            foreach value $values {
                puts $out [format "  %-8s %s" $key [join $value "  "]]
            }
        }
    }

    # --------------------------------------------------------------------------
    # Figures
    # --------------------------------------------------------------------------

    puts $out ""
    set header [format "%-16s" figure]
    foreach name $runs { append header [format " %10s" $name] }
    puts $out $header
    foreach key {slack data_path launch_latency capture_latency crpr setup_time uncertainty period root_slew launch_slew} {
        set line [format "%-16s" $key]
        foreach name $runs {
            set value -
            if {[dict exists $figures($name) $key]} { set value [dict get $figures($name) $key] }
            append line [format " %10s" $value]
        }
        puts $out $line
    }

    # --------------------------------------------------------------------------
    # Stages
    # --------------------------------------------------------------------------

    # The ratio is the last run's cell delay over the first run's.
    set first [lindex $runs 0]
    set last  [lindex $runs end]
    puts $out ""
    set header [format "%-50s %-16s" stage cell]
    foreach name $runs { append header [format " %23s" "$name slew/ff/wire/arc"] }
    append header "   ratio"
    puts $out $header
    foreach pin $::order {
        set cell [lindex [dict get $stages($first) $pin] 0]
        set line [format "%-50s %-16s" $pin $cell]
        foreach name $runs {
            if {[dict exists $stages($name) $pin]} {
                lassign [dict get $stages($name) $pin] -> slew load wire arc
                append line [format " %6.3f %5.1f %5.3f %5.3f" $slew $load $wire $arc]
            } else {
                append line [format " %23s" -]
            }
        }
        set base [lindex [dict get $stages($first) $pin] 4]
        set ratio -
        if {[dict exists $stages($last) $pin] && $base > 0} {
            set ratio [format %.3f [expr {[lindex [dict get $stages($last) $pin] 4] / $base}]]
        }
        append line "   $ratio"
        puts $out $line
    }
    close $out
}

set order {}
if {$step eq "time"} {
    set figures [open $::env(COMPARE_OUT) w]
    time_path
    close $figures
} else {
    table
}

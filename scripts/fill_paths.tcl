# ==============================================================================
# fill_paths.tcl
# Clock arrivals and near-worst paths for the fill's bounds
# ==============================================================================

# write_fill_paths FOLDER WINDOW writes two tables into FOLDER:
#   clock_pins.tsv  pin, early and late arrival of the rising edge, at every
#                   clock pin of a register, SRAM or clock gate, and one line
#                   per clock with the pin that its port delays count from
#   paths.tsv       check, slack, launch pins, capture pin, startpoint and
#                   endpoint of every path within WINDOW ns of the worst
#                   setup and hold slack
# A port's launch or capture is named reference:CLOCK, which each run
# resolves to its own reference pin.

proc fill_reference_pins {} {
    set references {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_virtual]} continue
        set name [get_name $clock]
        set options [at_mean_arrival $name]
        set at [lsearch -exact $options -reference_pin]
        if {$at >= 0} {
            dict set references $name [lindex $options [expr {$at + 1}]]
        }
    }
    return $references
}

proc fill_arrivals {pin} {
    format "%.6f\t%.6f" [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

proc write_fill_paths {folder window} {

    # Clock sinks: inputs on a clock network, past its buffers and inverters
    set stream [open $folder/clock_pins.tsv w]
    set sinks {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
        set cell [get_property [get_cells -of_objects $pin] liberty_cell]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
        dict lappend sinks [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
        puts $stream "[get_full_name $pin]\t[fill_arrivals $pin]"
    }
    dict for {clock pin} [fill_reference_pins] {
        puts $stream "reference:$clock\t[fill_arrivals $pin]\t[get_full_name $pin]"
    }
    close $stream

    # Paths within the window of each check's worst
    set stream [open $folder/paths.tsv w]
    foreach check {setup hold} side {max min} {
        set worst [worst_slack -$side]
        if {$worst > 1e6} continue
        set ends [find_timing_paths -path_delay $side -slack_max [expr {$worst + $window}] \
                      -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
        foreach end $ends {
            set start [get_property $end startpoint]
            set launch -
            if {[get_property $start is_port]} {
                set clock [get_property $end startpoint_clock]
                if {$clock ni {"" NULL}} {
                    set launch reference:[get_name $clock]
                }
            } else {
                set instance [get_full_name [get_cells -of_objects $start]]
                if {[dict exists $sinks $instance]} {
                    set launch [join [dict get $sinks $instance] ,]
                }
            }
            set endpoint [get_property $end endpoint]
            set capture -
            set pin [get_property $end endpoint_clock_pin]
            if {$pin ni {"" NULL}} {
                set capture [get_full_name $pin]
                if {[get_property $endpoint is_port]} {
                    set capture reference:[get_name [get_property $end endpoint_clock]]
                }
            }
            puts $stream [join [list $check [format %.6f [get_property $end slack]] $launch $capture \
                                     [get_full_name $start] [get_full_name $endpoint]] \t]
        }
    }
    close $stream
}

# ==============================================================================
# fill_lane_timing.tcl
# Lane alone in one mode and corner, for the fill's bounds
# ==============================================================================

set step time
set faults 0
set fault_lines {}
source [file join [file dirname [info script]] flat_session.tcl]
source [file join [file dirname [info script]] fill_paths.tcl]

proc time_lane {} {
    set liberty $::env(FILL_TIMING_LIBERTY)
    set netlist $::env(FILL_TIMING_NETLIST)
    set spef    $::env(FILL_TIMING_SPEF)
    set sdc     $::env(FILL_TIMING_SDC)

    emit mode $::env(FILL_TIMING_MODE)
    emit corner $::env(FILL_TIMING_CORNER)

    # Inputs
    set inputs [concat [lmap file $liberty {list liberty $file}] \
                    [list [list netlist $netlist] [list parasitics $spef] [list constraints $sdc]]]
    if {![check_inputs $inputs]} return

    foreach file $liberty {
        if {[catch {read_liberty $file} message]} {
            fault "Liberty not read: $file: $message"
        }
    }
    if {[catch {
        read_verilog $netlist
        link_design $::env(FILL_TIMING_TOP)
    } message]} {
        fault "netlist not linked: $message"
        return
    }
    set boxes [lmap cell [get_cells *] {
        if {[get_property $cell liberty_cell] ni {"" NULL}} continue
        get_full_name $cell
    }]
    if {[llength $boxes]} {
        fault "[llength $boxes] instances without a Liberty cell, e.g. [lrange $boxes 0 4]"
    }
    if {$::faults} return

    # An input port that nothing reads (test_mode) carries no wire.
    read_parasitics $spef {} {} 0
    set missing 0
    foreach line [split [captured {report_parasitic_annotation -report_unannotated}] \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
        incr missing
    }
    if {$missing} {
        fault "$missing drivers without parasitics"
        return
    }

    # Constraints, with the port budgets counted from the built tree
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        fault "constraints not read: $message"
        return
    }
    set_propagated_clock [all_clocks]

    # Slack
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    if {$setup > 1e6 || $hold > 1e6} {
        fault "no timed path (worst slack $setup, $hold)"
        return
    }
    emit setup_wns_ns [figure $setup]
    emit hold_wns_ns  [figure $hold]
    foreach side {max min} key {setup_path hold_path} {
        set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        emit $key [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }

    set folder [file dirname $::env(FILL_TIMING_FIGURES)]
    report_checks -path_delay max -format full_clock_expanded -digits 3 > $folder/setup.rpt
    report_checks -path_delay min -format full_clock_expanded -digits 3 > $folder/hold.rpt
    write_fill_paths $folder $::env(FILL_PATH_WINDOW_NS)
}

set figures [open $::env(FILL_TIMING_FIGURES) w]
if {[catch time_lane message]} {
    fault "timing stopped: $message"
}
close $figures
exit [expr {$faults ? 1 : 0}]

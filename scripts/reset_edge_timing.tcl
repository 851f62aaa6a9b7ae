# ==============================================================================
# reset_edge_timing.tcl
# Core reset paths into every SRAM input, timed flat
# ==============================================================================

# The timer leaves the arcs from a flop's reset pin to its output untimed by
# default, so the sign-off's timing never sees when a reset moves an SRAM
# input. This session turns those arcs on and times every path from the core
# reset copies, through the reset pins of the registers they clear, to the
# SRAMs' inputs, against the SRAMs' own setup and hold.
set ::sta_preset_clear_arcs_enabled 1

set step $::env(FLAT_STEP)
set ::faults 0
set ::fault_lines {}

source [file join [file dirname [info script]] flat_session.tcl]

# Register copies of the core reset, one for the top and one per lane
set copy_pattern core_reset_copy_q*
set copy_count   5

# Template SRAM inputs that no reset path reaches: the tied A_DLY, A_BIST_EN,
# which has no timing check in the kit's Liberty, and the BIST masks, which
# are constant. The event SRAMs hold nothing that outlives a core reset, so
# only some reached input is asked of them.
set srams_expected 10
set unreached_allowed {
    RM_IHPSG13_1P_512x64_c2_bm_bist {A_DLY A_BIST_EN A_BIST_BM*}
    RM_IHPSG13_2P_256x32_c2_bm_bist {*}
}

# Input ports from which no path through a reset pin may reach an SRAM
set reset_ports {rst_core_n rst_reg_n}

# Writes the top's netlist with every reset copy's reset pin on the output of
# u_core_reset_sync.stage2, and returns its name, or "" after a fault.
proc pin_reset_netlist {source target} {
    set stream [open $source]
    set lines [split [read $stream] \n]
    close $stream

    set pin_net ""
    foreach line $lines {
        if {[string match {*u_core_reset_sync.stage2* (.Q(*} $line]} {
            regexp {\(\.Q\(([^)]+)\)} $line -> pin_net
        }
    }
    if {$pin_net eq ""} {
        fault "bad input: u_core_reset_sync.stage2 not found in $source"
        return ""
    }

    # Each copy's port list runs from its instance line to the first ';'
    set count 0
    set inside 0
    set result {}
    foreach line $lines {
        if {[regexp {^\s*\S+\s+\\core_reset_copy_q\[[0-9]\]\S*\s+\(} $line]} {
            set inside 1
        }
        if {$inside && [regsub {\.RESET_B\([^)]*\)} $line ".RESET_B($pin_net)" line]} {
            incr count
        }
        if {$inside && [string match {*;*} $line]} {
            set inside 0
        }
        lappend result $line
    }
    if {$count != $::copy_count} {
        fault "bad input: $count reset copies rewired, not $::copy_count"
        return ""
    }
    set stream [open $target w]
    puts -nonewline $stream [join $result \n]
    close $stream
    return $target
}

proc time_run {} {
    set mode     $::env(FLAT_MODE)
    set corner   $::env(FLAT_CORNER)
    set lanes    $::env(FLAT_LANES)
    set liberty  $::env(FLAT_LIBERTY)
    set sdc      $::env(FLAT_SDC)
    set folder   [file dirname $::env(FLAT_FIGURES)]

    emit mode $mode
    emit corner $corner

    set inputs [concat \
        [lmap file $liberty {list liberty $file}] \
        [list [list netlist $::env(FLAT_TOP_NETLIST)] [list netlist $::env(FLAT_LANE_NETLIST)]] \
        [list [list parasitics $::env(FLAT_TOP_SPEF)] [list parasitics $::env(FLAT_LANE_SPEF)] \
              [list constraints $sdc]]]
    if {![check_inputs $inputs]} return

    # --------------------------------------------------------------------------
    # Design, parasitics and constraints
    # --------------------------------------------------------------------------

    # Bad input: a copy of the top's netlist whose reset copies are cleared by
    # the pin-following synchronizer, as release 2.1 wired them.
    set top_netlist $::env(FLAT_TOP_NETLIST)
    if {[info exists ::env(RESET_EDGE_BREAK)] && $::env(RESET_EDGE_BREAK) ne ""} {
        set top_netlist [pin_reset_netlist $top_netlist $folder/pin_reset.v]
        if {$top_netlist eq ""} return
        emit break "reset copies cleared by u_core_reset_sync.stage2 in $top_netlist"
    }

    set blocks [read_design $liberty $::env(FLAT_LANE_NETLIST) $top_netlist $::env(FLAT_TOP) $lanes]
    if {$::faults} return
    # The bad input's rewired nets differ from the extraction, so there the
    # drivers without parasitics are only listed.
    read_parasitics $::env(FLAT_TOP_SPEF) $lanes $::env(FLAT_LANE_SPEF) 0
    dict for {level count} [unannotated_drivers $blocks] {
        if {$top_netlist eq $::env(FLAT_TOP_NETLIST)} {
            fault "$level: $count drivers without parasitics"
        } else {
            emit note "$level: $count drivers without parasitics in the bad input"
        }
    }
    if {$::faults} return

    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        fault "constraints not read: $message"
        return
    }
    set_propagated_clock [all_clocks]

    # --------------------------------------------------------------------------
    # Reset copies and SRAM inputs
    # --------------------------------------------------------------------------

    set copies [get_cells -quiet $::copy_pattern]
    if {[llength $copies] != $::copy_count} {
        fault "[llength $copies] reset copies match $::copy_pattern, not $::copy_count"
        return
    }

    set memories {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} continue
        set master [get_property $cell liberty_cell]
        if {$master in {"" NULL}} continue
        if {[get_property $master is_memory]} {
            lappend memories $cell
        }
    }
    if {[llength $memories] != $::srams_expected} {
        fault "[llength $memories] SRAMs in the design, not $::srams_expected"
        return
    }
    emit srams [llength $memories]

    # --------------------------------------------------------------------------
    # Slack at each SRAM
    # --------------------------------------------------------------------------

    set table [open $folder/srams.tsv w]
    puts $table "sram\tinputs\treached\tsetup_ns\thold_ns\tnot_reached"
    set worst_setup 1e30
    set worst_hold  1e30
    foreach memory $memories {
        set name [get_full_name $memory]
        set pins [get_pins -of_objects $memory -filter "direction == input && is_clock == 0"]
        set reached {}
        set slacks {}
        foreach side {max min} {
            set ends [find_timing_paths -from $copies -to $pins -path_delay $side \
                -group_path_count [llength $pins] -endpoint_path_count 1]
            set worst 1e30
            foreach end $ends {
                lappend reached [get_full_name [get_property $end endpoint]]
                set slack [get_property $end slack]
                if {$slack < $worst} {
                    set worst $slack
                }
            }
            lappend slacks $worst
        }
        lassign $slacks setup hold
        set reached [lsort -unique $reached]
        set master [get_name [get_property $memory liberty_cell]]
        if {![dict exists $::unreached_allowed $master]} {
            fault "$name: no list of unreached inputs for $master"
            continue
        }
        set missed {}
        foreach pin $pins {
            set pin_name [get_full_name $pin]
            if {$pin_name in $reached} continue
            set port [get_property $pin lib_pin_name]
            set allowed 0
            foreach pattern [dict get $::unreached_allowed $master] {
                if {[string match $pattern $port]} {
                    set allowed 1
                }
            }
            if {!$allowed} {
                lappend missed $port
            }
        }
        puts $table "$name\t[llength $pins]\t[llength $reached]\t[figure $setup]\t[figure $hold]\t[lrange $missed 0 9]"
        if {![llength $reached]} {
            fault "$name: no timed path from a reset copy to its inputs"
            continue
        }
        if {[llength $missed]} {
            fault "$name: [llength $missed] inputs not reached from a reset copy, e.g. [lrange $missed 0 4]"
        }
        emit sram $name [llength $reached] [figure $setup] [figure $hold]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold  [expr {min($worst_hold, $hold)}]
    }
    close $table

    # Any path from a reset pin of the block through a register's reset pin
    # to an SRAM input would move that input at a moment set by the pin.
    set all_pins [get_pins -of_objects $memories -filter "direction == input && is_clock == 0"]
    foreach port $::reset_ports {
        set ends [find_timing_paths -from [get_ports $port] -to $all_pins -path_delay max -unconstrained \
            -group_path_count [llength $all_pins] -endpoint_path_count 1]
        emit port_paths $port [llength $ends]
        if {[llength $ends]} {
            fault "[llength $ends] SRAM inputs reached from $port through reset pins, e.g. [get_full_name [get_property [lindex $ends 0] endpoint]]"
        }
    }
    if {$::faults} return

    emit setup_wns_ns [figure $worst_setup]
    emit hold_wns_ns  [figure $worst_hold]
    if {$worst_setup < 0} {
        fault "setup missed by [figure [expr {-$worst_setup}]] ns on a reset path into an SRAM"
    }
    if {$worst_hold < 0} {
        fault "hold missed by [figure [expr {-$worst_hold}]] ns on a reset path into an SRAM"
    }

    set pins [get_pins -of_objects $memories -filter "direction == input && is_clock == 0"]
    report_checks -from $copies -to $pins -path_delay max -format full_clock_expanded -digits 3 > $folder/setup.rpt
    report_checks -from $copies -to $pins -path_delay min -format full_clock_expanded -digits 3 > $folder/hold.rpt
}

# ==============================================================================
# Report over every run
# ==============================================================================

proc report_runs {} {
    set report [open $::env(FLAT_REPORT) w]
    set runs 0
    foreach file $::env(FLAT_RUNS) {
        if {![file isfile $file]} {
            fault "run figures missing: $file"
            continue
        }
        incr runs
        set stream [open $file]
        set mode ""
        set corner ""
        set setup ""
        set hold ""
        set srams 0
        foreach line [split [read $stream] \n] {
            set fields [split $line \t]
            switch [lindex $fields 0] {
                mode         {set mode [lindex $fields 1]}
                corner       {set corner [lindex $fields 1]}
                sram         {incr srams}
                setup_wns_ns {set setup [lindex $fields 1]}
                hold_wns_ns  {set hold [lindex $fields 1]}
                fault        {fault "$file: [lindex $fields 1]"}
            }
        }
        close $stream
        if {$setup eq "" || $hold eq ""} {
            fault "$file: no slack figures"
        }
        puts $report [format "%-6s %-18s %3d SRAMs reached  setup %8s ns  hold %8s ns" $mode $corner $srams $setup $hold]
    }
    if {!$runs} {
        fault "no run"
    }
    foreach line $::fault_lines {
        puts $report "FAIL $line"
    }
    puts $report [expr {$::faults ? "reset-edge-timing: FAIL ($::faults faults)" : "reset-edge-timing: PASS"}]
    close $report
}

if {$step eq "time"} {
    set ::figures [open $::env(FLAT_FIGURES) w]
    if {[catch {time_run} message]} {
        fault "session stopped: $message"
    }
    close $::figures
} else {
    report_runs
    exit [expr {$::faults ? 1 : 0}]
}

# ==============================================================================
# views.tcl
# Abstract, timing views and parasitics of the routed top
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set_thread_count $::env(FLOW_THREADS)
set views $::env(FLOW_BUILD)/views
file mkdir $views

if {$::env(FLOW_STEP) eq "lef"} {
    read_db $::env(FLOW_BUILD)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
} elseif {[string match sdc:* $::env(FLOW_STEP)]} {
    # Mode constraints with every budget resolved
    set mode [lindex [split $::env(FLOW_STEP) :] 1]
    set parasitics $::env(VIEW_PARASITICS)

    # All three corners are loaded at once, so that each budget's reference
    # register is the one nearest the mean arrival at every corner.
    define_corners {*}[dict keys $parasitics]
    dict for {corner spef} $parasitics {
        foreach lib [dict get $liberty $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::env(FLOW_BUILD)/6_final.odb
    read_parasitics_model
    dict for {corner spef} $parasitics {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $root_dir/constraints/evp_top/$mode.sdc

    set resolved $views/${design}_$mode.sdc
    write_sdc -no_timestamp -digits 6 $resolved

    # Every driving cell is written with the slow library's name, which the
    # other corners do not load. Drop it, so that each corner takes its own.
    set stream [open $resolved]
    set text [read $stream]
    close $stream
    set count [regsub -all { -library \S+} $text {} text]
    set stream [open $resolved w]
    puts -nonewline $stream $text
    close $stream
    puts "views: $mode constraints written, $count library names dropped"
} elseif {[string match model:* $::env(FLOW_STEP)]} {
    # Timing model of one mode at one corner, from the resolved constraints
    # less set_driving_cell and the sign-off parasitics
    lassign [split $::env(FLOW_STEP) :] - mode corner
    foreach lib [dict get $liberty $corner] {
        read_liberty $lib
    }
    read_db $::env(FLOW_BUILD)/6_final.odb
    read_parasitics_model
    read_sdc $views/${design}_${mode}_model.sdc
    read_spef [dict get $::env(VIEW_PARASITICS) $corner]
    write_timing_model -library_name ${design}_${mode}_$corner $views/${design}_${mode}_$corner.lib
    puts "views: $mode model written at the $corner corner"
} else {
    # One corner a session: with several loaded, every view would take the
    # slow corner's clock-to-output and hide hold misses at the chip level.
    set corner $::env(FLOW_STEP)
    foreach lib [dict get $liberty $corner] {
        read_liberty $lib
    }
    read_db $::env(FLOW_BUILD)/6_final.odb
    read_parasitics_model
    set ::clock_tree_built 1
    read_sdc $views/func_views.sdc
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $rc_rules
    write_spef $views/${design}_$corner.spef
    read_spef $views/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
}

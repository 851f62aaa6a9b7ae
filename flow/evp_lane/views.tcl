# ==============================================================================
# views.tcl
# Abstract and timing views of the lane for the top
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set_thread_count $::env(FLOW_THREADS)
set stage $::env(LANE_VIEW_STAGE)
set views $::env(FLOW_BUILD)/views
file mkdir $views

if {$::env(FLOW_STEP) eq "lef"} {
    read_db $::env(FLOW_BUILD)/$stage.odb
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
} else {
    # One corner a session: with several loaded, every view would take the slow
    # corner's clock-to-output and hide hold misses at the top.
    set corner $::env(FLOW_STEP)
    foreach lib [dict get $liberty $corner] {
        read_liberty $lib
    }
    read_db $::env(FLOW_BUILD)/$stage.odb

    # Behind the tree the port budgets count from the registers' mean arrival.
    set ::clock_tree_built [expr {$stage ne "7_placed"}]
    read_sdc $views/func_views.sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }

    # The final lane is timed on its own extraction of this corner, made
    # with sign-off's rules and scaling. Earlier stages have only estimates.
    switch $stage {
        7_placed - 8_cts {
            read_parasitics_model
            estimate_parasitics -placement
        }
        10_final {
            read_spef $::env(FLOW_BUILD)/parasitics/$corner.spef
        }
        default {
            error "views: no parasitics for the stage $stage"
        }
    }

    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
    puts "views: ${design}_$corner.lib from $stage"
}

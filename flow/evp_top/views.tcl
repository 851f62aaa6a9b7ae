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

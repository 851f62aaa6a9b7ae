# ==============================================================================
# cts.tcl
# Lane clock tree, SRAM clock advance and timing repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root_dir/flow/lib/clock.tcl

open_stage 7_placed
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_leaf_cluster]
source_hook cts
set_routing_layers -signal [list $routing_layer_min-$routing_layer_max]

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The SRAMs need about 1 ns of input hold at the slow corner, so their clock
# pins leave the tree while it is built and are hung back earlier than the
# flops, by the advance of the settings.
set detached [clock_detach_macros {A_CLK A_BIST_CLK}]

clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

lassign [clock_hang_macros $detached $sram_clock_advance $sram_clock_buffer clk_core] mean advances
puts [format "cts: mean register arrival %.3f ns" $mean]
foreach {macro advance} $advances {
    puts [format "cts: %s clocked %.3f ns ahead of the registers" $macro $advance]
}
detailed_placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
free_test_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
foreach {macro advance} [clock_macro_advances {A_CLK A_BIST_CLK} clk_core] {
    puts [format "cts: %s clocked %.3f ns ahead of the registers after repair" $macro $advance]
}
report_clock_skew > $::env(FLOW_BUILD)/reports/8_cts.skew.rpt
report_checks -path_delay min -group_path_count 20 -corner fast > $::env(FLOW_BUILD)/reports/8_cts.hold.rpt
report_stage 8_cts
save_stage 8_cts

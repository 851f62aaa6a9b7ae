# ==============================================================================
# place.tcl
# Scan swap, global placement, stitching and detailed placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root_dir/flow/lib/scan.tcl
source $root_dir/flow/lib/spares.tcl
source $flow_dir/settings/spares.tcl

set block_layers [list $routing_layer_min-$routing_layer_max]

switch $::env(FLOW_STEP) {

    scan {
        open_stage 3_pdn
        source_hook scan
        set count [scan_swap $scan_twins $scan_enable_port]
        global_connect
        puts "scan: $count flops swapped to their scan twins"
        save_stage 4_scan
    }

    global {
        open_stage 4_scan
        source_hook global
        set_routing_layers -signal $block_layers
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_placement -timing_driven -density $place_density
        estimate_parasitics -placement
        report_stage 5_global
        save_stage 5_global
    }

    stitch {
        open_stage 5_global
        source_hook stitch
        set lengths [scan_stitch $scan_chains $scan_in_port $scan_out_port $synchronizer_first]
        puts "scan: chains of $lengths flops"
        save_stage 6_stitched
        write_verilog $::env(FLOW_BUILD)/6_stitched.v
    }

    detail {
        open_stage 6_stitched
        source_hook detail
        set_routing_layers -signal $block_layers
        estimate_parasitics -placement

        # Every switching port gets a buffer of its own, which keeps the
        # port's net short and free of antenna faults in the top's wiring.
        buffer_ports
        repair_design

        lassign [scan_enable_tree $scan_enable_port] buffers fanout depth
        puts "scan: $scan_enable_port drives a tree of $buffers buffers in $depth levels, fanout at most $fanout"
        if {!$buffers || $fanout > $scan_enable_fanout} {
            error "scan: $scan_enable_port has no buffer tree within a fanout of $scan_enable_fanout"
        }

        repair_timing -setup
        spares_insert
        detailed_placement
        check_placement
        spares_verify
        estimate_parasitics -placement
        report_stage 7_placed
        save_stage 7_placed
        write_verilog $::env(FLOW_BUILD)/7_placed.v
    }
}

# ==============================================================================
# cts.tcl
# Clock trunk, trees, SRAM clock advance and timing repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root_dir/flow/lib/clock.tcl
source $flow_dir/tree.tcl

open_stage 3_place
set clock_max_skew 0.3
set tree_options [list -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -sink_clustering_size 8]
source_hook cts

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# clk_core trunk
# ------------------------------------------------------------------------------

# The trunk runs from the pin at the south-west corner up the west channel
# and east along the arm to a root buffer at the center, away from the taps
# on the south edge. Its buffers go in from the root back to the pin, each
# one right behind the port, so the chain ends up in pin-to-root order.
set core      [$block getCoreArea]
set north     [[$block findInst u_lane0] getBBox]
set south     [[$block findInst u_lane2] getBBox]
set east      [[$block findInst u_lane3] getBBox]
set channel_x [expr {[$south xMin] / 2.0 / $dbu}]
set arm_y     [expr {([$south yMax] + [$north yMin]) / 2.0 / $dbu}]
set center_x  [expr {([$south xMax] + [$east xMin]) / 2.0 / $dbu}]
set south_y   [expr {[$core yMin] / double($dbu)}]

set trunk [list \
    [list $center_x $arm_y] \
    [list [expr {($center_x + $channel_x) / 2}] $arm_y] \
    [list $channel_x $arm_y] \
    [list $channel_x [expr {$south_y + ($arm_y - $south_y) * 2 / 3}]] \
    [list $channel_x [expr {$south_y + ($arm_y - $south_y) / 3}]]]

set port_net [[$block findBTerm clk_core] getNet]
set step 0
foreach point $trunk {
    set cell [expr {$step == 0 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    set buffer [insert_buffer -buffer_cell $cell -net [$port_net getName] -location $point \
        -buffer_name clk_core_trunk_$step -net_name clk_core_trunk_$step]
    if {$step == 0} {
        set root [$block findInst [get_full_name $buffer]]
    }
    incr step
}
set root_net [[$root findITerm X] getNet]

# The trunk stays as placed by hand, and the tree builder starts below its
# root; otherwise it would size or replace the trunk's buffers.
foreach inst [$block getInsts] {
    if {[string match clk_core_trunk_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
detailed_placement

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

# The lanes' and SRAMs' clock pins leave the root net while the tree builder
# balances the top's registers alone.
set lane_pins {}
set sram_pins {}
foreach {iterm net} [clock_detach_macros {clk_core A_CLK A_BIST_CLK B_CLK B_BIST_CLK}] {
    if {[[[$iterm getInst] getMaster] getName] eq "evp_lane"} {
        lappend lane_pins $iterm
    } else {
        lappend sram_pins $iterm $net
    }
}

clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Lane branches
# ------------------------------------------------------------------------------

# Each lane's clock pin gets a buffer of its own in the arm, right beside the
# pin, driven from the root. The lanes are mirror images about the center, so
# the four branches are alike.
set branch_buffers {}
foreach iterm $lane_pins {
    set lane [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set box [$lane getBBox]
    set inward [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? -6.0 : 6.0}]
    $iterm connect $root_net
    set name [$lane getName]_clock
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [$iterm getName /]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $inward}]] \
        -buffer_name $name -net_name $name]
    lappend branch_buffers [get_full_name $buffer]
}
set balance_buffers $branch_buffers

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# The lanes' registers sit behind their branch and the lanes' own tree, from
# the timing view. The top's latest register is brought level with the lanes'
# by buffers between the root and the register tree, or the branches are
# lengthened alike where the lanes come early. The view's earliest latency is
# that of the lanes' SRAMs, so the latest ones are matched.
set lane_tables [lane_clock_tables slow]
set head_x [expr {double([[$root getBBox] xMin]) / $dbu}]
set head_y [expr {double([[$root getBBox] yMax]) / $dbu + 4.0}]
set stage_delay 0.16
for {set stage 0} {$stage < 8} {incr stage} {
    estimate_parasitics -placement
    set figures [block_clock_figures $lane_tables]
    set offset [expr {[dict get $figures lane_latest] - [dict get $figures top_max]}]
    puts [format "cts: lanes' latest register %.3f ns behind the top's" $offset]
    if {abs($offset) < $stage_delay / 2 || ($stage > 0 && $offset * $previous < 0)} break
    set previous $offset
    if {$offset > 0} {
        set loads {}
        foreach load [$root_net getITerms] {
            if {![$load isInputSignal]} continue
            if {[get_full_name [$load getInst]] in $branch_buffers} continue
            lappend loads [$load getName /]
        }
        set head [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
            -location [list $head_x [expr {$head_y + 8.0 * $stage}]] \
            -buffer_name clk_core_head_$stage -net_name clk_core_head_$stage]
        lappend balance_buffers [get_full_name $head]
    } else {
        set heads {}
        foreach name $branch_buffers {
            set branch [$block findInst $name]
            set input  [$branch findITerm A]
            lassign [$input getAvgXY] found x y
            set head [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [$input getName /]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${name}_head_$stage -net_name ${name}_head_$stage]
            lappend heads [get_full_name $head]
        }
        lappend balance_buffers {*}$heads
        set branch_buffers $heads
    }
    detailed_placement
}
foreach name $balance_buffers {
    set_dont_touch [get_cells $name]
}

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

# The SRAMs need about 1 ns of input hold at the slow corner, so their clock
# pins are hung back 0.85 ns ahead of the top's clk_core registers.
estimate_parasitics -placement
clock_hang_macros $sram_pins 0.85 sg13g2_buf_8 clk_core
detailed_placement

estimate_parasitics -placement
set figures [block_clock_figures $lane_tables]
dict for {macro advance} [dict get $figures sram_advances] {
    puts [format "cts: %s clocked %.3f ns ahead of the registers" $macro $advance]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
free_test_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Cells that the tree and its legalization moved can leave long wires, which
# are buffered before the diodes at the lane pins join their nets.
repair_design
repair_timing -setup -hold -hold_margin 0.05
global_connect
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_block_clock [block_clock_figures $lane_tables] $::env(FLOW_BUILD)/reports/4_cts.clock.rpt
report_clock_skew > $::env(FLOW_BUILD)/reports/4_cts.skew.rpt
report_checks -path_delay min -group_path_count 20 -corner fast > $::env(FLOW_BUILD)/reports/4_cts.hold.rpt
report_stage 4_cts
save_stage 4_cts

# ==============================================================================
# place.tcl
# Global and detailed placement of the top with repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 2_floorplan
source_hook place

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source $root_dir/flow/lib/scan.tcl

set block [ord::get_db_block]
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# The flops of one clock are cut by x into bands of equal count, one chain
# each. A chain leaves the die's center along the lower half of its band and
# returns along the upper half, so both ends lie near the test pins. A
# synchronizer's first stage goes right before the flop it feeds, so that no
# chain ends on it.
proc stitch_chains {clock chains first_bit} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [$::block findInst [get_full_name $cell]]
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst findITerm SCD] eq "NULL"} {
            error "scan: register [get_full_name $cell] on $clock has no scan input"
        }
        lappend flops $inst
    }

    set follows {}
    foreach inst $flops {
        if {![string match *_sync?stage1* [scan_plain_name $inst]]} continue
        set next {}
        foreach iterm [[scan_output_net $inst] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            error "scan: synchronizer stage [scan_plain_name $inst] feeds [llength $next] flops"
        }
        dict set follows [lindex $next 0] $inst
    }
    set firsts [dict values $follows]

    set units {}
    foreach inst $flops {
        if {$inst in $firsts} continue
        set members [list $inst]
        if {[dict exists $follows $inst]} { set members [list [dict get $follows $inst] $inst] }
        lassign [scan_center $inst] x y
        lappend units [list $x $y $members]
    }
    set units [lsort -integer -index 0 $units]

    set lengths {}
    set total [llength $flops]
    set taken 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set goal [expr {($chain + 1) * $total / $chains}]
        set band {}
        while {[llength $units] && ($taken < $goal || $chain == $chains - 1)} {
            set unit [lindex $units 0]
            set units [lrange $units 1 end]
            lappend band $unit
            incr taken [llength [lindex $unit 2]]
        }
        set band_x [expr {[tcl::mathop::+ 0 {*}[lmap unit $band {lindex $unit 0}]] / max(1, [llength $band])}]
        set outward [expr {$band_x < $::die_center ? "-decreasing" : "-increasing"}]
        set inward  [expr {$band_x < $::die_center ? "-increasing" : "-decreasing"}]
        set band  [lsort -integer -index 1 $band]
        set half  [expr {[llength $band] / 2}]
        set lower [lsort -integer $outward -index 0 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -integer $inward  -index 0 [lrange $band $half end]]

        set bit [expr {$first_bit + $chain}]
        set net [port_net "scan_in\[$bit\]"]
        set count 0
        foreach unit [concat $lower $upper] {
            foreach inst [lindex $unit 2] {
                [$inst findITerm SCD] connect $net
                set net [scan_output_net $inst]
                incr count
            }
        }
        scan_take_port [$::block findBTerm "scan_out\[$bit\]"] $net
        lappend lengths $count
    }
    return $lengths
}

set core_chains [stitch_chains clk_core 3 16]
set reg_chains  [stitch_chains clk_reg 1 19]
puts "scan: clk_core chains $core_chains, clk_reg chain $reg_chains"

# ------------------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
set slow_lib [get_name [get_property [lindex [get_lib_cells */sg13g2_tiehi] 0] library]]
repair_tie_fanout -separation 5 $slow_lib/sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 $slow_lib/sg13g2_tielo/L_LO

# ------------------------------------------------------------------------------
# Spare cells and detailed placement
# ------------------------------------------------------------------------------

source $root_dir/flow/lib/spares.tcl
source $flow_dir/settings/spares.tcl
spares_insert

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
spares_verify

# ------------------------------------------------------------------------------
# Reports and views
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 3_place
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(FLOW_BUILD)/reports/3_place.electrical.rpt

save_stage 3_place
write_def $::env(FLOW_BUILD)/evp_top.def

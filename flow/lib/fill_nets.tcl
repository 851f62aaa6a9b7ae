# ==============================================================================
# fill_nets.tcl
# Nets of the paths near the worst, which fill keeps further off
# ==============================================================================

# One mode and one check a session: setup at the slow corner, hold at the
# fast one, on the final netlists and their extraction without fill. The top
# is timed flat, with the lane's netlist and parasitics in each lane, and
# only its own nets are listed.
set check  $::env(FILL_CHECK)
set side   [expr {$check eq "setup" ? "max" : "min"}]
set window $::env(FILL_WINDOW_NS)

foreach lib $::env(FILL_LIBERTY) {
    read_liberty $lib
}
foreach netlist $::env(FILL_NETLIST) {
    read_verilog $netlist
}
link_design $::env(FILL_TOP)
read_spef $::env(FILL_SPEF)
if {[info exists ::env(FILL_LANES)]} {
    foreach lane $::env(FILL_LANES) {
        read_spef -path $lane $::env(FILL_LANE_SPEF)
    }
}
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
set_propagated_clock [all_clocks]

set worst [worst_slack -$side]
if {$worst > 1e6} {
    puts "fill_nets: no $check path found"
    exit 1
}
set limit [expr {$worst + $window}]

# A net lies on a path within the window exactly when the worst path
# through its driver does. Clock nets keep their own clearance.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}
# Each net with its setup slack above the worst, or hold
set names {}
foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set clock [expr {[llength $drivers] && [sta::is_clock [lindex $drivers 0]]}]
    if {![llength $drivers]} {
        set drivers [get_ports -quiet [get_full_name $net] -filter "direction == input"]
        set clock [dict exists $clock_ports [get_full_name $net]]
    }
    if {$clock} continue
    foreach driver $drivers {
        set slack [get_property $driver slack_$side]
        if {$slack > $limit} continue
        set name [get_full_name $net]
        set margin [expr {$check eq "hold" ? "hold" : [format %.3f [expr {$slack - $worst}]]}]
        if {![dict exists $names $name] || ($check eq "setup" && $margin < [dict get $names $name])} {
            dict set names $name $margin
        }
    }
}

set ends [llength [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]]
set out [open $::env(FILL_NETS) w]
foreach name [lsort [dict keys $names]] {
    puts $out "$name\t[dict get $names $name]"
}
close $out
puts [format "fill_nets: %s %s: worst %.3f ns, window %.3f ns, %d endpoints, %d nets" \
          [file rootname [file tail $::env(FILL_SDC)]] $check $worst $window $ends [dict size $names]]

# ==============================================================================
# fill_nets.tcl
# Nets of the worst paths, which fill keeps further off
# ==============================================================================

source $::env(FILL_SETUP)

set_thread_count $::env(FLOW_THREADS)
set corner $::env(FLOW_STEP)

# One corner a session, as for the timing views
foreach lib [dict get $liberty $corner] {
    read_liberty $lib
}
read_db $::env(FILL_DB)
read_parasitics_model
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
extract_for_timing fill_nets_$corner

# Setup at the slow corner, hold at the fast one
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set count $::env(FILL_PATHS)
set ends [lrange [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 \
                      -sort_by_slack] 0 [expr {$count - 1}]]
if {[llength $ends] == 0} {
    puts "fill_nets: no $kind path found"
    exit 1
}

set names {}
foreach end $ends {
    foreach pin [[$end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set names [get_full_name $net] 1
        }
    }
}

set out [open $::env(FILL_NETS) w]
foreach name [lsort [dict keys $names]] {
    puts $out $name
}
close $out
set worst [sta::format_time [[lindex $ends 0] slack] 3]
set last [sta::format_time [[lindex $ends end] slack] 3]
puts "fill_nets: [llength $ends] $kind endpoints, slack $worst to $last ns, [dict size $names] nets"

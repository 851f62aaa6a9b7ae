# ==============================================================================
# model_compare.tcl
# Port slacks of a level through netlist or model
# ==============================================================================

set level  $::env(MODEL_LEVEL)
set side   $::env(MODEL_SIDE)
set mode   $::env(MODEL_MODE)
set output [open $::env(MODEL_OUT) w]

# Ports compared in each mode of the top. The lane is compared at every port.
set top_ports [dict create \
    func  {cand_data[0] cand_valid evt_ready evt_data[0] evt_valid reg_addr[0] reg_wdata[0] reg_rdata[0]} \
    shift {scan_in[0] scan_in[19] scan_out[0] scan_out[19]}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach file $::env(MODEL_LIBERTY) {
    read_liberty $file
}

if {$side eq "flat" && $level eq "evp_top"} {
    read_verilog $::env(MODEL_LANE_NETLIST)
    read_verilog $::env(MODEL_TOP_NETLIST)
    link_design evp_top
    read_spef $::env(MODEL_TOP_SPEF)
    foreach lane $::env(MODEL_LANES) {
        read_spef -path $lane $::env(MODEL_LANE_SPEF)
    }
} elseif {$side eq "flat"} {
    read_verilog $::env(MODEL_LANE_NETLIST)
    link_design evp_lane
    read_spef $::env(MODEL_LANE_SPEF)
} else {
    # The model stands as one cell in a wrapper with the level's own ports
    read_liberty $::env(MODEL_VIEW)
    set netlist [expr {$level eq "evp_top" ? $::env(MODEL_TOP_NETLIST) : $::env(MODEL_LANE_NETLIST)}]
    set stream [open $netlist]
    set text [read $stream 200000]
    close $stream
    set names {}
    set declarations {}
    foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+);} $text] {
        lappend names $name
        lappend declarations "  $direction $range $name;"
    }
    if {![llength $names]} {
        error "model_compare: no port declarations in $netlist"
    }
    set wrapper [file normalize wrapper.v]
    set stream [open $wrapper w]
    puts $stream "module ${level}_wrapper ([join $names {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  $level u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${level}_wrapper
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Budgets count from the clock port on both sides, since the model holds
# the clock latency in its arcs. The derates stay on both sides, because the
# model's arcs are written without them. The top's resolved constraints lose
# their reference pins, and the lane's mode constraints are read as before
# the tree, which gives them none.
if {$level eq "evp_top"} {
    set stream [open $::env(MODEL_SDC)]
    set text [read $stream]
    close $stream
    regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
    set stream [open constraints.sdc w]
    puts -nonewline $stream $text
    close $stream
    read_sdc constraints.sdc
} else {
    set ::clock_tree_built 0
    read_sdc $::env(MODEL_SDC)
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Slack at each port
# ------------------------------------------------------------------------------

if {$level eq "evp_top"} {
    set ports [lmap name [dict get $top_ports $mode] { get_ports $name }]
} else {
    set sources {}
    foreach clock [all_clocks] {
        lappend sources {*}[lmap pin [get_property $clock sources] { get_full_name $pin }]
    }
    set ports [lmap port [get_ports *] {
        if {[get_full_name $port] in $sources} continue
        set port
    }]
}

foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach check {setup hold} delay {max min} {
        set paths [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -sort_by_slack]
        set slack none
        set clock -
        if {[llength $paths]} {
            set path [lindex $paths 0]
            set slack [format %.3f [get_property $path slack]]
            set clock [get_name [get_property $path endpoint_clock]]
        }
        puts $output [join [list $name $direction $check $slack $clock] \t]
    }
}
close $output
puts "model_compare: $level $side $mode, [llength $ports] ports"

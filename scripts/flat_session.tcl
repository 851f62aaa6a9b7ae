# ==============================================================================
# flat_session.tcl
# Flat top and lanes read into one timing session
# ==============================================================================

# Sourced by the flat timing and the hand-off check. Each caller keeps
# ::figures open for emit, and ::faults and ::fault_lines for fault.

proc emit {key args} {
    puts $::figures [join [concat $key $args] \t]
}

proc fault {text} {
    if {$::step eq "time"} {
        emit fault $text
        puts "fault: $text"
    }
    lappend ::fault_lines $text
    incr ::faults
}

proc figure {time} {
    format %.3f $time
}

# The printed output of one command, which stops with the command's error
proc captured {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} {
        error $message
    }
    return $text
}

# Warnings of the timer, one a line, with blank lines dropped
proc warnings {text} {
    lmap line [split [string trim $text] \n] {
        if {[string trim $line] eq ""} continue
        string trim $line
    }
}

# ==============================================================================
# Inputs
# ==============================================================================

# Each input as a pair of kind and file. Returns 0 when one is missing.
proc check_inputs {inputs} {
    set good 1
    foreach input $inputs {
        lassign $input kind file
        if {![file isfile $file] || [file size $file] == 0} {
            fault "$kind file missing or empty: $file"
            set good 0
            continue
        }
        emit input $kind $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1]
    }
    return $good
}

# ==============================================================================
# Libraries and netlists
# ==============================================================================

# Links the top over the lane netlist and returns the hierarchical
# instances, or fails. A lane that links to anything but its netlist, or a
# leaf without a Liberty cell, would time as a box.
proc read_design {liberty lane_netlist top_netlist top lanes} {
    foreach file $liberty {
        if {[catch {read_liberty $file} message]} {
            fault "Liberty not read: $file: $message"
        }
    }
    if {[catch {
        read_verilog $lane_netlist
        read_verilog $top_netlist
        link_design $top
    } message]} {
        fault "netlists not linked: $message"
        return -level 2
    }

    set blocks {}
    foreach cell [get_cells *] {
        if {[get_property $cell is_hierarchical]} {
            lappend blocks [get_full_name $cell]
        }
    }
    set blocks [lsort -dictionary $blocks]
    foreach lane $lanes {
        if {$lane ni $blocks} {
            fault "$lane is not an instance of the lane netlist"
        }
    }

    set boxes {}
    foreach cell [get_cells -hierarchical *] {
        if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
            lappend boxes [get_full_name $cell]
        }
    }
    if {[llength $boxes]} {
        fault "[llength $boxes] instances without a Liberty cell, e.g. [lrange $boxes 0 4]"
    }
    return $blocks
}

# ==============================================================================
# Parasitics
# ==============================================================================

# The top's file on the top, the lane's file on each lane by its path. With
# strict set, every warning of the reader counts as a fault.
proc read_parasitics {top_spef lanes lane_spef strict} {
    set reads [list [list {} $top_spef]]
    foreach lane $lanes {
        lappend reads [list $lane $lane_spef]
    }
    foreach read $reads {
        lassign $read path file
        set level [expr {$path eq "" ? "the top" : $path}]
        set options [expr {$path eq "" ? {} : [list -path $path]}]

        # A flat layout's names may hold a slash, and its parasitics then name
        # another divider, which the reader takes from the network.
        set stream [open $file]
        set header [read $stream 4096]
        close $stream
        set divider /
        regexp -line {^\*DIVIDER\s+(\S)} $header -> divider
        sta::set_path_divider $divider
        set status [catch {captured [list read_spef {*}$options $file]} message]
        sta::set_path_divider /
        if {$status} {
            fault "parasitics not read for $level: $message"
            continue
        }
        foreach line [warnings $message] {
            if {$strict} {
                fault "parasitics of $level: $line"
            } else {
                puts $line
            }
        }
    }
}

# Loaded drivers without parasitics, counted by level. Outputs that drive no
# load, such as an SRAM's unused read port, carry no wire and are passed over.
proc unannotated_drivers {blocks} {
    set text [captured {report_parasitic_annotation -report_unannotated}]
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} continue
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set ports [get_ports -quiet -of_objects $net]
            if {![llength $loads] && ![llength $ports]} continue
        }
        set level [lindex [split $name /] 0]
        dict incr missing [expr {$level in $blocks ? $level : "top"}]
    }
    return $missing
}

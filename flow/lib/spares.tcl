# ==============================================================================
# spares.tcl
# Spare cell groups sited by register clusters
# ==============================================================================

proc spares_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spares_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc spares_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Centers of this level's registers, spares left out, each with the region
# group that holds it, if any
proc spares_registers {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::spare_prefix* [$inst getName]]} continue
        if {[spares_matches [[$inst getMaster] getName] $::spare_registers]} {
            set group [$inst getGroup]
            lappend points [concat [spares_center $inst] [list [expr {$group eq "NULL" ? "" : [$group getName]}]]]
        }
    }
    return $points
}

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------

# Index of the nearest site and its distance
proc spares_nearest {point sites} {
    set best 0
    set reach 1e30
    set index 0
    foreach site $sites {
        set distance [spares_distance $point $site]
        if {$distance < $reach} {
            set reach $distance
            set best $index
        }
        incr index
    }
    list $best $reach
}

# Sites grow from the register nearest the mean: the clusters are settled a
# few rounds, each site moving to the register nearest its cluster's mean, and
# the register farthest from every site starts the next one, until all lie
# within reach. A site is always a register's place, so never inside a macro
# or halo. A limit above zero stops at that many sites.
proc spares_sites {points reach limit} {
    set count [llength $points]
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set mean [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set sites [list [lindex $points [lindex [spares_nearest $mean $points] 0]]]

    while {1} {
        for {set round 0} {$round < 6} {incr round} {
            set members [lrepeat [llength $sites] {}]
            foreach point $points {
                set index [lindex [spares_nearest $point $sites] 0]
                lset members $index [concat [lindex $members $index] [list $point]]
            }
            set moved {}
            foreach site $sites cluster $members {
                if {![llength $cluster]} {
                    lappend moved $site
                    continue
                }
                set sum_x 0
                set sum_y 0
                foreach point $cluster {
                    incr sum_x [lindex $point 0]
                    incr sum_y [lindex $point 1]
                }
                set mean [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
                lappend moved [lindex $cluster [lindex [spares_nearest $mean $cluster] 0]]
            }
            if {$moved eq $sites} break
            set sites $moved
        }

        set farthest {}
        set worst -1
        foreach point $points {
            set distance [lindex [spares_nearest $point $sites] 1]
            if {$distance > $worst} {
                set worst $distance
                set farthest $point
            }
        }
        if {$worst <= $reach || ($limit > 0 && [llength $sites] >= $limit)} {
            return $sites
        }
        lappend sites $farthest
    }
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

# A trial build takes the number of groups from SPARE_GROUPS.
proc spares_limit {} {
    if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne ""} {
        return $::env(SPARE_GROUPS)
    }
    return 0
}

# Each tie cell of a group drives at most the fanout limit of its pins. A net
# never takes its cell's name: Yosys, which reads the final netlist for
# sign-off, refuses the clash.
proc spares_tie {group level master pins} {
    set block [ord::get_db_block]
    set ties {}
    set count 0
    for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
        set name [format "%s%02d_tie%s_%d" $::spare_prefix $group $level $count]
        set tie  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set net  [odb::dbNet_create $block [format "%s%02d_%s_%d" $::spare_prefix $group \
            [dict get {lo low hi high} $level] $count]]
        foreach mterm [[$tie getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                [$tie findITerm [$mterm getName]] connect $net
            }
        }
        foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
        incr count
    }
    return $ties
}

# The groups' cells are laid out in short rows around each site and left to
# the legalizer. A site inside a region takes its cells into the region's
# group, since the legalizer keeps every other cell out of a region. Every
# input is tied; outputs stay open. Gates, buffers and ties are kept by
# dont_touch, which would stop the clock tree builder on a flop, so the flops
# are left free: with their clocks tied low they are no sink of the tree, and
# nothing reads them for repair to remove.
proc spares_insert {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {round(($::spare_distance - $::spare_margin) * $dbu)}]
    set limit [spares_limit]

    set registers [spares_registers]
    if {![llength $registers]} {
        error "spares: no registers to site the groups by"
    }
    set sites [spares_sites $registers $reach $limit]

    set row_width [expr {round($::spare_row_width * $dbu)}]
    set group 0
    set cells 0
    foreach site $sites {
        set members {}
        foreach {master count} $::spare_group {
            for {set copy 0} {$copy < $count} {incr copy} {
                set name [format "%s%02d_%02d" $::spare_prefix $group [llength $members]]
                set cell [$db findMaster $master]
                if {$cell eq "NULL"} {
                    error "spares: no cell $master"
                }
                lappend members [odb::dbInst_create $block $cell $name]
            }
        }

        set low  {}
        set high {}
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] in $::spare_high_pins} {
                    lappend high $iterm
                } else {
                    lappend low $iterm
                }
            }
        }
        lappend members {*}[spares_tie $group lo $::spare_tie_low $low]
        lappend members {*}[spares_tie $group hi $::spare_tie_high $high]

        lassign $site x y region
        if {$region ne ""} {
            foreach inst $members {
                [$block findGroup $region] addInst $inst
            }
        }
        set row_height [[[lindex $members 0] getMaster] getHeight]
        set left [expr {$x - $row_width / 2}]
        set at_x $left
        set at_y $y
        foreach inst $members {
            $inst setLocation $at_x $at_y
            $inst setPlacementStatus PLACED
            incr at_x [[$inst getMaster] getWidth]
            if {$at_x - $left > $row_width} {
                set at_x $left
                incr at_y $row_height
            }
            set master [$inst getMaster]
            if {![string match sg13g2_sdf* [$master getName]]} {
                set_dont_touch [get_cells [$inst getName]]
            }
        }
        incr cells [llength $members]
        incr group
    }
    global_connect
    puts "spares: $group groups, $cells cells with their tie cells"
    return $group
}

# ------------------------------------------------------------------------------
# Check after legalization
# ------------------------------------------------------------------------------

# Every spare is placed, and every register lies within the distance of a
# group's center, unless a limit cut the groups short. The list of the
# spares goes to the build folder, for the map and the count after routing.
proc spares_verify {} {
    set limit [spares_limit]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set groups {}
    set rows {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $::spare_prefix* $name]} continue
        if {![regexp [format {^%s(\d+)_} $::spare_prefix] $name -> group]} {
            error "spares: $name is no spare cell of a group"
        }
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
            error "spares: $name is not placed"
        }
        lassign [$inst getLocation] x y
        dict lappend groups $group [spares_center $inst]
        lappend rows [format "%s\t%s\t%s\t%.2f\t%.2f" $name [[$inst getMaster] getName] $group \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }

    set centers {}
    dict for {group points} $groups {
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        lappend centers [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    set worst 0
    foreach point [spares_registers] {
        set worst [expr {max($worst, [lindex [spares_nearest $point $centers] 1])}]
    }
    set worst [expr {double($worst) / $dbu}]
    puts [format "spares: %d cells in %d groups, every register within %.1f um of a group" \
        [llength $rows] [dict size $groups] $worst]
    if {$worst > $::spare_distance && !$limit} {
        error [format "spares: a register lies %.1f um from the nearest group, over %.1f um" \
            $worst $::spare_distance]
    }

    file mkdir $::env(FLOW_BUILD)/spares
    set file [open $::env(FLOW_BUILD)/spares/inserted.tsv w]
    puts $file "instance\tcell\tgroup\tx_um\ty_um"
    puts $file [join [lsort $rows] \n]
    close $file
}

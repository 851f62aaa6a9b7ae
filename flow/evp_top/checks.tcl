# ==============================================================================
# checks.tcl
# Top checks of the placement that CI runs
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root_dir/flow/lib/checks.tcl
source $root_dir/flow/lib/scan.tcl

read_kit
read_db $::env(FLOW_BUILD)/3_place.odb
checks_watch_queries
read_sdc $sdc

# Spare flops as placed
set spare_flops {}
set spares [open $::env(FLOW_BUILD)/spares/inserted.tsv]
foreach line [lrange [split [read -nonewline $spares] \n] 1 end] {
    lassign [split $line \t] name cell
    if {[string match sg13g2_sdf* $cell]} {
        lappend spare_flops $name
    }
}
close $spares

checks_unmatched_constraints
checks_unconstrained $spare_flops
puts "checks: [checks_macros] macros"
checks_supplies {VDD VSS}

lassign [scan_enable_tree scan_en] buffers fanout depth
puts "checks: scan enable tree of $buffers buffers, fanout $fanout at most, $depth levels"
if {$fanout > 8} {
    checks_fail "the scan enable drives $fanout pins from one net"
}

file mkdir $::env(FLOW_BUILD)/reports
checks_finish $::env(FLOW_BUILD)/reports/ci_checks.rpt

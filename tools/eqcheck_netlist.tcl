# ==============================================================================
# eqcheck_netlist.tcl
# Netlist for the equivalence check, scan outputs removed
# ==============================================================================

# Database or Verilog netlist
if {[file extension $::env(EQ_DESIGN)] eq ".v"} {
    foreach lef $::env(EQ_LEF) {
        read_lef $lef
    }
    read_verilog $::env(EQ_DESIGN)
    link_design $::env(EQ_TOP)
} else {
    read_db $::env(EQ_DESIGN)
}
set block [ord::get_db_block]

# The reference drops the scan outputs, which the RTL ties low, so the
# candidate's copy drops them too. The chains' last nets stay inside.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach port $::env(EQ_REMOVED) {
        if {$name eq $port || [string first "$port\[" $name] == 0} {
            odb::dbBTerm_destroy $bterm
            break
        }
    }
}

# Bad input
# EQ_SWAP names a register and a cell with the same pins. The gate that drives
# the register's data pin takes that cell, so the proof must find a difference.
if {[info exists ::env(EQ_SWAP)] && $::env(EQ_SWAP) ne ""} {
    lassign $::env(EQ_SWAP) register cell
    set net [$block findNet $register]
    if {$net eq "NULL"} {
        error "no net $register"
    }
    set flop [[$net getFirstOutput] getInst]
    set gate [[[[$flop findITerm D] getNet] getFirstOutput] getInst]
    set before [[$gate getMaster] getName]
    if {![$gate swapMaster [[ord::get_db] findMaster $cell]]} {
        error "[$gate getName] ($before) cannot take $cell"
    }
    puts "swapped [$gate getName] from $before to $cell, data of [$flop getName]"
}

write_verilog $::env(EQ_NETLIST)

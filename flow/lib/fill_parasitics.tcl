# ==============================================================================
# fill_parasitics.tcl
# Parasitics with the metal fill taken as grounded metal
# ==============================================================================

# The extractor reads no fill, so the fill shapes of the filled DEF are made
# the wires of one ground net. Every signal wire beside them then gets their
# capacitance to ground, which bounds floating fill from above. With
# FILL_PLAIN set the level's DEF without fill is extracted as it stands, for
# the choice of the nets that fill keeps further off.
set_thread_count $::env(FLOW_THREADS)

foreach lef $::env(FILL_LEF) {
    read_lef $lef
}
read_def $::env(FILL_DEF)

set block [ord::get_db_block]
set plain [expr {[info exists ::env(FILL_PLAIN)] && $::env(FILL_PLAIN) eq "1"}]
set count [llength [$block getFills]]
if {$plain && $count} {
    puts "fill_parasitics: $::env(FILL_DEF) holds fill already"
    exit 1
}
if {!$plain && !$count} {
    puts "fill_parasitics: $::env(FILL_DEF) holds no fill"
    exit 1
}

if {!$plain} {
    set ground [odb::dbNet_create $block fill_ground]
    $ground setSpecial
    $ground setSigType GROUND
    set wire [odb::dbSWire_create $ground ROUTED]
    foreach fill [$block getFills] {
        set box [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
        odb::dbFill_destroy $fill
    }
    puts "fill_parasitics: $count fill shapes grounded"
}

# Extraction as at sign-off: the kit's rules, with the technology LEF's cut
# resistances, which the DEF reader leaves unset.
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF)
if {$plain} {
    puts "fill_parasitics: $::env(FILL_DEF) extracted without fill"
}

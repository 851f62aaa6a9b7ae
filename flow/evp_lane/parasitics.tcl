# ==============================================================================
# parasitics.tcl
# Extraction of the final lane at one corner
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set_thread_count $::env(FLOW_THREADS)
set corner $::env(FLOW_STEP)
set folder $::env(FLOW_BUILD)/parasitics
file mkdir $folder

# The final DEF over the platform's LEF, as sign-off reads the lane
read_kit_lef
read_def $::env(FLOW_BUILD)/final/$design.def

# Via resistance comes from the technology LEF's cut layers. A cut left at
# zero would drop every via from the nets' resistance, so it stops the run.
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    if {[$layer getResistance] <= 0} {
        error "parasitics: cut layer [$layer getName] has no resistance"
    }
    lappend cuts "[$layer getName] [$layer getResistance]"
}
puts "parasitics: cut resistances [join $cuts {, }] ohm"

# Sign-off extracts once with the kit's rules and scales every capacitance,
# to ground and coupling alike, to each corner. Resistance stays nominal.
set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rc_rules
adjust_rc -res_factor 1.0 -cc_factor $cap_scale -gndc_factor $cap_scale
write_spef $folder/$corner.spef

puts "parasitics: $corner from [file tail $rc_rules], capacitance x $cap_scale"

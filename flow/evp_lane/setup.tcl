# ==============================================================================
# setup.tcl
# Kit, corners and constraints of the lane
# ==============================================================================

set design   evp_lane
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname [file dirname $flow_dir]]

source $root_dir/flow/lib/stage.tcl

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

# The layout uses the flow platform's technology and cell LEF, which sign-off
# reads too. All timing comes from the kit's own Liberty, as in sign-off.
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist

set kit_lef [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/$sram.lef]

set corners {slow fast}
set liberty [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib] \
    typ  [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib]]

# Repairs and the clock tree keep to plain cells. Clock gates come only
# from the RTL, and scan flops only from the scan swap.
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
}

set rc_script $platform/setRC.tcl
set rc_rules  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set sdc        $root_dir/constraints/evp_lane/func.sdc
set free_ports {test_mode scan_en}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

foreach stage {floorplan pdn place cts route} {
    source $flow_dir/settings/$stage.tcl
}

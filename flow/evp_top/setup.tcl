# ==============================================================================
# setup.tcl
# Kit, lane views, corners and constraints of the top
# ==============================================================================

set design   evp_top
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname [file dirname $flow_dir]]

source $root_dir/flow/lib/stage.tcl

# ------------------------------------------------------------------------------
# Kit and lane views
# ------------------------------------------------------------------------------

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set lane_views $::env(TOP_LANE_VIEWS)

# The technology and cell views are the platform's, whose via rule names the
# sign-off run reads.
set kit_lef [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/$sram_cell.lef \
    $lane_views/evp_lane.lef]

set corners {slow fast}
set liberty [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $kit/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $kit/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib]]

# The typical corner serves only the hand-off views.
dict set liberty typ [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                           $kit/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib]

# Each corner's lane view comes from the lane's own extraction of that
# corner. Without it the lanes would be boxes with pins only and paths into
# and out of them untimed, so a missing view stops the step.
foreach corner [dict keys $liberty] {
    set view $lane_views/evp_lane_$corner.lib
    if {![file exists $view]} {
        error "setup: no lane timing view for the $corner corner in $lane_views"
    }
    dict lappend liberty $corner $view
}

set rc_script $platform/setRC.tcl
set rc_rules  $platform/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set sdc $root_dir/constraints/evp_top/func.sdc

# The flow frees the scan enable from its case analysis, so that it gets a
# buffer tree and the shift paths get hold repair.
set free_ports {scan_en}

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------

# Clock gates serve only where the RTL instantiates them, and repair adds no
# latch, tristate or keeper.
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_*
    sg13g2_dllr_* sg13g2_dllrq_*
}

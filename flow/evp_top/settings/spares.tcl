# ==============================================================================
# spares.tcl
# Spare cell groups of the top
# ==============================================================================

# Content of one group, cell and count
set spare_group {
    sg13g2_sdfrbp_1   2
    sg13g2_inv_1      3
    sg13g2_nand2_1    3
    sg13g2_nor2_1     2
    sg13g2_a21oi_1    2
    sg13g2_o21ai_1    2
    sg13g2_mux2_1     2
    sg13g2_xor2_1     1
    sg13g2_xnor2_1    1
    sg13g2_buf_4      2
}

# Every register within this Manhattan distance of a group, in um. Groups are
# sited by clusters of the registers at the distance less the margin, which
# leaves room for the group's own spread and legalization.
set spare_distance       150.0
set spare_margin          20.0
set spare_row_width       24.0

# Inputs go to tie cells, low but for the flops' reset, each tie cell driving
# at most the Liberty fanout limit.
set spare_tie_low        sg13g2_tielo
set spare_tie_high       sg13g2_tiehi
set spare_high_pins      {RESET_B}
set spare_tie_fanout     8

# Registers that the groups serve, and the names of the spares
set spare_registers      {sg13g2_sdf* sg13g2_df*}
set spare_prefix         spare_

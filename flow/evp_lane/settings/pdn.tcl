# ==============================================================================
# pdn.tcl
# Power grid settings of the lane
# ==============================================================================

# Metal1 rails under the cell rows
set rail_width             0.44

# TopMetal1 straps, the lane's supply pins
set strap_width            6.5
set strap_pitch           50.0

# Metal5 straps across the SRAMs' Metal4 supply pins
set sram_strap_width       5.0
set sram_strap_pitch      40.0
set sram_strap_clearance  15.0

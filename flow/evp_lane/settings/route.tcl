# ==============================================================================
# route.tcl
# Routing settings of the lane
# ==============================================================================

# Metal1 carries the cell pins and rails, so signals start on Metal2
set routing_layer_min      Metal2
set routing_layer_max      TopMetal1
set layer_adjustments {
    Metal2     0.65
    Metal3     0.50
    Metal4     0.15
    Metal5     0.15
    TopMetal1  0.15
}

# Antenna diodes at the SRAM address pins
set antenna_diode         sg13g2_antennanp
set diode_pins            {A_ADDR\[*\]}
set diode_bist_pins       {A_BIST_ADDR\[*\]}

# Repair and detailed route
set slew_margin           20
set cap_margin            10
set antenna_margin        30
set antenna_rounds         3
set route_iterations      64
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

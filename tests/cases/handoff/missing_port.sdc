# ==============================================================================
# missing_port.sdc
# Budget on a port the top does not have, appended
# ==============================================================================

set_output_delay 3.800000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {evt_strobe}]

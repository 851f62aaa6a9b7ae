# ==============================================================================
# helper.sdc
# Budget through the sign-off helper, appended
# ==============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_output_delay {*}$core -max 3.8 [get_ports {evt_valid}]

# ==============================================================================
# evp_top.limits.toml
# Block top limits from the specification
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer        = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.5

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_reg"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "mbist"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func", "mbist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "cand_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "evt_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "clk_*"
modes     = ["func", "shift", "mbist"]
driver    = "sg13g2_buf_8"

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_candidate"
max    = 40

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Frozen with the RTL: 1,910.40 x 2,222.64 um, four lanes at 52% starting
# utilization, two 29.76 um channels, the arm and the south supply band
[[goal]]
figure = "die_area_um2"
max    = 4246132

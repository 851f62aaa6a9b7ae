# ==============================================================================
# evp_lane.limits.toml
# Lane partition limits from the specification
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 0.6

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "mbist"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.26]

# ------------------------------------------------------------------------------
# Cycle budgets
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_lane_cycles_per_candidate"
max    = 160

[[goal]]
figure = "bench_turnaround_cycles"
max    = 7

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Frozen with the RTL: 925.44 x 910.98 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 843058

# ==============================================================================
# evp_lane_fill.toml
# Filled lane sign-off configuration
# ==============================================================================

include = "signoff/evp_lane.limits.toml"
design  = "designs/evp_lane.json"

# The release's DEF with the metal fill added as its FILLS. The extractor
# reads no fill, so timing here is the lane without fill, and the flat timing
# bounds the fill's effect.
[files]
synth = "build/evp_lane/synth/synth.v"
def   = "build/evp_lane_fill/evp_lane.def"
gds   = "build/evp_lane_fill/evp_lane.gds"

# The kit's fill rules (AFil, GFil, MnFil, TM1Fil, TM2Fil) sit mostly in its
# extra rules, which every run that signs the fill off keeps. Density is
# judged on the whole block, since the top draws TopMetal2 over the lane.
[decks]
extra_rules = true

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit's cell Liberty, which the top's flat timing reads too. The flow
# platform's older copy has no input capacitance ranges and read the lane's
# worst setup path 0.31 ns better than the block does.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's own Liberty, since the flow platform's copy gives A_DOUT a
# capacitance limit of 6.4e-14 pF. The bench's own SRAM models follow the
# kit's function and can hold a fault chosen by a plusarg, for the BIST runs
# that must fail.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# The event buffer's SRAM stands only in the top's RTL, around the lane in the bench
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/evp_lane/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/evp_lane/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/evp_lane/mbist.sdc"]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane takes its reset already synchronized from the top, which holds the only reset bypass; the port stays as the interface of the specification"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every functional port faces a register of the top, which gets the other 60%
# of the period for its own clock-to-output and the wire across the arm.
[[timing.port]]
name      = "*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.404]
output_ns = [0.0, 3.404]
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
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"

# ------------------------------------------------------------------------------
# Frozen release layout
# ------------------------------------------------------------------------------

# Fill adds FILLS on Metal1 to Metal5 and nothing else. Those five layers are
# left out of the layers compared, since their fill is the change; every via
# layer and both top metals must be equal, and the decks hold the GDS's wires
# and vias to this database.
[frozen]
start  = "build/evp_lane/final/evp_lane.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The fill is one more item of the database's wiring, which sign-off counts
# as one rerouted net. Every signal and supply net is wired as in the start.
[[goal]]
figure = "nets_rerouted"
max    = 1

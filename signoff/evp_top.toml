# ==============================================================================
# evp_top.toml
# Block top sign-off configuration
# ==============================================================================

include = "signoff/evp_top.limits.toml"
design  = "designs/evp_top.json"

[files]
synth = "build/evp_top/synth/synth.v"
def   = "build/evp_top/final/evp_top.def"
gds   = "build/evp_top/final/evp_top.gds"

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit's cell Liberty, which the flat timing and the lane's sign-off read.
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

# The kit's own Liberty for both SRAMs, since the flow platform's copy of the
# 512x64 one gives A_DOUT a capacitance limit of 6.4e-14 pF. The bench's own
# SRAM models follow the kit's function and can hold a fault chosen by a
# plusarg, for the BIST runs that must fail.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# The lane's views of each corner are written from the lane flow's own
# extraction of that corner, never from the lane's sign-off folder.
[[macro]]
name = "evp_lane"
lef  = "build/evp_lane/views/evp_lane.lef"
gds  = "build/evp_lane/final/evp_lane.gds"
lib  = { slow = "build/evp_lane/views/evp_lane_slow.lib", typical = "build/evp_lane/views/evp_lane_typ.lib", fast = "build/evp_lane/views/evp_lane_fast.lib" }

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/evp_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/evp_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/evp_top/mbist.sdc"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# In memory test test_mode is low, so the synchronizers release the resets as
# they do in functional mode; shift bypasses them and is not searched. The
# clk_core synchronizer here closes the two stream ports with the pin.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
modes  = ["mbist"]
reason = "test_mode is low in memory test, so each reset is released through its synchronizer as in functional mode"

# The clk_core logic's own reset follows the pin through a plain two-flop
# synchronizer, so that it asserts and releases at a clock edge.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n"]
to     = ["u_core_reset_edge_sync.stage1"]
modes  = ["func", "mbist"]
reason = "the core reset pin is asynchronous, and the copies that reset the clk_core logic follow its synchronized level"

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_start"]
to     = ["u_mbist.u_start_sync.stage1", "u_reg_port.u_start_sync.stage1"]
reason = "an asynchronous pin, synchronized in each clock domain that reads it"

# Template write handshake and its held data
[[crossing]]
scheme = "synchroniser"
from   = ["u_template_bus.request_q", "u_template_bus.ack_q"]
to     = ["u_template_bus.u_request_sync.stage1", "u_template_bus.u_ack_sync.stage1"]
reason = "request and acknowledge of the four-phase template handshake, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from   = ["u_template_bus.hold_addr_q", "u_template_bus.hold_data_q"]
to     = ["u_template_bus.tw_addr_q", "u_template_bus.tw_data_q"]
reason = "held by the register side from request to acknowledge, and loaded on the core side through a clock gate enabled by the synchronized request"

# Register side views of core state
[[crossing]]
scheme = "synchroniser"
from   = ["core_idle_q", "u_mbist.done_q", "u_mbist.fail_q", "u_template_bus.u_run_sync.stage2"]
to     = ["u_reg_port.u_status_sync.stage1"]
reason = "STATUS bits are levels, each synchronized on its own"

[[crossing]]
scheme = "synchroniser"
from   = ["u_input_stage.count_gray_q"]
to     = ["u_reg_port.u_framing_sync.stage1"]
reason = "the framing error count is kept in Gray code, so one bit changes at each increment"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.run_q"]
to     = ["u_template_bus.u_run_sync.stage1"]
reason = "CONTROL.LOAD is a level written by the host"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.quiet_q"]
to     = ["u_reg_port.u_quiet_sync.stage1"]
reason = "the BIST quiet flag is a level that only a clk_core reset clears, synchronized on its own into clk_reg for the LOAD lock"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func", "mbist"]
reason = "scan inputs are held still outside shift mode, and the lanes read them only while scan_en is high"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Drivers and loads of ports without a budget in a mode
# ------------------------------------------------------------------------------

# Resets, BIST and test pins are asynchronous or static in every mode, and the
# scan pins idle in func and mbist, so they carry drivers and loads only.
[[timing.port]]
name    = "rst_*"
modes   = ["func", "shift", "mbist"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "mbist_*"
modes   = ["func", "shift", "mbist"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "test_mode"
modes   = ["func", "shift", "mbist"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "scan_*"
modes   = ["func", "mbist"]
driver  = "sg13g2_buf_4"
load_ff = 10

# The functional interfaces idle in shift
[[timing.port]]
name    = "cand_*"
modes   = ["shift"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "evt_*"
modes   = ["shift"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "reg_*"
modes   = ["shift"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"

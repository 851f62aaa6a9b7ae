# ==============================================================================
# lane_write_fanout.ys
# tw_valid reaches only the sequencer inside the lane
# ==============================================================================

read_verilog -formal tb/proofs/sram_stubs.v
read_slang --top evp_lane --keep-hierarchy --ignore-timing --ignore-assertions tb/proofs/sg13g2_slgcp_1.sv rtl/common/evp_clock_gate.sv rtl/common/evp_sync.sv rtl/common/evp_reset_sync.sv rtl/lane/evp_lane_pkg.sv rtl/lane/evp_argmin.sv rtl/lane/evp_correlator.sv rtl/lane/evp_interpolator.sv rtl/lane/evp_lane.sv rtl/lane/evp_patch_buffer.sv rtl/lane/evp_score.sv rtl/lane/evp_sequencer.sv rtl/lane/evp_sram_512x64.sv
hierarchy -top evp_lane
proc
opt_clean

# Exactly one cell reads the port, and it is the sequencer
select -assert-count 1 evp_lane/w:tw_valid %co1 c:* %i
select -assert-none evp_lane/w:tw_valid %co1 c:* %i evp_lane/u_sequencer %d

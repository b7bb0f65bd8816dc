include = "signoff/osf_quad.limits.toml"
design = "designs/osf_quad_r16.json"

[files]
synth = "build/release_1.6/osf_quad/synth/osf_quad.v"
def = "build/release_1.6/osf_quad/final/osf_quad.def"
gds = "build/release_1.6/osf_quad/final/osf_quad.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["sdc/osf_quad.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/osf_quad.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan"

# partition ports, registered on both sides: 600 ps outside, 400 ps inside
[[timing.port]]
name = ["ts_*", "reg_*", "ctl_*", "qrec_*", "dsk_*", "scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# every port in shift, 60% of the 10 ns period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the rxq tree to the core tree"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
  "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the quad's writable registers are 16 bits wide; the register bus carries 32 for the top's registers"

# crossings between rxq_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_write.wptr_gray", "g_lane[*].u_read.rptr_gray", "g_lane[*].u_read.rptr_catch_gray",
  "g_lane[*].u_write.drop_count_gray"]
reason = "Gray-coded buffer pointers and dropped-word counts, one bit a step outside the restart handshake"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_read.restart_req", "g_lane[*].u_write.request", "g_lane[*].u_write.ack"]
reason = "four-phase restart handshake of a lane buffer, each level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["ctl_arm_q", "g_lane[*].u_write.stopped", "g_lane[*].u_write.overflow"]
reason = "capture arm level and the write side's stop and overflow status, levels held for many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_regs.lane_number", "u_regs.lane_enable"]
to = ["g_lane[*].u_write.lane_number", "g_lane[*].u_write.lane_enabled"]
reason = "written only while capture is disarmed, and taken by the write side when the synchronized restart request arrives"

[[crossing]]
scheme = "reset"
from = ["rxq_rst_n"]
to = ["u_rxq_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released through the rxq reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released through the core reset synchronizer"

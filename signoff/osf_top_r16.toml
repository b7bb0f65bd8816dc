include = "signoff/osf_top.limits.toml"
design = "designs/osf_top_r16.json"

[files]
synth = "build/release_1.6/osf_top/synth/osf_top.v"
def = "build/release_1.6/osf_top/final/osf_top.def"
gds = "build/release_1.6/osf_top/final/osf_top.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "osf_quad"
lef = "build/release_1.6/osf_quad/views/osf_quad.lef"
gds = "build/release_1.6/osf_quad/final/osf_quad.gds"
lib = { slow = "build/release_1.6/osf_quad/views/osf_quad_slow.lib", typical = "build/release_1.6/osf_quad/views/osf_quad_typical.lib", fast = "build/release_1.6/osf_quad/views/osf_quad_fast.lib" }
report = "build/signoff/osf_quad_r16/report.json"

[[mode]]
name = "func"
sdc = ["sdc/osf_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/osf_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan"

# test pins pass to the partitions without a register: 300 ps outside the
# chip and 300 ps for the route to the partitions
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["pipe_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"

# every other port in shift, 60% of the 10 ns period outside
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
reason = "lockup latches where a scan chain passes from a partition's tree to the top's"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released through the top's core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rxq_rst_n_*"]
to = ["u_quad*.core_rst_n", "u_quad*.rxq_rst_n"]
modes = ["func"]
reason = "asynchronous resets into the partitions, each released by the partition's own reset synchronizer, which the partition's sign-off lists as a reset crossing"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_quad*.scan_in"]
reason = "scan inputs, used in shift only; in func the scan enable holds every flip-flop on its functional input"

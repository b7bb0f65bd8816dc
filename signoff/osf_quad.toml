include = "signoff/osf_quad.limits.toml"
design = "designs/osf_quad.json"

[files]
synth = "build/osf_quad/synth/osf_quad.v"
def = "build/osf_quad/final/osf_quad.def"
gds = "build/osf_quad/final/osf_quad.gds"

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

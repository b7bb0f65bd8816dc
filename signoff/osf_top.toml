include = "signoff/osf_top.limits.toml"
design = "design.json"

[files]
synth = "build/osf_top/synth/osf_top.v"
def = "build/osf_top/final/osf_top.def"
gds = "build/osf_top/final/osf_top.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "osf_quad"
lef = "build/osf_quad/views/osf_quad.lef"
gds = "build/osf_quad/final/osf_quad.gds"
lib = { slow = "build/osf_quad/views/osf_quad_slow.lib", typical = "build/osf_quad/views/osf_quad_typical.lib", fast = "build/osf_quad/views/osf_quad_fast.lib" }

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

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

include = "signoff/cta_slice.limits.toml"
design = "designs/cta_slice.json"

[files]
synth = "build/flow/cta_slice/results/asap7/cta_slice/base/1_2_yosys.v"
odb = "build/flow/cta_slice/place.odb"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# only for the top-level bench, which tests this partition where it stands
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/cta_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cta_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after synthesis"

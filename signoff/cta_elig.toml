include = "signoff/cta_elig.limits.toml"
design = "designs/cta_elig.json"

[files]
synth = "build/flow/cta_elig/results/asap7/cta_elig/base/1_2_yosys.v"
odb = "build/flow/cta_elig/place.odb"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# only for the top-level bench, which tests this partition where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/cta_elig.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cta_elig.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after synthesis"

include = "signoff/cta_top.limits.toml"
design = "designs/cta_top.json"

[files]
synth = "build/flow/cta_top/results/asap7/cta_top/base/1_2_yosys.v"
odb = "build/flow/cta_top/place.odb"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "cta_slice"
lef = "build/flow/cta_slice/abstract/cta_slice.lef"
lib = { slow = "build/flow/cta_slice/abstract/cta_slice_ss.lib", fast = "build/flow/cta_slice/abstract/cta_slice_ff.lib" }

[[macro]]
name = "cta_elig"
lef = "build/flow/cta_elig/abstract/cta_elig.lef"
lib = { slow = "build/flow/cta_elig/abstract/cta_elig_ss.lib", fast = "build/flow/cta_elig/abstract/cta_elig_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cta_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cta_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after synthesis"

include = ["signoff/cta_top.limits.toml", "signoff/cta_top.$views.toml", "signoff/cta_top.power.toml"]

design = "designs/cta_top.json"

[files]
synth = "build/flow/cta_top/1_synth.v"
odb = "build/flow/cta_top/final.odb"
gds = "build/flow/cta_top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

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

# the partitions' views: "final" from their routed databases, "early" none (ports from the RTL, no arcs)
[vars]
views = "final"

# the outline of the specification's Floorplan section: both partitions at 56% utilization, 1.3:1
[[goal]]
figure = "die_area_um2"
max = 82420.0

include = "signoff/cta_elig.limits.toml"
design = "designs/cta_elig.json"

[files]
synth = "build/flow/cta_elig/results/asap7/cta_elig/base/1_2_yosys.v"
odb = "build/flow/cta_elig/final.odb"
gds = "build/flow/cta_elig/final.gds"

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

# port budgets of the partition, derived from the top's in the specification
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = ["desc_*", "dn_*", "rel_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.766]
output_ns = [0.0, 0.766]

[[timing.port]]
name = ["bst_*", "cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.020, 0.766]

# port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

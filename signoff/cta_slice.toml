include = "signoff/cta_slice.limits.toml"
design = "designs/cta_slice.json"

[files]
synth = "build/flow/cta_slice/results/asap7/cta_slice/base/1_2_yosys.v"
odb = "build/flow/cta_slice/final.odb"
gds = "build/flow/cta_slice/final.gds"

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

# port budgets of the partition, derived from the top's in the specification
[[timing.port]]
name = ["ct_valid"]
modes = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = ["ct_data*", "ct_sb*"]
modes = ["func"]
input_ns = [0.020, 0.787]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["bf_*"]
modes = ["func"]
input_ns = [0.0, 0.787]
output_ns = [0.0, 0.787]

[[timing.port]]
name = ["ct_ready", "ct_hungry*", "dn_*", "rel_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.766]
output_ns = [0.0, 0.766]

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.020, 0.766]

# port budgets, scan shift
[[timing.port]]
name = ["ct_valid", "eg_*", "bf_*", "ct_ready", "ct_hungry*", "dn_*", "rel_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# the landing data, the configuration and the reset leave the top's registers in this mode too
[[timing.port]]
name = ["ct_data*", "ct_sb*", "cfg_*", "rst_n"]
modes = ["shift"]
input_ns = [0.020, 2.5]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# outputs that the top carries over the strips, and the station handshake that its select fans out
[[timing.port]]
name = ["eg_valid", "eg_data*", "eg_sb*", "bf_req_valid", "bf_req_port*"]
load_ff = 40.0

[[timing.port]]
name = ["ct_ready", "ct_hungry*"]
load_ff = 20.0

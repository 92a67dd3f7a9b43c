include = ["signoff/cta_top.limits.toml", "signoff/cta_top.$views.toml", "signoff/cta_top.power.toml"]

design = "designs/cta_top.json"
# 119,000 placed cells and a GDS of 235 MB: every tool of the run gets four times its usual time
patience = 4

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
# the partitions' build folders, which a run can point at a kept layout (-D slice_build=...)
slice_build = "build/flow/cta_slice"
elig_build = "build/flow/cta_elig"

# the outline of the specification's Floorplan section: both partitions at 56% utilization, 1.3:1
[[goal]]
figure = "die_area_um2"
max = 82420.0

# clock-domain crossings: the specification's Clocks and resets section. clk and hclk are asynchronous,
# and the only paths between them are the register crossing's request and acknowledge, each through
# cta_sync, and the held registers that the request and acknowledge qualify
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_register_file.acknowledge"]
reason = "the register crossing's request (hclk to clk) and acknowledge (clk to hclk), each through cta_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_crossing_reset_sync.rst_n_out", "u_crossing_reset_sync.stage1", "u_fabric_reset_sync.rst_n_out", "u_fabric_reset_sync.stage1"]
reason = "hresetn enters each domain through cta_reset_sync: the crossing's side in clk and the AHB fabric in hclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_ready_sync.rst_n_out", "u_core_ready_sync.stage1", "u_core_reset_sync.rst_n_out", "u_core_reset_sync.stage1"]
reason = "rst_n enters clk through cta_reset_sync as the core reset, and hclk as core ready"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_write", "u_ahb_slave.request_index", "u_ahb_slave.request_data"]
reason = "the crossing's held write flag, address and data, stable from before the request toggles until the acknowledge returns, and read in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
reason = "the read value, held in clk from the request's service until the next request, and taken into hrdata in hclk on the synchronized acknowledge"

# ports that the specification's Interface chapter leaves constant or unread
[[allow]]
what = "constant_output"
names = [
  "bf0_req_addr[31]", "bf0_req_addr[30]", "bf0_req_addr[29]", "bf0_req_addr[28]", "bf0_req_addr[27]",
  "bf0_req_addr[26]", "bf0_req_addr[25]", "bf0_req_addr[24]", "bf0_req_addr[23]", "bf0_req_addr[22]",
  "bf0_req_addr[21]", "bf0_req_addr[20]", "bf0_req_addr[19]", "bf0_req_addr[18]", "bf0_req_addr[17]",
  "bf0_req_addr[16]", "bf0_req_addr[15]", "bf0_req_addr[14]", "bf0_req_addr[13]", "bf0_req_addr[12]",
  "bf0_req_addr[11]", "bf0_req_addr[10]", "bf0_req_addr[9]", "bf0_req_addr[8]", "bf0_req_addr[7]",
  "bf0_req_addr[6]", "bf0_req_addr[5]", "bf0_req_addr[4]", "bf0_req_addr[3]", "bf1_req_addr[31]",
  "bf1_req_addr[30]", "bf1_req_addr[29]", "bf1_req_addr[28]", "bf1_req_addr[27]", "bf1_req_addr[26]",
  "bf1_req_addr[25]", "bf1_req_addr[24]", "bf1_req_addr[23]", "bf1_req_addr[22]", "bf1_req_addr[21]",
  "bf1_req_addr[20]", "bf1_req_addr[19]", "bf1_req_addr[18]", "bf1_req_addr[17]", "bf1_req_addr[16]",
  "bf1_req_addr[15]", "bf1_req_addr[14]", "bf1_req_addr[13]", "bf1_req_addr[12]", "bf1_req_addr[11]",
  "bf1_req_addr[10]", "bf1_req_addr[9]", "bf1_req_addr[8]", "bf1_req_addr[7]", "bf1_req_addr[6]",
  "bf1_req_addr[5]", "bf1_req_addr[4]", "bf1_req_addr[3]", "bf2_req_addr[31]", "bf2_req_addr[30]",
  "bf2_req_addr[29]", "bf2_req_addr[28]", "bf2_req_addr[27]", "bf2_req_addr[26]", "bf2_req_addr[25]",
  "bf2_req_addr[24]", "bf2_req_addr[23]", "bf2_req_addr[22]", "bf2_req_addr[21]", "bf2_req_addr[20]",
  "bf2_req_addr[19]", "bf2_req_addr[18]", "bf2_req_addr[17]", "bf2_req_addr[16]", "bf2_req_addr[15]",
  "bf2_req_addr[14]", "bf2_req_addr[13]", "bf2_req_addr[12]", "bf2_req_addr[11]", "bf2_req_addr[10]",
  "bf2_req_addr[9]", "bf2_req_addr[8]", "bf2_req_addr[7]", "bf2_req_addr[6]", "bf2_req_addr[5]",
  "bf2_req_addr[4]", "bf2_req_addr[3]", "bf3_req_addr[31]", "bf3_req_addr[30]", "bf3_req_addr[29]",
  "bf3_req_addr[28]", "bf3_req_addr[27]", "bf3_req_addr[26]", "bf3_req_addr[25]", "bf3_req_addr[24]",
  "bf3_req_addr[23]", "bf3_req_addr[22]", "bf3_req_addr[21]", "bf3_req_addr[20]", "bf3_req_addr[19]",
  "bf3_req_addr[18]", "bf3_req_addr[17]", "bf3_req_addr[16]", "bf3_req_addr[15]", "bf3_req_addr[14]",
  "bf3_req_addr[13]", "bf3_req_addr[12]", "bf3_req_addr[11]", "bf3_req_addr[10]", "bf3_req_addr[9]",
  "bf3_req_addr[8]", "bf3_req_addr[7]", "bf3_req_addr[6]", "bf3_req_addr[5]", "bf3_req_addr[4]",
  "bf3_req_addr[3]"
]
reason = "bfn_req_addr[31:5] are reserved and driven low, and [4:3] carry the slice's own number, a constant for each of the four buses (Interface, Ports)"

[[allow]]
what = "unread_input"
names = [
  "bf_state[63]", "bf_state[62]", "bf_state[61]", "bf_state[60]", "bf_state[59]", "bf_state[58]",
  "bf_state[57]", "bf_state[56]", "bf_state[55]", "bf_state[54]", "bf_state[53]", "bf_state[52]",
  "bf_state[51]", "hprot"
]
reason = "hprot and bf_state[63:51] are read by nothing (Interface, Ports)"

[[allow]]
what = "unread_input"
names = [
  "haddr[31]", "haddr[30]", "haddr[29]", "haddr[28]", "haddr[27]", "haddr[26]", "haddr[25]", "haddr[24]",
  "haddr[23]", "haddr[22]", "haddr[21]", "haddr[20]", "haddr[19]", "haddr[18]", "haddr[17]", "haddr[16]",
  "haddr[15]", "haddr[14]", "haddr[13]", "haddr[12]", "haddr[11]", "haddr[10]", "haddr[9]", "haddr[8]",
  "hburst", "htrans[0]"
]
reason = "haddr[31:8] is ignored, bursts are taken as single transfers, and htrans[1] alone tells an access from an idle or busy cycle (Interface, Ports and Registers)"

[[allow]]
what = "unread_input"
names = [
  "hwdata[19]", "hwdata[23]", "hwdata[27]", "hwdata[31]"
]
reason = "bit 3 of the speed nibbles 4 to 7, which reads back as 0 and which no other writable field holds, THRESHOLD having [18:0] (Interface, Registers)"

[[allow]]
what = "unread_input"
names = [
  "ig0_desc[63]", "ig0_desc[62]", "ig0_desc[61]", "ig0_desc[60]", "ig0_desc[59]", "ig0_desc[58]",
  "ig0_desc[57]", "ig0_desc[56]", "ig0_desc[55]", "ig0_desc[54]", "ig0_desc[53]", "ig0_desc[52]",
  "ig0_desc[51]", "ig0_desc[50]", "ig0_desc[49]", "ig0_desc[48]", "ig0_desc[47]", "ig0_desc[46]",
  "ig0_desc[45]", "ig0_desc[44]", "ig0_desc[43]", "ig0_desc[42]", "ig0_desc[41]", "ig0_desc[40]",
  "ig0_desc[39]", "ig0_desc[38]", "ig0_desc[37]", "ig0_desc[36]", "ig0_desc[35]", "ig0_desc[34]",
  "ig0_desc[33]", "ig0_desc[32]", "ig0_desc[31]", "ig0_desc[30]", "ig0_desc[29]", "ig0_desc[28]",
  "ig0_desc[27]", "ig0_desc[26]", "ig0_desc[25]", "ig0_desc[24]", "ig0_desc[23]", "ig0_desc[22]",
  "ig0_desc[21]", "ig0_desc[20]", "ig0_desc[19]", "ig0_desc[18]", "ig0_desc[17]", "ig0_desc[16]",
  "ig1_desc[63]", "ig1_desc[62]", "ig1_desc[61]", "ig1_desc[60]", "ig1_desc[59]", "ig1_desc[58]",
  "ig1_desc[57]", "ig1_desc[56]", "ig1_desc[55]", "ig1_desc[54]", "ig1_desc[53]", "ig1_desc[52]",
  "ig1_desc[51]", "ig1_desc[50]", "ig1_desc[49]", "ig1_desc[48]", "ig1_desc[47]", "ig1_desc[46]",
  "ig1_desc[45]", "ig1_desc[44]", "ig1_desc[43]", "ig1_desc[42]", "ig1_desc[41]", "ig1_desc[40]",
  "ig1_desc[39]", "ig1_desc[38]", "ig1_desc[37]", "ig1_desc[36]", "ig1_desc[35]", "ig1_desc[34]",
  "ig1_desc[33]", "ig1_desc[32]", "ig1_desc[31]", "ig1_desc[30]", "ig1_desc[29]", "ig1_desc[28]",
  "ig1_desc[27]", "ig1_desc[26]", "ig1_desc[25]", "ig1_desc[24]", "ig1_desc[23]", "ig1_desc[22]",
  "ig1_desc[21]", "ig1_desc[20]", "ig1_desc[19]", "ig1_desc[18]", "ig1_desc[17]", "ig1_desc[16]",
  "ig2_desc[63]", "ig2_desc[62]", "ig2_desc[61]", "ig2_desc[60]", "ig2_desc[59]", "ig2_desc[58]",
  "ig2_desc[57]", "ig2_desc[56]", "ig2_desc[55]", "ig2_desc[54]", "ig2_desc[53]", "ig2_desc[52]",
  "ig2_desc[51]", "ig2_desc[50]", "ig2_desc[49]", "ig2_desc[48]", "ig2_desc[47]", "ig2_desc[46]",
  "ig2_desc[45]", "ig2_desc[44]", "ig2_desc[43]", "ig2_desc[42]", "ig2_desc[41]", "ig2_desc[40]",
  "ig2_desc[39]", "ig2_desc[38]", "ig2_desc[37]", "ig2_desc[36]", "ig2_desc[35]", "ig2_desc[34]",
  "ig2_desc[33]", "ig2_desc[32]", "ig2_desc[31]", "ig2_desc[30]", "ig2_desc[29]", "ig2_desc[28]",
  "ig2_desc[27]", "ig2_desc[26]", "ig2_desc[25]", "ig2_desc[24]", "ig2_desc[23]", "ig2_desc[22]",
  "ig2_desc[21]", "ig2_desc[20]", "ig2_desc[19]", "ig2_desc[18]", "ig2_desc[17]", "ig2_desc[16]",
  "ig3_desc[63]", "ig3_desc[62]", "ig3_desc[61]", "ig3_desc[60]", "ig3_desc[59]", "ig3_desc[58]",
  "ig3_desc[57]", "ig3_desc[56]", "ig3_desc[55]", "ig3_desc[54]", "ig3_desc[53]", "ig3_desc[52]",
  "ig3_desc[51]", "ig3_desc[50]", "ig3_desc[49]", "ig3_desc[48]", "ig3_desc[47]", "ig3_desc[46]",
  "ig3_desc[45]", "ig3_desc[44]", "ig3_desc[43]", "ig3_desc[42]", "ig3_desc[41]", "ig3_desc[40]",
  "ig3_desc[39]", "ig3_desc[38]", "ig3_desc[37]", "ig3_desc[36]", "ig3_desc[35]", "ig3_desc[34]",
  "ig3_desc[33]", "ig3_desc[32]", "ig3_desc[31]", "ig3_desc[30]", "ig3_desc[29]", "ig3_desc[28]",
  "ig3_desc[27]", "ig3_desc[26]", "ig3_desc[25]", "ig3_desc[24]", "ig3_desc[23]", "ig3_desc[22]",
  "ig3_desc[21]", "ig3_desc[20]", "ig3_desc[19]", "ig3_desc[18]", "ig3_desc[17]", "ig3_desc[16]"
]
reason = "descriptor bits [63:16] are not read by the arbiter (Interface, Descriptor)"

# Release 2.1: release 2.0's partition with the loss-of-OAM switch made in the metal layers
include = "signoff/oam_group.limits.toml"
design = "${eco_source}/designs/oam_group.json"
name = "oam_group_eco"

# Patched copy that make eco-source writes, which a run elsewhere names with -D
[vars]
eco_source = "build/eco/src"

# The changed layout against release 2.0's, and the patched RTL's synthesis for equivalence
[files]
synth = "build/oam_group_eco/synth.v"
odb = "build/oam_group/eco_final.odb"
gds = "build/oam_group/eco_final.gds"

# Only spare cells change their connections, and only the changed nets are routed again
[frozen]
start = "build/oam_group/final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

# Goals of a metal-only change, with the changed nets derived in the plan's section on the release 2.1 ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 27

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/oam_group.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oam_group.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains are stitched by location after global placement"

# Inputs and outputs that PATHS and the register map leave idle
[[allow]]
what = "constant_output"
names = ["rpt_out_path[6]"]
reason = "PATHS is 64, so a report's path runs from 0 to 63 and bit 6 is 0. The interface keeps the 7-bit field for the accepted range of up to 128 paths."

[[allow]]
what = "unread_input"
names = ["reg_req_addr[0]", "reg_req_addr[1]"]
reason = "every register is a 32-bit word, and the interface ignores bits 1 and 0 of the byte offset"

[[allow]]
what = "unread_input"
names = [
  "reg_req_wdata[10]", "reg_req_wdata[11]", "reg_req_wdata[12]", "reg_req_wdata[13]", "reg_req_wdata[14]",
  "reg_req_wdata[15]", "reg_req_wdata[16]", "reg_req_wdata[17]", "reg_req_wdata[18]", "reg_req_wdata[19]",
  "reg_req_wdata[20]", "reg_req_wdata[21]", "reg_req_wdata[22]", "reg_req_wdata[23]", "reg_req_wdata[24]",
  "reg_req_wdata[25]", "reg_req_wdata[26]", "reg_req_wdata[27]", "reg_req_wdata[28]", "reg_req_wdata[29]",
  "reg_req_wdata[30]", "reg_req_wdata[31]"
]
reason = "no partition register has a writable bit above bit 9, and bits that the register map does not name ignore writes"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock mux or test point and its clock gates take scan_en as their test enable, so only the top's AXI clock mux reads test_mode"

# Port budgets of the partition
# The control ports are registered in the top's spine slice beside the partition, so they take 350 ps each way.
# The streams pass only the top's port buffer, so they keep 560 ps in and 460 ps out of the top's 500 and 400.
[[timing.port]]
name = "*"
input_ns = [0.05, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "rx_*"
input_ns = [0.05, 0.56]

[[timing.port]]
name = "tx_*"
output_ns = [0.0, 0.46]

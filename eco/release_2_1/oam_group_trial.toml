# Metal-only ECO trial on the final partition (make eco-trial-oam_group)
# Only the frozen check runs on it. The trial's change has no function, so its netlist matches neither the RTL nor
# the synthesised netlist, and the trial streams no GDS of its own: the GDS named here is the final partition's.
include = "signoff/oam_group.limits.toml"
design = "designs/oam_group.json"
name = "oam_group_trial"

[files]
synth = "build/oam_group/synth.v"
odb = "build/eco_trial/results/asap7/oam_group/trial/trial_routed.odb"
gds = "build/oam_group/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[frozen]
start = "build/oam_group/final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

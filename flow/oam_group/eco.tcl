# Partition ECO

set eco_sdc $::env(PROJECT_DIR)/constraints/oam_group.sdc
source $::env(PROJECT_DIR)/flow/lib/eco.tcl

# oam_egress placement hook

# Take down the fences
# They have set where the west block's and the slices' registers go. The resizer and the detailed placer may now
# use the whole area around them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "place: fences taken down"

# Make the spare cell groups beside their units
# They are FIRM before the resizer and the detailed placer legalize the design's cells around them, and their
# flops join the scan segments below.
source $::env(PROJECT_DIR)/flow/oam_egress/spares.tcl

# Stitch the top's scan segments
source $::env(PROJECT_DIR)/scripts/top_scan_stitch.tcl

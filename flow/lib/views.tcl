# Timing views of the block

# Write one corner's Liberty model in a session of its own, because with several corners loaded every view
# gets the slow corner's clock-to-output. The LEF abstract and the netlists are written with the slow view.
# A session given VIEW_MODE writes only that mode's constraints.
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
file mkdir $view_dir
puts "views: $design at the $corner corner[expr {$view_mode ne "" ? ", $view_mode constraints" : ""}]"

# Load the placed, clock tree or final block with one corner
# Views of the clock tree database let a top time its trunk against the partition's real clock pin load before
# the partition is routed. A placed view's clock pin carries every flop's clock input.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/[dict get {place 3_place cts 4_cts final 6_final} $stage].odb

# Read the constraints, without port drivers for the model
# write_timing_model would count the clock port's driving cell into every arc. On the final block the port
# budgets are taken against the built tree, so its parasitics are read first.
if {$view_mode ne ""} {
    set ::env(SIGNOFF_MODE) $view_mode
} else {
    set ::env(SDC_WITHOUT_DRIVERS) 1
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
} else {
    set ::clock_tree_built [expr {$stage eq "cts"}]
    read_sdc $::env(SDC_FILE)
    estimate_parasitics -placement
}

# Write the mode's constraints
if {$view_mode ne ""} {
    write_sdc -no_timestamp $view_dir/${design}_$view_mode.sdc
    puts "views: wrote $view_dir/${design}_$view_mode.sdc"
    exit 0
}

# Write the timing model with derated checks
# The constraints load every output with 2 fF.
set model $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model
source $::env(PROJECT_DIR)/flow/lib/derated_checks.tcl
write_insertion $view_dir/${design}_insertion_$corner.tsv $corner
write_derated_checks $model 2.0

# Write the abstract and the netlists
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog $view_dir/$design.v
    write_verilog -include_pwr_gnd $view_dir/${design}_power.v
}
puts "views: wrote [lsort [glob $view_dir/*]]"

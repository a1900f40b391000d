# oam_egress timing views

# Load the final top with one corner
# With several corners loaded, every view would get the slow corner's clock-to-output. A session given VIEW_MODE
# writes only that mode's constraints.
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
file mkdir $view_dir
puts "views: $design at the $corner corner[expr {$view_mode ne "" ? ", $view_mode constraints" : ""}]"
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# Write the mode's constraints
if {$view_mode ne ""} {
    set ::env(SIGNOFF_MODE) $view_mode
    read_sdc $::env(PROJECT_DIR)/constraints/oam_egress.sdc
    write_sdc -no_timestamp $view_dir/${design}_$view_mode.sdc
    puts "views: wrote $view_dir/${design}_$view_mode.sdc"
    exit 0
}

# Read the functional constraints without port drivers
# write_timing_model would count the clock port's driving cell into every arc, so the committed SDC is read from a
# copy without its set_driving_cell line.
set ::env(SIGNOFF_MODE) func
set source [open $::env(PROJECT_DIR)/constraints/oam_egress.sdc]
set text [read $source]
close $source
set copy $::env(OBJECTS_DIR)/${design}_views_$corner.sdc
set sink [open $copy w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sink $line
    }
}
close $sink
read_sdc $copy

# Write the timing model with derated checks
# The constraints load every output with 2 fF. The output arcs stay as written, because the AXI outputs are
# launched by core and AXI registers and their early and late arrivals lie 500 ps apart.
set model $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model
source $::env(PROJECT_DIR)/flow/lib/derated_checks.tcl
# The partitions' flops are in their own insertion views, and the divider flop is the AXI clock's source.
write_insertion $view_dir/${design}_insertion_$corner.tsv $corner [list $::env(PARTITION_MASTER)] \
    *u_clock_divider.divider*
write_derated_checks $model 2.0 0

# Write the abstract and the netlists
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog $view_dir/$design.v
    write_verilog -include_pwr_gnd $view_dir/${design}_power.v
}
puts "views: wrote [lsort [glob $view_dir/*]]"

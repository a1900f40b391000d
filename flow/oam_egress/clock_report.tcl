# oam_egress clock tree report

# Load one stage with one corner
set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/[dict get {tree 4_1_tree cts 4_cts grt 5_1_grt final 6_final} $stage].odb
source $::env(LAYER_PARASITICS_FILE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/oam_egress.sdc
if {$stage eq "final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage eq "grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/oam_egress/clock_balance.tcl

proc summary {label pins} {
    set values [lmap pin $pins {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock_report: %-26s %5d pins  min %7.1f  mean %7.1f  max %7.1f ps" $label [llength $pins] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    return $mean
}

# Report the partition clock pins
puts "clock_report: corner $corner, stage $stage, late arrivals"
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(PARTITION_MASTER)" *] \
    -filter "name == clk"]
foreach pin $partition_pins {
    puts [format "clock_report: %-26s arrival %7.1f ps  slew %5.1f ps" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
summary "partition clock pins" $partition_pins

# Report the top's own registers by tap
set core_pins {}
set taps [lsearch -all -inline -regexp [lsort [lmap inst [get_cells clk_tap_*] {get_full_name $inst}]] \
    {^clk_tap_(u_group[0-9]+|west)$}]
foreach tap $taps {
    set pins [tap_registers ${tap}_net]
    summary "below $tap" $pins
    lappend core_pins {*}$pins
}
set core_mean [summary "core registers" $core_pins]
set axi_net [axi_clock_net]
set axi_pins [tap_registers $axi_net]
set axi_mean [summary "AXI registers" $axi_pins]
puts [format "clock_report: AXI mean less core mean %7.1f ps" [expr {$axi_mean - $core_mean}]]

# Report the block-wide window
# The partition flops are placed from their pin by the earliest and the latest path of the partition's view at
# this corner. The divider flop starts the AXI clock, so it is reported on its own and left out of the window.
lassign [partition_paths $corner] earliest latest
set window [concat [lmap pin $core_pins {get_property $pin arrival_max_rise}] \
    [lmap pin $axi_pins {get_property $pin arrival_max_rise}]]
foreach pin $partition_pins {
    lappend window [expr {[get_property $pin arrival_max_rise] + $earliest}] \
        [expr {[get_property $pin arrival_max_rise] + $latest}]
}
set first [tcl::mathfunc::min {*}$window]
set last [tcl::mathfunc::max {*}$window]
puts [format "clock_report: partition insertion view %.1f to %.1f ps" $earliest $latest]
puts [format "clock_report: block-wide window %.1f to %.1f ps, skew %.1f ps over the partition flops, core and AXI\
    registers" $first $last [expr {$last - $first}]]
set divider [get_pins -quiet -of_objects [get_cells -quiet *u_clock_divider.divider*] -filter "name == CLK"]
if {[llength $divider] != 1} {
    error "clock_report: expected one divider flop clock pin, found [llength $divider]"
}
puts [format "clock_report: divider flop %s at %.1f ps, AXI registers %.1f ps after it" [get_full_name $divider] \
    [get_property $divider arrival_max_rise] [expr {$axi_mean - [get_property $divider arrival_max_rise]}]]

# Report the clock slews over 60 ps
# A wrapping top puts its instance name in front of the AXI clock net, so that net is added by name.
set clock_nets [get_nets -hierarchical clk*]
if {![string match clk* $axi_net]} {
    lappend clock_nets {*}[get_nets $axi_net]
}
set clock_pins [get_pins -of_objects $clock_nets -filter "direction == input"]
set worst 0.0
set over {}
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
    if {$slew > 60.0} { lappend over [list $slew [get_full_name $pin]] }
}
puts [format "clock_report: %d clock net input pins, worst slew %.1f ps, %d over 60 ps" [llength $clock_pins] $worst \
    [llength $over]]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "clock_report: slew %5.1f ps at %s" {*}$entry]
}

# Report the trunk's routed length by layer
if {$stage eq "final"} {
    set trunk {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match clk_trunk_*_net [$net getName]]} { lappend trunk [$net getName] }
    }
    report_wire_length -net $trunk -detailed_route -verbose
}

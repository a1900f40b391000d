# Placed timing at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set corner slow
set report_dir $::env(FLOW_REPORT_DIR)
file mkdir $report_dir

# Group paths by interface
# These groups exist only in this report session. SRAM reads and writes are split out, because the
# macros' own clock-to-output and setup set a fixed part of those paths.
set srams [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
if {[llength $srams]} {
    group_path -name sram_read -from $srams
    group_path -name sram_write -to $srams
}
group_path -name register -from [all_registers] -to [all_registers]

# Summarise each group
# Each search frees the path ends of the one before, so each list is read before the next search.
set summary [open $report_dir/placed_timing.rpt w]
puts $summary "Placed timing, corner $corner, parasitics from placement"
puts $summary [format "%-12s %10s %12s %10s" group wns_ps tns_ps failing]
foreach group {register sram_read sram_write input output} {
    set tns 0.0
    set failing 0
    set wns ""
    foreach path [find_timing_paths -path_delay max -corner $corner -path_group $group -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set tns [expr {$tns + $slack}]
        incr failing
        if {$wns eq "" || $slack < $wns} { set wns $slack }
    }
    if {$wns eq ""} {
        set worst [find_timing_paths -path_delay max -corner $corner -path_group $group -group_path_count 1]
        if {![llength $worst]} continue
        set wns [get_property [lindex $worst 0] slack]
    }
    puts $summary [format "%-12s %10.1f %12.1f %10d" $group $wns $tns $failing]
}
puts $summary ""

# Rank the units by their worst endpoint
# Register names keep their unit's instance name through flat synthesis, so the first level of an endpoint's
# name gives the unit, after the instance of a size wrapper (u_group in oam_group128). Endpoints within 100 ps
# of failing are counted as near-critical.
set units {}
set counts {}
foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
    set pin [get_full_name [get_property $path endpoint]]
    set inst [regsub {^u_group\.} [regsub {/[^/]+$} $pin {}] {}]
    if {$inst eq $pin} {
        set unit port
    } elseif {![regexp {^([^.\\]+)(\\)?\.} $inst -> unit]} {
        set unit top
    }
    set slack [get_property $path slack]
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
        dict set units $unit [list $slack $pin [get_full_name [get_property $path startpoint]]]
    }
    dict set counts $unit [expr {[dict exists $counts $unit] ? [dict get $counts $unit] + 1 : 1}]
}
puts $summary [format "%-28s %10s %8s  %s" unit wns_ps near "worst endpoint (startpoint)"]
foreach entry [lsort -real -index 1 [lmap {unit value} $units { list $unit [lindex $value 0] }]] {
    lassign $entry unit slack
    lassign [dict get $units $unit] slack pin start
    puts $summary [format "%-28s %10.1f %8d  %s (%s)" $unit $slack [dict get $counts $unit] $pin $start]
}
close $summary

# Write the worst paths in full
report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $report_dir/placed_paths.rpt
report_tns -digits 1 >> $report_dir/placed_timing.rpt
report_wns -digits 1 >> $report_dir/placed_timing.rpt
report_check_types -max_slew -max_capacitance -violators >> $report_dir/placed_timing.rpt
puts [exec cat $report_dir/placed_timing.rpt]

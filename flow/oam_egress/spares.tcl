# oam_egress spare cells

source $::env(PROJECT_DIR)/flow/lib/spares.tcl

# Keep the hook's variables out of the scan stitcher's scope
proc make_top_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_clock [[$block findBTerm clk] getNet]
    set enable_net [[$block findBTerm scan_en] getNet]

    # Find each unit's cells
    # Synthesis names only the registers and a few gates after their unit, so a unit's place is the centre of its
    # named cells as global placement left them. A wrapping top puts its instance name in front of the units, as
    # in front of the partitions.
    set top_prefix ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            regexp {^(.*\.)?[^.]+$} [$inst getName] -> top_prefix
        }
    }
    set units {}
    for {set slice 0} {$slice < 8} {incr slice} {
        lappend units "${top_prefix}u_reg_spine.g_slice\[$slice\]."
    }
    foreach unit {u_axi_slave. u_alarm_aggregator. u_report_port. u_reg_bridge.} {
        lappend units $top_prefix$unit
    }
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach unit $units {
            if {[string first $unit $name] == 0} {
                dict lappend members $unit $inst
                break
            }
        }
    }

    # Make one group at each unit's centre
    # The AXI slave's group takes the clock of most of that unit's registers, the AXI clock, so that a new AXI
    # register can use its flop. Every other group's flop takes the core clock.
    set count 0
    set cells 0
    set width [expr {max([::spares::row_width $::spares::lower_row], [::spares::row_width $::spares::upper_row])}]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach unit $units {
        if {![dict exists $members $unit]} {
            error "spares: no cell of $unit"
        }
        set x 0.0
        set y 0.0
        set clock_net $core_clock
        set clocks [dict create]
        foreach inst [dict get $members $unit] {
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            if {$unit eq "${top_prefix}u_axi_slave." && [string match SDFH* [[$inst getMaster] getName]]} {
                dict incr clocks [[[$inst findITerm CLK] getNet] getName]
            }
        }
        if {[dict size $clocks]} {
            set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]]
        }
        set unit_size [llength [dict get $members $unit]]
        set x [expr {$x / $unit_size}]
        set y [expr {$y / $unit_size}]
        set group [::spares::make_group spare_$count [expr {round($x - $width / 2)}] [expr {round($y - $height)}] \
            $clock_net $enable_net 0]
        lassign [[lindex $group 0] getLocation] gx gy
        puts [format "spares: spare_%d for %s (%d cells) at %.1f %.1f um, flop on %s" $count [string trimright $unit .] \
            $unit_size [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] [$clock_net getName]]
        incr cells [llength $group]
        incr count
    }
    ::spares::hold_cells
    puts "spares: $count groups, $cells cells"
}
make_top_spares

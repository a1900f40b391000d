# oam_group spare cells

source $::env(PROJECT_DIR)/flow/lib/spares.tcl

# Keep the hook's variables out of the flow's scope
proc make_partition_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set clock_net [[$block findBTerm clk] getNet]
    set enable_net [[$block findBTerm scan_en] getNet]
    set area_before 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set area_before [expr {$area_before + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
    }

    # Place the groups on a square grid
    # Each group stands with its centre on a grid point, or at the free place nearest to it, in rows, which stop
    # at the macro halo. A point on an SRAM stack within half a pitch of the stack's end moves past the end, and
    # any other moves out sideways: a group moved sideways from the end left the core edge below the stack 15.8 um
    # from every group.
    set columns $::env(SPARE_COLUMNS)
    set halo 0
    set reach [expr {round(0.5 * [$core dy] / $columns)}]
    set margin [expr {round(1.5 * $dbu)}]
    set stacks [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
            [expr {[$box yMax] + $margin}]
    }]
    set width [expr {max([::spares::row_width $::spares::lower_row], [::spares::row_width $::spares::upper_row])}]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set count 0
    set cells 0
    for {set row 0} {$row < $columns} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
            set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $columns}]
            set box [list [expr {round($x - $width / 2)}] [expr {round($y - $height)}] [expr {round($x + $width / 2)}] \
                [expr {round($y + $height)}]]
            set group [::spares::make_group spare_$count [lindex $box 0] [lindex $box 1] $clock_net $enable_net $halo \
                [expr {[::spares::overlaps $box $stacks] ? $reach : 0}]]
            incr cells [llength $group]
            incr count
        }
    }
    ::spares::hold_cells

    # Report the groups and the start utilization
    set area_after 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set area_after [expr {$area_after + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
    }
    set macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macros [expr {$macros + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    puts [format "spares: %d groups, %d cells, %.1f um2" $count $cells [expr {($area_after - $area_before) / $dbu / $dbu}]]
    puts [format "spares: start utilization %.1f%% without the spares, %.1f%% with them" \
        [expr {100.0 * ($area_before + $macros) / $core_area}] [expr {100.0 * ($area_after + $macros) / $core_area}]]
}
make_partition_spares

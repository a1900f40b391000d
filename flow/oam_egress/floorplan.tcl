# oam_egress floorplan

# Find the partitions
set block [ord::get_db_block]
set partition_master $::env(PARTITION_MASTER)
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions [list [$inst getName] $inst]
    }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] != 8} {
    error "floorplan: expected 8 $partition_master instances, found [llength $partitions]"
}
set partition [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

# Size the die from the partition
# Across, the die holds the west block (25 um), the eight partitions with channels of 10 um between them, and an
# east channel of 5 um where the last partition's scan outputs turn down to the spine. Up, it holds the spine
# (15 um), the partition row and the north strip for the ingress buffers (at most 6 um). The rows stop two rows
# (0.54 um) inside the die, so that the outer follow-pins keep their vias. Partition origins are snapped to
# 1.728 um across and 2.16 um up. These are the least common multiples of the site width and the vertical track
# pitches (0.054, 0.036, 0.048, 0.064 um) and of the row height and the M4 pitch (0.27, 0.048 um), so that every
# partition pin lies on a top track. A 104 um partition gives a die of 933.82 by 125.55 um.
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}
set margin 0.54
set row_height 0.27
set site_width 0.054
set row_x [snap_up 25.0 1.728]
set row_pitch [snap_up [expr {$partition_width + 10.0}] 1.728]
set row_y [snap_up 15.0 2.16]
set core_right [expr {$margin + [snap_up [expr {$row_x + 7 * $row_pitch + $partition_width + 5.0 - $margin}] $site_width]}]
set core_top [expr {$margin + [snap_down [expr {$row_y + $partition_height + 6.0 - $margin}] $row_height]}]
set die_width [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um" $partition_width $partition_height $die_width \
    $die_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin $core_right $core_top] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place the partitions in one row
set index 0
foreach inst $partitions {
    set x [expr {$row_x + $index * $row_pitch}]
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f, %.3f)" [$inst getName] $x $row_y]
    incr index
}

# Fence the registers of the west block and of each spine slice
# Only registers keep their unit's name through flat synthesis, so the fences hold the registers and the placer
# draws their logic after them. Each slice sits in the upper half of the spine below its partition. The west
# block's fence holds the AXI slave, bridge, interrupt, PM tick, report port, divider and resets, and the head of
# the spine, in the half of the block nearest the pins. The other halves stay free, because the placer keeps all
# other cells out of a fence. The fences are taken down after global placement.
proc fence {name box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    return [odb::dbGroup_create $region $name]
}
set spine_top [expr {$row_y - $::env(MACRO_ROWS_HALO_Y)}]
set spine_middle [snap_down [expr {($margin + $spine_top) / 2}] $row_height]
set west_middle [snap_down [expr {($margin + $row_x - $::env(MACRO_ROWS_HALO_X)) / 2}] $site_width]
set west_fence [fence west_block [list $margin $margin $west_middle $core_top]]
set slice_fences {}
for {set index 0} {$index < 8} {incr index} {
    set left [expr {$row_x + $index * $row_pitch}]
    lappend slice_fences [fence spine_slice$index [list $left $spine_middle [expr {$left + $partition_width}] $spine_top]]
}
# A wrapping top puts its instance name in front of the units, as it does in front of the partitions.
set west_units {u_axi_slave u_reg_bridge u_alarm_aggregator u_pm_tick u_report_port u_clock_divider u_reset_sync
    u_reg_spine}
regexp {^(.*\.)?[^.]+$} [[lindex $partitions 0] getName] -> top_prefix
set fenced 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string equal -length [string length $top_prefix] $top_prefix $name]} {
        continue
    }
    set name [string range $name [string length $top_prefix] end]
    if {[regexp {^u_reg_spine\.g_slice\\?\[([0-7])\\?\]\.} $name -> index]} {
        [lindex $slice_fences $index] addInst $inst
    } elseif {[lindex [split $name .] 0] in $west_units} {
        $west_fence addInst $inst
    } else {
        continue
    }
    incr fenced
}
puts "floorplan: $fenced registers fenced in the west block and the spine slices"

# Place the stream pins
# Each stream pin sits on the die edge straight above or below the partition pin that it feeds, on the same
# layer, so that the net runs straight through its port buffer.
set stream_pins 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(rx|tx)[0-7]_} [$bterm getName]]} {
        continue
    }
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "floorplan: [$bterm getName] does not reach a partition pin"
    }
    set box [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set pin_box [$target getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set width [ord::dbu_to_microns [expr {[$pin_box xMax] - [$pin_box xMin]}]]
    set y [expr {[string match rx* [$bterm getName]] ? $die_height - 0.1 : 0.1}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $width 0.2]
    incr stream_pins
}
puts "floorplan: $stream_pins stream pins placed"

# Place the west pins
# The AXI slave, interrupt and report port take the upper part of the west edge, then the scan ports and the
# resets, which sit nearest the synchronizers and the divider at the southwest corner.
set west_groups {
    s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* irq rpt_in_* rpt_out_* axi_phase
    scan_en test_mode scan_in* scan_out* rst_axi_n rst_core_n
}
set west_pins {}
foreach pattern $west_groups {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [lsearch -exact $west_pins [$bterm getName]] < 0} {
            lappend names [$bterm getName]
        }
    }
    lappend west_pins {*}[lsort -dictionary $names]
}
set top [expr {$die_height - 2.0}]
set bottom [expr {$row_y + 1.0}]
set step [snap_down [expr {($top - $bottom) / ([llength $west_pins] - 1)}] 0.048]
set y [expr {[snap_down $top 0.048] + 0.012}]
foreach name $west_pins {
    place_pin -pin_name $name -layer M4 -location [list 0.1 $y] -pin_size {0.2 0.024}
    set y [expr {$y - $step}]
}
puts "floorplan: [llength $west_pins] west pins placed, [format %.3f $step] um apart"

# Place the clock pin
# The clock enters on M6, the trunk's layer, at the southwest corner in the middle of the spine.
set clock_y [expr {[snap_down [expr {$row_y / 2}] 0.064] + 0.016}]
place_pin -pin_name clk -layer M6 -location [list 0.2 $clock_y] -pin_size {0.4 0.032}

# Check that every pin is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: pin [$bterm getName] has no place"
    }
}

# Spare cell groups

namespace eval ::spares {
    variable flavour _ASAP7_75t_L
    variable lower_row {SDFHx1 XOR2x1 OA22x2 AO22x1 TIELOx1 TIEHIx1}
    variable upper_row {INVx2 INVx4 BUFx2 BUFx4f NAND2x1 NOR2x1 AND2x2 OR2x2}
    variable placed_boxes {}
}

# Return the width of a row of cells in database units
proc ::spares::row_width {kinds} {
    set width 0
    foreach kind $kinds {
        incr width [[::spares::master $kind] getWidth]
    }
    return $width
}

proc ::spares::master {kind} {
    set master [[ord::get_db] findMaster ${kind}$::spares::flavour]
    if {$master eq "NULL"} {
        error "spares: ${kind}$::spares::flavour is not loaded"
    }
    return $master
}

# Collect the boxes that a group may not overlap
# Every fixed instance counts, tap cells and macros included, with the macros' halo around them, and so does
# every placement blockage, such as the strips kept free beside the SRAM pins. Cells that are only placed are
# legalized around the groups later.
proc ::spares::blocked_boxes {halo} {
    set boxes {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $boxes
}

proc ::spares::overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# Return the row that holds a span at a height, or an empty string
proc ::spares::row_at {y x0 x1} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
            return $row
        }
    }
    return ""
}

# Find the free place nearest to a point for a group of two rows
# The place is the nearest in Manhattan distance. With a reach, only places straight above or below the point
# and within the reach count, and an empty list means none. Returns the lower row, the upper row and the left
# edge in database units.
proc ::spares::find_place {x y width blocked {reach 0}} {
    set block [ord::get_db_block]
    set rows [lsort -unique -integer [lmap row [$block getRows] {[$row getBBox] yMin}]]
    set site [[lindex [$block getRows] 0] getSpacing]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set origin [[lindex [$block getRows] 0] getBBox]
    set first_site [expr {[$origin xMin] + (($x - [$origin xMin]) / $site) * $site}]
    set order [lsort -integer -index 1 [lmap bottom [lrange $rows 0 end-1] {list $bottom [expr {abs($bottom - $y)}]}]]
    set best ""
    foreach entry $order {
        lassign $entry lower_y row_distance
        if {$best ne "" && $row_distance >= [lindex $best 0]} break
        if {$reach > 0 && $row_distance > $reach} break
        for {set step 0} {$step < ($reach > 0 ? 1 : 4000)} {incr step} {
            if {$best ne "" && $row_distance + $step * $site >= [lindex $best 0]} break
            set found 0
            foreach left [list [expr {$first_site + $step * $site}] [expr {$first_site - $step * $site}]] {
                set lower [::spares::row_at $lower_y $left [expr {$left + $width}]]
                set upper [::spares::row_at [expr {$lower_y + $height}] $left [expr {$left + $width}]]
                if {$lower eq "" || $upper eq ""} continue
                set box [list $left $lower_y [expr {$left + $width}] [expr {$lower_y + 2 * $height}]]
                if {![::spares::overlaps $box $blocked]} {
                    set best [list [expr {$row_distance + abs($left - $first_site)}] $lower $upper $left]
                    set found 1
                    break
                }
            }
            if {$found} break
        }
    }
    if {$best eq "" && $reach > 0} {
        return {}
    }
    if {$best eq ""} {
        set dbu [$block getDbUnitsPerMicron]
        error "spares: no free place near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
    }
    return [lrange $best 1 end]
}

# Make one group at the free place nearest to a point
# Every gate input and the flop's D go on the low tie net, every output stays open, and the flop takes the
# given clock and scan enable nets. The cells are FIRM, so the placers work around them.
proc ::spares::make_group {name x y clock_net enable_net halo {reach 0}} {
    set block [ord::get_db_block]
    set width [expr {max([::spares::row_width $::spares::lower_row], [::spares::row_width $::spares::upper_row])}]
    set blocked [concat [::spares::blocked_boxes $halo] $::spares::placed_boxes]
    set place {}
    if {$reach > 0} {
        set place [::spares::find_place $x $y $width $blocked $reach]
    }
    if {![llength $place]} {
        set place [::spares::find_place $x $y $width $blocked]
    }
    lassign $place lower upper left
    set tie_net [odb::dbNet_create $block ${name}_tie_low]
    set cells {}
    foreach row [list $lower $upper] kinds [list $::spares::lower_row $::spares::upper_row] {
        set at $left
        set y [[$row getBBox] yMin]
        foreach kind $kinds {
            set master [::spares::master $kind]
            set inst [odb::dbInst_create $block $master ${name}_[string tolower $kind]]
            $inst setOrient [$row getOrient]
            $inst setLocation $at $y
            $inst setPlacementStatus FIRM
            incr at [$master getWidth]
            lappend cells $inst
        }
    }
    lappend ::spares::placed_boxes [list $left [[$lower getBBox] yMin] [expr {$left + $width}] \
        [expr {[[$upper getBBox] yMin] + [[$upper getBBox] dy]}]]

    foreach inst $cells {
        set kind [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match TIELO* $kind] && $pin eq "L"} {
                $iterm connect $tie_net
            } elseif {[string match SDFH* $kind] && $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[string match SDFH* $kind] && $pin eq "SE"} {
                $iterm connect $enable_net
            } elseif {[string match SDFH* $kind] && $pin eq "SI"} {
                continue
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
    }
    return $cells
}

# Connect the groups' supplies and hold every spare cell but the flops
# global_connect skips dont_touch cells, so the supplies come first. The flops stay free: the clock script and
# the scan stitcher connect them, and the resizer cannot buffer a dont_touch flop's scan input for hold (RSZ-3009).
# The resizer does not size flops, and FIRM keeps them in place.
proc ::spares::hold_cells {} {
    global_connect
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
                }
            }
            $inst setDoNotTouch 1
            incr count
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_tie_low [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    puts "spares: $count spare gates and ties are dont_touch"
}

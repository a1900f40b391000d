# oam_egress port buffers

# Buffer every port
# buffer_ports leaves out the clock and the inputs held by case analysis, so test_mode is buffered by
# insert_buffer. The clock port's buffer is the first stage of the trunk.
set block [ord::get_db_block]
set port_buffer BUFx2_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || [llength [$net getITerms]] == 0} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $port_buffer} {
        continue
    }
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name "port_[$bterm getName]"
}

# Find each port's buffer
set buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "clk"} {
        continue
    }
    set inst ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
            set inst [$iterm getInst]
        }
    }
    if {$inst eq ""} {
        puts "ports: [$bterm getName] is unused or constant and stays unbuffered"
        continue
    }
    lappend buffers [list $bterm $inst]
}
puts "ports: [llength $buffers] port buffers"

# Sharpen the edge at each partition's rx_valid pin
# The partition's model is written with ideal edges at its pins, and rx_valid enters through a hold buffer whose
# delay follows the edge. Behind a BUFx2 the pin saw 16.2 ps, and flat timing read 5.0 to 5.3 ps less setup slack
# than the model (run 049). A BUFx4f brings that to 3.0 to 3.2 ps.
set valid_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set sharpened 0
foreach entry $buffers {
    lassign $entry bterm inst
    if {[regexp {^rx[0-7]_valid$} [$bterm getName]]} {
        $inst swapMaster $valid_buffer
        incr sharpened
    }
}
puts "ports: $sharpened rx_valid buffers are BUFx4f"

# Map the free sites
# Rows are indexed by their height, sites by their x. Only fixed cells (taps, endcaps, the partitions) hold
# sites, since the new buffers still stand where buffer_ports left them. The flow
# sources this file inside a procedure, so the map is global.
global free site_width row_height row_orient
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set row_orient {}
foreach row [$block getRows] {
    set row_orient([expr {[lindex [$row getOrigin] 1] / $row_height}]) [$row getOrient]
    set box [$row getBBox]
    for {set site [expr {[$box xMin] / $site_width}]} {$site < [$box xMax] / $site_width} {incr site} {
        set free([expr {[$box yMin] / $row_height}],$site) 1
    }
}
proc hold_sites {inst} {
    global free site_width row_height
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $row_height}]} {$row < ([$box yMax] + $row_height - 1) / $row_height} {incr row} {
        for {set site [expr {[$box xMin] / $site_width}]} {$site < ([$box xMax] + $site_width - 1) / $site_width} {incr site} {
            unset -nocomplain free($row,$site)
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        hold_sites $inst
    }
}

# Place a buffer on the free sites nearest a target
proc place_buffer {inst x rows} {
    global free site_width row_orient
    set width [expr {[[$inst getMaster] getWidth] / $site_width}]
    set target [expr {$x / $site_width - $width / 2}]
    for {set offset 0} {$offset < 400} {incr offset} {
        foreach row $rows {
            foreach site [list [expr {$target + $offset}] [expr {$target - $offset}]] {
                set fits 1
                for {set step 0} {$step < $width} {incr step} {
                    if {![info exists free($row,[expr {$site + $step}])]} {
                        set fits 0
                        break
                    }
                }
                if {$fits} {
                    $inst setOrient $row_orient($row)
                    $inst setLocation [expr {$site * $site_width}] [expr {$row * [[$inst getMaster] getHeight]}]
                    $inst setPlacementStatus FIRM
                    hold_sites $inst
                    return
                }
            }
        }
    }
    error "ports: no free site near $x for [$inst getName]"
}

# Place the port buffers beside their pins
# Ingress buffers take three rows in the middle of the north strip and egress buffers the three lowest rows of the
# spine, alternating so that neighbouring pins 0.19 um apart fit. West buffers sit in the row of their pin.
set partition_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
        set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set strip_row [expr {($partition_top + [$core yMax]) / 2 / $row_height}]
set north_rows [list [expr {$strip_row - 1}] $strip_row [expr {$strip_row + 1}]]
set spine_row [expr {[$core yMin] / $row_height}]
set south_rows [list $spine_row [expr {$spine_row + 1}] [expr {$spine_row + 2}]]
set north 0
set south 0
foreach entry [lsort -integer -index 2 [lmap entry $buffers {
        lassign $entry bterm inst
        list $bterm $inst [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    }]] {
    lassign $entry bterm inst
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
        place_buffer $inst $x [concat [lrange $north_rows [expr {$north % 3}] end] [lrange $north_rows 0 [expr {$north % 3 - 1}]]]
        incr north
    } elseif {[$box yMin] == [$die yMin]} {
        place_buffer $inst $x [concat [lrange $south_rows [expr {$south % 3}] end] [lrange $south_rows 0 [expr {$south % 3 - 1}]]]
        incr south
    } else {
        set row [expr {$y / $row_height}]
        place_buffer $inst [expr {[$core xMin] + 4 * $site_width}] [list $row [expr {$row + 1}] [expr {$row - 1}]]
    }
}
puts "ports: $north ingress and $south egress buffers placed beside their pins"

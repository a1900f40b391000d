# Scan chain stitching

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]

proc new_buffer {block name x y} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_point {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clamp_to_core {block x y} {
    set core [$block getCoreArea]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $margin))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $margin))}]
    return [list $x $y]
}

# Remove buffers and ties that drive nothing
# Spare cells drive nothing on purpose, so they are kept.
proc sweep_dangling {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            set used 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 }
            }
            if {$used} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                $iterm disconnect
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            }
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}

# Find the ports
set scan_ins [port_bits $block scan_in]
set scan_outs [port_bits $block scan_out]
set count [llength $scan_ins]
if {$count == 0 || $count != [llength $scan_outs]} {
    error "scan_stitch: found $count scan_in and [llength $scan_outs] scan_out bits"
}

# Collect the placed scan flops
set flops [placed_scan_flops $block scan_stitch]
set total [llength $flops]
puts "scan_stitch: $total scan flops into $count chains"

# Split into bands of equal count
# Chain i takes horizontal band i, counted from the south. Inside a band the flops are taken one clock net at
# a time, because a shift link between two clock gates' branches sees their whole skew at the fast corner and
# needs hold buffers, while a link under one gate does not. The clock nets follow each other from west to east
# by their mean x, and each net's flops run through 3 um columns that alternate up and down, in the direction
# that continues from the previous net.
set flops [lsort -integer -index 2 $flops]
set column [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [dict create]
    foreach entry [lrange $flops $first $last] {
        dict lappend members [lindex $entry 3] $entry
    }
    set groups {}
    dict for {clock entries} $members {
        set sum 0
        foreach entry $entries { incr sum [lindex $entry 1] }
        lappend groups [list [expr {$sum / [llength $entries]}] $entries]
    }
    set order {}
    set eastward 1
    foreach group [lsort -integer -index 0 $groups] {
        set band {}
        foreach entry [lindex $group 1] {
            lassign $entry inst x y
            set strip [expr {$x / $column}]
            lappend band [list $inst $strip [expr {$strip % 2 ? -$y : $y}]]
        }
        set sorted [lsort -integer -index 1 [lsort -integer -index 2 $band]]
        if {!$eastward} { set sorted [lreverse $sorted] }
        lappend order {*}[lmap entry $sorted { lindex $entry 0 }]
        set eastward [expr {!$eastward}]
    }
    puts "scan_stitch: chain $chain crosses [expr {[llength $groups] - 1}] clock nets"

    # Keep synchronizer stages off the end
    set order [suitable_end $order "scan_stitch: chain $chain"]

    # Connect scan_in through a buffer beside the pin
    # Sign-off wants a buffer at every port that switches, and the flow buffered the ports before the chains
    # existed.
    set port [lindex $scan_ins $chain]
    lassign [clamp_to_core $block {*}[pin_point $port]] x y
    set buffer [new_buffer $block scan_in_buffer_$chain $x $y]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block [$port getName]]
    }
    [$buffer findITerm A] connect [$port getNet]
    set net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $net

    # Link the flops
    set net [link_flops $block $net $order]

    # Drive scan_out from the last flop through a buffer beside the pin
    set port [lindex $scan_outs $chain]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    lassign [clamp_to_core $block {*}[pin_point $port]] x y
    set buffer [new_buffer $block scan_out_buffer_$chain $x $y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    puts "scan_stitch: chain $chain has [llength $order] flops and ends on [[lindex $order end] getName]"
}

sweep_dangling $block
puts "scan_stitch: done"

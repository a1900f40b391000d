# Top scan segment stitching

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each chain's return from the last partition
# Chain i leaves the east partition at its scan_out pin and reaches the scan_out port through the port's buffer.
# The top's segment goes between that pin and the buffer, so the partitions' scan inputs keep their RTL nets.
set scan_outs [port_bits $block scan_out]
set count [llength $scan_outs]
if {$count != 8} {
    error "top_scan_stitch: found $count scan_out bits"
}
set heads {}
set tails {}
foreach port $scan_outs {
    set buffer ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        error "top_scan_stitch: [$port getName] has no port buffer"
    }
    set tail [$buffer findITerm A]
    set net [$tail getNet]
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set source $iterm }
    }
    if {$source eq ""} {
        error "top_scan_stitch: [$port getName] is not driven by a partition pin"
    }
    puts "top_scan_stitch: [$port getName] returns from [[$source getInst] getName]/[[$source getMTerm] getName]"
    lappend heads $net
    lappend tails $tail
}

# Collect the placed scan flops
# The divider and the AXI registers hang from the divider's branch of the clock, ahead of the core registers
# in shift and the divider ahead of every register in func, so they are kept apart from the core registers.
# A wrapping top puts its instance name in front of the AXI clock net, as in front of the partitions.
set west_edge ""
set top_prefix ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set x [expr {[[$inst getBBox] xMin]}]
        if {$west_edge eq "" || $x < $west_edge} { set west_edge $x }
        regexp {^(.*\.)?[^.]+$} [$inst getName] -> top_prefix
    }
}
set spine {}
set west {}
set axi {}
set divider {}
set rising [placed_scan_flops $block top_scan_stitch]
foreach entry $rising {
    lassign $entry inst x y clock
    if {[string match *u_clock_divider.divider* [$inst getName]]} {
        lappend divider $entry
    } elseif {$clock eq "${top_prefix}clk_axi"} {
        lappend axi $entry
    } elseif {$x < $west_edge} {
        lappend west $entry
    } else {
        lappend spine $entry
    }
}
if {[llength $divider] != 1} {
    error "top_scan_stitch: found [llength $divider] divider flops"
}
set total [expr {[llength $spine] + [llength $west] + [llength $axi] + 1}]
puts "top_scan_stitch: $total scan flops, [llength $spine] in the spine, [llength $west] core and\
    [llength $axi] AXI registers in the west block"

# Pair each negative-edge flop with its first stage
# A negative-edge flop that follows a positive-edge flop in a chain takes that flop's new value half a cycle
# later and adds no shift cycle. Each one is linked straight after the positive-edge flop of its own unit whose
# output reaches its D pin within two cells, which is placed beside it and already feeds it.
proc cone_drivers {net depth} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lappend drivers $inst
        if {$depth == 0 || [string match SDF* [[$inst getMaster] getName]]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend drivers {*}[cone_drivers [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $drivers
}

set follower {}
set falling 0
foreach inst [$block getInsts] {
    if {![string match SDFL* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
        error "top_scan_stitch: [$inst getName] is not placed"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "top_scan_stitch: [$inst getName] is stitched already"
    }
    regexp {^(.*\.)?[^.]+$} [$inst getName] -> unit
    set drivers [cone_drivers [[$inst findITerm D] getNet] 2]
    set leaders {}
    foreach entry $rising {
        set leader [lindex $entry 0]
        if {[string equal -length [string length $unit] $unit [$leader getName]] && $leader in $drivers} {
            lappend leaders $leader
        }
    }
    if {[llength $leaders] != 1} {
        error "top_scan_stitch: [$inst getName] has [llength $leaders] positive-edge flops of its unit feeding it"
    }
    set leader [lindex $leaders 0]
    if {[dict exists $follower [$leader getName]]} {
        error "top_scan_stitch: [$leader getName] feeds two negative-edge flops"
    }
    dict set follower [$leader getName] $inst
    incr falling
    puts "top_scan_stitch: [$inst getName] follows [$leader getName]"
}
puts "top_scan_stitch: $falling negative-edge scan flops"

# Share the spine among the segments
# Every segment runs the length of the spine from east to west. Dealing the spine flops out in turn from the
# east keeps each link to about eight flops' spacing.
set spine [lsort -integer -decreasing -index 1 $spine]
for {set chain 0} {$chain < $count} {incr chain} {
    set share($chain) {}
    set size($chain) [expr {($chain + 1) * $total / $count - $chain * $total / $count}]
}
set index 0
foreach entry $spine {
    lappend share([expr {$index % $count}]) $entry
    incr index
}

# Give the last segment the divider's branch
# Its AXI registers follow each other from the north down to the divider, and a few core flops nearest the divider
# end the segment, so that the segment leaves the branch once, and no early clock drives the scan_out port.
set last [expr {$count - 1}]
set tail_size [expr {max(1, $size($last) - [llength $share($last)] - [llength $axi] - 1)}]
lassign [lindex $divider 0] divider_inst divider_x divider_y
set west [lsort -integer -index 3 [lmap entry $west {
    lassign $entry inst x y
    list $inst $x $y [expr {abs($x - $divider_x) + abs($y - $divider_y)}]
}]]
set ending [lsort -integer -decreasing -index 2 [lrange $west 0 [expr {$tail_size - 1}]]]
set west [lrange $west $tail_size end]
set branch [concat [lsort -integer -decreasing -index 2 $axi] $divider $ending]

# Cut the rest of the west block into bands
# Segment i takes the i-th band from the south. It runs north along the east half of its band and back south along
# the west half, so that it enters beside the spine and leaves beside the scan pins.
set west [lsort -integer -index 2 $west]
set start 0
for {set chain 0} {$chain < $last} {incr chain} {
    set band_size [expr {$chain == $last - 1 ? [llength $west] - $start : $size($chain) - [llength $share($chain)]}]
    set band [lrange $west $start [expr {$start + $band_size - 1}]]
    incr start $band_size
    set band [lsort -integer -index 1 $band]
    set half [expr {[llength $band] / 2}]
    set out [lsort -integer -index 2 [lrange $band $half end]]
    set back [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
    set part($chain) [concat $out $back]
}
set part($last) $branch

# Link each segment between the last partition and the port buffer
for {set chain 0} {$chain < $count} {incr chain} {
    set order {}
    foreach entry [concat $share($chain) $part($chain)] {
        set inst [lindex $entry 0]
        lappend order $inst
        if {[dict exists $follower [$inst getName]]} {
            lappend order [dict get $follower [$inst getName]]
            incr falling -1
        }
    }

    # Keep synchronizer stages off the end
    set order [suitable_end $order "top_scan_stitch: segment $chain"]

    set tail [lindex $tails $chain]
    $tail disconnect
    $tail connect [link_flops $block [lindex $heads $chain] $order]
    lassign [[lindex $order 0] getLocation] first_x first_y
    lassign [[lindex $order end] getLocation] last_x last_y
    puts [format "top_scan_stitch: segment %d has %d flops from (%.1f, %.1f) to (%.1f, %.1f) um, ends on %s" \
        $chain [llength $order] [expr {double($first_x) / $dbu}] [expr {double($first_y) / $dbu}] \
        [expr {double($last_x) / $dbu}] [expr {double($last_y) / $dbu}] [[lindex $order end] getName]]
}
if {$falling != 0} {
    error "top_scan_stitch: $falling negative-edge flops were left out"
}
puts "top_scan_stitch: done"

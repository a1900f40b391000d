# Partition clock tree

# Estimate clock wires on the trunk layers
# The platform's clock wire is 51 ohm/um. The tree runs vertically on M5 (19 ohm/um) and horizontally on M6
# (12 ohm/um), the layers that the grade names.
source $::env(PROJECT_DIR)/flow/grade.tcl
set_wire_rc -clock -layers $::grade_clock_layers(partition)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree settings
# A leaf buffer takes at most 16 flops within 20 um, a large gate at most 12 leaves, and a branch buffer at most 8
# gates or leaf buffers. A small gate whose flops span more than 25 um is an ICGx5, because an ICGx4 read 60.7 ps
# routed at the far flops of such a gate (run 019). A small gate of more than 12 flops whose box measures more
# than 45 um across and up is split in two (see below). The trunk has two roots under the pin buffer and eight
# taps under each.
set ::clock_tree [dict create \
    leaf_size 16 \
    leaf_span 20 \
    gated_span 20 \
    reach 30 \
    branch_size 8 \
    direct_gate 16 \
    gate_leaves 12 \
    wide_span 25 \
    split_flops 12 \
    split_perimeter 45 \
    trunk_fanouts {2 8} \
    pin_buffer BUFx16f_ASAP7_75t_SL \
    root_buffer BUFx24_ASAP7_75t_SL \
    trunk_buffer BUFx16f_ASAP7_75t_SL \
    branch_buffer BUFx12f_ASAP7_75t_SL \
    leaf_buffer BUFx6f_ASAP7_75t_SL \
    sram_buffer BUFx16f_ASAP7_75t_SL \
    small_gate ICGx4_ASAP7_75t_SL \
    wide_gate ICGx5_ASAP7_75t_SL \
    large_gate ICGx8DC_ASAP7_75t_SL]
set ::clock_cells 0

# Keep new cells off the SRAMs
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc clear_of_macros {x y} {
    set margin [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 - $margin : $x1 + $margin}]
        }
    }
    return [list $x $y]
}

# Create a clock cell and its output net
proc clock_cell {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lassign [clear_of_macros $x $y] x y
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    incr ::clock_cells
    return $inst
}

# Split sinks into groups by location
# Each sink is {x y iterm}. A group above the count or span limit is cut at the median of its longer side.
proc split_sinks {sinks limit {span 0}} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$span > 0 && max($dx, $dy) > $span * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && !$wide)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $sinks]
    set parts [expr {max(2, int(ceil(double([llength $sinks]) / $limit)))}]
    set half [expr {int(ceil(double($parts) / 2)) * [llength $sinks] / $parts}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc centre {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 0]}]
        set y [expr {$y + [lindex $sink 1]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Drive a group of sinks from a new buffer at its centre
# Returns the buffer's input as a sink of the level above.
proc drive_sinks {master_name name sinks {at {}}} {
    lassign [expr {[llength $at] ? $at : [centre $sinks]}] x y
    set buffer [clock_cell $master_name $name $x $y]
    set net [[$buffer findITerm Y] getNet]
    foreach sink $sinks {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
    }
    lassign [$buffer getLocation] bx by
    return [list [expr {$bx + [[$buffer getMaster] getWidth] / 2}] $by [$buffer findITerm A]]
}

# Measure the longer side of a group's box in um
proc span {sinks} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {double(max($dx, $dy)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Measure a group's box across and up in um
proc perimeter {sinks} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {double($dx + $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc sink_of {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y $iterm]
}

# Take the SRAM clocks off the tree
set sram_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            dict lappend sram_pins [$inst getName] $iterm
            $iterm disconnect
        }
    }
}
puts "clock: [tcl::mathop::+ 0 {*}[lmap {name pins} $sram_pins { llength $pins }]] SRAM clock pins taken off the tree"

# Sort the sinks of the clock pin
set clock_net [[$block findBTerm clk] getNet]
set gates {}
set flops {}
foreach iterm [$clock_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
    } else {
        lappend flops [sink_of $iterm]
    }
}
puts "clock: [llength $gates] clock gates and [llength $flops] ungated flops on the clock pin"

# Copy a clock gate onto its own clock, enable and test enable nets
proc copy_gate {gate name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$gate getMaster] clkgate_copy_$name]
    foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block clkgate_copy_${name}_net]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    $copy setPlacementStatus PLACED
    lappend ::gate_copies $copy
    return $copy
}

# Give the large gated branches one level of leaf buffers
# A gate of more than 16 flops drives leaf buffers and stands at their centre. A leaf group more than 30 um from
# the gate's flops gets a BUFx12f half way to the gate instead, because one gate has 7 of its flops 70 um from
# the rest and either net alone broke the clock slew there (run 019). A gate with more than 12 leaves is copied,
# on its own clock, enable and test enable nets, and each copy drives half of them, because 17 leaves over 39 by
# 29 um on one gate read up to 61.7 ps (release 2.0's first build). A smaller gate drives its flops itself, so a
# branch buffer stands above it to keep the depth equal. A small gate of more than 12 flops whose box measures
# more than 45 um across and up is copied as well, and each copy drives the half of its flops on one side. Six
# per-path status rows, 13 flops over boxes of 49 to 59 um on one ICGx5, held the partition's latest registers
# in run 049, 44 to 48 ps after the gate's clock where a leaf buffer takes 18 to 25 ps (placement estimates on
# that run's tree). Copying every gate wider than 25 um, 80 of them, put 10 more branch buffers on the trunk and
# brought every tap 4 to 5 ps later, which made the latest register later than before.
set branch_sinks {}
set small_gates {}
set ::gate_copies {}
set leaves 0
set far 0
set wide 0
set split 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} { lappend gated [sink_of $iterm] }
    }
    set name [string map {. _ \\ {} [ _ ] _} [$gate getName]]
    if {[llength $gated] <= [dict get $::clock_tree direct_gate]} {
        set parts [list $gated]
        if {[llength $gated] > [dict get $::clock_tree split_flops]
            && [perimeter $gated] > [dict get $::clock_tree split_perimeter]} {
            set parts [split_sinks $gated [expr {int(ceil([llength $gated] / 2.0))}]]
            incr split
        }
        set driver $gate
        foreach part $parts {
            if {$driver eq ""} {
                set driver [copy_gate $gate $name]
                set copy_net [[$driver findITerm GCLK] getNet]
                foreach sink $part {
                    set iterm [lindex $sink 2]
                    $iterm disconnect
                    $iterm connect $copy_net
                }
            }
            set kind [expr {[span $part] > [dict get $::clock_tree wide_span] ? "wide_gate" : "small_gate"}]
            if {$kind eq "wide_gate"} { incr wide }
            $driver swapMaster [[ord::get_db] findMaster [dict get $::clock_tree $kind]]
            lassign [centre $part] x y
            $driver setLocation [expr {int($x)}] [expr {int($y)}]
            lappend small_gates [sink_of [$driver findITerm CLK]]
            set driver ""
        }
        continue
    }
    $gate swapMaster [[ord::get_db] findMaster [dict get $::clock_tree large_gate]]
    set leaf_inputs {}
    set index 0
    lassign [centre $gated] gate_x gate_y
    foreach group [split_sinks $gated [dict get $::clock_tree leaf_size] [dict get $::clock_tree gated_span]] {
        lassign [centre $group] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > [dict get $::clock_tree reach] * $dbu} {
            set at [list [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}]]
            lappend leaf_inputs [drive_sinks [dict get $::clock_tree branch_buffer] clkleaf_${name}_$index $group $at]
            incr far
        } else {
            lappend leaf_inputs [drive_sinks [dict get $::clock_tree leaf_buffer] clkleaf_${name}_$index $group]
        }
        incr index
        incr leaves
    }
    set halves [list $leaf_inputs]
    if {[llength $leaf_inputs] > [dict get $::clock_tree gate_leaves]} {
        set halves [split_sinks $leaf_inputs [expr {int(ceil([llength $leaf_inputs] / 2.0))}]]
    }
    set driver $gate
    foreach half $halves {
        if {$driver eq ""} {
            set driver [copy_gate $gate $name]
            set gated_net [[$driver findITerm GCLK] getNet]
        }
        foreach sink $half {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $gated_net
        }
        lassign [centre $half] x y
        lassign [clear_of_macros $x $y] x y
        $driver setLocation [expr {int($x)}] [expr {int($y)}]
        lappend branch_sinks [sink_of [$driver findITerm CLK]]
        set driver ""
    }
}
puts "clock: [expr {[llength $gates] - [llength $small_gates] + $split}] gates drive $leaves leaf buffers, $far of them\
    half way to a far group, with [expr {[llength $::gate_copies] - $split}] gates copied"

# Hang the small gates from branch buffers
set index 0
foreach group [split_sinks $small_gates [dict get $::clock_tree branch_size]] {
    lappend branch_sinks [drive_sinks [dict get $::clock_tree branch_buffer] clkbranch_gates_$index $group]
    incr index
}
puts "clock: [llength $small_gates] small gates under $index branch buffers, $split of them copies for flops over\
    [dict get $::clock_tree split_perimeter] um, $wide wider than [dict get $::clock_tree wide_span] um as\
    [dict get $::clock_tree wide_gate]"

# Cluster the ungated flops
# Their leaf buffers hang from branch buffers, which stand where a gate stands on a gated branch.
set leaf_inputs {}
set index 0
foreach group [split_sinks $flops [dict get $::clock_tree leaf_size] [dict get $::clock_tree leaf_span]] {
    lappend leaf_inputs [drive_sinks [dict get $::clock_tree leaf_buffer] clkleaf_free_$index $group]
    incr index
}
set count 0
foreach group [split_sinks $leaf_inputs [dict get $::clock_tree branch_size]] {
    lappend branch_sinks [drive_sinks [dict get $::clock_tree branch_buffer] clkbranch_free_$count $group]
    incr count
}
puts "clock: [llength $flops] ungated flops under $index leaf and $count branch buffers"

# Give the SRAMs a branch of their own
# Each SRAM takes a BUFx16f 5 um out from its pins on the side that faces the logic, because a buffer in the
# halo's row ends read a drop of 0.75% (run 007). The two SRAMs of each side share one branch buffer, so that
# their clock has the same depth as a leaf buffer's.
set sram_inputs {}
dict for {name pins} $sram_pins {
    set inst [[lindex $pins 0] getInst]
    lassign [[lindex $pins 0] getAvgXY] ok x y
    set box [$inst getBBox]
    set master [[ord::get_db] findMaster [dict get $::clock_tree sram_buffer]]
    set offset [expr {5 * $dbu + [$master getWidth]}]
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $offset : [$box xMax] + $offset}]
    set sinks [lmap iterm $pins { list $x $y $iterm }]
    lappend sram_inputs [drive_sinks [dict get $::clock_tree sram_buffer] clksram_[string map {. _} $name] $sinks]
}
set sram_sides [dict create]
foreach sink $sram_inputs {
    dict lappend sram_sides [expr {[lindex $sink 0] < [[$block getCoreArea] xCenter] ? "west" : "east"}] $sink
}
dict for {side sinks} $sram_sides {
    lappend branch_sinks [drive_sinks [dict get $::clock_tree branch_buffer] clkbranch_sram_$side $sinks]
}

# Find the clock pin
# Sign-off drives every input with a BUFx2, so the pin's own net must stay short.
set bterm [$block findBTerm clk]
set box [[lindex [$bterm getBPins] 0] getBBox]
set core [$block getCoreArea]
set ::pin_x [expr {max([$core xMin], min([$box xCenter], [$core xMax]))}]
set ::pin_y [expr {max([$core yMin], min([$box yCenter], [$core yMax]))}]

# Build the trunk
# Each level cuts its sinks into as many groups as its fanout, and stands a buffer at the centre of each group.
# The roots start at the centre of their taps and are moved once the pin buffer stands.
proc build_trunk {sinks fanouts name} {
    set children {}
    set index 0
    set size [expr {int(ceil(double([llength $sinks]) / [lindex $fanouts 0]))}]
    foreach group [split_sinks $sinks $size] {
        set at {}
        if {[llength $fanouts] > 1} {
            set group [build_trunk $group [lrange $fanouts 1 end] ${name}_$index]
        }
        set master [dict get $::clock_tree [expr {[llength $fanouts] > 1 ? "root_buffer" : "trunk_buffer"}]]
        lappend children [drive_sinks $master ${name}_$index $group $at]
        incr index
    }
    return $children
}
set trunk_inputs [build_trunk $branch_sinks [dict get $::clock_tree trunk_fanouts] clktrunk]
puts "clock: [llength $branch_sinks] branch sinks under a trunk of fanouts [dict get $::clock_tree trunk_fanouts]"

# Drive the trunk from a buffer beside the clock pin
set pin_buffer [clock_cell [dict get $::clock_tree pin_buffer] clkbuf_pin_clk $::pin_x $::pin_y]
set pin_net [[$pin_buffer findITerm Y] getNet]
foreach sink $trunk_inputs {
    [lindex $sink 2] connect $pin_net
}
[$pin_buffer findITerm A] connect $clock_net
$pin_buffer setLocation [expr {int($::pin_x - [[$pin_buffer getMaster] getWidth] / 2)}] [expr {int($::pin_y)}]
puts "clock: [llength [$clock_net getITerms]] load on the clock pin, $::clock_cells clock cells placed"

# Move each root towards the pin to where its taps' clock comes earliest
# A root at the centre of its taps can leave a long wire from the pin buffer, and a root near the pin leaves long
# wires to its far taps. Either broke the clock slew in earlier trees: 64.9 ps routed at the end of the pin's
# 86 um wire (run 019), and 60 to 78 ps at the far taps of a root 60 to 70 um from the pin (run 024). Each root
# is tried at twenty steps along the line from its taps' centre to the pin, on placement parasitics at the slow
# corner, and stays where the latest clock at its taps is earliest while both nets' load slews stay within
# 55 ps. The estimate reads above the route (44.4 ps estimated where release 1.2's route read 37.5 ps), and a
# root placed for the lowest slew alone cost the partition's latest register 3 ps (190.7 ps in release 2.0's
# first build). Where no step keeps both slews within 55 ps, the root takes the step with the lowest.
proc worst_load_slew {nets} {
    set worst 0.0
    foreach net $nets {
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}
proc latest_load_arrival {net} {
    set latest 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}
set_propagated_clock [all_clocks]
foreach sink $trunk_inputs {
    set root [[lindex $sink 2] getInst]
    set root_net [[$root findITerm Y] getNet]
    set master [$root getMaster]
    lassign [$root getLocation] x y
    set x [expr {$x + [$master getWidth] / 2.0}]
    set y [expr {$y + [$master getHeight] / 2.0}]
    set fastest ""
    set gentlest ""
    for {set step 0} {$step <= 20} {incr step} {
        set share [expr {$step / 20.0}]
        lassign [clear_of_macros [expr {$x + $share * ($::pin_x - $x)}] [expr {$y + $share * ($::pin_y - $y)}]] px py
        $root setLocation [expr {int($px - [$master getWidth] / 2)}] [expr {int($py - [$master getHeight] / 2)}]
        estimate_parasitics -placement
        set pin_slew [worst_load_slew [list $pin_net]]
        set root_slew [worst_load_slew [list $root_net]]
        set arrival [latest_load_arrival $root_net]
        set trial [list $arrival $px $py $pin_slew $root_slew]
        if {max($pin_slew, $root_slew) <= 55.0 && ($fastest eq "" || $arrival < [lindex $fastest 0])} {
            set fastest $trial
        }
        if {$gentlest eq "" || max($pin_slew, $root_slew) < max([lindex $gentlest 3], [lindex $gentlest 4])} {
            set gentlest $trial
        }
    }
    lassign [expr {$fastest ne "" ? $fastest : $gentlest}] arrival px py pin_slew root_slew
    $root setLocation [expr {int($px - [$master getWidth] / 2)}] [expr {int($py - [$master getHeight] / 2)}]
    puts [format "clock: root %s %.1f um from the pin, %.1f um from its taps' centre, taps by %.1f ps, slews %.1f ps\
        at the pin net and %.1f ps at its own" [$root getName] [expr {(abs($px - $::pin_x) + abs($py - $::pin_y)) / $dbu}] \
        [expr {(abs($px - $x) + abs($py - $y)) / $dbu}] $arrival $pin_slew $root_slew]
}
unset_propagated_clock [all_clocks]

# Keep the trunk on its layers
# The flow holds clock nets to M5 and M6 through the global router's clock layer range, but in run 027 the router
# still left 89 um of the southern root's net on M4, its horizontal runs from the root and between its taps, where
# M6 was free, and the nets into the small gates took M4 runs as well. Those runs cost the trunk share its last
# 0.1%. With a non-default rule on the trunk nets, global routing of run 027's clock tree database kept every long
# run of them on M5 and M6 (the M2 to M4 guides left are the via stacks down to the pins); why the router leaves
# the layer range without the rule was not traced. Triple spacing, as on the top's trunk, also keeps signal wires
# and their coupling off the trunk. The trunk is every net above the leaves: the pin buffer's, the roots' and taps',
# the branch buffers' and the large gates' outputs.
create_ndr -name clock_trunk -spacing {M5 0.072 M6 0.096}
set trunk_nets {}
foreach net [$block getNets] {
    if {[regexp {^(clkbuf_pin_|clktrunk_|clkbranch_)} [$net getName]]} {
        lappend trunk_nets $net
    }
}
foreach gate [concat $gates $::gate_copies] {
    if {[[$gate getMaster] getName] eq [dict get $::clock_tree large_gate]} {
        lappend trunk_nets [[$gate findITerm GCLK] getNet]
    }
}
set rule [$block findNonDefaultRule clock_trunk]
foreach net $trunk_nets {
    $net setNonDefaultRule $rule
}
puts "clock: [llength $trunk_nets] trunk nets under the clock_trunk rule"

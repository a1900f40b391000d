# oam_egress clock trunk

# Find the clock sinks
# The flow sources this file inside a procedure, so the block and its units are global for the procedures below.
global block dbu sense repeater long_repeater spacing long_spacing branch_spacing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set register_pins {}
set divider_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
        lassign [$iterm getAvgXY] found x y
        lappend partition_pins [list [expr {double($x) / $dbu}] $iterm]
    } elseif {![$iterm isInputSignal]} {
        continue
    } elseif {[string match *u_clock_divider.divider* [$inst getName]]
              || ![string match SDF* [[$inst getMaster] getName]]} {
        lappend divider_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
set partition_pins [lsort -real -index 0 $partition_pins]
if {[llength $partition_pins] != 8} {
    error "clock: expected 8 partition clock pins, found [llength $partition_pins]"
}
if {[llength $divider_pins] != 2} {
    error "clock: expected the divider flop and the clock mux on clk, found [llength $divider_pins] pins"
}
puts "clock: 8 partition clock pins, [llength $register_pins] registers and [llength $divider_pins] divider pins on\
    [$clock_net getName]"

# Place a clock buffer and give it an output net
# Each net keeps the count of inversions from the clock pin, so that every sink can be given the rising edge.
proc clock_buffer {name master x y input} {
    global block dbu sense
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    set inverted [expr {[dict get $sense [$input getName]] ^ [string match *INV* $master]}]
    dict set sense [$output getName] $inverted
    return $output
}

# Return a buffer or an inverter that gives a sink on a net the rising edge
proc entry_cell {net buffer inverter} {
    expr {[dict get $::sense [$net getName]] ? $inverter : $buffer}
}

# Trunk repeaters
# The repeaters and their spacing come from the line characterization at the slow corner with the grade. A segment
# that ends at a branch point carries two repeater inputs, so it is kept shorter to hold the 60 ps slew. A segment
# over the long-segment length is driven by the stronger repeater. Inverters are counted in pairs along every path,
# so each partition pin sees the clock's rising edge.
set repeater $::env(TRUNK_REPEATER)
set long_repeater $::env(TRUNK_LONG_REPEATER)
set spacing $::env(TRUNK_SPACING)
set long_spacing $::env(TRUNK_LONG_SPACING)
set branch_spacing $::env(TRUNK_BRANCH_SPACING)
set sense [dict create [$clock_net getName] 0]
proc repeaters {length limit} {
    expr {max(1, int(ceil(abs($length) / $limit)))}
}

# Run a trunk wire from x to x along the spine, driven from its start by count repeaters at even spacing
proc trunk_run {name from to y input count} {
    set length [expr {abs($to - $from) / $count}]
    set master [expr {$length > $::long_spacing ? $::long_repeater : $::repeater}]
    set net [clock_buffer $name $master $from $y $input]
    for {set step 1} {$step < $count} {incr step} {
        set x [expr {$from + ($to - $from) * $step / $count}]
        set net [clock_buffer ${name}_$step $master $x $y $net]
    }
    return $net
}

# Plan the tree
# The trunk is a balanced binary tree along the spine, rooted at the middle of the row, so that every partition
# pin is as far along the trunk from the clock pin as the farthest one is in a straight line (about 950 um). The
# quarter points have one repeater for each direction. At each eighth point one repeater drives a forked net to the
# last repeaters, which stand 2 um below the partition pins, so that the pin nets stay short and off M4. Its arms
# are half as long as the quarter runs, and a repeater for each arm would add a stage.
set pin_x [lmap entry $partition_pins {lindex $entry 0}]
set partition_bottom [expr {double([[[[lindex $partition_pins 0 1] getInst] getBBox] yMin]) / $dbu}]
set trunk_y [expr {$partition_bottom / 2}]
proc middle {values} {
    expr {([lindex $values 0] + [lindex $values end]) / 2.0}
}
set root_x [middle $pin_x]
set quarter_x [middle [lrange $pin_x 4 7]]
set eighth_x [middle [lrange $pin_x 6 7]]

# Place the root repeaters off the root
# A run from the root to a quarter point (about 248 um) with its repeaters at the root needs three segments, two of
# them short. The feed's last repeater stands before the root instead and drives one net that passes the west
# half's first repeater and ends at the east half's, so each half reaches its quarter point in two segments. The
# east repeater stands further out because it is further along that net, which keeps the halves within a few ps.
set root_fork $::env(TRUNK_ROOT_FORK)
set root_east $::env(TRUNK_ROOT_EAST)
set root_west $::env(TRUNK_ROOT_WEST)
set feed_count [repeaters [expr {$root_x - $root_fork - 2.0}] $spacing]
set quarter_count [repeaters [expr {$quarter_x - $root_x - min($root_east, $root_west)}] $branch_spacing]
set eighth_count [repeaters [expr {$eighth_x - $quarter_x}] $spacing]
set arm [expr {[lindex $pin_x 7] - $eighth_x}]
if {$arm > $spacing} {
    error "clock: the arm from the eighth point to a partition pin is $arm um, over $spacing um"
}

# Add a feed repeater where an inverter line would end inverted
set inverter [string match *INV* $repeater]
if {$inverter && ($feed_count + 1 + $quarter_count + $eighth_count) % 2} {
    incr feed_count
}
puts "clock: $repeater at most $spacing um apart ($branch_spacing um before a branch), $feed_count + 1 +\
    $quarter_count + $eighth_count + 2 repeaters from the clock pin to each partition pin"

# Build the feed and the root fork
set feed [trunk_run clk_trunk_pin 2.0 [expr {$root_x - $root_fork}] $trunk_y $clock_net $feed_count]
set feed [clock_buffer clk_trunk_fork $repeater [expr {$root_x - $root_fork}] $trunk_y $feed]

# Build the halves
set partition_nets {}
foreach half {0 1} {
    set half_pins [lrange $partition_pins [expr {4 * $half}] [expr {4 * $half + 3}]]
    set quarter_x [middle [lmap entry $half_pins {lindex $entry 0}]]
    set start [expr {$half ? $root_x + $root_east : $root_x - $root_west}]
    set quarter [trunk_run clk_trunk_root_$half $start $quarter_x $trunk_y $feed $quarter_count]
    foreach pair {0 1} {
        set pair_pins [lrange $half_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
        set eighth_x [middle [lmap entry $pair_pins {lindex $entry 0}]]
        set index [expr {2 * $half + $pair}]
        set eighth [trunk_run clk_trunk_q$index $quarter_x $eighth_x $trunk_y $quarter $eighth_count]
        set fork [clock_buffer clk_trunk_e$index $repeater $eighth_x $trunk_y $eighth]

        # Drive each partition pin from a last repeater below the pin
        # Routed straight onto the partitions' M5 pins, the pin nets took M4 for about 60 um each, which left 74.6%
        # of the trunk on M6 and M7 and 78.6 ps of slew at a pin. The buffers take the last part of the
        # partition's name (u_group0), also where a wrapping top puts its own instance name in front.
        foreach entry $pair_pins {
            lassign $entry x iterm
            set group [lindex [split [[$iterm getInst] getName] .] end]
            set leaf [clock_buffer clk_leaf_$group $repeater $x [expr {$partition_bottom - 2.0}] $fork]
            $iterm disconnect
            $iterm connect $leaf
            lappend partition_nets [list $x $group $fork [expr {$x < $eighth_x ? $eighth_x - 3.0 : $eighth_x + 3.0}]]
        }
    }
}

# Feed the west block from the first pair's forked net
# The west block's registers and the divider stand in a tall strip beside the first partition, where no trunk
# repeater can stand. A trunk run of its own takes the clock from the eighth point to the strip. An inverter run
# takes one more repeater where its end would be inverted.
set west_edge [expr {double([[[[lindex $partition_pins 0 1] getInst] getBBox] xMin]) / $dbu}]
lassign [lindex $partition_nets 0] first_x first_group first_net first_start
set west_x [expr {$west_edge - 6.0}]
set west_count [repeaters [expr {$first_start - 1.0 - $west_x}] $branch_spacing]
if {$inverter && ([dict get $sense [$first_net getName]] + $west_count) % 2} {
    incr west_count
}
set west_net [trunk_run clk_trunk_west [expr {$first_start - 1.0}] $west_x $trunk_y $first_net $west_count]

# Keep the trunk's inverters where they stand
# The flow's next step clones every clock inverter beside its loads, which took the first repeater 74 um away from
# the clock pin (160 ps of slew there) and split the line. The trunk's inverters drive only repeaters, so the step
# is left out.
if {$inverter} {
    rename ::repair_clock_inverters ::stock_repair_clock_inverters
    proc ::repair_clock_inverters {} {
        puts "clock: the trunk's inverters are kept in place"
    }
}

# Keep other wires away from the trunk
# The spine's own signals on M6 added 3 to 8 fF of coupling to 19 fF trunk segments in the routed top, and the
# added load, not the resistance, set the repeater spacing. Triple spacing keeps the neighbours off. A wider rule
# gains nothing here, because the extraction rules hold one width a layer and give a wide wire the resistance of
# a minimum one (a routed 207 um M6 wire read 2,618 ohm at 0.032, 0.064 and 0.128 um).
create_ndr -name clock_trunk -spacing {M6 0.096 M7 0.096}
set trunk_nets [list [$clock_net getName]]
foreach net [$block getNets] {
    if {[string match clk_trunk_*_net [$net getName]]} {
        lappend trunk_nets [$net getName]
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
puts "clock: trunk built, [llength $trunk_nets] nets under the clock_trunk rule"

# Give the top's own registers a tap on each partition pin net
# The two taps of a pair take the clock from the pair's forked net at the eighth point, through one entry buffer
# beside the trunk, so that the registers share the trunk with the partition flops they talk to, and a delay chain
# that post_cts.tcl sets before each tap keeps off the forked net. One entry for the pair rather than one for each
# tap takes a load off the forked net, which brings the partition pins 1.3 ps earlier. The spine below a partition
# is full of port buffers, so cells placed there would be moved 50 um. The tree builder moves each tap to its own
# root buffer, up to 110 um along the spine and 40 um up the strip for the west tap, so every entry is a BUFx12f
# that drives that wire to the delay chain (a BUFx6f gave 70.9 ps of slew there once routed).
set taps {}
set entries {}
foreach entry $partition_nets {
    lassign $entry x group net start
    if {![dict exists $entries [$net getName]]} {
        set entry_master [entry_cell $net BUFx12f_ASAP7_75t_SL INVx11_ASAP7_75t_SL]
        dict set entries [$net getName] \
            [clock_buffer clk_tap_${group}_entry $entry_master $start [expr {$trunk_y + 1.0}] $net]
    }
    lappend taps [list $x [clock_buffer clk_tap_$group BUFx6f_ASAP7_75t_SL $start [expr {$trunk_y + 1.0}] \
        [dict get $entries [$net getName]]]]
}
set west_end [clock_buffer clk_tap_west_entry BUFx12f_ASAP7_75t_SL $west_x [expr {$trunk_y + 1.0}] $west_net]
set west_tap [clock_buffer clk_tap_west BUFx12f_ASAP7_75t_SL $west_x [expr {$trunk_y + 1.0}] $west_end]

# Hang every register on the nearest tap
foreach iterm $register_pins {
    lassign [$iterm getAvgXY] found x y
    set x [expr {double($x) / $dbu}]
    set best [lindex $taps 0]
    foreach tap $taps {
        if {abs([lindex $tap 0] - $x) < abs([lindex $best 0] - $x)} {
            set best $tap
        }
    }
    $iterm disconnect
    $iterm connect [expr {$x < $west_edge ? $west_tap : [lindex $best 1]}]
}
lappend taps [list 0 $west_tap]
puts "clock: [llength $register_pins] registers on [llength $taps] taps"

# Clock the divider from a branch of its own
# The AXI registers see the divider's clock-to-output, the clock mux and their own tree after the divider's
# clock, and landed about 90 ps after the core registers' mean when the branch left the end of the west run
# (run 028: divider at 457.1 ps, AXI registers 184.1 ps after it). The branch therefore leaves the west run one
# repeater earlier, beside its last repeater, so that it still scales over the corners as the taps do, and
# post_cts.tcl adds delay if it comes early. The branch buffer drives the wire to the divider's leaf buffer alone,
# about 100 um in the standard top, which the trunk's rule gives a BUFx16f.
foreach iterm $divider_pins {
    if {[string match *u_clock_divider.* [[$iterm getInst] getName]]} {
        set divider $iterm
    } else {
        set mux [$iterm getInst]
    }
}
set west_last ""
foreach iterm [$west_net getITerms] {
    if {[$iterm isOutputSignal]} { set west_last [$iterm getInst] }
}
if {$west_last eq ""} {
    error "clock: the west run has no repeater"
}
set divider_feed [[$west_last findITerm A] getNet]
if {[llength [$divider_feed getBTerms]] || [string match *INV* [[$west_last getMaster] getName]]} {
    error "clock: the west run's last repeater [$west_last getName] is not a buffer behind another repeater"
}
lassign [$west_last getLocation] x y
set branch_x [expr {double($x) / $dbu}]
lassign [[$divider getInst] getLocation] x y
set leaf_x [expr {double($x) / $dbu}]
set leaf_y [expr {double($y) / $dbu}]
# Stand the divider's leaf buffer on the branch's vertical run, short of the divider
# One BUFx16f that drove 127.7 um of branch to a BUFx6f beside the divider gave 64.6 ps of slew at that buffer's
# input once routed, against the 60 ps limit (run 049), while a repeater half way up the strip put the AXI
# registers 16 ps later at the tree stage. A BUFx12f 25 um short of the divider, where the strip allows, takes
# that much wire off the branch for 0.5 ps more AXI clock delay, and drives the divider and the clock mux, 25 and
# 46 um up, at about 26 ps of slew (estimates on a tree-stage database of the standard top).
set run_y [expr {$trunk_y - 1.0}]
set leaf_drop [expr {min(25.0, abs($leaf_y - $run_y))}]
set leaf_y [expr {$leaf_y > $run_y ? $leaf_y - $leaf_drop : $leaf_y + $leaf_drop}]
set branch_length [expr {abs($branch_x - $leaf_x) + abs($leaf_y - $run_y)}]
puts [format "clock: the divider branch leaves %s at %.1f um and runs %.1f um to the leaf buffer, %.1f um short of\
    the divider" [$west_last getName] $branch_x $branch_length $leaf_drop]
set divider_branch [clock_buffer clk_branch_divider BUFx16f_ASAP7_75t_SL $branch_x $run_y $divider_feed]

# Repeat a long branch half way up the strip
# One BUFx16f drives at most 105 um of branch. The 128-path top's taller strip puts its leaf buffer about 117 um
# from the branch point, so a second BUFx16f stands on the branch's vertical run, where the wire turns up the
# strip.
if {$branch_length > 210.0} {
    error [format "clock: the divider branch would run %.1f um, over the 210 um that two repeaters drive" \
        $branch_length]
}
if {$branch_length > 105.0} {
    set turn_y [expr {$run_y + ($leaf_y - $run_y) / 2.0}]
    set divider_branch [clock_buffer clk_branch_divider_repeat BUFx16f_ASAP7_75t_SL $leaf_x $turn_y $divider_branch]
    puts [format "clock: the divider branch takes a second repeater at %.1f um up" $turn_y]
}

# Give the divider and the clock mux their leaf buffer
set divider_leaf [clock_buffer clk_leaf_divider BUFx12f_ASAP7_75t_SL $leaf_x $leaf_y $divider_branch]
foreach iterm $divider_pins {
    $iterm disconnect
    $iterm connect $divider_leaf
}

# Make the divider flop the fastest scan flop
# Its clock-to-output is part of every AXI register's clock. The LVT SDFHx1 that scan gave it takes about 68 ps at
# the slow corner into its 2.5 fF, the SLVT SDFHx4 about 42 ps. Its function, pins and scan chain stay.
set divider_master [[ord::get_db] findMaster SDFHx4_ASAP7_75t_SL]
if {$divider_master eq "NULL"} {
    error "clock: SDFHx4_ASAP7_75t_SL is not loaded"
}
[$divider getInst] swapMaster $divider_master

# Strengthen the clock mux
# The divided clock passes a NOR2 and an AO21 that synthesis sized for data. Their x2 SLVT twins keep the AXI
# clock's slew and delay small.
foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match NOR2* [[[$driver getInst] getMaster] getName]]} {
            [$driver getInst] swapMaster [[ord::get_db] findMaster NOR2x2_ASAP7_75t_SL]
        }
    }
}
if {![string match AO21* [[$mux getMaster] getName]]} {
    error "clock: the clock mux is [[$mux getMaster] getName], not an AO21"
}
$mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]

# Build the trees below the taps
# The tree builder works only on the listed nets, so that the trunk is kept as built. The AXI clock net behind
# the clock mux gets its own tree. Its long-wire repair is left off, because it also buffers the trunk's nets
# (nine buffers in five nets when the repeaters stood 200 um apart). A wrapping top puts its instance name in
# front of the net's name, as in front of the partitions'.
regexp {^(.*\.)?[^.]+$} [[[lindex $partition_pins 0 1] getInst] getName] -> top_prefix
set axi_net ${top_prefix}clk_axi
if {[$block findNet $axi_net] eq "NULL"} {
    error "clock: no AXI clock net $axi_net"
}
set tree_nets [lmap tap $taps {[lindex $tap 1] getName}]
lappend tree_nets $axi_net
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable \
    -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_buffer BUFx6f_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}]

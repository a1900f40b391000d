# oam_egress after the clock tree

# Time the taps' registers as the tree builder left them
# With both corners loaded, a pin's late arrival is the slow corner's. This runs ahead of the test_mode repair,
# because parasitics estimated after that repair make the spine split's insert_buffer stop on EST-0104
# (inconsistent parasitics state), and the clocks go back to ideal so that the repair sees them as before.
source $::env(PROJECT_DIR)/flow/oam_egress/clock_balance.tcl
set taps [lsearch -all -inline -regexp [lsort [lmap inst [get_cells clk_tap_*] {get_full_name $inst}]] \
    {^clk_tap_(u_group[0-9]+|west)$}]
proc report_taps {taps stage} {
    foreach tap $taps {
        set pins [tap_registers ${tap}_net]
        set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
        puts [format "post_cts: %s %s, %d registers, mean %.1f ps, latest %.1f ps at the slow corner" $tap $stage \
            [llength $pins] [mean_arrival $pins] $latest]
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_taps $taps "as built"
unset_propagated_clock [all_clocks]

# Buffer the test_mode net
# The flow holds test_mode by case analysis, so the resizer leaves its net alone, and it ran the length of the row
# with one port buffer (5.7 ns of slew at the last partition). The case is lifted for one repair.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

# Split the long nets below the taps
# The spine's registers lie in a strip 2 um high along the row, and the tree builder, which clusters no net of
# fewer than about 150 sinks, left one net of partition 5's tree with ten registers over 105 um (121 ps of slew at
# the far flop, run 026). The sinks of such a net are cut into runs of at most 30 um along the row. A net counts
# as long when its sinks and driver span more than 40 um, because one net of partition 3's tree drove 13 registers
# within 6 um from 56 um away (66.8 ps). The run that holds the driver stays on it, or else the nearest run,
# and the driver moves to that run's centre (run 029 left it in place, 66.9 ps). Every other run gets a copy of
# the driver at its own centre, fed from the driver's input net, so that its sinks stay at the depth of their
# neighbours. A buffer in series, as in runs 027 and 028, put those sinks a stage late and spread the top's
# registers over 71 ps (run 028: 507.4 to 578.4 ps, the latest behind two such buffers). A copy needs a strong
# driver on the net above (BUFx12f or more), since it lengthens that net. Where the net above hangs from a
# weaker cell, such as a tap's BUFx6f, the run takes a BUFx12f in series as before, half way to the driver when
# it lies more than 50 um away. Leaf nets are split first, so that a net above that their copies lengthen is
# judged with them.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc split_level {name} {
    if {[string match clknet_leaf_* $name]} {
        return 1000
    }
    if {[regexp {^clknet_([0-9]+)_} $name -> level]} {
        return $level
    }
    return -1
}
proc split_strong {inst} {
    expr {[regexp {^BUFx(12f|16f|24)_} [[$inst getMaster] getName]]}
}
set candidates {}
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[string match clknet_* $name] && ([string match *clk_tap_* $name] || [string match *clk_axi* $name])} {
        lappend candidates [list [split_level $name] $name]
    }
}
set split_count 0
set cloned_count 0
set moved_count 0
foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    set name [lindex $candidate 1]
    set net [[ord::get_db_block] findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [expr {double($driver_x) / $dbu}]
    set driver_y [expr {double($driver_y) / $dbu}]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
        }
    }
    set sinks [lsort -real -index 0 $sinks]
    if {[llength $sinks] == 0 || max([lindex $sinks end 0], $driver_x) - min([lindex $sinks 0 0], $driver_x) <= 40.0} {
        continue
    }
    set runs {}
    set run {}
    foreach sink $sinks {
        if {[llength $run] > 0 && [lindex $sink 0] - [lindex $run 0 0] > 30.0} {
            lappend runs $run
            set run {}
        }
        lappend run $sink
    }
    lappend runs $run
    # Keep the run that holds the driver, or else the nearest one
    set keep -1
    set nearest ""
    for {set index 0} {$index < [llength $runs]} {incr index} {
        set run [lindex $runs $index]
        set first [lindex $run 0 0]
        set last [lindex $run end 0]
        set distance [expr {$driver_x < $first ? $first - $driver_x : ($driver_x > $last ? $driver_x - $last : 0.0)}]
        if {$distance <= 15.0 && $keep < 0} {
            set keep $index
        }
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $index $distance]
        }
    }
    set driver_inst [$driver getInst]
    set parent [[$driver_inst findITerm A] getNet]
    set parent_driver [expr {$parent eq "NULL" ? "NULL" : [$parent getFirstOutput]}]
    set clone [expr {$parent_driver ne "NULL" && [string match BUF* [[$driver_inst getMaster] getName]]
        && [split_strong [$parent_driver getInst]]}]
    # A driver that stands apart from all its runs moves to the centre of the nearest one
    if {$clone && $keep < 0} {
        set keep [lindex $nearest 0]
        set run [lindex $runs $keep]
        set xs [lmap sink $run {lindex $sink 0}]
        set ys [lmap sink $run {lindex $sink 1}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        $driver_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        incr moved_count
    }
    for {set index 0} {$index < [llength $runs]} {incr index} {
        if {$index == $keep} {
            continue
        }
        set run [lindex $runs $index]
        set xs [lmap sink $run {lindex $sink 0}]
        set ys [lmap sink $run {lindex $sink 1}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        if {$clone} {
            set inst [odb::dbInst_create [ord::get_db_block] [$driver_inst getMaster] clk_split_$split_count]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $parent
            set output [odb::dbNet_create [ord::get_db_block] clk_split_${split_count}_net]
            $output setSigType CLOCK
            [$inst findITerm Y] connect $output
            foreach sink $run {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $output
            }
            incr cloned_count
        } else {
            if {abs($x - $driver_x) > 50.0} {
                set x [expr {($x + $driver_x) / 2.0}]
                set y [expr {($y + $driver_y) / 2.0}]
            }
            set pins [lmap sink $run {get_pins "[[[lindex $sink 2] getInst] getName]/[[[lindex $sink 2] getMTerm] getName]"}]
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets $name] -load_pins $pins \
                -location [list $x $y] -buffer_name clk_split_$split_count -net_name clk_split_${split_count}_net
        }
        incr split_count
    }
}
puts "post_cts: $split_count runs of tap registers split off their tree nets, $cloned_count by a copy of the driver;\
    $moved_count drivers moved to their nearest run"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_taps $taps "after the spine split"

# Halve the crowded nets below the taps
# The tree builder hung 20 of the west tap's leaf buffers on one BUFx12f over 8.2 by 30.5 um, and the farthest
# read 60.2 to 60.9 ps of clock slew once routed (run 034). A net below a tap that drives more than 12 clock
# buffers over more than 20 um, the longer side of its loads' box, is cut in two at the median of that side. The
# driver moves to the centre of the half nearer to it, and a copy on the driver's input net drives the other half
# from its centre, so that every load keeps its depth. As for the spine's runs, a copy needs a BUFx12f or stronger
# on the net above, and a net under a weaker driver stays whole. Deeper nets go first, after the spine split, so
# that each net is judged with the copies hung on it, and a half that still qualifies is cut again.
proc worst_load_slew {names} {
    set worst [list 0.0 none]
    foreach name $names {
        foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew [get_full_name $pin]]
            }
        }
    }
    return $worst
}
proc load_centre {loads} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}

# Find the nets below each tap
set block [ord::get_db_block]
set below {}
foreach tap $taps {
    set nets [list [list 0 [[[$block findInst $tap] findITerm Y] getNet]]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry depth net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend below [list [expr {$depth + 1}] $output]
                lappend nets [list [expr {$depth + 1}] $output]
            }
        }
    }
}

# Cut each crowded net at the median of its longer side
set pending [lmap entry [lsort -integer -decreasing -index 0 $below] {lindex $entry 1}]
set halves {}
set half_count 0
set whole_count 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    set name [$net getName]
    set loads {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    if {$buffers <= 12} {
        continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= 20.0} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    if {![string match BUF* [[$driver getMaster] getName]] || $parent_driver eq "NULL"
        || ![split_strong [$parent_driver getInst]]} {
        set above [expr {$parent_driver eq "NULL" ? "a port" : [[[$parent_driver getInst] getMaster] getName]}]
        puts [format "post_cts: %s stays whole, %d clock buffers over %.1f by %.1f um from %s under %s" $name \
            $buffers $width $height [[$driver getMaster] getName] $above]
        incr whole_count
        continue
    }
    estimate_parasitics -placement
    set before [worst_load_slew [list $name]]

    # Keep the half nearer the driver on it and give the other a copy
    set axis [expr {$width >= $height ? 0 : 1}]
    set loads [lsort -real -index $axis $loads]
    set middle [expr {([llength $loads] + 1) / 2}]
    set parts [list [lrange $loads 0 [expr {$middle - 1}]] [lrange $loads $middle end]]
    set cut [expr {([lindex $loads [expr {$middle - 1}] $axis] + [lindex $loads $middle $axis]) / 2.0}]
    set centres [lmap part $parts {load_centre $part}]
    lassign [[$driver findITerm Y] getAvgXY] found x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set distances [lmap centre $centres {expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}}]
    set keep [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
    lassign [lindex $centres $keep] x y
    $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set copy [odb::dbInst_create $block [$driver getMaster] clk_half_$half_count]
    lassign [lindex $centres [expr {1 - $keep}]] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $parent
    set output [odb::dbNet_create $block clk_half_${half_count}_net]
    $output setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $output setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm Y] connect $output
    foreach load [lindex $parts [expr {1 - $keep}]] {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $output
    }
    puts [format "post_cts: %s halved at %s = %.1f um, %d clock buffers over %.1f by %.1f um: %s keeps %d loads,\
        %s takes %d on %s" $name [lindex {x y} $axis] $cut $buffers $width $height [$driver getName] \
        [llength [lindex $parts $keep]] [$copy getName] [llength [lindex $parts [expr {1 - $keep}]]] [$parent getName]]
    lappend halves [list $name [$output getName] $before]
    set pending [linsert $pending 0 $net $output]
    incr half_count
}

# Report the halves' slews and the taps after the splits
estimate_parasitics -placement
foreach entry $halves {
    lassign $entry name copy before
    puts [format "post_cts: %s worst load slew %.1f ps at %s before the cut, %.1f ps at %s after" $name \
        {*}$before {*}[worst_load_slew [list $name $copy]]]
}
puts "post_cts: $half_count nets below the taps halved, $whole_count left whole under a weak driver"
report_taps $taps "after the halving"

# Bring the shallow registers below each tap to the tap's depth
# The tree builder hangs a few leaf nets a level above the rest of their tap's tree, and the spine split's copies
# keep that depth. Two spine registers of slice 5 stood one buffer higher than the other registers of their tap
# and were the block's earliest clock pins, 23 ps before the next (run 049: 489.8 ps, and block-wide skew 108.9
# ps against the 100 ps limit), and 42 registers of partition 3's tap came 13 to 25 ps before the rest of it. The
# depth that holds most of a tap's registers is the tap's own. A net that clocks registers fewer buffers below
# its tap hands them to a copy of its driver at their centre, once for each missing level, so that its driver then
# feeds one buffer input. A deeper net is left alone: the spine split's buffers in series make those on purpose.
proc register_nets {tap} {
    set found {}
    set nets [list [list 0 [[[[ord::get_db_block] findInst $tap] findITerm Y] getNet]]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry depth net
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets [list [expr {$depth + 1}] $output]
                }
            } elseif {[$master isSequential]} {
                lappend registers $iterm
            }
        }
        if {[llength $registers]} {
            lappend found [list $depth $net $registers]
        }
    }
    return $found
}
set deepened 0
set deepened_registers 0
foreach tap $taps {
    set leaves [register_nets $tap]
    set counts {}
    foreach leaf $leaves {
        dict incr counts [lindex $leaf 0] [llength [lindex $leaf 2]]
    }
    set usual [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    foreach leaf $leaves {
        lassign $leaf depth net registers
        if {$depth >= $usual} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        set master [expr {[string match BUF* [[$driver getMaster] getName]] ? [$driver getMaster]
            : [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]}]
        set xs {}
        set ys {}
        foreach iterm $registers {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set input $net
        for {set level $depth} {$level < $usual} {incr level} {
            set inst [odb::dbInst_create $block $master clk_depth_$deepened]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $input
            set output [odb::dbNet_create $block clk_depth_${deepened}_net]
            $output setSigType CLOCK
            [$inst findITerm Y] connect $output
            set input $output
            incr deepened
        }
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $input
        }
        puts [format "post_cts: %d registers on %s go from %d to %d buffers below %s" [llength $registers] \
            [$net getName] $depth $usual $tap]
        incr deepened_registers [llength $registers]
    }
}
puts "post_cts: $deepened buffers added so that $deepened_registers registers stand as deep below their taps as most"
estimate_parasitics -placement
report_taps $taps "with equal depths"

# Bring the top's registers to the partitions' flops
# The top's own registers are the reference of every port budget, and the partitions' budgets count from their
# own flops, which sit the partition's tree below their clock pins. Each tap gets a delay chain that brings its
# registers to the mean partition clock pin plus the midpoint of the partition's tree paths, so that they land in
# the same window as the partition flops. The rx hold margin is kept on the data path, not here.
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(PARTITION_MASTER)" *] \
    -filter "name == clk"]
set target [expr {[mean_arrival $partition_pins] + [partition_insertion]}]
puts [format "post_cts: partition clock pins at %.1f ps, register target %.1f ps" [mean_arrival $partition_pins] \
    $target]
balance_taps $taps $target

# Clock the divider so that the AXI registers land on the core registers
# The divider's branch leaves the end of the west run, so that it scales over the corners as the taps do, and
# takes delay buffers if it is still early. The run's first net brought the AXI registers 17 ps earlier, but gave
# 65.9 ps of slew at the branch buffer, so the end stays the only source.
set ::core_pins {}
foreach tap $taps {
    lappend ::core_pins {*}[tap_registers ${tap}_net]
}
set ::axi_pins [tap_registers [axi_clock_net]]
set axi_offset {expr {[mean_arrival $::axi_pins] - [mean_arrival $::core_pins]}}
set divider_source [[[[ord::get_db_block] findInst clk_branch_divider] findITerm A] getNet]
choose_branch_source clk_branch_divider [list $divider_source] $axi_offset
choose_branch_delay clk_branch_divider $axi_offset

# Time against the built tree
# Port budgets count from the mean arrival at the top's registers, so the constraints are read again with the
# tree in place before timing repair. The flow has dropped SDC_FILE by this step, so the file is named here.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/oam_egress.sdc
source $::env(PROJECT_DIR)/flow/oam_egress/scan_ports.tcl
estimate_parasitics -placement

# Keep the tree before repair for the clock report
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Repair setup, then legalize
# Setup repair is bounded as in route.tcl. Hold is repaired afterwards by hold.tcl, one corner at a time.
repair_timing_helper -setup -max_iterations 400 -max_buffer_percent 40
# Placement's displacement limit is repeated, because the flow drops DETAIL_PLACEMENT_ARGS by this step.
detailed_placement -max_displacement {1000 240}

# Clock branch balancing

# Return the mean late arrival of the active clock edge over a list of clock pins
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Return the trunk nets from a buffer's output up to the clock port
proc trunk_chain {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set chain [list [[$inst findITerm Y] getNet]]
    while {1} {
        set net [[$inst findITerm A] getNet]
        lappend chain $net
        if {[llength [$net getBTerms]]} break
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
        }
        if {$inst eq ""} break
    }
    return $chain
}

# Feed a branch buffer from the candidate trunk net that brings a measure closest to zero
# The measure is a script that returns a signed offset in ps, and each candidate is tried with fresh placement
# parasitics.
proc choose_branch_source {buffer candidates measure} {
    set input [[[ord::get_db_block] findInst $buffer] findITerm A]
    set best ""
    foreach net $candidates {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set offset [uplevel #0 $measure]
        puts [format "clock_balance: %s on %s gives %.1f ps" $buffer [$net getName] $offset]
        if {$best eq "" || abs($offset) < abs([lindex $best 1])} { set best [list $net $offset] }
    }
    $input disconnect
    $input connect [lindex $best 0]
    estimate_parasitics -placement
    puts [format "clock_balance: %s takes %s, %.1f ps" $buffer [[lindex $best 0] getName] [lindex $best 1]]
    return [lindex $best 1]
}

# Put a chain of delay cells in front of a branch buffer, replacing any chain that is there
proc set_branch_delay {buffer masters} {
    set block [ord::get_db_block]
    set input [[$block findInst $buffer] findITerm A]
    set net [$input getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match ${buffer}_delay_* [$driver getName]]} break
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
    $input disconnect
    lassign [[$block findInst $buffer] getLocation] x y
    set stage 0
    foreach master $masters {
        incr stage
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${buffer}_delay_$stage]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${buffer}_delay_${stage}_net]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
    }
    $input connect $net
}

# Delay cells
# Each tap needs 60 to 150 ps of delay after its entry buffer (run 020). SLVT cells keep that delay in step with the
# partitions' SLVT trees over the corners: an LVT BUFx2 is 1.81 times slower at the slow corner than at the fast
# one, the SLVT clock buffers 1.62 to 1.67 times. LVT chains tuned at the slow corner left the reference
# registers early at the fast corner, where 4,233 endpoints, nearly every stream input, came within the hold
# margin, against 380 with SLVT chains. HB4xp67 gives about 61 ps a stage (1.65 times), so a tap takes up to
# three of them and up to four BUFx2. The flow keeps xp67 cells from the resizer, which does not touch clock
# nets, so placing them here is safe.
set ::coarse_delay_cell HB4xp67_ASAP7_75t_SL
set ::fine_delay_cell BUFx2_ASAP7_75t_SL

proc delay_chain {coarse fine} {
    concat [lrepeat $coarse $::coarse_delay_cell] [lrepeat $fine $::fine_delay_cell]
}

# Delay an early branch until a measure comes closest to zero
# One delay buffer gives the delay of a stage, the chain is set to the stage count that should cancel the measure,
# and the counts beside it are tried too.
proc branch_offset {buffer stages measure} {
    set_branch_delay $buffer [delay_chain 0 $stages]
    estimate_parasitics -placement
    set offset [uplevel #0 $measure]
    puts [format "clock_balance: %s after %d delay buffers gives %.1f ps" $buffer $stages $offset]
    return $offset
}

proc choose_branch_delay {buffer measure} {
    set start [branch_offset $buffer 0 $measure]
    if {$start >= 0} {
        puts [format "clock_balance: %s needs no delay buffers, %.1f ps" $buffer $start]
        return
    }
    set step [expr {[branch_offset $buffer 1 $measure] - $start}]
    set stages [expr {max(0, round(-$start / $step) - 1)}]
    set best ""
    while {$stages <= 24} {
        set offset [branch_offset $buffer $stages $measure]
        if {$best eq "" || abs($offset) < abs([lindex $best 1])} { set best [list $stages $offset] }
        if {$offset >= 0} break
        incr stages
    }
    set_branch_delay $buffer [delay_chain 0 [lindex $best 0]]
    estimate_parasitics -placement
    puts [format "clock_balance: %s keeps %d delay buffers, %.1f ps" $buffer {*}$best]
}

# Return the earliest, the mean and the latest partition flop clock, from the partition's insertion view
# The view gives the derated late arrivals at the partition's register and SRAM clock pins, counted from its
# clock pin. The Liberty model's clock tree paths are underated and read about 20 ps early at the slow corner.
proc partition_clock {{corner slow}} {
    set view [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) */$::env(PARTITION_MASTER)_$corner.lib]
    if {$view eq ""} {
        error "clock_balance: no partition Liberty view at the $corner corner"
    }
    set path [string range $view 0 end-[string length _$corner.lib]]_insertion_$corner.tsv
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set found ""
    foreach line $lines {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "clk_core"} {
            set found [lrange $fields 2 4]
        }
    }
    if {[llength $found] != 3 || ![string is double -strict [lindex $found 1]]} {
        error "clock_balance: $path has no clk_core row"
    }
    return $found
}

# Return the earliest and the latest partition flop clock
proc partition_paths {{corner slow}} {
    lassign [partition_clock $corner] earliest mean latest
    return [list $earliest $latest]
}

# Return the partition's clock insertion, the mean over its flops
proc partition_insertion {} {
    lassign [partition_clock] earliest mean latest
    return $mean
}

# Return the name of the AXI clock net, which the clock mux drives
# The constraints create clk_axi on the mux's output pin, so the net is found from the clock's source.
proc axi_clock_net {} {
    set source [get_property [get_clocks clk_axi] sources]
    if {[llength $source] != 1} {
        error "clock_balance: clk_axi has [llength $source] source pins"
    }
    return [get_full_name [get_nets -of_objects $source]]
}

# Return the clock pins of the top's registers below a tap net, through the tree builder's buffers
proc tap_registers {tap} {
    set found {}
    set nets [list [get_nets $tap]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin is_clock]} {
                lappend found $pin
            } elseif {[string match BUF* [get_property $cell ref_name]]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $found
}

# Delay each tap until the mean arrival of its registers comes to a target
# The step of each delay cell is measured on the first tap. Each tap then takes the coarse cells that fit below
# its offset and fine cells for the rest. Later rounds split the chain's delay less the offset again, so that a
# tap that came out late can give up a coarse cell for fine ones: three taps kept one HB4xp67 and no BUFx2 and
# stayed 14 to 24 ps late in run 033.
proc balance_taps {taps target} {
    set sets {}
    foreach tap $taps {
        dict set sets $tap [tap_registers ${tap}_net]
    }
    set first [lindex $taps 0]
    set start [mean_arrival [dict get $sets $first]]
    set_branch_delay $first [delay_chain 2 0]
    estimate_parasitics -placement
    set coarse_step [expr {([mean_arrival [dict get $sets $first]] - $start) / 2.0}]
    set_branch_delay $first [delay_chain 0 2]
    estimate_parasitics -placement
    set fine_step [expr {([mean_arrival [dict get $sets $first]] - $start) / 2.0}]
    puts [format "clock_balance: %.1f ps a %s, %.1f ps a %s" $coarse_step $::coarse_delay_cell $fine_step \
        $::fine_delay_cell]

    set chains {}
    foreach tap $taps {
        set need [expr {$target - [mean_arrival [dict get $sets $tap]]}]
        if {$tap eq $first} { set need [expr {$target - $start}] }
        set coarse [expr {max(0, int(floor($need / $coarse_step)))}]
        set fine [expr {max(0, round(($need - $coarse * $coarse_step) / $fine_step))}]
        dict set chains $tap [list $coarse $fine]
        set_branch_delay $tap [delay_chain $coarse $fine]
    }
    estimate_parasitics -placement
    for {set round 0} {$round < 3} {incr round} {
        set done 1
        foreach tap $taps {
            lassign [dict get $chains $tap] coarse fine
            set offset [expr {[mean_arrival [dict get $sets $tap]] - $target}]
            puts [format "clock_balance: %s with %d %s and %d %s is %.1f ps from the target" $tap $coarse \
                $::coarse_delay_cell $fine $::fine_delay_cell $offset]
            set want [expr {$coarse * $coarse_step + $fine * $fine_step - $offset}]
            set new_coarse [expr {max(0, min($coarse, int(floor($want / $coarse_step))))}]
            set new_fine [expr {max(0, round(($want - $new_coarse * $coarse_step) / $fine_step))}]
            if {$new_coarse != $coarse || $new_fine != $fine} {
                dict set chains $tap [list $new_coarse $new_fine]
                set_branch_delay $tap [delay_chain $new_coarse $new_fine]
                set done 0
            }
        }
        if {$done} break
        estimate_parasitics -placement
    }
}

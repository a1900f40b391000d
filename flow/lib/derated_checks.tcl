# Derated check arcs

# Measure the check behind one input edge
# The worst slack through the port gives the check that binds, once the port's own arrival is taken out.
# Clock uncertainty must be zero here. An input delay counts from the launch edge at time 0, so a setup check
# captures one period later and a hold check at time 0.
proc measure_check {port edge side} {
    set term [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$term eq "NULL" || [$term getNet] eq "NULL" || ![llength [[$term getNet] getITerms]]} {
        return ""
    }
    set pin [sta::get_port_pin $port]
    set slack [get_property $pin slack_${side}_$edge]
    set arrival [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return ""
    }
    if {$side eq "min"} {
        return [expr {$arrival - $slack}]
    }
    set clocks {}
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^]} [[$paths next] tag] -> clock]} {
            lappend clocks $clock
        }
    }
    $paths finish
    set clocks [lsort -unique $clocks]
    if {![llength $clocks]} {
        lappend ::derated_unclocked [get_full_name $port]
        return ""
    }
    if {[llength $clocks] != 1} {
        error "derated_checks: [get_full_name $port] is launched by [llength $clocks] clocks"
    }
    return [expr {[get_property [get_clocks $clocks] period] - $arrival - $slack}]
}

# Interpolate a load table
proc table_value {index values load} {
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Read the grade's early cell derate
proc grade_derate {} {
    set handle [open $::env(PROJECT_DIR)/flow/grade.tcl]
    set text [read $handle]
    close $handle
    if {![regexp {set_timing_derate -early -cell_delay ([0-9.]+)} $text -> early]} {
        error "derated_checks: no early cell derate in flow/grade.tcl"
    }
    return $early
}

# Write the measured checks and arrivals over a model's
# write_timing_model leaves every derate out, and the level that uses the model derates its clock-to-output
# arcs like any cell but takes its setup and hold values as written. Each check value is therefore measured
# on the derated session and written over. One table serves both sides of an output, and the timer keeps
# only the first of two arcs between two pins, so each table is shifted until the early cell derate gives the
# measured early arrival at the constraints' load (in fF). Its late side then reads a few ps early. Give
# shift_outputs 0 where one output is launched on paths far apart, such as the top's AXI outputs.
proc write_derated_checks {liberty load {shift_outputs 1}} {
    set early_derate [grade_derate]
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]

    # Measure every input edge that reaches a check
    # An input that no clock launches (an asynchronous reset) keeps the model's own values.
    set ::derated_unclocked {}
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set measured {}
    set count 0
    foreach port [all_inputs] {
        if {[get_full_name $port] in $sources} {
            continue
        }
        foreach edge {rise fall} {
            foreach {side type} {max setup_rising min hold_rising} {
                set value [measure_check $port $edge $side]
                if {$value ne ""} {
                    dict set measured [get_full_name $port],$type,$edge $value
                    incr count
                }
            }
        }
    }

    # Measure the early arrival at every output
    foreach port [expr {$shift_outputs ? [all_outputs] : {}}] {
        set pin [sta::get_port_pin $port]
        foreach edge {rise fall} {
            set early [get_property $pin arrival_min_$edge]
            if {[string is double -strict $early] && abs($early) < 1e6} {
                dict set measured [get_full_name $port],early,$edge [expr {$early / $early_derate}]
                incr count
            }
        }
    }
    puts "derated_checks: measured $count check and arrival values"

    # Read the model
    set source [open $liberty]
    set lines [split [read $source] \n]
    close $source

    # Shift the clock-to-output arcs
    set pin ""
    set type ""
    set edge ""
    set replaced 0
    set shifted 0
    set largest 0.0
    set output {}
    set group {}
    set depth 0
    foreach line $lines {
        if {$depth} {
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {!$depth} {
                if {$type eq "rising_edge" && $shift_outputs} {
                    set index {}
                    set edge ""
                    foreach text $group {
                        if {[regexp {^\s*cell_(rise|fall)} $text -> edge]} {
                        } elseif {[regexp {^\s*(rise|fall)_transition} $text]} {
                            set edge ""
                        } elseif {[regexp {index_1\("([^"]+)"\)} $text -> list]} {
                            set index [split [string map {" " ""} $list] ,]
                        } elseif {$edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $text -> head list tail]} {
                            set key $pin,early,$edge
                            if {![dict exists $measured $key]} {
                                error "derated_checks: the model has an output arc on $pin ($edge) that the session does not reach"
                            }
                            set values [split [string map {" " ""} $list] ,]
                            set shift [expr {[dict get $measured $key] - [table_value $index $values $load]}]
                            set largest [expr {max($largest, abs($shift))}]
                            set text $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail
                        }
                        lappend output $text
                    }
                    incr shifted
                } else {
                    lappend output {*}$group
                }
                set group {}
            }
            if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> name]} {
                set type $name
            }
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set type ""
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set group [list $line]
            set depth 1
            set type ""
            continue
        }
        lappend output $line
    }
    set output [apply_checks $output $measured replaced largest]

    set sink [open $liberty w]
    puts -nonewline $sink [join $output \n]
    close $sink
    puts [format "derated_checks: replaced %d check values and shifted %d output arcs in %s, largest change %.1f ps" \
        $replaced $shifted [file tail $liberty] $largest]
    if {[llength $::derated_unclocked]} {
        puts "derated_checks: kept the model's checks on [lsort -unique $::derated_unclocked], which no clock launches"
    }
}

# Write the measured check values over the model's lines
proc apply_checks {lines measured replaced_name largest_name} {
    upvar $replaced_name replaced $largest_name largest
    set pin ""
    set type ""
    set edge ""
    set replaced 0
    set output {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> name]} {
            set edge $name
        } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head old tail]} {
            set key $pin,$type,$edge
            if {![dict exists $measured $key] && $pin in $::derated_unclocked} {
                lappend output $line
                continue
            }
            if {![dict exists $measured $key]} {
                error "derated_checks: the model has a $type arc on $pin ($edge) that the session does not reach"
            }
            set new [dict get $measured $key]
            set largest [expr {max($largest, abs($new - $old))}]
            set line [format "%s%.5f%s" $head $new $tail]
            dict unset measured $key
            incr replaced
        }
        lappend output $line
    }
    # A port whose paths end on no check (an unread input behind its port buffer) has no arc in the model.
    set extra [lsort -unique [lmap key [dict keys $measured] {
        expr {[regexp {^(.*),(setup|hold)_rising,} $key -> port] ? $port : [continue]}
    }]]
    if {[llength $extra]} {
        puts "derated_checks: [llength $extra] ports reach no check in the model, first [lindex $extra 0]"
    }
    return $output
}

# Write the derated clock insertion at the register and SRAM clock pins
# The model's min and max clock tree paths are the underated delays from the clock port, about 20 ps below what
# the level above times with the grade at the slow corner (run 028: 132.4 to 174.9 ps in the view, 157 to 194 ps
# in flat timing). The level above balances its own registers against the partition flops, so it reads this
# file, which gives the late arrival of the rising edge with the grade's derates, at each clock. The clock port
# has no driver here, as in the model. Clock gates are left out: they are not registers. A level above gives the
# masters of its hardened blocks, whose models the timer counts as registers, and a pattern for the clock
# divider's flop, which is the source of a generated clock and is judged with it.
proc write_insertion {path corner {skip_masters {}} {skip_pattern ""}} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate] || [get_property $cell ref_name] in $skip_masters
            || ($skip_pattern ne "" && [string match $skip_pattern [get_full_name $cell]])} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late] || abs($late) > 1e6} {
            error "derated_checks: no clock arrival at [get_full_name $pin]"
        }
        foreach clock [get_property $pin clocks] {
            dict lappend arrivals [get_full_name $clock] $late
        }
    }
    if {![dict size $arrivals]} {
        error "derated_checks: no register clock pin has an arrival"
    }
    set sink [open $path w]
    puts $sink "# Clock insertion at the $corner corner: late arrival of the rising edge at each register and SRAM clock"
    puts $sink "# pin, counted from the clock port with the grade's derates and an ideal port slew (flow/lib/derated_checks.tcl)"
    puts $sink "clock\tsinks\tearliest_ps\tmean_ps\tlatest_ps"
    foreach clock [lsort [dict keys $arrivals]] {
        set values [dict get $arrivals $clock]
        set line [format "%s\t%d\t%.2f\t%.2f\t%.2f" $clock [llength $values] [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
        puts $sink $line
        puts "derated_checks: insertion $line"
    }
    close $sink
}

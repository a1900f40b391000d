# Metal-only ECO procedures

# Describe every signal net's wires
# Each net becomes a sorted list of its segments, vias and patches. The router writes many held nets back in
# another order, so their raw wire data differs although their shapes are the same. With rules set, each segment,
# via and patch also names its non-default rule, or none where the router tapered it to the default width at a
# pin: a piece that loses its taper keeps its centre line but is drawn at the rule's width.
proc wire_shapes {{rules 0} {block ""}} {
    if {$block eq ""} {
        set block [ord::get_db_block]
    }
    set decoder [odb::dbWireDecoder]
    set shapes [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set shapes [$net getName] [net_shapes $decoder $net $rules]
        }
    }
    rename $decoder ""
    return $shapes
}

# Decoders go by renaming their command to "": odb::delete_dbWireDecoder leaves the command, and Tcl frees the
# decoder a second time when the session ends (a double free at exit).
proc net_shapes {decoder net rules} {
    set items {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        set layer ""
        set rule ""
        set last ""
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode <= $::odb::dbWireDecoder_VWIRE} {
                set layer [[$decoder getLayer] getName]
                set rule ""
                set last ""
            } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
                if {$rules} {
                    set rule [[[$decoder getRule] getNonDefaultRule] getName]
                }
            } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
                if {$last ne ""} {
                    lappend items [list $layer $rule {*}[lsort [list $last $point]]]
                }
                set last $point
            } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                set point [$decoder getPoint_ext]
                if {$last ne ""} {
                    lappend items [list $layer $rule {*}[lsort [list $last $point]]]
                }
                set last $point
            } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
                set via [via_of $decoder $opcode]
                lappend items [list [$via getName] $rule {*}[lrange $last 0 1]]
                set layer [via_exit $via $layer]
            } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
                lappend items [list patch $layer $rule {*}[lrange $last 0 1]]
            }
        }
    }
    return [lsort $items]
}

proc via_of {decoder opcode} {
    if {$opcode == $::odb::dbWireDecoder_VIA} {
        return [$decoder getVia]
    }
    return [$decoder getTechVia]
}

# Find the layer on which a path goes on after a via
proc via_exit {via layer} {
    set bottom [[$via getBottomLayer] getName]
    if {$layer eq $bottom} {
        return [[$via getTopLayer] getName]
    }
    return $bottom
}

# Keep copies of the held nets' wires that carry a non-default rule
# The detailed router writes every such net back with the rule on each segment, so the stubs that it had tapered
# to the default width at the pins come back at the rule's width though the net was not routed again (the 99 clock
# nets of run 041's result, run 043). A copy is a wire of the block on no net, which the router does not see.
proc keep_rule_wires {names} {
    set block [ord::get_db_block]
    set decoder [odb::dbWireDecoder]
    set kept [dict create]
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        dict set kept $name [list $copy [net_shapes $decoder $net 0]]
    }
    rename $decoder ""
    return $kept
}

# Put back each kept wire whose net the router left in place, and drop the other copies
# Returns the names of the nets put back.
proc restore_rule_wires {kept} {
    set block [ord::get_db_block]
    set decoder [odb::dbWireDecoder]
    set restored {}
    dict for {name entry} $kept {
        lassign $entry copy shapes
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL" && [net_shapes $decoder $net 0] eq $shapes} {
            odb::dbWire_destroy [$net getWire]
            $copy attach $net
            lappend restored $name
        } else {
            odb::dbWire_destroy $copy
        }
    }
    rename $decoder ""
    return $restored
}

# List the nets outside the change whose wires differ
proc rewired_nets {before after changed} {
    set rewired {}
    dict for {name shapes} $after {
        if {[dict exists $changed $name]} {
            continue
        }
        if {![dict exists $before $name] || [dict get $before $name] ne $shapes} {
            lappend rewired $name
        }
    }
    return $rewired
}

# Measure places in database units
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Record every cell's name, master, place, orientation and status
proc cell_table {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend rows [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $rows]
}

# List the cells that differ between two cell tables
proc changed_cells {before after} {
    set changes {}
    if {[llength $after] != [llength $before]} {
        lappend changes "cell count went from [llength $before] to [llength $after]"
    }
    foreach row_before $before row_after $after {
        if {$row_before ne $row_after} {
            lappend changes "$row_before -> $row_after"
        }
    }
    return $changes
}

proc find_pin {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_change: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco_change: $inst_name has no pin $pin_name"
    }
    return $iterm
}

proc find_net {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "eco_change: no net $net_name"
    }
    return $net
}

# Lift dont_touch from a cell and nets for an edit, and return a script that puts it back
# The spare gates, tie cells and tie nets are dont_touch, and odb refuses to move their pins (ODB-0370).
proc lift_dont_touch {inst nets} {
    set restore {}
    foreach object [concat [list $inst] $nets] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend restore [list $object setDoNotTouch 1]
        }
    }
    return [join $restore \n]
}

# Move a pin to another net
# Both nets change, so both names are returned for the route.
proc reconnect_pin {inst_name pin_name net_name} {
    set iterm [find_pin $inst_name $pin_name]
    set net [find_net $net_name]
    set old [$iterm getNet]
    set restore [lift_dont_touch [$iterm getInst] [list $old $net]]
    $iterm disconnect
    $iterm connect $net
    eval $restore
    if {$old eq "NULL"} {
        return [list $net_name]
    }
    return [list [$old getName] $net_name]
}

# Take a spare input off its tie net onto a net
proc connect_spare_input {inst_name pin_name net_name} {
    set iterm [find_pin $inst_name $pin_name]
    if {![$iterm isInputSignal]} {
        error "eco_change: $inst_name/$pin_name is not a signal input"
    }
    set tie [$iterm getNet]
    if {$tie eq "NULL"} {
        error "eco_change: $inst_name/$pin_name is not tied"
    }
    set driver [$tie getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "eco_change: $inst_name/$pin_name is on [$tie getName], which no tie cell drives"
    }
    return [reconnect_pin $inst_name $pin_name $net_name]
}

# Give a spare output a net
# The net is created when it does not exist yet, and a net that another cell drives is refused.
proc connect_spare_output {inst_name pin_name net_name} {
    set iterm [find_pin $inst_name $pin_name]
    if {![$iterm isOutputSignal]} {
        error "eco_change: $inst_name/$pin_name is not a signal output"
    }
    if {[$iterm getNet] ne "NULL"} {
        error "eco_change: $inst_name/$pin_name already drives [[$iterm getNet] getName]"
    }
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    } elseif {[$net getFirstOutput] ne "NULL"} {
        error "eco_change: $net_name is already driven by [[[$net getFirstOutput] getInst] getName]"
    }
    set restore [lift_dont_touch [$iterm getInst] [list $net]]
    $iterm connect $net
    eval $restore
    return [list $net_name]
}

# List the held nets with wires over the given cells
# A held wire on M1 or M2 across a cell's outline can take the only track on which one of its pins can be reached,
# and the router then cannot clear the shorts there without moving that wire.
proc nets_over_cells {cells held layers} {
    set block [ord::get_db_block]
    set boxes {}
    foreach name $cells {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set decoder [odb::dbWireDecoder]
    set found {}
    foreach name $held {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        set layer ""
        set last ""
        set over 0
        while {!$over} {
            set opcode [$decoder next]
            if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$opcode <= $::odb::dbWireDecoder_VWIRE} {
                set layer [[$decoder getLayer] getName]
                set last ""
            } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
                set point [$decoder getPoint]
                if {[lsearch -exact $layers $layer] >= 0} {
                    if {$last eq ""} {
                        set last $point
                    }
                    set over [segment_over_boxes $boxes $last $point]
                }
                set last $point
            } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
                set via [via_of $decoder $opcode]
                if {$last ne "" && [lsearch -exact $layers [[$via getBottomLayer] getName]] >= 0} {
                    set over [segment_over_boxes $boxes $last $last]
                }
                set layer [via_exit $via $layer]
            }
        }
        if {$over} {
            lappend found $name
        }
    }
    rename $decoder ""
    return $found
}

# Test a piece of wire against the cell outlines
# The margin of 20 nm covers the half width of an M1 or M2 wire and of a via pad.
proc segment_over_boxes {boxes start end} {
    lassign $start x0 y0
    lassign $end x1 y1
    set x_min [expr {min($x0, $x1) - 20}]
    set x_max [expr {max($x0, $x1) + 20}]
    set y_min [expr {min($y0, $y1) - 20}]
    set y_max [expr {max($y0, $y1) + 20}]
    foreach box $boxes {
        lassign $box box_x_min box_y_min box_x_max box_y_max
        if {$x_min < $box_x_max && $box_x_min < $x_max && $y_min < $box_y_max && $box_y_min < $y_max} {
            return 1
        }
    }
    return 0
}

# Take a net's wires off, keeping its guides
proc free_net {name} {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Read the nets that the router's violations name
# The report escapes brackets in names as the database does, so the line is split on spaces and never read as a
# Tcl list, which would drop the backslashes.
proc violation_nets {report} {
    set nets [dict create]
    set count 0
    if {![file exists $report]} {
        return [list 0 {}]
    }
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[string match net:* $source]} {
                    dict set nets [string range $source 4 end] 1
                }
            }
        }
    }
    close $file
    return [list $count [dict keys $nets]]
}

# Read and write net lists, one name a line
proc read_net_list {file} {
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

proc add_to_net_list {file names} {
    set channel [open $file a]
    foreach name $names {
        puts $channel $name
    }
    close $channel
}

# Route only the changed nets
# Call this after global_route -start_incremental and the netlist edits. Every held net lies without its guides
# through the detailed route, because the router never rips up a net without guides, and gets them back
# afterwards. The nets in free_file, which earlier attempts wrote, lose their wires too, and so do held nets with
# M1 or M2 wires over the given cells, if any are given.
# Each session runs one detailed route. After DRT-1231 had stopped the router, a second route in the same session
# kept its violations through all 64 iterations, while a new session with that pin's net freed routed clean. So
# the net that DRT-1231 names, or the held nets that the remaining violations name, go into free_file, and the
# procedure stops with an error for the flow to run the session again. The route stops after the given number of
# iterations, because one that cannot clear a violation between held and changed nets otherwise runs all 64.
# Returns the violation count and the held nets whose wires changed.
proc route_changed_nets {changed_nets free_file drc_report {cells {}} {iterations 10}} {
    set block [ord::get_db_block]
    set changed [dict create]
    foreach name $changed_nets {
        find_net $name
        dict set changed $name 1
    }
    set before [wire_shapes 1]

    # Route the changed nets globally
    foreach name [dict keys $changed] {
        free_net $name
    }
    global_route -end_incremental

    # Free the held nets over the cells and those of earlier attempts
    # This comes after the global route, which crashed in FastRouteCore::addNet when held nets had lost their wires
    # before -end_incremental. The freed nets keep the guides of the base route.
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
            lappend held [$net getName]
        }
    }
    set free $changed
    set over {}
    if {[llength $cells]} {
        set over [nets_over_cells $cells $held {M1 M2}]
    }
    set earlier [read_net_list $free_file]
    foreach name [concat $over $earlier] {
        free_net $name
        dict set free $name 1
    }
    puts "eco_change: [dict size $changed] changed nets, [llength $over] held nets over the cells and\
        [llength $earlier] of earlier attempts lose their wires"

    # Take the guides off the held nets
    set guides [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $free $name]} {
            continue
        }
        set saved {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
                [$box yMax] [$guide isCongested]]
        }
        dict set guides $name $saved
        $net clearGuides
    }
    set kept [keep_rule_wires [dict keys $guides]]

    # Route detailed
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1} message]
    set log [utl::teeStringEnd]
    puts "eco_change: detailed route took [expr {[clock seconds] - $start}] s"

    # Give the held nets their guides back
    dict for {name saved} $guides {
        set net [$block findNet $name]
        foreach guide $saved {
            lassign $guide layer via_layer x_min y_min x_max y_max congested
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested
        }
    }

    # Stop on a pin that the router cannot reach through the held wires
    if {$failed} {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
            error $message
        }
        set split [string last / $pin]
        set iterm [find_pin [string range $pin 0 [expr {$split - 1}]] [string range $pin [expr {$split + 1}] end]]
        set name [[$iterm getNet] getName]
        if {[dict exists $free $name]} {
            error "eco_change: DRT-1231 on $pin, whose net $name had no wires"
        }
        add_to_net_list $free_file [list $name]
        error "eco_change: DRT-1231 on $pin, so $name goes into $free_file for the next attempt"
    }

    # Stop on violations that freeing held nets may clear
    lassign [violation_nets $drc_report] violations named
    set retry {}
    foreach name $named {
        if {[dict exists $guides $name]} {
            lappend retry $name
        }
    }
    if {$violations > 0 && [llength $retry]} {
        add_to_net_list $free_file $retry
        error "eco_change: $violations violations name [llength $retry] held nets, which go into $free_file for\
            the next attempt"
    }

    # Put back the held nets' tapers, and report the held nets that were routed again
    set restored [restore_rule_wires $kept]
    set rewired [rewired_nets $before [wire_shapes 1] $changed]
    puts "eco_change: [dict size $changed] changed nets routed, [llength $restored] held nets with a\
        non-default rule written back by the router and put back as they were, [llength $rewired] held nets\
        rewired, $violations violations"
    return [list $violations $rewired]
}

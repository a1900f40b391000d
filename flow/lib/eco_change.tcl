# Metal-only ECO procedures

# Encode every signal net's wires
# The raw wire data is compared, not the length or the box, so that a net counts as changed whenever the router
# wrote different wires for it.
proc wire_encodings {} {
    set encodings [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        set data {}
        if {$wire ne "NULL"} {
            set length [$wire length]
            for {set index 0} {$index < $length} {incr index} {
                lappend data [$wire getOpcode $index] [$wire getData $index]
            }
        }
        dict set encodings [$net getName] [join $data ,]
    }
    return $encodings
}

# List the nets outside the change whose wires differ
proc rewired_nets {before after changed} {
    set rewired {}
    dict for {name encoding} $after {
        if {[dict exists $changed $name]} {
            continue
        }
        if {![dict exists $before $name] || [dict get $before $name] ne $encoding} {
            lappend rewired $name
        }
    }
    return $rewired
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

# Move a pin to another net
# Both nets change, so both names are returned for the route.
proc reconnect_pin {inst_name pin_name net_name} {
    set iterm [find_pin $inst_name $pin_name]
    set net [find_net $net_name]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old eq "NULL"} {
        return [list $net_name]
    }
    return [list [$old getName] $net_name]
}

# Take a spare input off its tie net onto a net
proc connect_spare_input {inst_name pin_name net_name} {
    set iterm [find_pin $inst_name $pin_name]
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
# The net is created when it does not exist yet.
proc connect_spare_output {inst_name pin_name net_name} {
    set iterm [find_pin $inst_name $pin_name]
    if {[$iterm getNet] ne "NULL"} {
        error "eco_change: $inst_name/$pin_name already drives [[$iterm getNet] getName]"
    }
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    $iterm connect $net
    return [list $net_name]
}

# List the held nets with wires over the given cells
# A kept wire on M1 or M2 across a cell's outline can take the only track on which one of its pins can be reached,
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
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$opcode <= $odb::dbWireDecoder_VWIRE} {
                set layer [[$decoder getLayer] getName]
                set last ""
            } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                set point [$decoder getPoint]
                if {[lsearch -exact $layers $layer] >= 0} {
                    if {$last eq ""} {
                        set last $point
                    }
                    set over [segment_over_boxes $boxes $last $point]
                }
                set last $point
            } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
                if {$opcode == $odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                if {$last ne "" && [lsearch -exact $layers [[$via getBottomLayer] getName]] >= 0} {
                    set over [segment_over_boxes $boxes $last $last]
                }
                set layer [[$via getTopLayer] getName]
            }
        }
        if {$over} {
            lappend found $name
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $found
}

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
proc free_net {name guides} {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $guides $name]} {
        restore_guides $net [dict get $guides $name]
    }
}

proc restore_guides {net saved} {
    foreach guide $saved {
        lassign $guide layer via_layer x_min y_min x_max y_max congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested
    }
}

# Read the nets that the router's violations name
proc violation_nets {report} {
    set nets [dict create]
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            foreach source $sources {
                if {[string match net:* $source]} {
                    dict set nets [string range $source 4 end] 1
                }
            }
        }
    }
    close $file
    return [list $count [dict keys $nets]]
}

# Route detailed, freeing a net whose pin the router cannot reach through the kept wires
# On a routed block the router can stop with DRT-1231 on a pin of a held net, far from the change. That net then
# loses its wires and the route starts again.
proc route_detailed {route_args guides} {
    set freed {}
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return $freed
        }
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
            error $message
        }
        set split [string last / $pin]
        set iterm [find_pin [string range $pin 0 [expr {$split - 1}]] [string range $pin [expr {$split + 1}] end]]
        set name [[$iterm getNet] getName]
        if {[lsearch -exact $freed $name] >= 0} {
            error "eco_change: DRT-1231 again on $name after its wires were taken off"
        }
        puts "eco_change: attempt $attempt stopped at $pin, so $name loses its wires"
        free_net $name $guides
        lappend freed $name
    }
    error "eco_change: detailed routing still stops after 8 attempts"
}

# Route only the changed nets
# Call this after global_route -start_incremental and the netlist edits. The router never rips up a net without
# guides, so every held net lies without its guides through the detailed route and gets them back afterwards.
# Held nets with wires over the given cells are freed first, and in each further round the held nets that the
# remaining violations name. Returns the violation count and the held nets whose wires changed.
proc route_changed_nets {changed_nets cells drc_report {rounds 2} {route_args {}}} {
    set block [ord::get_db_block]
    set changed [dict create]
    foreach name $changed_nets {
        find_net $name
        dict set changed $name 1
    }
    set before [wire_encodings]

    # Free the changed nets and the nets over the cells
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
            lappend held [$net getName]
        }
    }
    set free $changed
    foreach name [nets_over_cells $cells $held {M1 M2}] {
        dict set free $name 1
    }
    foreach name [dict keys $free] {
        free_net $name {}
    }
    puts "eco_change: [dict size $changed] changed nets and [expr {[dict size $free] - [dict size $changed]}] held\
        nets over the cells lose their wires"
    global_route -end_incremental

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

    # Route, freeing the held nets that the violations name
    set arguments [concat [list -output_drc $drc_report] $route_args]
    for {set round 1} {$round <= $rounds} {incr round} {
        set start [clock seconds]
        foreach name [route_detailed $arguments $guides] {
            dict set free $name 1
            dict unset guides $name
        }
        lassign [violation_nets $drc_report] violations named
        puts "eco_change: round $round ended with $violations violations in [expr {[clock seconds] - $start}] s"
        if {$violations == 0 || $round == $rounds} {
            break
        }
        set more 0
        foreach name $named {
            if {[dict exists $guides $name]} {
                free_net $name $guides
                dict unset guides $name
                dict set free $name 1
                incr more
            }
        }
        if {$more == 0} {
            break
        }
        puts "eco_change: $more held nets named in the violations lose their wires"
    }

    # Give the held nets their guides back
    dict for {name saved} $guides {
        restore_guides [$block findNet $name] $saved
    }

    # Report the nets outside the change that were routed again
    set rewired [rewired_nets $before [wire_encodings] $changed]
    puts "eco_change: [dict size $changed] changed nets routed, [llength $rewired] other nets rewired,\
        $violations violations"
    return [list $violations $rewired]
}

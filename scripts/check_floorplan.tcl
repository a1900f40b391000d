# Floorplan and scan target check

# Load the database and the targets
if {![info exists ::env(CHECK_ODB)] || ![info exists ::env(CHECK_SETUP)]} {
    puts "check: FAIL, CHECK_ODB and CHECK_SETUP must name the database and the block's setup.tcl"
    exit 2
}
source $::env(CHECK_SETUP)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    puts [format "check: %-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} { return {} }
    return [[lindex $pins 0] getBBox]
}

# Run a check so that an error fails it instead of stopping the script
proc run_check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        verdict $name 0 "could not run: $message"
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Check utilization
run_check utilization {
    set cell_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILL* [$master getName]]} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {$cell_area / $core_area}]
    set low [expr {$::layout::utilization - $::layout::utilization_tolerance}]
    set high [expr {$::layout::utilization + 0.13}]
    verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.3f of the core (cells and macros), allowed %.2f to %.2f" $utilization $low $high]
}

# Check the macros
run_check macros {
    set problems {}
    if {[llength $macros] != $::layout::macro_count} {
        lappend problems "[llength $macros] macros, expected $::layout::macro_count"
    }
    # Keep the stacks above the lowest tenth, where the control pins enter, and below the room that the plan gives
    # the stage-1 registers at the north edge. A tenth of the core at the north too would ask the 128-path
    # partition for 12.9 um there, more than the plan's 12 um.
    set band_low [expr {[$core yMin] + [$core dy] / 10}]
    set band_high [expr {[$core yMax] - round($::layout::stack_top_margin * $dbu)}]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set east 0
        foreach pattern $::layout::source_pattern {
            if {[string match $pattern $name]} { set east 1 }
        }
        if {$east} {
            if {$orient ne "R0"} { lappend problems "$name is $orient, expected R0" }
            if {[$box xMax] != [$core xMax]} { lappend problems "$name is not flush with the east core edge" }
        } elseif {[string match $::layout::sink_pattern $name]} {
            if {$orient ne "MY"} { lappend problems "$name is $orient, expected MY" }
            if {[$box xMin] != [$core xMin]} { lappend problems "$name is not flush with the west core edge" }
        } else {
            lappend problems "$name belongs to neither stack"
        }
        if {[$box yMin] < $band_low || [$box yMax] > $band_high} {
            lappend problems "$name lies outside the middle band"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is not fixed"
        }
    }
    verdict macros [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros stacked west MY and east R0 in the middle band"}]
}

# Check the keep-outs
run_check keepouts {
    set problems {}
    set halo [expr {round(1.0 * $dbu)}]
    foreach inst $macros {
        set box [$inst getBBox]
        set soft 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$blockage isSoft] && [$area yMin] == [$box yMin] && ([$area xMin] == [$box xMax] || [$area xMax] == [$box xMin])} {
                set soft 1
            }
        }
        if {!$soft} { lappend problems "[$inst getName] has no soft keep-out on its pin edge" }
    }
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        set cbox [$cell getBBox]
        foreach inst $macros {
            set box [$inst getBBox]
            if {[$cbox xMax] > [$box xMin] && [$cbox xMin] < [$box xMax] &&
                [$cbox yMax] > [$box yMin] - $halo && [$cbox yMin] < [$box yMax] + $halo} {
                incr intruders
            }
        }
    }
    if {$intruders} { lappend problems "$intruders cells inside a macro or its 1 um halo" }
    verdict keepouts [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "soft keep-outs on every pin edge, no cell in a halo"}]
}

# Check the pin sides
run_check pins {
    set problems {}
    set sink_bottom [$core yMax]
    foreach inst $macros {
        if {[string match $::layout::sink_pattern [$inst getName]]} {
            set sink_bottom [expr {min($sink_bottom, [[$inst getBBox] yMin])}]
        }
    }
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set rx_x {}
    set tx_x {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [pin_box $bterm]
        if {$box eq ""} {
            lappend problems "$name is not placed"
            continue
        }
        if {[$box yMax] == [$die yMax]} {
            set side north
        } elseif {[$box yMin] == [$die yMin]} {
            set side south
        } elseif {[$box xMin] == [$die xMin]} {
            set side west
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
        } else {
            set side inside
        }
        if {[string match rx_* $name]} {
            set want north
            set rx_x [dict set rx_x [string range $name 3 end] [$box xMin]]
        } elseif {[string match tx_* $name]} {
            set want south
            set tx_x [dict set tx_x [string range $name 3 end] [$box xMin]]
        } elseif {$name eq "clk"} {
            set want south
            if {abs(([$box xMin] + [$box xMax]) / 2 - $centre) > $dbu} { lappend problems "clk is not at the centre of the south edge" }
        } elseif {[string match scan_out* $name]} {
            set want east
        } else {
            set want west
            if {[$box yMax] > $sink_bottom || [$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
                lappend problems "$name is not below the sink SRAMs in the south half"
            }
        }
        if {$side ne $want} { lappend problems "$name is on the $side edge, expected $want" }
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $::layout::top_routing_layer] getRoutingLevel]} {
            lappend problems "$name is on $layer, above $::layout::top_routing_layer"
        }
    }
    set misaligned 0
    dict for {bit x} $rx_x {
        if {![dict exists $tx_x $bit] || [dict get $tx_x $bit] != $x} { incr misaligned }
    }
    if {$misaligned} { lappend problems "$misaligned rx bits have no tx bit at the same x" }
    verdict pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "streams north and south in aligned bit order, clk south centre, control west, scan_out east"}]
}

# Check the supplies and routing layers
run_check layers {
    set problems {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend problems "no $name net"
            continue
        }
        set layers {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
            }
        }
        if {[lsort -unique $layers] ne [list $::layout::supply_pin_layer]} {
            lappend problems "$name pins on [lsort -unique $layers], expected $::layout::supply_pin_layer"
        }
    }
    set top [[[ord::get_db_tech] findLayer $::layout::top_routing_layer] getRoutingLevel]
    set high 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $segment]} {
                set shape [$segment cget -shape]
                if {[$shape isVia]} continue
                if {[[$shape getTechLayer] getRoutingLevel] > $top} { incr high }
            }
        }
    }
    if {$high} { lappend problems "$high signal wire shapes above $::layout::top_routing_layer" }
    if {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) ne $::layout::top_routing_layer} {
        lappend problems "the flow routes up to $::env(MAX_ROUTING_LAYER)"
    }
    verdict layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "supply pins on $::layout::supply_pin_layer, signals up to $::layout::top_routing_layer"}]
}

# Check the scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follow a net back through buffers to the scan flop or port that drives it
proc scan_source {net} {
    while {1} {
        if {[llength [$net getBTerms]] && [driver_of $net] eq ""} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return {none {}} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return [list flop $inst] }
        if {![string match BUF* $master]} { return [list other $master] }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return {none {}} }
    }
}

run_check chains {
    set problems {}
    set next {}
    set flops 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        incr flops
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} {
            lappend problems "[$inst getName] has SI open"
            continue
        }
        lassign [scan_source $net] kind source
        switch $kind {
            flop { dict lappend next [$source getName] $inst }
            port { dict lappend next $source $inst }
            default { lappend problems "[$inst getName] SI is driven by $kind $source" }
        }
    }
    set lengths {}
    set chained 0
    for {set chain 0} {$chain < $::layout::scan_chains} {incr chain} {
        set key "scan_in\[$chain\]"
        if {![dict exists $next $key] || [llength [dict get $next $key]] != 1} {
            lappend problems "scan_in\[$chain\] does not start exactly one chain"
            continue
        }
        set inst [lindex [dict get $next $key] 0]
        set length 1
        while {[dict exists $next [$inst getName]]} {
            set following [dict get $next [$inst getName]]
            if {[llength $following] != 1} {
                lappend problems "[$inst getName] feeds [llength $following] scan inputs"
                break
            }
            set inst [lindex $following 0]
            incr length
            if {$length > $flops} { lappend problems "chain $chain loops"; break }
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
            lappend problems "no scan_out\[$chain\]"
        } else {
            lassign [scan_source [$out getNet]] kind source
            if {$kind ne "flop" || $source ne $inst} {
                lappend problems "scan_out\[$chain\] is not driven by the end of chain $chain"
            } elseif {[string match -nocase *sync* [$inst getName]]} {
                lappend problems "chain $chain ends on [$inst getName]"
            }
        }
        lappend lengths $length
        incr chained $length
    }
    if {$chained != $flops} { lappend problems "$chained of $flops scan flops are on a chain" }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
        lappend problems "chain lengths $lengths differ by more than 2"
    }
    verdict chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "[llength $lengths] chains of $lengths flops"}]
}

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
exit 0

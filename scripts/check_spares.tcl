# Spare cell check

# Load the database and the settings
if {![info exists ::env(CHECK_ODB)]} {
    puts "check_spares: FAIL (CHECK_ODB must name the database)"
    exit 2
}
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set level [setting SPARES_LEVEL partition]
if {$level ni {partition top}} {
    puts "check_spares: FAIL (SPARES_LEVEL is $level, not partition or top)"
    exit 2
}
set expected_groups [setting SPARES_GROUPS [expr {$level eq "partition" ? 64 : 12}]]
set clock_port [setting SPARES_CLOCK_PORT clk]
set enable_port [setting SPARES_SCAN_ENABLE scan_en]

# Read the list of used spares
# The ECO stage writes it with one name a line. Without it every spare must be free.
set used_path [setting SPARES_USED {}]
set used_given [expr {$used_path ne ""}]
set listed {}
if {$used_given} {
    if {[catch {open $used_path} file]} {
        puts "check_spares: FAIL (cannot read SPARES_USED: $file)"
        exit 2
    }
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} { lappend listed [string trim $line] }
    }
    close $file
    set listed [lsort -unique $listed]
    puts "check_spares: [llength $listed] used spares listed in $used_path"
}

puts "check_spares: reading $::env(CHECK_ODB) ($level level, $expected_groups groups expected)"
if {[catch {read_db $::env(CHECK_ODB)} message]} {
    puts "check_spares: FAIL (cannot read the database: $message)"
    exit 2
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Find the name that a wrapping top puts in front of its own cells and nets
# At the top the partitions are the only blocks, and the hierarchy in front of their names (u_egress. in the
# derivative, nothing in oam_egress) is put in front of every unit prefix and of the AXI clock net.
set top_prefix ""
if {$level eq "top"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            regexp {^(.*\.)?[^.]+$} [$inst getName] -> top_prefix
        }
    }
}

proc verdict {name ok detail} {
    puts [format "check_spares: %-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { lappend ::failures $name }
}

# Print at most a few problems of a list, with the count of the rest
proc summary {problems} {
    set shown [join [lrange $problems 0 4] "; "]
    if {[llength $problems] > 5} {
        append shown "; and [expr {[llength $problems] - 5}] more"
    }
    return $shown
}

# Run a check so that an error fails it instead of stopping the script
proc run_check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        verdict $name 0 "could not run: $message"
    }
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend pins $iterm }
    }
    return $pins
}

proc is_flop {master_name} {
    return [regexp {^(SDF|DFF)} $master_name]
}

proc is_repeater {master_name} {
    return [regexp {^(BUF|INV|HB)} $master_name]
}

# List the inputs that a spare's tie net holds from the start
proc tied_inputs {inst kind} {
    set pins {}
    if {[string match TIE* $kind]} { return $pins }
    foreach iterm [signal_pins $inst] {
        if {![$iterm isInputSignal]} continue
        if {$kind eq "SDFHx1" && [[$iterm getMTerm] getName] ne "D"} continue
        lappend pins $iterm
    }
    return $pins
}

proc is_tie_net {net} {
    set driver [driver_of $net]
    return [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Name the mix of a group
# Each kind is named in lower case at the end of its cell's name, spare_<group>_<kind>.
set flavour _ASAP7_75t_L
set kinds {SDFHx1 XOR2x1 OA22x2 AO22x1 TIELOx1 TIEHIx1 INVx2 INVx4 BUFx2 BUFx4f NAND2x1 NOR2x1 AND2x2 OR2x2}
set kind_of [dict create]
foreach kind $kinds {
    dict set kind_of [string tolower $kind] $kind
}

# Collect the spare cells by group
set groups [dict create]
set strangers {}
set spare_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr spare_count
    if {![regexp {^spare_(.+)_([a-z0-9]+)$} $name -> group suffix] || ![dict exists $kind_of $suffix]} {
        lappend strangers $name
        continue
    }
    dict set groups $group [dict get $kind_of $suffix] $inst
}
puts "check_spares: $spare_count cells named spare_ in [dict size $groups] groups"

# Sort the spares into free and used
# A spare is used once any input that its group's low tie net held has left that net.
set used [dict create]
set free_count 0
set tie_count 0
dict for {group cells} $groups {
    set tie_net [$block findNet spare_${group}_tie_low]
    dict for {kind inst} $cells {
        if {[string match TIE* $kind]} {
            incr tie_count
            continue
        }
        set moved {}
        foreach iterm [tied_inputs $inst $kind] {
            if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} { lappend moved [[$iterm getMTerm] getName] }
        }
        if {[llength $moved]} {
            dict set used [$inst getName] $moved
        } else {
            incr free_count
        }
    }
}
if {$used_given} {
    puts "check_spares: [dict size $used] spares used, $free_count free and $tie_count tie cells"
    set names [lsort -dictionary [dict keys $used]]
    foreach name [lrange $names 0 29] {
        puts "check_spares: used $name ([join [dict get $used $name] {, }] off the tie net)"
    }
    if {[llength $names] > 30} {
        puts "check_spares: and [expr {[llength $names] - 30}] more used spares"
    }
}

# Find the clock tree
# The partition's clock pin drives only the pin buffer once the tree is built, and the top's only its trunk's first
# buffer, so a clock pin that drives nothing but buffers marks a database after the clock tree stage.
set clock_bterm [$block findBTerm $clock_port]
set clock_net [expr {$clock_bterm eq "NULL" ? "NULL" : [$clock_bterm getNet]}]
set tree_built 0
if {$clock_net ne "NULL" && [llength [$clock_net getITerms]]} {
    set tree_built 1
    foreach iterm [$clock_net getITerms] {
        if {![is_repeater [[[$iterm getInst] getMaster] getName]]} { set tree_built 0 }
    }
}
if {$tree_built} {
    set first [lmap iterm [$clock_net getITerms] {[$iterm getInst] getName}]
    puts "check_spares: clock tree built, $clock_port drives [join $first {, }]"
} else {
    set rule [expr {$level eq "partition" ? "checked on the clock pin's net" : "traced to the clock pin"}]
    puts "check_spares: no clock tree yet, flops are $rule"
}

# Find out whether the chains are stitched
set stitched 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        set stitched 1
        break
    }
}
puts "check_spares: scan chains [expr {$stitched ? "stitched" : "not stitched yet"}]"

# Check the group count and the mix
run_check mix {
    set problems {}
    if {[dict size $groups] != $expected_groups} {
        lappend problems "[dict size $groups] groups, expected $expected_groups"
    }
    if {[llength $strangers]} {
        lappend problems "[llength $strangers] spare cells of no kind in the mix\
            ([join [lrange $strangers 0 4] {, }])"
    }
    dict for {group cells} $groups {
        set missing {}
        foreach kind $kinds {
            if {![dict exists $cells $kind]} { lappend missing [string tolower $kind] }
        }
        if {[llength $missing]} {
            lappend problems "group $group lacks [join $missing {, }]"
        }
        dict for {kind inst} $cells {
            set master [[$inst getMaster] getName]
            if {$master ne "${kind}${flavour}"} {
                lappend problems "[$inst getName] is $master, expected ${kind}${flavour}"
            }
        }
    }
    set total [expr {[dict size $groups] * [llength $kinds]}]
    verdict mix [expr {![llength $problems]}] [expr {[llength $problems] ? [summary $problems] : \
        "[dict size $groups] groups of [llength $kinds] cells ($total cells), every master $flavour"}]
}

# Check the tie nets
# Every gate input and the flop's D of a free spare must be on the group's low tie net, which the group's TIELOx1
# drives alone. Without a list of used spares every group must be free.
run_check tie {
    set problems {}
    set held 0
    set giving {}
    dict for {group cells} $groups {
        set tie_name spare_${group}_tie_low
        set tie_net [$block findNet $tie_name]
        if {$tie_net eq "NULL"} {
            lappend problems "no net $tie_name"
            continue
        }
        if {![$tie_net isDoNotTouch]} {
            lappend problems "$tie_name is not dont_touch"
        }
        set drivers {}
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [pin_name $iterm] }
        }
        if {[llength [$tie_net getBTerms]]} {
            lappend problems "$tie_name reaches a port"
        }
        if {$drivers ne [list spare_${group}_tielox1/L]} {
            lappend problems "$tie_name is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}]"
        }
        set expected {}
        set moved [dict create]
        dict for {kind inst} $cells {
            foreach iterm [tied_inputs $inst $kind] {
                lappend expected [pin_name $iterm]
                set net [$iterm getNet]
                if {$net eq $tie_net} {
                    incr held
                } elseif {$used_given} {
                    lappend giving $group
                } else {
                    dict lappend moved $net [pin_name $iterm]
                }
            }
        }

        # Report the inputs off the tie net by the net that they are on
        dict for {net pins} $moved {
            if {$net eq "NULL"} {
                lappend problems "group $group is not free: [join $pins {, }] open"
                continue
            }
            set source [driver_of $net]
            set by [expr {$source eq "" ? "no cell" : "[pin_name $source] ([[[$source getInst] getMaster] getName])"}]
            set which [join $pins {, }]
            if {[llength $pins] > 2} {
                set which "[llength $pins] inputs ([lindex $pins 0] first)"
            }
            lappend problems "group $group is not free: $which on [$net getName], driven by $by"
        }
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal] && [pin_name $iterm] ni $expected} {
                lappend problems "$tie_name also drives [pin_name $iterm]"
            }
        }
    }
    set giving [lsort -unique $giving]
    set detail "every group free, $held inputs held by their own TIELOx1, every tie net dont_touch"
    if {$used_given} {
        set detail "[expr {[dict size $groups] - [llength $giving]}] groups free and [llength $giving] with used\
            spares, $held inputs held by their own TIELOx1, every tie net dont_touch"
    }
    verdict tie [expr {![llength $problems]}] [expr {[llength $problems] ? [summary $problems] : $detail}]
}

# Check that every free output is open
# The flop's QN is judged with the chains and a used spare's output with the used spares. A high tie output may
# hold inputs of used spares alone.
run_check outputs {
    set problems {}
    set open 0
    set holding 0
    dict for {group cells} $groups {
        dict for {kind inst} $cells {
            if {$kind in {SDFHx1 TIELOx1}} continue
            if {$used_given && [dict exists $used [$inst getName]]} continue
            foreach iterm [signal_pins $inst] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    set loads [lmap bterm [$net getBTerms] {$bterm getName}]
                    set others $loads
                    foreach load [$net getITerms] {
                        if {$load eq $iterm} continue
                        lappend loads [pin_name $load]
                        if {![dict exists $used [[$load getInst] getName]]} { lappend others [pin_name $load] }
                    }
                    if {$used_given && $kind eq "TIEHIx1" && ![llength $others]} {
                        incr holding
                    } else {
                        lappend problems "[pin_name $iterm] drives [join $loads {, }]"
                    }
                } else {
                    incr open
                }
            }
        }
    }
    set detail "$open gate and high tie outputs open"
    if {$used_given} {
        set detail "$open free gate and high tie outputs open, $holding high ties holding used spares"
    }
    verdict outputs [expr {![llength $problems]}] [expr {[llength $problems] ? [summary $problems] : $detail}]
}

# Follow a net back through buffers to the port that drives it
# The top's scan enable crosses the die through a long row of repeaters, so the walk stops only at a loop. Returns
# the port's name and the count of buffers passed, or an empty name with the cell that stopped the walk.
proc port_source {net} {
    set buffers 0
    set seen {}
    while {[$net getName] ni $seen} {
        lappend seen [$net getName]
        set driver [driver_of $net]
        if {$driver eq ""} {
            if {[llength [$net getBTerms]]} {
                return [list [[lindex [$net getBTerms] 0] getName] $buffers]
            }
            return [list "" "no driver on [$net getName]"]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master]} {
            return [list "" "[pin_name $driver] ($master)"]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list "" "[[$driver getInst] getName] with its input open"]
        }
        incr buffers
    }
    return [list "" "a loop of buffers"]
}

# Follow a scan input back through buffers to a scan flop or a scan input port
# Hold repair puts buffers on the shift links, so buffers and hold buffers are passed.
proc scan_source {net} {
    set seen {}
    while {[$net getName] ni $seen} {
        lappend seen [$net getName]
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] ? "port [[lindex [$net getBTerms] 0] getName]" : ""}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return "flop [$inst getName]" }
        if {![regexp {^(BUF|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Follow a flop output forward through buffers to the next scan input or a scan output port
proc scan_target {net} {
    set seen {}
    while {[$net getName] ni $seen} {
        lappend seen [$net getName]
        if {[llength [$net getBTerms]]} {
            return "port [[lindex [$net getBTerms] 0] getName]"
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} {
            return ""
        }
        set load [lindex $loads 0]
        set master [[[$load getInst] getMaster] getName]
        if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "SI"} {
            return "flop [[$load getInst] getName]"
        }
        if {![regexp {^(BUF|HB)} $master]} { return "" }
        set net [[[$load getInst] findITerm Y] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Find the load of a used flop's output that carries the chain on
# The new logic shares the net with the scan link, so every load is tried. Returns the load, which is a port at
# the chain's end, and the next scan input.
proc chain_link {net} {
    if {[llength [$net getBTerms]]} {
        set port [lindex [$net getBTerms] 0]
        return [list $port "port [$port getName]"]
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[[$load getInst] getMaster] getName]
        if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "SI"} {
            return [list $load "flop [[$load getInst] getName]"]
        }
        if {![regexp {^(BUF|HB)} $master]} continue
        set next [[[$load getInst] findITerm Y] getNet]
        if {$next eq "NULL"} continue
        set target [scan_target $next]
        if {$target ne ""} { return [list $load $target] }
    }
    return {"" ""}
}

# Check the flops' scan pins
# Placement buffers the scan enable port and splits its net by fanout, so an SE is accepted on the port's net or
# on a net that the port drives through buffers alone. Inverters or logic on the way would change the mode.
run_check scan {
    set problems {}
    set buffered 0
    set chained 0
    dict for {group cells} $groups {
        if {![dict exists $cells SDFHx1]} continue
        set flop [dict get $cells SDFHx1]
        set enable [[$flop findITerm SE] getNet]
        if {$enable eq "NULL"} {
            lappend problems "[$flop getName]/SE is open"
        } else {
            lassign [port_source $enable] port detail
            if {$port ne $enable_port} {
                lappend problems "[$flop getName]/SE is on [$enable getName], which is not driven from $enable_port\
                    through buffers ([expr {$port eq "" ? $detail : "port $port"}])"
            } elseif {$detail > 0} {
                incr buffered
            }
        }
        if {!$stitched} continue
        set input [[$flop findITerm SI] getNet]
        set output [[$flop findITerm QN] getNet]
        set source [expr {$input eq "NULL" ? "" : [scan_source $input]}]
        set target ""
        if {$output ne "NULL" && $used_given && [dict exists $used [$flop getName]]} {
            set target [lindex [chain_link $output] 1]
        } elseif {$output ne "NULL"} {
            set target [scan_target $output]
        }
        if {$input eq "NULL"} {
            lappend problems "[$flop getName]/SI is open"
        } elseif {$source eq ""} {
            lappend problems "[$flop getName]/SI is on [$input getName], which no chain drives"
        }
        if {$output eq "NULL"} {
            lappend problems "[$flop getName]/QN is open"
        } elseif {$target eq ""} {
            set alone [expr {$used_given && [dict exists $used [$flop getName]] ? "" : " alone"}]
            lappend problems "[$flop getName]/QN is on [$output getName], which does not go on to one scan input$alone"
        }
        if {$source ne "" && $target ne ""} { incr chained }
    }
    set flops [dict size [dict filter $groups script {group cells} {dict exists $cells SDFHx1}]]
    set detail "SE of $flops flops from $enable_port ($buffered through buffers)"
    append detail [expr {$stitched ? ", $chained in a chain" : ", chains not checked before stitching"}]
    verdict scan [expr {![llength $problems]}] [expr {[llength $problems] ? [summary $problems] : $detail}]
}

# Check placement status and dont_touch
# The flops stay free of dont_touch, because the resizer must be able to put a hold buffer on a scan input. FIRM
# holds their place and the mix check their master.
run_check fixed {
    set problems {}
    dict for {group cells} $groups {
        dict for {kind inst} $cells {
            if {[$inst getPlacementStatus] ne "FIRM"} {
                lappend problems "[$inst getName] is [$inst getPlacementStatus]"
            }
            if {$kind ne "SDFHx1" && ![$inst isDoNotTouch]} {
                lappend problems "[$inst getName] is not dont_touch"
            }
        }
    }
    foreach name $strangers {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
    }
    verdict fixed [expr {![llength $problems]}] [expr {[llength $problems] ? [summary $problems] : \
        "every spare cell FIRM, every gate and tie cell dont_touch"}]
}

# Check the supply pins
# A metal-only ECO can use a spare only if it is powered already.
run_check supplies {
    set problems {}
    set connected 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend problems "[pin_name $iterm] is open"
            } elseif {[$net getSigType] ne $type} {
                lappend problems "[pin_name $iterm] is on [$net getName]"
            } else {
                incr connected
            }
        }
    }
    verdict supplies [expr {![llength $problems]}] [expr {[llength $problems] ? "[llength $problems] supply pins:\
        [summary $problems]" : "$connected supply pins on their supply nets"}]
}

# Check orientation and the site grid
run_check rows {
    set problems {}
    set rows [$block getRows]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set row ""
        foreach candidate $rows {
            set area [$candidate getBBox]
            if {[$area yMin] == [$box yMin] && [$area xMin] <= [$box xMin] && [$box xMax] <= [$area xMax]} {
                set row $candidate
                break
            }
        }
        if {$row eq ""} {
            lappend problems "[$inst getName] at [um [$box xMin]] [um [$box yMin]] um stands in no row"
            continue
        }
        lassign [$row getOrigin] row_x row_y
        if {([$box xMin] - $row_x) % [$row getSpacing]} {
            lappend problems "[$inst getName] at [um [$box xMin]] um is off the site grid of [$row getName]"
        }
        if {[$inst getOrient] ne [$row getOrient]} {
            lappend problems "[$inst getName] is [$inst getOrient] in [$row getName], which is [$row getOrient]"
        }
    }
    verdict rows [expr {![llength $problems]}] [expr {[llength $problems] ? [summary $problems] : \
        "every spare cell on its row's site grid and in its orientation"}]
}

# Find each group's centre
set reach [setting SPARES_REACH 15.0]
set centres [dict create]
dict for {group cells} $groups {
    set boxes [lmap inst [dict values $cells] {$inst getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    dict set centres $group [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
set reach_dbu [expr {$reach * $dbu}]

# Check that every core site lies near a group
# Each row is sampled along its length and at its middle height. Points in a macro or its halo hold no cells.
if {$level eq "partition"} {
    set sample_step [setting SPARES_SAMPLE 1.0]
    set halo_um [setting SPARES_HALO 1.5]
    run_check coverage {
        set halo [expr {round($halo_um * $dbu)}]
        set macros {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
        set sampled 0
        set far {}
        set worst {0 0 0}
        foreach row [$block getRows] {
            set area [$row getBBox]
            set y [expr {([$area yMin] + [$area yMax]) / 2}]
            set near {}
            foreach centre [dict values $centres] {
                lassign $centre cx cy
                set dy [expr {abs($cy - $y)}]
                if {$dy <= 3 * $reach_dbu} { lappend near [list $cx $dy] }
            }

            # Take site centres at the sample step and the row's last site
            # The farthest sites of a grid of groups lie at the core's edges, so both ends of a row are taken.
            set site [$row getSpacing]
            set sites [$row getSiteCount]
            set stride [expr {max(1, round($sample_step * $dbu / $site))}]
            set indices {}
            for {set index 0} {$index < $sites} {incr index $stride} { lappend indices $index }
            if {[lindex $indices end] != $sites - 1} { lappend indices [expr {$sites - 1}] }
            lassign [$row getOrigin] row_x row_y
            foreach index $indices {
                set x [expr {$row_x + $index * $site + $site / 2}]
                set blocked 0
                foreach box $macros {
                    lassign $box x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set blocked 1; break }
                }
                if {$blocked} continue
                incr sampled
                set best inf
                foreach centre $near {
                    lassign $centre cx dy
                    set distance [expr {abs($cx - $x) + $dy}]
                    if {$distance < $best} { set best $distance }
                }
                if {$best > $reach_dbu} { lappend far [list $best $x $y] }
                if {$best > [lindex $worst 0]} { set worst [list $best $x $y] }
            }
        }
        foreach point [lrange [lsort -real -decreasing -index 0 $far] 0 7] {
            lassign $point distance x y
            puts [format "check_spares: site at %s %s um is %.2f um from the nearest group" [um $x] [um $y] \
                [expr {$distance / $dbu}]]
        }
        lassign $worst distance x y
        set detail [format "worst %.2f um at %s %s um over %d sampled sites" [expr {$distance / $dbu}] [um $x] [um $y] \
            $sampled]
        verdict coverage [expr {$sampled > 0 && ![llength $far]}] [expr {[llength $far] ? "[llength $far] sites farther than\
            $reach um from every group, $detail" : "every site within $reach um of a group's centre, $detail"}]
    }
} else {
    # Check that each group stands beside its unit
    # SPARES_UNITS pairs each group with the name prefix of its unit's cells, and the unit's centre is the mean of
    # their centres.
    set units [setting SPARES_UNITS {}]
    run_check coverage {
        set problems {}
        set worst 0.0
        if {![llength $units]} {
            lappend problems "SPARES_UNITS names no units"
        }
        set prefixes [dict create]
        foreach {group prefix} $units {
            dict set prefixes $group [string map {\\ {}} $top_prefix$prefix]
        }
        set sums [dict create]
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {[string match spare_* $name]} continue
            dict for {group prefix} $prefixes {
                if {[string equal -length [string length $prefix] $prefix $name]} {
                    set box [$inst getBBox]
                    dict lappend sums $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0}]]
                }
            }
        }
        dict for {group prefix} $prefixes {
            if {![dict exists $centres $group]} {
                lappend problems "no group $group for $prefix"
                continue
            }
            if {![dict exists $sums $group]} {
                lappend problems "no cells under $prefix for group $group"
                continue
            }
            set points [dict get $sums $group]
            set ux [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set uy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            lassign [dict get $centres $group] gx gy
            set distance [expr {(abs($gx - $ux) + abs($gy - $uy)) / $dbu}]
            set worst [expr {max($worst, $distance)}]
            puts [format "check_spares: group %s %.2f um from the centre of %d cells under %s" $group $distance \
                [llength $points] $prefix]
            if {$distance > $reach} {
                lappend problems [format "group %s is %.2f um from its unit's centre" $group $distance]
            }
        }
        dict for {group centre} $centres {
            if {![dict exists $prefixes $group]} {
                lappend problems "group $group has no unit in SPARES_UNITS"
            }
        }
        verdict coverage [expr {![llength $problems]}] [expr {[llength $problems] ? [summary $problems] : \
            [format "every group within %s um of its unit's centre, worst %.2f um" $reach $worst]}]
    }
}

# Trace a flop's clock back to the clock pin in the partition
# The walk passes single-input clock cells only. Returns the cells passed and an empty string, or the cells and the
# reason that stopped it.
proc trace_chain {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {[llength $cells] < 50} {
        if {$net eq "NULL"} {
            return [list $cells "an open clock input"]
        }
        if {[llength [$net getBTerms]] && [driver_of $net] eq ""} {
            set port [[lindex [$net getBTerms] 0] getName]
            return [list $cells [expr {$port eq $::clock_port ? "" : "port $port"}]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list $cells "[$net getName] has no driver"]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend cells $inst
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list $cells "[$inst getName] ($master)"]
        }
    }
    return [list $cells "a loop"]
}

# Collect the cells in a flop's clock cone up to the clock pin in the top
# The top's AXI clock comes from the divider flop through the clock mux, so the walk passes flops by their clock pin
# and logic by every input. Returns whether the pin was reached, the cells and the nets passed.
proc trace_cone {iterm} {
    set reached 0
    set cells {}
    set nets {}
    set pending [list [$iterm getNet]]
    while {[llength $pending] && [llength $nets] < 500} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [$net getName] in $nets} continue
        lappend nets [$net getName]
        if {[llength [$net getBTerms]] && [driver_of $net] eq ""} {
            if {[[lindex [$net getBTerms] 0] getName] eq $::clock_port} { set reached 1 }
            continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend cells $inst
        if {[string match ICG* $master] || [is_flop $master]} {
            lappend pending [[$inst findITerm CLK] getNet]
        } else {
            foreach input [signal_pins $inst] {
                if {[$input isInputSignal]} { lappend pending [$input getNet] }
            }
        }
    }
    return [list $reached $cells $nets]
}

proc clock_gates {cells} {
    set gates {}
    foreach inst $cells {
        if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [$inst getName] }
    }
    return $gates
}

proc leaf_flops {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_flop [[[$iterm getInst] getMaster] getName]]} { incr count }
    }
    return $count
}

# Check the spare flops' clocks
# The top's tree builder sizes its own leaves, so the leaf limit is the partition's alone.
set tree_depth [setting SPARES_TREE_DEPTH 5]
set leaf_limit [setting SPARES_LEAF_FLOPS 16]
set axi_group [setting SPARES_AXI_GROUP {}]
set axi_clock $top_prefix[setting SPARES_AXI_CLOCK clk_axi]
run_check clock {
    set problems {}
    set depths {}
    set largest 0
    if {$clock_net eq "NULL"} {
        error "no net on port $clock_port"
    }
    dict for {group cells} $groups {
        if {![dict exists $cells SDFHx1]} continue
        set flop [dict get $cells SDFHx1]
        set pin [$flop findITerm CLK]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            lappend problems "[$flop getName]/CLK is open"
            continue
        }
        set axi [expr {$level eq "top" && $group eq $axi_group}]
        if {!$tree_built && $level eq "partition"} {
            if {$net ne $clock_net} {
                lappend problems "[$flop getName]/CLK is on [$net getName], not on $clock_port's net"
            }
            continue
        }
        if {$level eq "partition"} {
            lassign [trace_chain $pin] path stop
            set names [lmap inst $path {$inst getName}]
            set gates [clock_gates $path]
            if {$stop ne ""} {
                lappend problems "[$flop getName] clock stops at $stop after [llength $path] cells"
            } elseif {[llength $path] != $tree_depth} {
                lappend problems "[$flop getName] is [llength $path] cells below $clock_port ([join $names { < }])"
            }
            if {[llength $gates]} {
                lappend problems "[$flop getName] is behind [join $gates {, }]"
            }
            dict incr depths [llength $path]
        } else {
            lassign [trace_cone $pin] reached path nets
            set gates [clock_gates $path]
            if {!$reached} {
                lappend problems "[$flop getName] clock does not reach $clock_port"
            }
            if {[llength $gates]} {
                lappend problems "[$flop getName] is behind [join $gates {, }]"
            }
            if {$axi && $axi_clock ni $nets} {
                lappend problems "[$flop getName] is not on $axi_clock"
            } elseif {!$axi && $axi_clock in $nets} {
                lappend problems "[$flop getName] is on $axi_clock"
            }
            dict incr depths [llength $path]
        }
        if {$level ne "partition"} continue
        set loads [leaf_flops $net]
        set largest [expr {max($largest, $loads)}]
        if {$tree_built && $loads > $leaf_limit} {
            lappend problems "[$flop getName]'s leaf [$net getName] has $loads flops"
        }
    }
    if {$level eq "top" && $axi_group ne "" && ![dict exists $groups $axi_group]} {
        lappend problems "no AXI group $axi_group"
    }
    if {!$tree_built && $level eq "partition"} {
        set detail "every spare flop on $clock_port's net"
    } elseif {$level eq "partition"} {
        set detail "every spare flop $tree_depth cells below $clock_port, no clock gate, leaves of at most $largest flops"
    } else {
        set sizes [dict keys $depths]
        set detail "every spare flop reaches $clock_port with no clock gate (clock cones of\
            [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] cells),\
            group $axi_group on $axi_clock"
    }
    verdict clock [expr {![llength $problems]}] [expr {[llength $problems] ? [summary $problems] : $detail}]
}

# Measure the Manhattan distance from a cell to the pins that it meets
proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distances {inst ends} {
    lassign [centre $inst] x y
    set rows {}
    foreach end $ends {
        lassign $end label object
        lassign [centre $object] ex ey
        lappend rows [list [expr {(abs($ex - $x) + abs($ey - $y)) / $::dbu}] $label]
    }
    if {![llength $rows]} { return "" }
    set rows [lsort -real -index 0 $rows]
    set shown [lmap row [lrange $rows 0 2] {format "%.2f um (%s)" {*}$row}]
    if {[llength $rows] > 3} {
        lappend shown "[expr {[llength $rows] - 3}] more up to [format %.2f [lindex $rows end 0]] um"
    }
    return [join $shown {, }]
}

# Check the used spares against their list
# Every input of a used spare must be on a driven net and its output must drive a load. A used flop's QN must
# drive a load besides its scan link, because a state bit that nothing reads changes nothing. An input left on a
# tie net is reported and passes, because an ECO can hold an input on purpose.
if {$used_given} {
    run_check used {
        set problems {}
        set spares [dict create]
        dict for {group cells} $groups {
            dict for {kind inst} $cells { dict set spares [$inst getName] $kind }
        }

        # Compare the list with the database
        foreach name $listed {
            if {[dict exists $spares $name]} {
                if {![dict exists $used $name]} { lappend problems "$name is listed but free" }
            } elseif {[$block findInst $name] eq "NULL"} {
                lappend problems "$name is listed but is no cell of the database"
            } else {
                lappend problems "$name is listed but is no spare of the mix"
            }
        }
        foreach name [lsort -dictionary [dict keys $used]] {
            if {$name ni $listed} { lappend problems "$name is used but not listed" }
        }

        # Judge the inputs and outputs of each used spare
        set held 0
        foreach name [lsort -dictionary [dict keys $used]] {
            set inst [$block findInst $name]
            set kind [dict get $spares $name]
            set drivers {}
            foreach iterm [expr {$kind eq "SDFHx1" ? [list [$inst findITerm D]] : [signal_pins $inst]}] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend problems "[pin_name $iterm] is open"
                    continue
                }
                set source [driver_of $net]
                set ports {}
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} { lappend ports $bterm }
                }
                if {$source eq "" && ![llength $ports]} {
                    lappend problems "[pin_name $iterm] is on [$net getName], which nothing drives"
                } elseif {[is_tie_net $net]} {
                    incr held
                    puts "check_spares: [pin_name $iterm] of used $name stays held on [$net getName]"
                } elseif {$source ne ""} {
                    lappend drivers [list [pin_name $source] [$source getInst]]
                } else {
                    lappend drivers [list "port [[lindex $ports 0] getName]" [lindex $ports 0]]
                }
            }
            set loads {}
            foreach iterm [signal_pins $inst] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set link [expr {$kind eq "SDFHx1" ? [lindex [chain_link $net] 0] : ""}]
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && $load ne $link} {
                        lappend loads [list [pin_name $load] [$load getInst]]
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {$bterm ne $link} { lappend loads [list "port [$bterm getName]" $bterm] }
                }
            }
            if {![llength $loads]} {
                set output [expr {$kind eq "SDFHx1" ? "QN drives nothing besides its scan link" : "output drives nothing"}]
                lappend problems "$name's $output"
            }
            set sources [distances $inst $drivers]
            set sinks [distances $inst $loads]
            puts "check_spares: $name [expr {$sources eq "" ? "has no driver" : "drivers at $sources"}],\
                [expr {$sinks eq "" ? "no load" : "loads at $sinks"}]"
        }
        set detail "[dict size $used] used spares as listed, every input driven ($held held on a tie net),\
            every output loaded"
        if {![dict size $used]} {
            set detail "no spare used, as listed"
        }
        verdict used [expr {![llength $problems]}] [expr {[llength $problems] ? [summary $problems] : $detail}]
    }
}

# Write the spare cells' list
set csv_path [setting CHECK_CSV {}]
if {$csv_path ne ""} {
    run_check list {
        file mkdir [file dirname $csv_path]
        set file [open $csv_path w]
        puts $file "name,kind,x_um,y_um,orientation,clock_net,si_net,qn_net,group,state"
        set rows 0
        foreach group [lsort -dictionary [dict keys $groups]] {
            foreach kind $kinds {
                if {![dict exists $groups $group $kind]} continue
                set inst [dict get $groups $group $kind]
                set box [$inst getBBox]
                set nets {"" "" ""}
                if {$kind eq "SDFHx1"} {
                    set nets [lmap pin {CLK SI QN} {net_name [[$inst findITerm $pin] getNet]}]
                }
                set state [expr {[dict exists $used [$inst getName]] ? "used" : "free"}]
                puts $file [join [concat [list [$inst getName] $kind [um [$box xMin]] [um [$box yMin]] [$inst getOrient]] \
                    $nets [list $group $state]] ,]
                incr rows
            }
        }
        close $file
        verdict list 1 "$rows spare cells written to $csv_path"
    }
}

if {[llength $failures]} {
    puts "check_spares: FAIL ([join $failures {, }])"
    exit 1
}
puts "check_spares: PASS"
exit 0

# Loss-of-OAM switch on spare cells
# A LOOAM_LIMIT of 0 gates the sink's LOOAM next state. The OR of the ten limit bits comes from spares of the four
# groups around the limit flops, and a spare AND2 gates the basic OAM term of the AND3 that drives
# u_sink.defects[1] and of the diagnostic capture of the word's new state. That term is far off the context loop's
# critical path. Only the changed
# nets are routed, with the procedures of flow/lib/eco_change.tcl, and no cell changes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(PROJECT_DIR)/flow/lib/eco_change.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set session_start [clock seconds]
set cells_before [cell_table]

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc place_text {point} {
    return "([um [lindex $point 0]], [um [lindex $point 1]]) um"
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Find the sink's LOOAM flop and the AND3 that drives its D
set flop [$block findInst {u_sink.defects\[1\]$_DFF_P_}]
if {$flop eq "NULL"} {
    error "looam_eco: no u_sink.defects\[1\] flop"
}
set next_state [[$flop findITerm D] getNet]
set and3 [[$next_state getFirstOutput] getInst]
if {![string match AND3* [[$and3 getMaster] getName]] || [llength [$next_state getITerms]] != 2} {
    error "looam_eco: [$next_state getName] is not an AND3's net with the flop's D as its only load"
}
puts "looam_eco: [$next_state getName] from [$and3 getName] ([[$and3 getMaster] getName]) at\
    [place_text [inst_center $and3]]"

# Follow a cell's outputs through logic to the diagnostic capture of bit 19 within four cells
proc reaches_diagnostic {inst} {
    set frontier [list $inst]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach cell $frontier {
            if {[string match SDF* [[$cell getMaster] getName]]} {
                continue
            }
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[[$load getInst] getName] eq {u_regs.diag_data\[19\]$_SDFFE_PN0N_} && \
                            [[$load getMTerm] getName] eq "D"} {
                        return 1
                    }
                    lappend next [$load getInst]
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Find the basic OAM term's buffer tree
# The flop's QN is the term (no basic OAM block in the word), and placement buffered it for its many loads.
set basic_flop [$block findInst {u_sink.basic_found_taken$_DFF_P_}]
if {$basic_flop eq "NULL"} {
    error "looam_eco: no u_sink.basic_found_taken flop"
}
set tree [list [[$basic_flop findITerm QN] getNet]]
for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
            lappend tree [[$cell findITerm Y] getNet]
        }
    }
}

# Find the term's pins at the AND3 and in the diagnostic copy
# The copy ORs the word's new state, qualified by the term, with the current state of a read. Synthesis shares the
# AND3's other two terms between both, because the current state implies them, so the gate must go on the term.
set gated_pins {}
foreach net $tree {
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || [string match BUF* [[$cell getMaster] getName]]} {
            continue
        }
        if {$cell eq $and3 || [reaches_diagnostic $cell]} {
            lappend gated_pins $iterm
            puts "looam_eco: basic OAM term [$net getName] at [$cell getName]/[[$iterm getMTerm] getName]\
                ([[$cell getMaster] getName]) at [place_text [inst_center $cell]]"
        }
    }
}
set cells_gated [lsort -unique [lmap iterm $gated_pins {$iterm getInst}]]
if {[llength $gated_pins] != 2 || [llength $cells_gated] != 2 || $and3 ni $cells_gated} {
    error "looam_eco: the basic OAM term reaches [llength $gated_pins] pins at the AND3 and the diagnostic copy,\
        not one at each"
}
set term_nets [lsort -unique [lmap iterm $gated_pins {[$iterm getNet] getName}]]
set term_name [[[$and3 findITerm A] getNet] getName]
if {[lsearch -exact $term_nets $term_name] < 0} {
    set term_name [lindex $term_nets 0]
}

# Find the limit flops' QN nets
set limit_nets {}
set limit_points {}
for {set bit 0} {$bit < 10} {incr bit} {
    set found ""
    set prefix "u_regs.cfg_looam_limit\\\[$bit\\\]"
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            set found $inst
        }
    }
    if {$found eq ""} {
        error "looam_eco: no flop for LOOAM_LIMIT bit $bit"
    }
    set qn [[$found findITerm QN] getNet]
    lappend limit_nets [$qn getName]
    lappend limit_points [inst_center $found]
    puts "looam_eco: limit bit $bit in [$found getName] at [place_text [inst_center $found]], QN [$qn getName]"
}

# Pick the free spare of a kind nearest a point
# With groups given, only those groups' spares count, so that the change takes as few tie nets as it can.
set taken [dict create]
proc free_spare {kind point {groups {}}} {
    set best ""
    set best_gap ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_(\\d+)_$kind\$" [$inst getName] -> group] || [dict exists $::taken [$inst getName]]} {
            continue
        }
        if {[llength $groups] && $group ni $groups} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || \
                    [[$iterm getNet] getName] ne "spare_${group}_tie_low")} {
                set free 0
            }
        }
        set gap [distance [inst_center $inst] $point]
        if {$free && ($best eq "" || $gap < $best_gap)} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "looam_eco: no free $kind spare"
    }
    dict set ::taken [$best getName] 1
    puts "looam_eco: [$best getName] at [place_text [inst_center $best]], [um $best_gap] um from\
        [place_text $point]"
    return $best
}

# Open the global routing for incremental changes
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set changed {}

# OR pairs of limit bits from their QN nets
# Bits 8 and 9 take an AND2 in one of the four NAND2 groups, which gives their NOR, and an INVx2 turns it back.
# A fifth NAND2 would come from a group about 25 um out, and that wire took the QN nets of bits 8 and 9, which
# SDFHx1 cells drive, to 118 and 122 ps of slew at the slow corner (limit 120 ps).
set pair_gates {}
for {set pair 0} {$pair < 4} {incr pair} {
    set low [expr {2 * $pair}]
    set high [expr {$low + 1}]
    set gate [free_spare nand2x1 [mean_point [list [lindex $limit_points $low] [lindex $limit_points $high]]]]
    set out looam_limit_bits_${low}_${high}
    lappend changed {*}[connect_spare_input [$gate getName] A [lindex $limit_nets $low]]
    lappend changed {*}[connect_spare_input [$gate getName] B [lindex $limit_nets $high]]
    lappend changed {*}[connect_spare_output [$gate getName] Y $out]
    lappend pair_gates $gate
}
set nand_groups [lmap gate $pair_gates {regsub {^spare_(\d+)_.*$} [$gate getName] {\1}}]
set gate [free_spare and2x2 [mean_point [lrange $limit_points 8 9]] $nand_groups]
lappend changed {*}[connect_spare_input [$gate getName] A [lindex $limit_nets 8]]
lappend changed {*}[connect_spare_input [$gate getName] B [lindex $limit_nets 9]]
lappend changed {*}[connect_spare_output [$gate getName] Y looam_limit_bits_8_9_clear]
set gate [free_spare invx2 [inst_center $gate] $nand_groups]
lappend changed {*}[connect_spare_input [$gate getName] A looam_limit_bits_8_9_clear]
lappend changed {*}[connect_spare_output [$gate getName] Y looam_limit_bits_8_9]

# Join the pairs into the decode, in the same groups
set or_gates [dict create]
foreach {name inputs} {
    looam_limit_bits_0_3 {looam_limit_bits_0_1 looam_limit_bits_2_3}
    looam_limit_bits_4_7 {looam_limit_bits_4_5 looam_limit_bits_6_7}
    looam_limit_bits_0_7 {looam_limit_bits_0_3 looam_limit_bits_4_7}
    looam_limit_nonzero {looam_limit_bits_0_7 looam_limit_bits_8_9}
} {
    set points {}
    foreach input $inputs {
        lappend points [inst_center [[[find_net $input] getFirstOutput] getInst]]
    }
    set gate [free_spare or2x2 [mean_point $points] $nand_groups]
    lappend changed {*}[connect_spare_input [$gate getName] A [lindex $inputs 0]]
    lappend changed {*}[connect_spare_input [$gate getName] B [lindex $inputs 1]]
    lappend changed {*}[connect_spare_output [$gate getName] Y $name]
    dict set or_gates $name $gate
}

# Gate the basic OAM term and move its two pins onto the gated net
set decode_gate [dict get $or_gates looam_limit_nonzero]
set points [list [inst_center $decode_gate]]
foreach iterm $gated_pins {
    lappend points [inst_center [$iterm getInst]]
}
set gate [free_spare and2x2 [mean_point $points] $nand_groups]
lappend changed {*}[connect_spare_input [$gate getName] A $term_name]
lappend changed {*}[connect_spare_input [$gate getName] B looam_limit_nonzero]
lappend changed {*}[connect_spare_output [$gate getName] Y looam_basic_gated]
foreach iterm $gated_pins {
    lappend changed {*}[reconnect_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] looam_basic_gated]
}
set changed [lsort -unique $changed]

# Compare the changed nets with the count that the plan derives
# The ten QN nets, the term's nets, each used spare's output and each used group's low tie net.
set groups [lsort -unique [lmap name [dict keys $taken] {regsub {^spare_(\d+)_.*$} $name {\1}}]]
set expected [expr {10 + [llength $term_nets] + [dict size $taken] + [llength $groups]}]
puts "looam_eco: [dict size $taken] spares from groups [join $groups {, }], [llength $changed] changed nets,\
    $expected derived"
if {[llength $changed] != $expected} {
    error "looam_eco: [llength $changed] changed nets, not the $expected that the plan derives"
}

# Report each used spare's distance to its drivers and loads
foreach name [lsort -dictionary [dict keys $taken]] {
    set inst [$block findInst $name]
    set gaps {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $inst} {
                lappend gaps "[[$other getInst] getName]/[[$other getMTerm] getName]\
                    [um [distance [inst_center $inst] [inst_center [$other getInst]]]]"
            }
        }
    }
    puts "looam_eco: $name ([[$inst getMaster] getName]) at [place_text [inst_center $inst]] to [join $gaps {, }]"
}
set out [open $::env(RESULTS_DIR)/looam_changed.txt w]
puts $out [join $changed \n]
close $out
set out [open $::env(RESULTS_DIR)/looam_spares.txt w]
puts $out [join [lsort -dictionary [dict keys $taken]] \n]
close $out

# Route the changed nets
set route_start [clock seconds]
if {[catch {route_changed_nets $changed $::env(RESULTS_DIR)/looam_free.txt \
        $::env(REPORTS_DIR)/looam_drc.rpt} result]} {
    puts "looam_eco: session stopped after [expr {[clock seconds] - $route_start}] s of routing: $result"
    exit 1
}
lassign $result violations rewired
puts "looam_eco: route took [expr {[clock seconds] - $route_start}] s, $violations violations,\
    [llength $rewired] held nets rewired: $rewired"

# Compare the cells
set cell_changes [changed_cells $cells_before [cell_table]]
foreach change $cell_changes {
    puts "looam_eco: cell differs: $change"
}
if {$violations > 0 || [llength $rewired] > 0 || [llength $cell_changes] > 0} {
    puts "looam_eco: FAIL ($violations violations, [llength $rewired] held nets rewired,\
        [llength $cell_changes] cells changed)"
    exit 1
}

# Write the routed database for the finishing stage
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "looam_eco: PASS, session took [expr {[clock seconds] - $session_start}] s"

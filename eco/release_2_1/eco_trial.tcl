# Metal-only ECO trial on the final partition
# Connects three spare cells of the free group nearest the core's centre to a change without function: the
# NAND2x1's inputs go onto the two nearest signal nets of one to four loads, its output drives the INVx2, and the
# inverter drives the spare flop's D. Only the changed nets are routed, with the procedures of
# flow/lib/eco_change.tcl, and every cell is compared before and after. It runs in a folder of its own, outside
# the release build, and the route's result is judged by signoff's frozen check (make eco-trial-oam_group).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PROJECT_DIR)/flow/lib/eco_change.tcl
set block [ord::get_db_block]
set session_start [clock seconds]

set cells_before [cell_table]
set dbu [$block getDbUnitsPerMicron]
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        incr guided
    }
}
puts "trial: [llength $cells_before] cells, $guided nets with guides"

# Pick the free spare group nearest the core centre
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set group ""
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_nand2x1$} [$inst getName] -> number]} {
        continue
    }
    if {[[[$inst findITerm A] getNet] getName] ne "spare_${number}_tie_low"} {
        continue
    }
    set gap [distance [inst_center $inst] $centre]
    if {$best eq "" || $gap < $best} {
        set best $gap
        set group $number
    }
}
set nand [$block findInst spare_${group}_nand2x1]
set nand_point [inst_center $nand]
puts [format "trial: group %s, nand2 at (%.3f, %.3f) um, %.2f um from the core centre" $group \
    [expr {[lindex $nand_point 0] / double($dbu)}] [expr {[lindex $nand_point 1] / double($dbu)}] \
    [expr {$best / double($dbu)}]]

# Pick two nearby signal nets of small fanout
# Clock nets, spare nets and nets of more than four loads are skipped.
set reach [expr {10 * $dbu}]
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set gap [distance [inst_center $inst] $nand_point]
    if {$gap > $reach} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match *spare* [$net getName]]} {
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads < 1 || $loads > 4 || [llength [$net getBTerms]]} {
            continue
        }
        set clocked 0
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] eq "CLK"} {
                set clocked 1
            }
        }
        if {$clocked || [$net getWire] eq "NULL"} {
            continue
        }
        lappend candidates [list $gap [$net getName] $name [[$inst getMaster] getName] $loads]
    }
}
set candidates [lsort -integer -index 0 $candidates]
if {[llength $candidates] < 2} {
    error "trial: fewer than two nets within reach"
}
foreach candidate [lrange $candidates 0 1] {
    lassign $candidate gap net_name driver master loads
    puts [format "trial: input net %s from %s (%s, %d loads), driver %.2f um from the nand2" $net_name $driver \
        $master $loads [expr {$gap / double($dbu)}]]
}
set net_a [lindex $candidates 0 1]
set net_b [lindex $candidates 1 1]

# Open the global routing for incremental changes
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Connect the spares
set changed {}
lappend changed {*}[connect_spare_input spare_${group}_nand2x1 A $net_a]
lappend changed {*}[connect_spare_input spare_${group}_nand2x1 B $net_b]
lappend changed {*}[connect_spare_output spare_${group}_nand2x1 Y spare_${group}_eco_nand]
lappend changed {*}[connect_spare_input spare_${group}_invx2 A spare_${group}_eco_nand]
lappend changed {*}[connect_spare_output spare_${group}_invx2 Y spare_${group}_eco_inv]
lappend changed {*}[connect_spare_input spare_${group}_sdfhx1 D spare_${group}_eco_inv]
set changed [lsort -unique $changed]
foreach name [list spare_${group}_nand2x1 spare_${group}_invx2 spare_${group}_sdfhx1] {
    puts "trial: $name dont_touch [[$block findInst $name] isDoNotTouch] after the edits"
}
puts "trial: changed nets: $changed"
set out [open $::env(RESULTS_DIR)/trial_changed.txt w]
puts $out [join $changed \n]
close $out

# Route the changed nets
set route_start [clock seconds]
if {[catch {route_changed_nets $changed $::env(RESULTS_DIR)/trial_free.txt \
        $::env(REPORTS_DIR)/trial_drc.rpt} result]} {
    puts "trial: session stopped after [expr {[clock seconds] - $route_start}] s of routing,\
        [expr {[clock seconds] - $session_start}] s in all: $result"
    exit 1
}
lassign $result violations rewired
puts "trial: route_changed_nets took [expr {[clock seconds] - $route_start}] s, $violations violations,\
    [llength $rewired] held nets rewired: $rewired"
set out [open $::env(RESULTS_DIR)/trial_rewired.txt w]
puts $out [join $rewired \n]
close $out

# Compare the cells
set differ 0
foreach change [changed_cells $cells_before [cell_table]] {
    puts "trial: cell differs: $change"
    incr differ
}
puts "trial: $differ cells moved, resized, added or removed"
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        incr guided
    }
}
puts "trial: $guided nets with guides after the route"
orfs_write_db $::env(RESULTS_DIR)/trial_routed.odb
puts "trial: session took [expr {[clock seconds] - $session_start}] s"

# The trial fails when the route moved any wire of a held net or any cell
if {$violations > 0 || [llength $rewired] > 0 || $differ > 0} {
    puts "trial: FAIL ($violations violations, [llength $rewired] held nets rewired, $differ cells changed)"
    exit 1
}
puts "trial: PASS"

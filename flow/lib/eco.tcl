# Threshold-voltage ECO on the routed block

set results $::env(RESULTS_DIR)
set routed $results/5_route.odb
set spef $results/5_eco.spef
set state_file $results/5_eco_swaps.tcl
set step $::env(ECO_STEP)
source $::env(PLATFORM_TCL)

# Extract the routed block once
# This session writes no database, because extract_parasitics rewrites every signal wire and drops the
# router's patches (run 017 lost all 79,499 of them, and sign-off then found 13,045 M2 minimum-area errors).
# Swaps keep every wire and net, so the one extraction serves every later session.
if {$step eq "extract"} {
    read_db $routed
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    puts "eco: extracted $routed to $spef"
    return
}

# Load one corner and one mode
# Sign-off times each corner and each mode in a session of its own, and so does the ECO. In one session with both
# corners and the flow's own mode, hold on run 017's partition read 4.5 ps against sign-off's 6.8 ps.
lassign [split $step /] corner mode
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $routed
read_spef $spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $eco_sdc
puts "eco: $step on $routed"

# Free scan_en in shift
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the case analysis of shift would leave
# every gated register untimed here, while sign-off times them. With scan_en free, the shift sessions time the
# D and SI paths of every register on the shift clock.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Read the swaps of earlier sessions
# Each swap is recorded with the master that the router saw and its kind (setup or hold). A swap that was taken
# back is barred from that kind for good, so that sessions at the two corners cannot undo each other forever.
set original [dict create]
set kind [dict create]
set barred [dict create]
if {[file exists $state_file]} {
    source $state_file
}

proc slack_ps {type} {
    return [sta::format_time [sta::worst_slack_cmd $type] 2]
}

# Find a cell's twin one flavour faster or slower
# Flops, clock gates, latches, ties and physical cells keep their flavour, and so does every cell on a clock net
# and every spare cell. Twins differ only in their implant layers, so the swap moves no pin and no wire.
proc vt_twin {inst direction} {
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} { return NULL }
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavour]} { return NULL }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|TAPCELL|FILL|DECAP)} $name]} { return NULL }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return NULL }
    }
    set ladder {R L SL}
    set index [expr {[lsearch $ladder $flavour] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $ladder]} { return NULL }
    return [[ord::get_db] findMaster $base[lindex $ladder $index]]
}

# List the cells that drive the points of failing paths
proc failing_cells {type limit} {
    set block [ord::get_db_block]
    set ends [find_timing_paths -path_delay $type -group_path_count 500 -endpoint_path_count 1 -slack_max $limit]
    set insts {}
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && $inst ni $insts} { lappend insts $inst }
        }
    }
    return [list [llength $ends] $insts]
}

# Take back the swaps of one kind that sit on paths of the other check below its limit
proc take_back {swap_kind type limit} {
    global original kind barred
    set count 0
    foreach inst [lindex [failing_cells $type $limit] 1] {
        set name [$inst getName]
        if {![dict exists $kind $name] || [dict get $kind $name] ne $swap_kind} continue
        $inst swapMaster [[ord::get_db] findMaster [dict get $original $name]]
        dict unset original $name
        dict unset kind $name
        dict lappend barred $name $swap_kind
        incr count
    }
    return $count
}

# Time the block before the ECO
set setup_target $::env(ECO_SETUP_MARGIN)
set hold_target $::env(ECO_HOLD_MARGIN)
set setup_before [slack_ps max]
set hold_before [slack_ps min]
puts "eco: $step before, setup WNS $setup_before ps, hold WNS $hold_before ps"

# Undo swaps that the other corner's session made harmful
set taken_back [take_back setup min $hold_target]
incr taken_back [take_back hold max $setup_target]

# Repair setup at the slow corner and hold at the fast one
# Setup misses take a faster flavour, hold misses a slower one, one step of R, L and SL per pass. After each
# pass, swaps that pushed a path of the other check below its limit, or below its value at the start of this
# session where that was lower, are taken back.
if {$corner eq "slow"} {
    lassign {max faster setup min hold} type direction swap_kind guard_type guard_kind
    set target $setup_target
    set guard_limit [expr {min($hold_target, $hold_before)}]
} else {
    lassign {min slower hold max setup} type direction swap_kind guard_type guard_kind
    set target $hold_target
    set guard_limit [expr {min($setup_target, $setup_before)}]
}
set swapped 0
for {set pass 1} {$pass <= 10} {incr pass} {
    lassign [failing_cells $type $target] paths insts
    if {!$paths} break
    set count 0
    foreach inst $insts {
        set name [$inst getName]
        if {[dict exists $kind $name] && [dict get $kind $name] ne $swap_kind} continue
        if {[dict exists $barred $name] && $swap_kind in [dict get $barred $name]} continue
        set twin [vt_twin $inst $direction]
        if {$twin eq "NULL"} continue
        if {![dict exists $original $name]} {
            dict set original $name [[$inst getMaster] getName]
            dict set kind $name $swap_kind
        }
        $inst swapMaster $twin
        incr count
    }
    set back [take_back $swap_kind $guard_type $guard_limit]
    incr swapped $count
    incr taken_back $back
    puts "eco: $step pass $pass, $paths $type paths under $target ps, $count cells $direction, $back taken back"
    if {$count == $back} break
}

# Report the result
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set setup_kept [llength [lsearch -all [dict values $kind] setup]]
set hold_kept [llength [lsearch -all [dict values $kind] hold]]
puts "eco: $step after, setup WNS [slack_ps max] ps, hold WNS [slack_ps min] ps"
puts "eco: $step swapped $swapped, took back $taken_back; $setup_kept setup and $hold_kept hold swaps in all,\
    SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% of $cells cells"

# Save the database and the swaps
# The database is written only when this session changed it, so that a block with nothing to repair leaves
# the stage with the router's database as it was.
if {$swapped || $taken_back} {
    write_db $routed
}
set state [open $state_file w]
puts $state [list set original $original]
puts $state [list set kind $kind]
puts $state [list set barred $barred]
close $state

# oam_egress ECO

set eco_sdc $::env(PROJECT_DIR)/constraints/oam_egress.sdc
source $::env(PROJECT_DIR)/flow/lib/eco.tcl

# Repair the last slew misses at the slow corner
# The swaps above repair timing only, and sign-off's extraction reads a data slew up to a picosecond above this
# session's. Each data pin within 2 ps of the grade's limit therefore takes its net's driver one flavour faster,
# which sharpens the edge and moves no pin or wire. The swap is kept as a setup swap, so that a hold session can
# take it back like any other.
if {$step ne "extract" && $corner eq "slow"} {
    set_max_transition 118 [current_design]
    with_output_to_variable slew_report { report_check_types -max_slew -violators }
    set faster 0
    set pins 0
    set slew_drivers {}
    foreach line [split $slew_report "\n"] {
        if {![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        incr pins
        set iterm [[ord::get_db_block] findITerm [string map {\\ ""} $pin_name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: $step slew: no pin $pin_name in the database"
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set name [$inst getName]
            if {$name in $slew_drivers} continue
            lappend slew_drivers $name
            set twin [vt_twin $inst faster]
            if {$twin eq "NULL" || ([dict exists $barred $name] && "setup" in [dict get $barred $name])} continue
            if {![dict exists $original $name]} {
                dict set original $name [[$inst getMaster] getName]
            }
            dict set kind $name setup
            $inst swapMaster $twin
            puts "eco: $step slew at $pin_name, $name now [$twin getName]"
            incr faster
        }
    }
    puts "eco: $step slew, $pins data pins within 2 ps of the limit, $faster drivers faster"

    # Sharpen the slow edges at the partitions' inputs
    # A partition's Liberty model times each input from an ideal edge, while flat timing carries the pin's slew
    # into the partition's first gates. A control pin with 72.3 ps of slew behind an INVx3 timed 22.4 ps worse
    # flat than in the model (run 050). Each partition input whose slew exceeds the limit below therefore takes
    # its net's driver one flavour faster, one step per slow session, kept as a setup swap like the repair above.
    set pin_slew_limit 50.0
    set slow_pins 0
    set sharpened 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin_slew [get_property [get_pins $pin_name] slew_max]
            if {$pin_slew <= $pin_slew_limit} continue
            incr slow_pins
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set driver_inst [$driver getInst]
                set name [$driver_inst getName]
                if {$name in $slew_drivers} continue
                lappend slew_drivers $name
                set twin [vt_twin $driver_inst faster]
                if {$twin eq "NULL" || ([dict exists $barred $name] && "setup" in [dict get $barred $name])} {
                    puts "eco: $step partition pin $pin_name at [format %.1f $pin_slew] ps, driver $name\
                        [[$driver_inst getMaster] getName] kept"
                    continue
                }
                if {![dict exists $original $name]} {
                    dict set original $name [[$driver_inst getMaster] getName]
                }
                dict set kind $name setup
                $driver_inst swapMaster $twin
                puts "eco: $step partition pin $pin_name at [format %.1f $pin_slew] ps, $name now [$twin getName]"
                incr sharpened
            }
        }
    }
    puts "eco: $step partition pins, $slow_pins over $pin_slew_limit ps, $sharpened drivers faster"
    incr faster $sharpened
    if {$faster} {
        write_db $routed
        set state [open $state_file w]
        puts $state [list set original $original]
        puts $state [list set kind $kind]
        puts $state [list set barred $barred]
        close $state
    }
}

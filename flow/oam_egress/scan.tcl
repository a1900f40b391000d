# oam_egress scan swap

# Take out the negative-edge flops
# The shared swap refuses every DFFL and SDFL cell, so each DFFLQN is removed while it runs and comes back
# afterwards as SDFLx1 of the same flavour under the same name. Both cells have only QN, so the function is
# unchanged with scan_en low.
set block [ord::get_db_block]
set falling {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFLQNx[0-9]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    lappend falling [list [$inst getName] $flavour $nets]
    odb::dbInst_destroy $inst
}

# Swap the other flops
source $::env(PROJECT_DIR)/scripts/scan_swap.tcl

# Put back the negative-edge flops as scan flops
set scan_enable [[$block findBTerm scan_en] getNet]
foreach entry $falling {
    lassign $entry name flavour nets
    set master [[ord::get_db] findMaster SDFLx1_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        error "scan: SDFLx1_ASAP7_75t_$flavour is not loaded"
    }
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    puts "scan: $name is SDFLx1_ASAP7_75t_$flavour"
}
puts "scan: [llength $falling] negative-edge flops are SDFLx1 with SE on [$scan_enable getName]"

# Write the database with a fresh copy of the constraints
# The swap replaces each flop by a new instance of the same name, and the timer then holds the AXI forcing
# exception with an empty start list, which it would write out as a broken SDC. The committed SDC is copied
# instead, as synthesis does, so that the floorplan reads it on the swapped netlist. The flow's own writes are
# then skipped.
write_db $::env(RESULTS_DIR)/1_synth.odb
file copy -force $::env(PROJECT_DIR)/constraints/oam_egress.sdc $::env(RESULTS_DIR)/1_synth.sdc
set ::env(WRITE_ODB_AND_SDC_EACH_STAGE) 0

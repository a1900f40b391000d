# oam_egress global routing hook

# Split long nets while repairing slew
# The request and response hops between the west block and the far slices run about 900 um along the spine. With
# the stock repair their repeaters stood up to 210 um from a load, which read 455 ps of slew once routed (run 014).
# No wire may run longer than 150 um, about the repeater spacing that the resizer finds best, and slew is
# repaired with a margin on the global-route estimate. At 100 um the extra repeaters cost the slice 7 hops
# 170 ps of setup.
if {[info commands ::stock_repair_design_helper] eq ""} {
    rename ::repair_design_helper ::stock_repair_design_helper
}
proc ::repair_design_helper {} {
    log_cmd repair_design -verbose -max_wire_length 150 -slew_margin 20 -cap_margin 20
}

# Repair setup for 50 iterations, then slew
# At global route each setup move reroutes its nets, about ten moves a minute, so setup repair stays bounded.
# Its buffer moves can leave slew behind, so the slew repair runs again after it. Hold is not repaired here,
# because this session holds both corners and gives the divided clock a wrong latency at the fast one. hold.tcl
# repairs it after this stage, one corner at a time, with the flow's margin (HOLD_SLACK_MARGIN).
if {[info commands ::stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::stock_repair_timing_helper
}
proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper -setup -max_iterations 50 {*}$args
    ::repair_design_helper
}

# Delay the divider's scan link
# The divider flop is clocked well before the registers, and its scan successor missed hold by 75 ps after a
# repair in a session with both corners (run 016). Seven buffers ahead of the successor's SI add about 80 ps at the
# fast corner and 175 ps at the slow one, where that link has over 700 ps of setup slack, so they stay as margin
# now that hold is repaired one corner at a time.
set block [ord::get_db_block]
set divider ""
foreach inst [$block getInsts] {
    if {[string match *u_clock_divider.divider* [$inst getName]]} { set divider $inst }
}
if {$divider eq ""} {
    error "route: no divider flop"
}
set successor ""
set nets [list [[$divider findITerm QN] getNet]]
while {[llength $nets] && $successor eq ""} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set successor $iterm
        } elseif {[string match BUF* [[$load getMaster] getName]]} {
            lappend nets [[$load findITerm Y] getNet]
        }
    }
}
if {$successor eq ""} {
    error "route: the divider drives no scan input"
}
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [[$successor getInst] getLocation] x y
set net [$successor getNet]
$successor disconnect
for {set step 1} {$step <= 7} {incr step} {
    set buffer [odb::dbInst_create $block $delay_cell scan_divider_delay_$step]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_divider_delay_${step}_net]
    [$buffer findITerm Y] connect $net
}
$successor connect $net
puts "route: 7 delay buffers ahead of [[$successor getInst] getName]/SI"

# Delay the AXI read data outputs
# In shift the AXI registers take the clock from the mux about 25 ps before the core registers' mean, and
# s_axi_rdata missed its output hold by up to 7 ps at the fast corner (run 016). One BUFx2 ahead of each port
# buffer adds about 10 ps there, against ample setup on the 2 ns AXI clock.
set delayed 0
foreach bterm [$block getBTerms] {
    if {![string match {s_axi_rdata*} [$bterm getName]]} continue
    set port_buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
    }
    if {$port_buffer eq ""} {
        error "route: no port buffer on [$bterm getName]"
    }
    set input [$port_buffer findITerm A]
    set net [$input getNet]
    $input disconnect
    set name axi_hold_delay_[string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $delay_cell $name]
    lassign [$port_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    $input connect $net
    incr delayed
}
puts "route: $delayed delay buffers ahead of the s_axi_rdata port buffers"
global_connect
detailed_placement -max_displacement {1000 240}

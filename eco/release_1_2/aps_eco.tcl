# oam_group APS alarm enable ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set tag "aps_eco"
set flavour R
set enable_name {u_regs.cfg_aps_alarm_enable$_SDFFE_PN0P_}

# Find an instance by its RTL name
# The database keeps the brackets of bus and generate names escaped.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "aps_eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "aps_eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Make a cell at a point, with its pins on the given nets
# The output pin gets a new net named after the cell, with a suffix, because a netlist reader refuses a net and a
# cell of one name. New cells start at a given point and are legalized together at the end.
set added {}
proc add_cell {name type pins point {cell_flavour ""}} {
    global block db flavour added tag
    if {$cell_flavour eq ""} {
        set cell_flavour $flavour
    }
    set master [$db findMaster ${type}_ASAP7_75t_$cell_flavour]
    if {$master eq "NULL"} {
        error "aps_eco: no master ${type}_ASAP7_75t_$cell_flavour"
    }
    set inst [odb::dbInst_create $block $master ${tag}_$name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $block ${tag}_${name}_out]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $output
        }
    }
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $output
}

# Record what the start database holds
set touched [dict create]
set start_insts [llength [$block getInsts]]
puts "aps_eco: start database has $start_insts instances"

# Open the global routing for incremental changes
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Find the registers that the change reads and writes
set alarm_flop [find_inst {u_status.alarm$_SDFF_PN0_}]
set data_flop [find_inst {u_regs.reg_rsp_rdata[8]$_SDFF_PN0_}]
set valid_flop [find_inst {u_regs.request_valid$_SDFF_PN0_}]
set write_flop [find_inst {u_regs.request_write$_SDFFE_PN0P_}]
set wdata_flop [find_inst {u_regs.request_wdata[8]$_SDFFE_PN0P_}]
set address_bits {}
set address_points {}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set flop [find_inst "u_regs.request_addr\[$bit\]\$_SDFFE_PN0P_"]
    dict set address_bits $bit [pin_net $flop QN]
    dict set address_points $bit [inst_center $flop]
}
set valid_n [pin_net $valid_flop QN]
set write_n [pin_net $write_flop QN]
set wdata_n [pin_net $wdata_flop QN]

# Find a copy of the partition reset near the registers
# The reset reaches the logic through a tree of buffers. The new gates take the copy whose driver is nearest to
# the response register.
set reset_port [$block findBTerm rst_n]
set reset_nets [list [$reset_port getNet]]
set frontier $reset_nets
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match "BUF*" [[$inst getMaster] getName]]} {
                set out [pin_net $inst Y]
                lappend reset_nets $out
                lappend next $out
            }
        }
    }
    set frontier $next
}
proc nearest_reset {reset_nets point} {
    set nearest ""
    set best ""
    foreach net $reset_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_point [inst_center [$driver getInst]]
        set distance [expr {abs([lindex $driver_point 0] - [lindex $point 0]) \
            + abs([lindex $driver_point 1] - [lindex $point 1])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    return $nearest
}
# The register logic sits beside the request flops, whose address and control QN nets it reads.
set address_centre [centroid [dict values $address_points]]
set control_point [centroid [list $address_centre [inst_center $valid_flop] [inst_center $write_flop]]]
set reset_net [nearest_reset $reset_nets $control_point]
set enable_reset [nearest_reset $reset_nets [inst_center $wdata_flop]]
set alarm_reset [nearest_reset $reset_nets [inst_center $alarm_flop]]
puts "aps_eco: [llength $reset_nets] reset nets, the register logic takes [$reset_net getName] and the alarm\
    [$alarm_reset getName]"

# Find the new register's clock and its place in a scan chain
# The enable register and its next-state gates sit beside the write data flop, whose QN net also carries the
# pending clear mask. The register joins the chain just ahead of the nearest plain register of the register
# block, on that register's clock net, so that the shift path stays on one leaf of the tree.
set enable_point [inst_center $wdata_flop]
set successor ""
set best ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_regs\.(cfg_src_interval|cfg_looam_limit|request_|reg_rsp_)} $name]} {
        continue
    }
    set point [inst_center $inst]
    set distance [expr {abs([lindex $point 0] - [lindex $enable_point 0]) + abs([lindex $point 1] - [lindex $enable_point 1])}]
    if {$best eq "" || $distance < $best} {
        set best $distance
        set successor $inst
    }
}
set clock_net [pin_net $successor CLK]
set shift_enable [pin_net $successor SE]
set shift_in [pin_net $successor SI]

# Check that the leaf is ungated
# The enable must see every clock edge, so the leaf must reach the clock pin through buffers and inverters alone.
set net $clock_net
while {[$net getBTerms] eq "" || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "aps_eco: clock net [$net getName] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $driver_master]} {
        error "aps_eco: clock net [$clock_net getName] is behind [$driver_inst getName] ($driver_master)"
    }
    set net [pin_net $driver_inst A]
}
puts "aps_eco: the enable register goes ahead of [$successor getName] in its chain, on clock net [$clock_net getName]"

# Create the enable register
# It takes the flavour of the register that follows it in the chain.
regexp {_(SL|L|R)$} [[$successor getMaster] getName] -> register_flavour
set master [$db findMaster SDFHx1_ASAP7_75t_$register_flavour]
set enable_flop [odb::dbInst_create $block $master $enable_name]
set enable_n [odb::dbNet_create $block ${tag}_enable_n]
[$enable_flop findITerm QN] connect $enable_n
[$enable_flop findITerm CLK] connect $clock_net
[$enable_flop findITerm SE] connect $shift_enable
[$enable_flop findITerm SI] connect $shift_in
[$successor findITerm SI] disconnect
[$successor findITerm SI] connect $enable_n
$enable_flop setLocation [lindex $enable_point 0] [lindex $enable_point 1]
$enable_flop setPlacementStatus PLACED
lappend added $enable_flop
foreach net [list $clock_net $shift_in $shift_enable] {
    dict set touched [$net getName] $net
}

# Decode ALARM_STATUS
# The register block's flops have only QN. Offset 0x01C is word 7 of the global region, so address bits [11:5]
# are 0 and bits [4:2] are 1. The address and control nets also carry the pending clear's decode, which is close
# to a critical path, so each gate that reads them sits beside the flops that drive them.
proc bits_point {points bits} {
    set list {}
    foreach bit $bits {
        lappend list [dict get $points $bit]
    }
    return [centroid $list]
}
set high_point [bits_point $address_points {11 10 9 8}]
set middle_point [bits_point $address_points {7 6 5}]
set low_point [bits_point $address_points {4 3 2}]
set select_point [centroid [list $high_point $middle_point $low_point]]
set high [add_cell decode_high AND4x1 [dict create A [dict get $address_bits 11] B [dict get $address_bits 10] \
    C [dict get $address_bits 9] D [dict get $address_bits 8]] $high_point]
set middle [add_cell decode_middle AND3x1 [dict create A [dict get $address_bits 7] B [dict get $address_bits 6] \
    C [dict get $address_bits 5]] $middle_point]
set low [add_cell decode_low NOR3x1 [dict create A [dict get $address_bits 4] B [dict get $address_bits 3] \
    C [dict get $address_bits 2]] $low_point]
set select_n [add_cell decode_select_n NAND3x1 [dict create A $high B $middle C $low] $select_point]
foreach bit [dict keys $address_bits] {
    dict set touched [[dict get $address_bits $bit] getName] [dict get $address_bits $bit]
}

# Load the enable on a write of ALARM_STATUS
# The decode is at the request flops and the enable beside the write data flop, so one strong inverter drives the
# select between them, and a local inverter makes its complement.
set write_select_n [add_cell write_select_n OR3x1 [dict create A $select_n B $valid_n C $write_n] $control_point]
set write_select [add_cell write_select INVx3 [dict create A $write_select_n] $control_point]
set write_hold [add_cell write_hold INVx1 [dict create A $write_select] $enable_point]
set enable_hold [add_cell enable_next_n AOI22x1 [dict create A1 $write_select A2 $wdata_n B1 $write_hold \
    B2 $enable_n] $enable_point]
set enable_next [add_cell enable_next AND2x2 [dict create A $enable_hold B $enable_reset] $enable_point]
[$enable_flop findITerm D] connect $enable_next
set enable [add_cell enable INVx3 [dict create A $enable_n] $enable_point]
foreach net [list $valid_n $write_n $wdata_n $reset_net $enable_reset] {
    dict set touched [$net getName] $net
}

# Read the enable in bit 8 of ALARM_STATUS
# The old read data bit is 0 for this offset, so the new term is ORed in.
set data_old [pin_net $data_flop D]
set read_select [add_cell read_select NOR2x1 [dict create A $select_n B $valid_n] $control_point]
set read_term [add_cell read_term AND4x1 [dict create A $read_select B $write_n C $enable D $reset_net] \
    $control_point]
set read_drive [add_cell read_drive BUFx4f [dict create A $read_term] $control_point]
[$data_flop findITerm D] disconnect
set data_new [add_cell read_data OR2x2 [dict create A $data_old B $read_drive] [inst_center $data_flop]]
[$data_flop findITerm D] connect $data_new
dict set touched [$data_old getName] $data_old

# Collect the next pending bits
# Each pending flop's D pin carries its next state with the reset applied. Where the D pin's driver is an AND2
# with a copy of the reset, the tree takes the AND2's other input, the next state itself, so that the reset's
# late arrival at the partition pin stays off the tree. The reset is applied once, where the tree meets the old
# alarm term.
set reset_set [dict create]
foreach net $reset_nets {
    dict set reset_set [$net getName] 1
}
set change_bits {}
set before_reset 0
for {set path 0} {$path < 64} {incr path} {
    set nets {}
    set points {}
    foreach bit {0 1 2 3} {
        set flop [find_inst "u_status.g_path\[$path\].pending_q\[$bit\]\$_SDFF_PN0_"]
        set net [pin_net $flop D]
        set driver [[$net getFirstOutput] getInst]
        if {[string match "AND2*" [[$driver getMaster] getName]]} {
            set first [pin_net $driver A]
            set second [pin_net $driver B]
            if {[dict exists $reset_set [$first getName]]} {
                set net $second
                incr before_reset
            } elseif {[dict exists $reset_set [$second getName]]} {
                set net $first
                incr before_reset
            }
        }
        lappend nets $net
        lappend points [inst_center $flop]
        dict set touched [$net getName] $net
    }
    lappend change_bits [list $nets [centroid $points]]
}
puts "aps_eco: $before_reset of 256 change bits taken ahead of their reset gate"

# Build the OR of the AIS, LOOAM, RDI and CSF change bits
# One OR4 takes a path's four bits, beside that path's flops.
set level 1
set items {}
foreach entry $change_bits {
    lassign $entry nets point
    set pins [dict create A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2] D [lindex $nets 3]]
    set out [add_cell change_or_${level}_[llength $items] OR4x1 $pins $point SL]
    lappend items [list $out $point]
}

# Join the outputs four at a time by place
# The outputs are cut into columns by x, and each column into runs of four by y, so that the tree follows the
# layout. 64 outputs take 16 gates, then 4, then 1.
while {[llength $items] > 1} {
    incr level
    set sorted [lsort -integer -index {1 0} $items]
    set side [expr {int(sqrt([llength $items] / 4))}]
    if {$side < 1} {
        set side 1
    }
    set column_size [expr {[llength $items] / $side}]
    set next {}
    for {set column 0} {$column < $side} {incr column} {
        set part [lrange $sorted [expr {$column * $column_size}] [expr {($column + 1) * $column_size - 1}]]
        set part [lsort -integer -index {1 1} $part]
        for {set i 0} {$i < [llength $part]} {incr i 4} {
            set group [lrange $part $i [expr {$i + 3}]]
            set pins [dict create]
            set points {}
            foreach pin {A B C D} entry $group {
                dict set pins $pin [lindex $entry 0]
                lappend points [lindex $entry 1]
            }
            set point [centroid $points]
            set out [add_cell change_or_${level}_[llength $next] OR4x2 $pins $point SL]
            lappend next [list $out $point]
        }
    }
    set items $next
}
set change_any [lindex $items 0 0]

# Let the old alarm term through only while the enable is 1
# The old term is the OR of every pending bit with the reset applied, so alarm = (reset & changes) | (enable &
# all pending).
set alarm_old [pin_net $alarm_flop D]
[$alarm_flop findITerm D] disconnect
set alarm_new [add_cell alarm_next AO22x1 [dict create A1 $enable A2 $alarm_old B1 $alarm_reset B2 $change_any] \
    [inst_center $alarm_flop] SL]
dict set touched [$alarm_reset getName] $alarm_reset
[$alarm_flop findITerm D] connect $alarm_new
dict set touched [$alarm_old getName] $alarm_old
puts "aps_eco: [llength $added] cells added, [dict size $touched] existing nets take new pins"

# Connect the supplies of the new cells
global_connect

# Legalize the new cells on free sites
# The fill is taken out and every other cell of the start database is locked, so that only the new cells move.
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
set padded {}
foreach inst $added {
    lappend padded [$inst getName]
}
set_placement_padding -instances [get_cells $padded] -left 1 -right 1
set status [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}
check_placement
foreach inst $added {
    puts "aps_eco: [$inst getName] [[$inst getMaster] getName] at [inst_center $inst]"
}

# Route the changed nets
# The global router routes the nets that gained a pin and the new nets, and keeps every other net's guides. The
# detailed router then routes every signal net again from its guides. On this block the detailed router did not
# clear its own violations when it kept the other nets' wires: 810 stayed with only the changed nets freed, and
# 2,249 with the nets of the cells beside the new ones freed as well.
set freed_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed_nets
    }
}
puts "aps_eco: [dict size $touched] changed nets; $freed_nets signal nets lose their wires and keep their guides"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
    -verbose 1]

# Route, and free the nets whose pins lose their access
# The detailed router also rips up untouched nets beside the changed ones, and on a routed block it can stop with
# DRT-1231 on a pin of such a net, whose old via no longer matches the pin's access points. That net then loses its
# wires as well and the router runs again. The router's own report names the pin.
proc route_changed {route_args} {
    set block [ord::get_db_block]
    set freed {}
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set report [utl::teeStringEnd]
        if {!$failed} {
            puts "aps_eco: detailed routing done in $attempt attempts, [llength $freed] more nets freed: $freed"
            return $freed
        }
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $report -> pin]} {
            error $message
        }
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "aps_eco: DRT-1231 names $pin, which is not found"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {[lsearch -exact $freed [$net getName]] >= 0} {
            error "aps_eco: DRT-1231 again on [$net getName] after its wires were removed"
        }
        puts "aps_eco: attempt $attempt stopped at $pin, so [$net getName] loses its wires"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend freed [$net getName]
    }
    error "aps_eco: detailed routing still stops after 8 attempts"
}
set freed [route_changed $route_args]

# Repair antennas on the new wiring
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    route_changed $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
    error "aps_eco: the design has unrouted nets"
}

# Fill the free sites again
# Fill cells that no new cell overlaps go back under their own names. Where a new cell overlaps one, the sites of
# it that are left free get one-site fillers of the same flavour, so that no other fill changes.
set boxes {}
foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set restored 0
set gap_fill 0
foreach entry $fill {
    lassign $entry name master_name location orient
    set master [$db findMaster $master_name]
    lassign $location x y
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set covered {}
    foreach box $boxes {
        lassign $box box_x box_y box_x_end box_y_end
        if {$x < $box_x_end && $box_x < $x_end && $y < $box_y_end && $box_y < $y_end} {
            lappend covered [list $box_x $box_x_end]
        }
    }
    if {![llength $covered]} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
        continue
    }
    regexp {_(SL|L|R)$} $master_name -> fill_flavour
    set filler [$db findMaster FILLERxp5_ASAP7_75t_$fill_flavour]
    for {set site $x} {$site < $x_end} {incr site $site_width} {
        set free 1
        foreach span $covered {
            if {$site >= [lindex $span 0] && $site < [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $block $filler ${tag}_FILLER_$gap_fill]
            $inst setOrient $orient
            $inst setLocation $site $y
            $inst setPlacementStatus PLACED
            incr gap_fill
        }
    }
}
puts "aps_eco: [llength $fill] fill cells, $restored restored, $gap_fill one-site fillers in the gaps"
global_connect
check_placement
puts "aps_eco: [llength [$block getInsts]] instances, [expr {[llength [$block getInsts]] - $start_insts}] more than at the start with fill"
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

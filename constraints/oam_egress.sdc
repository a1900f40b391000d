# oam_egress constraints

# Select the mode
# Sign-off reads this file once for each mode with SIGNOFF_MODE set to func or shift. The flow reads it with
# SIGNOFF_MODE unset, which times the functional clocks and leaves scan_en free so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "oam_egress.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    set core_clock clk_shift
    create_clock -name clk_shift -period 10000 [get_ports clk]
} else {
    set core_clock clk_core
    create_clock -name clk_core -period 1000 [get_ports clk]
}

# Hold the test pins per mode
# The flow holds test_mode as func does, so that the AXI flops see only the divided clock.
if {$mode eq "shift"} {
    # Pass clk through the clock mux, so that every flop shifts on one clock
    set_case_analysis 1 [get_ports test_mode]
    # Load every scan flop from SI
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Pass the divider through the clock mux
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    # Load every scan flop from D
    set_case_analysis 0 [get_ports scan_en]
}

# Partition report path
# With PATHS at 64, bit 6 of each partition's outgoing report path is tied low inside the partition, and its
# views have no arc there. Hold those pins at 0, so that the spine registers behind them are known constant.
# The 128-path partition drives the bit.
set narrow_partitions [get_cells -quiet -filter "ref_name == oam_group" *]
if {[llength $narrow_partitions] > 0} {
    set_case_analysis 0 [get_pins -of_objects $narrow_partitions -filter "name == rpt_out_path[6]"]
}

# AXI clock
# The AXI clock is the top's net clk_axi, driven by the clock mux's output gate. In shift the mux passes clk and
# there is no divided clock. A top that wraps oam_egress puts its instance name (u_egress.) in front of the net's
# name, so the name is taken from the divider flop's.
if {$mode ne "shift"} {
    set divider_name [get_property [lindex [get_cells *u_clock_divider.divider*] 0] full_name]
    set top_prefix [string range $divider_name 0 [expr {[string first u_clock_divider. $divider_name] - 1}]]
    set axi_root [get_pins -quiet -of_objects [get_nets ${top_prefix}clk_axi] -filter {direction == output}]
    if {[llength $axi_root] != 1} {
        error "oam_egress.sdc: expected one driver of clk_axi, found [llength $axi_root]"
    }
    # Create the divide-by-2 clock on the clock mux output, the first gate after the divider flop, because a
    # generated clock on a register's own output stops the tree builder.
    create_generated_clock -name clk_axi -source [get_ports clk] -master_clock clk_core -divide_by 2 $axi_root
    set axi_clock clk_axi
} else {
    set axi_clock clk_shift
}

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Apply the grade
source flow/grade.tcl

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Budget the ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_clock]
set axi [at_mean_arrival $axi_clock]

# Ingress streams
set stream_in [get_ports {rx*_valid rx*_path[*] rx*_data[*]}]
set_input_delay {*}$core -max 500 $stream_in
set_input_delay {*}$core -min 50 $stream_in

# Egress streams
set stream_out [get_ports {tx*_valid tx*_path[*] tx*_data[*]}]
set_output_delay {*}$core -max 400 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# Report port
set report_in [get_ports {rpt_in_valid rpt_in_path[*] rpt_in_rei[*] rpt_in_rdi rpt_out_ready}]
set report_out [get_ports {rpt_in_ready rpt_out_valid rpt_out_path[*] rpt_out_rei[*] rpt_out_rdi}]
set_input_delay {*}$core -max 550 $report_in
set_input_delay {*}$core -min 50 $report_in
set_output_delay {*}$core -max 550 $report_out
set_output_delay {*}$core -min 0 $report_out

# AXI slave and interrupt
# These ports live on the divided clock, so they are budgeted against clk_axi. The host aligns its 500 MHz clock
# with axi_phase, a core flop read across the die, which takes the report port's figure against clk_core.
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi -max 900 $axi_in
set_input_delay {*}$axi -min 50 $axi_in
set_output_delay {*}$axi -max 900 $axi_out
set_output_delay {*}$axi -min 0 $axi_out
set_output_delay {*}$core -max 550 [get_ports axi_phase]
set_output_delay {*}$core -min 0 [get_ports axi_phase]

# Give the reset forcing of the AXI outputs a full AXI period
# The core flops that force the ready and valid outputs and irq low change only at the AXI rising edges and at
# the edges of a divider hold. The divider stays held for one cycle after the hold, without a load, so every
# change has two core cycles to the next AXI edge, also when the resets overlap for one cycle. An assertion in
# the slave checks that premise in every bench run. In shift the flops shift on every edge.
# The edge copies of the reset pins, which force the readies and gate the slave's accept logic, change only at
# falling edges of cycles that do not end with an AXI edge, so each change has a core cycle and a half to the next
# AXI edge, at the pins and at the AXI flops alike. Moving their launch back by one core period gives exactly that.
# An assertion in each chain checks the premise in every bench run.
if {$mode ne "shift"} {
    set forcing [get_cells {*u_axi_slave.ready_allowed* *u_axi_slave.valid_allowed*}]
    if {[llength $forcing] != 2} {
        error "oam_egress.sdc: expected the two AXI forcing flops, found [llength $forcing]"
    }
    set_multicycle_path -setup 2 -start -from $forcing -to $axi_out
    set_multicycle_path -hold 1 -start -from $forcing -to $axi_out
    set edge_copies [get_cells {*u_reset_sync.u_core_edge_sync.stage2* *u_reset_sync.u_axi_edge_sync.stage2*}]
    if {[llength $edge_copies] != 2} {
        error "oam_egress.sdc: expected the two edge copies of the reset pins, found [llength $edge_copies]"
    }
    set_multicycle_path -setup 2 -start -from $edge_copies -to [get_clocks $axi_clock]
    set_multicycle_path -hold 1 -start -from $edge_copies -to [get_clocks $axi_clock]
}

# Scan ports
# In shift the chip's scan routing gets half the shift period each way at the west pins. In func the scan ports
# carry no data and get a tenth of the core period. Each scan_out is driven by the last flop of the top's own
# segment, which ends in the west block beside the pins, so the row-long return stays inside the chain.
set scan_in [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set scan_budget [expr {$mode eq "shift" ? 5000 : 100}]
set_input_delay {*}$core -max $scan_budget $scan_in
set_input_delay {*}$core -min 50 $scan_in
set_output_delay {*}$core -max $scan_budget $scan_out
set_output_delay {*}$core -min 0 $scan_out

# Bound the reset pins
# rst_core_n and rst_axi_n are asynchronous, and each enters a two-flop synchronizer on clk.
set resets [get_ports {rst_core_n rst_axi_n}]
# Hold the wire from each reset pin to its first synchronizer stage to half a core period, so that a release
# is seen within the synchronizer's two cycles. No clock relates the pins to a register.
set_max_delay -ignore_clock_latency -from $resets 500
# Drop the reset pins' hold check, because the synchronizer resolves an arrival at any time.
set_false_path -hold -from $resets

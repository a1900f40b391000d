# Flat timing session

# Read the settings
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "flat_session: $name is not set"
}
proc need_file {path} {
    if {![file readable $path]} {
        error "flat_session: missing file $path"
    }
    return $path
}
set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE]
set top [setting CHECK_TOP]
set block [setting CHECK_BLOCK none]
set out [file normalize [setting CHECK_OUT]]
set project [file normalize [setting CHECK_PROJECT]]
set library [setting CHECK_LIBRARY /opt/orfs/flow/platforms/asap7/lib/NLDM]
set tag ${mode}_$corner
file mkdir $out

# Print progress with the elapsed time and memory
set start [clock seconds]
proc progress {text} {
    set memory ?
    catch {regexp {VmRSS:\s+(\d+)} [exec cat /proc/[pid]/status] -> memory}
    puts [format "flat_session: %s (%d s, %s MB)" $text [expr {[clock seconds] - $::start}] \
        [expr {[string is integer $memory] ? $memory / 1024 : "?"}]]
}
progress "$top, mode $mode, $corner corner"

# Read the libraries of the corner
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries $library $corner [setting CHECK_SRAM_LIB $library/fakeregfile_128x64.lib]

# Link the netlists
foreach netlist [setting CHECK_NETLISTS] {
    read_verilog [need_file $netlist]
}
link_design $top
progress "linked $top"

# Read the parasitics
# The partition's SPEF is read once for each copy, under that copy's path. Each net is reduced as it is read, so
# that a flat session stays under 8 GB. Alone, the partition gave the same slacks, slews and arrivals as with
# the full networks kept.
set copies {}
if {$block ne "none"} {
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $block} {
            lappend copies [get_full_name $cell]
        }
    }
    if {![llength $copies]} {
        error "flat_session: no instance of $block in $top"
    }
}
read_spef -reduce [need_file [setting CHECK_SPEF]]
set block_spef [expr {[llength $copies] ? [need_file [setting CHECK_BLOCK_SPEF]] : ""}]
foreach copy [lsort -dictionary $copies] {
    read_spef -reduce -path $copy $block_spef
}
if {[llength $copies]} {
    source [file join $project scripts signoff boundary_loads.tcl]
    add_boundary_loads $project [setting CHECK_SPEF] $block_spef [lsort -dictionary $copies] \
        $out/boundary_caps_${mode}_$corner.tsv
}
progress "parasitics read for $top and [llength $copies] copies of $block"

# Read the constraints of the mode
# The constraints count port budgets from the built tree, and read their own files from the project's root.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
cd $project

# Take the port reference from the top's own registers
# Sign-off reads the partitions as abstracts, so the register nearest the mean arrival that the constraints pick
# is one of the top's own. Flat, every partition flop would join that mean, so the copies' registers are hidden
# from the constraints while they are read.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set found {}
    foreach object [::sta::all_registers_flat {*}$args] {
        set name [get_full_name $object]
        set inside 0
        foreach copy $::copies {
            if {[string match $copy/* $name]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend found $object
        }
    }
    return $found
}
set reference_error [catch {read_sdc [need_file [setting CHECK_SDC]]} reference_message]
rename ::sta::all_registers ""
rename ::sta::all_registers_flat ::sta::all_registers
if {$reference_error} {
    error $reference_message
}
set_propagated_clock [all_clocks]
set figures [open $out/figures_$tag.tsv w]
proc figure {name value} {
    puts $::figures "$name\t$value"
    puts [format "flat_session: %-22s %s" $name $value]
}
figure copies [llength $copies]
figure clocks [join [lsort [lmap clock [all_clocks] {get_full_name $clock}]] ,]

# Count the drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat_session: no parasitic annotation summary"
}
figure unannotated_drivers $unannotated
figure partial_drivers $partial

# Report setup and hold
foreach {side name} {max setup min hold} {
    figure ${name}_wns [format %.2f [worst_slack -$side]]
    figure ${name}_tns [format %.2f [total_negative_slack -$side]]
    report_checks -path_delay $side -group_path_count 5 -fields {slew cap input_pin} -digits 2 \
        > $out/${name}_$tag.rpt
}
progress "timing updated"

# Report the paths across the partition boundary
# Stream paths enter on rx_* and leave on tx_*. Every other partition pin is counted as control.
if {[llength $copies]} {
    set boundary(rx_stream) {}
    set boundary(tx_stream) {}
    set boundary(control) {}
    foreach copy $copies {
        foreach pin [get_pins $copy/*] {
            set port [get_property $pin lib_pin_name]
            if {[string match rx_* $port]} {
                lappend boundary(rx_stream) $pin
            } elseif {[string match tx_* $port]} {
                lappend boundary(tx_stream) $pin
            } elseif {$port ni {clk}} {
                lappend boundary(control) $pin
            }
        }
    }
    foreach group {rx_stream tx_stream control} {
        foreach {side name} {max setup min hold} {
            set ends [find_timing_paths -through $boundary($group) -path_delay $side -group_path_count 1]
            set slack [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "none"}]
            figure ${group}_${name} $slack
            report_checks -through $boundary($group) -path_delay $side -fields {slew cap input_pin} -digits 2 \
                > $out/${group}_${name}_$tag.rpt
        }
    }
    progress "boundary paths reported"
}

# Find the pins from a register to a generated clock's source
# The timer starts a generated clock at its source pin, so the divider's output and the mux inputs behind it are
# not clock network. Each input of the source's cell is followed back through combinational cells, and the
# branches that end on a register output are kept. Branches that end on a port (the test mode select) are not.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
proc divider_path {pin depth} {
    if {$depth > 8} {
        return {}
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "output" && [dict exists $::registers [get_full_name $cell]]} {
        return [list $pin]
    }
    set found {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $input]} {
            continue
        }
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set branch [divider_path $driver [expr {$depth + 1}]]
            if {[llength $branch]} {
                lappend found $input {*}$branch
            }
        }
    }
    if {[llength $found] && [get_property $pin direction] eq "output"} {
        lappend found $pin
    }
    return $found
}

# List every pin of the clock trees
# Every leaf pin that the timer places in a clock network is taken, with the clock ports and the divider paths.
set tree {}
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
        dict set tree [get_full_name $pin] $pin
    }
}
set divider 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            dict set tree [get_full_name $source] $source
        } elseif {[get_property $clock is_generated]} {
            foreach pin [divider_path $source 0] {
                dict set tree [get_full_name $pin] $pin
                incr divider
            }
        }
    }
}
progress "[dict size $tree] clock tree pins, $divider of them on divider paths"

# Name the kind of a clock tree pin
proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell liberty_cell] eq ""} {
        error "flat_session: [get_full_name $pin] has no Liberty cell"
    }
    if {[get_property $cell is_memory]} {
        return sram
    } elseif {[get_property $cell is_clock_gate]} {
        return gate
    } elseif {[dict exists $::registers [get_full_name $cell]]} {
        return register
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return buffer
    }
    return logic
}

# Name the level that holds a pin
proc pin_level {name} {
    foreach copy $::copies {
        if {[string match $copy/* $name]} {
            return $copy
        }
    }
    return $::top
}

# Write the slew at every clock tree pin
# The slew is the larger of rise and fall, on the late side.
set file [open $out/clock_pins_$tag.tsv w]
puts $file "pin\tcell\tkind\tlevel\tslew_ps"
dict for {name pin} $tree {
    set kind [pin_kind $pin]
    set cell [expr {$kind eq "port" ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts $file [format "%s\t%s\t%s\t%s\t%.2f" $name $cell $kind [pin_level $name] $slew]
}
close $file
progress "clock tree slews written"

# Write the clock arrival at every register and SRAM clock pin
# Arrivals count from the clock's edge at the clk pin, and include the divider for the AXI clock. A register that
# the timer reaches with no clock (gated branches in shift, where an ICG with SE held at 1 passes no rising edge)
# is written with its arrivals as none.
set file [open $out/arrivals_$tag.tsv w]
puts $file "pin\tkind\tlevel\tclock\tlate_ps\tearly_ps"
set reached 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e6 || abs($early) > 1e6} {
        set late none
        set early none
    } else {
        set late [format %.2f $late]
        set early [format %.2f $early]
        incr reached
    }
    puts $file [format "%s\t%s\t%s\t%s\t%s\t%s" $name [pin_kind $pin] [pin_level $name] \
        [expr {[llength $clocks] ? [join $clocks ,] : "none"}] $late $early]
}
close $file
figure register_clock_pins [llength [all_registers -clock_pins]]
figure register_clock_pins_reached $reached

# Write the clock's own arrival at the clk pin
# The constraints drive every input with a model cell, whose delay the timer puts on the pin's net, so the clock
# reaches the loads of that net after it. A partition's tree budget counts from its pin, where the top's trunk
# ends, that is from the latest arrival at those loads; the net itself runs a few um to the pin buffer.
set clock_port [get_ports [setting CHECK_CLOCK_PORT clk]]
if {![llength $clock_port]} {
    error "flat_session: no clock port [setting CHECK_CLOCK_PORT clk]"
}
set clock_loads [get_pins -of_objects [get_nets [get_full_name $clock_port]] -filter "direction == input"]
if {![llength $clock_loads]} {
    error "flat_session: the clock port drives no pin"
}
proc load_arrival {pins side} {
    set times {}
    foreach pin $pins {
        set time [get_property $pin arrival_${side}_rise]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            error "flat_session: no $side arrival at [get_full_name $pin] ($time)"
        }
        lappend times $time
    }
    return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}
proc load_slew {pins} {
    set slews {}
    foreach pin $pins {
        lappend slews [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return [tcl::mathfunc::max {*}$slews]
}
figure clock_pin_late_ps [format %.2f [load_arrival $clock_loads max]]
figure clock_pin_early_ps [format %.2f [load_arrival $clock_loads min]]
figure clock_pin_slew_ps [format %.2f [load_slew $clock_loads]]

# Write where the trunk reaches each partition copy
# The split between the trunk and a partition's tree is read at the same point as the partition's own pin, the
# loads of its clock pin's net inside the copy.
if {[llength $copies]} {
    set file [open $out/partition_pins_$tag.tsv w]
    puts $file "copy\tloads\tlate_ps\tearly_ps\tslew_ps"
    foreach copy [lsort -dictionary $copies] {
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $copy/[setting CHECK_CLOCK_PORT clk]]] {
            if {[string match $copy/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
                lappend loads $pin
            }
        }
        if {![llength $loads]} {
            error "flat_session: no load on the clock pin of $copy"
        }
        puts $file [format "%s\t%s\t%.2f\t%.2f\t%.2f" $copy [join [lmap pin $loads {get_full_name $pin}] ,] \
            [load_arrival $loads max] [load_arrival $loads min] [load_slew $loads]]
    }
    close $file
}
progress "clock arrivals written"

# Close the session
puts $figures "end\tcomplete"
close $figures
progress done

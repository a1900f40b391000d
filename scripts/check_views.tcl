# Partition edge timing

# Read the settings
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_views: $name is not set"
    }
    return $::env($name)
}
proc need_file {path} {
    if {![file readable $path]} {
        error "check_views: missing file $path"
    }
    return $path
}
set role [setting CHECK_VIEWS_ROLE]
set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE]
set block [setting CHECK_BLOCK]
set project [file normalize [setting CHECK_PROJECT]]
set out [file normalize [setting CHECK_OUT]]
file mkdir $out
if {$role ni {flat model}} {
    error "check_views: unknown role $role"
}
set start [clock seconds]
proc progress {text} {
    puts [format "check_views: %s (%d s)" $text [expr {[clock seconds] - $::start}]]
}
progress "$role session, mode $mode, $corner corner"

# Read the libraries of the corner
source [file join $project scripts signoff libraries.tcl]
read_corner_libraries [setting CHECK_LIBRARY] $corner [setting CHECK_SRAM_LIB]
if {$role eq "model"} {
    read_liberty [need_file [setting CHECK_BLOCK_LIB]]
}

# Link the netlists
foreach netlist [setting CHECK_NETLISTS] {
    read_verilog [need_file $netlist]
}
link_design [setting CHECK_TOP]
set copies {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $block} {
        lappend copies [get_full_name $cell]
    }
}
set copies [lsort -dictionary $copies]
if {![llength $copies]} {
    error "check_views: no instance of $block"
}
progress "linked [llength $copies] copies of $block"

# Read the parasitics
read_spef -reduce [need_file [setting CHECK_SPEF]]
if {$role eq "flat"} {
    set block_spef [need_file [setting CHECK_BLOCK_SPEF]]
    foreach copy $copies {
        read_spef -reduce -path $copy $block_spef
    }
    source [file join $project scripts signoff boundary_loads.tcl]
    add_boundary_loads $project [setting CHECK_SPEF] $block_spef $copies $out/boundary_caps_${mode}_$corner.tsv
}
progress "parasitics read"

# Read the constraints of the mode
# The top's port budgets count from the register nearest the mean clock arrival. With the model that is one of
# the top's own registers, while flat the partitions' registers move the mean (11 ps at the fast corner). The
# flat session takes the model session's registers, so that only the partition's timing differs.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
cd $project
set references $out/references_${mode}_$corner.tsv
if {$role eq "flat"} {
    set handle [open [need_file $references]]
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line \t] clock pin
        set ::reference($clock) $pin
    }
    close $handle
    rename source ::check_views_source
    proc source {args} {
        set result [uplevel 1 [list ::check_views_source {*}$args]]
        if {[file tail [lindex $args end]] eq "sdc.tcl"} {
            proc ::at_mean_arrival {clock} {
                if {![info exists ::reference($clock)]} {
                    error "check_views: the model session chose no register for $clock"
                }
                return [list -clock $clock -reference_pin [get_pins $::reference($clock)]]
            }
        }
        return $result
    }
}
read_sdc [need_file [setting CHECK_SDC]]
set_propagated_clock [all_clocks]
if {$role eq "model"} {
    set handle [open $references w]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts $handle [join [split $key ,] \t]
    }
    close $handle
} else {
    rename source {}
    rename ::check_views_source source
}

# Find the leaf pins that stand for a partition pin
# Slack is read at the top's side of the edge, on the same pins in both sessions: the driver of a partition
# input and the loads of a partition output. The clock arrival is read at the partition's own pin, which flat
# is the first load inside the copy.
proc edge_pins {copy port direction} {
    if {$port eq "clk" && $::role eq "model"} {
        return [get_pins $copy/$port]
    }
    set inside [expr {$port eq "clk"}]
    if {$inside} {
        set net [get_nets -quiet $copy/$port]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $copy/$port]]
    }
    if {$net eq ""} {
        return {}
    }
    set want [expr {$direction eq "input" && !$inside ? "output" : "input"}]
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[get_property $pin is_hierarchical] || ($inside ? ![string match $copy/* $name] : [in_copy $name])} {
            continue
        }
        if {[get_property $pin direction] eq $want} {
            lappend found $pin
        }
    }
    return $found
}

# Tell whether a pin lies in any copy
proc in_copy {name} {
    foreach copy $::copies {
        if {[string match $copy/* $name]} {
            return 1
        }
    }
    return 0
}

# Take the worst of a property over pins
proc worst {pins property which} {
    set found ""
    foreach pin $pins {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            continue
        }
        if {$found eq "" || ($which eq "min" ? $value < $found : $value > $found)} {
            set found $value
        }
    }
    return [expr {$found eq "" ? "none" : [format %.2f $found]}]
}

# Write the slack and clock arrival at every partition pin
# Ports of the block are read from the first copy's pins. Supply pins carry no timing.
set file [open $out/edge_${role}_${mode}_$corner.tsv w]
puts $file "copy\tpin\tgroup\tsetup_ps\thold_ps\tlate_ps\tearly_ps"
set count 0
foreach copy $copies {
    foreach pin [get_pins $copy/*] {
        set port [get_property $pin lib_pin_name]
        if {$port in {VDD VSS}} {
            continue
        }
        set direction [get_property $pin direction]
        set leaves [edge_pins $copy $port $direction]
        if {$port eq "clk"} {
            set group clock
            set setup none
            set hold none
            set late [worst $leaves arrival_max_rise max]
            set early [worst $leaves arrival_min_rise min]
        } else {
            set group [expr {[string match rx_* $port] ? "rx_stream" : [string match tx_* $port] ? "tx_stream" : "control"}]
            set setup [worst $leaves slack_max min]
            set hold [worst $leaves slack_min min]
            set late none
            set early none
        }
        puts $file [join [list $copy $port $group $setup $hold $late $early] \t]
        incr count
    }
}
# Write the worst control paths across the edge
# Flat, the slack property of some control pins disagrees with the paths that the timer reports through them,
# so each side's worst control path is also found and reported as a path.
set control {}
foreach copy $copies {
    foreach pin [get_pins $copy/*] {
        if {[get_property $pin lib_pin_name] ni {VDD VSS clk rx_valid tx_valid}
            && ![string match {[rt]x_*} [get_property $pin lib_pin_name]]} {
            lappend control $pin
        }
    }
}
set slacks {}
foreach side {max min} {
    set ends [find_timing_paths -through $control -path_delay $side -group_path_count 1]
    lappend slacks [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "none"}]
    report_checks -through $control -path_delay $side -format full_clock_expanded -digits 2 \
        > $out/control_${role}_${side}_${mode}_$corner.rpt
}
puts $file [join [list * worst control {*}$slacks none none] \t]
puts $file "end\tcomplete"
close $file
progress "wrote $count partition pins to edge_${role}_${mode}_$corner.tsv"

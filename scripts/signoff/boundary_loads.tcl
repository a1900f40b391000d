# Wire loads of the nets at a partition's edge in flat timing
# A net that crosses the edge of a partition copy keeps only its pin capacitance in a flat session, because its
# two parts lie in two SPEF files and neither has both its driver and its loads (run 029: 0.36 fF on
# u_group0/rx_data[376], against 0.27 fF of top wire and 1.64 fF of partition wire). boundary_caps.py sums both
# parts from the files, and each flat net at the edge takes the sum as a lumped load. The wire's resistance
# is left out, so a long net at the edge still reads a few ps fast.
proc add_boundary_loads {project top_spef block_spef copies table} {
    if {[catch {exec python3 [file join $project scripts signoff boundary_caps.py] --top $top_spef \
            --block $block_spef --copies [join $copies ,] --out $table} result]} {
        error "boundary_loads: boundary_caps.py failed: $result"
    }
    puts $result
    set handle [open $table]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[lindex $lines 0] ne "copy\tpin\ttop_ff\tblock_ff\tcopy_pins"} {
        error "boundary_loads: $table has an unknown header"
    }
    set count 0
    set total 0.0
    foreach line [lrange $lines 1 end] {
        lassign [split $line \t] copy pin top_ff block_ff
        set pins [get_pins -quiet $copy/$pin]
        if {[llength $pins] != 1} {
            error "boundary_loads: no pin $copy/$pin in the flat netlist"
        }
        set net [get_nets -of_objects $pins]
        set_load [expr {$top_ff + $block_ff}] $net
        incr count
        set total [expr {$total + $top_ff + $block_ff}]
    }
    if {!$count} {
        error "boundary_loads: no net at the edge"
    }
    puts [format "boundary_loads: %d nets at the edge take %.1f fF of wire" $count $total]
    return $count
}

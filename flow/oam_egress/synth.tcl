# oam_egress synthesis hook

# Drop the partition parameters
# The partitions are black boxes whose views carry no parameter, so every parameter that the front end copies
# onto the instances (PATHS and values derived from it) is removed.
set partition t:$::env(PARTITION_MASTER)
set names {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump $partition]] {
    lappend names $name
}
foreach name [lsort -unique $names] {
    setparam -unset $name $partition
}

# Keep the spine slices apart
# The eight slices register the same request, report and reset, and flat synthesis would merge them into one
# register that drives every partition from one place. Each slice's registers belong beside its partition.
setattr -set keep 1 {reg_spine*/t:$*dff*}

# Keep the divider's copies apart
# The divider, the phase and the axi_phase port copy take the same next value. Merged, one register would drive
# the clock mux, the crossing enables and the port together.
setattr -set keep 1 {clock_divider*/t:$*dff*}

# Keep the reset copies apart
# The edge copies' first stages sample the reset pins at the same edges as the two-flop synchronizers, and
# synthesis would merge each pair into one flop that feeds two chains. Both flops of a pair must keep the
# attribute, or the merge takes the other one.
setattr -set keep 1 {sync_2ff*/t:$*dff*}
setattr -set keep 1 {edge_sync*/c:$driver$stage1}

# Name the edge copies' second stages stage2
# Left in its module, each negative-edge flop would be named after the output port q, and the forcing exception
# in the SDC finds it as stage2. Flattening the two instances here and keeping the wire gives the flop its
# register's name.
setattr -set keep 1 {edge_sync*/w:stage2}
flatten {*/t:edge_sync*}

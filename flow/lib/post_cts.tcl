# After the clock tree

set block [ord::get_db_block]

# Time against the built tree
# Port budgets count from the mean arrival at the registers, so the constraints are read again with the
# tree in place before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper

# Keep clock buffers apart
# The tree builder stands the branch buffers of a gate's subtree side by side where its flops lie in a strip,
# and three BUFx12f in 1.4 um of one row were the worst supply drop of run 015.
set_placement_padding -masters {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} -left 4 -right 4
detailed_placement
check_placement -verbose

# scp_top after the clock tree

# Reread the constraints so that port delays count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SCP_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose

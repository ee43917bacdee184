# Constraints after the clock tree

# Read the SDC again now that the tree exists: line_clk is generated at the
# mux and the port budgets take the mean clock arrival. Then repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

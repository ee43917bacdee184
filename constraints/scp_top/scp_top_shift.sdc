# scp_top scan shift mode

set top_mode shift

# Put scan_clk on the core clock net at the root, and on the line clock
# nets in every partition.
set_case_analysis 1 [get_ports test_mode]
# Shift the chains.
set_case_analysis 1 [get_ports scan_en]
# Hold the functional clocks, which the tester stops while it shifts.
set_case_analysis 0 [get_ports {core_clk line_a_clk_* line_b_clk_*}]

source [file join [file dirname [info script]] scp_top.sdc]

# scp_top 100g mode

set top_mode 100g

# Hold scan_en low, so the chains stay still.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, which keeps the clock root on core_clk.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_clk, which the tester leaves idle outside scan test.
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] scp_top.sdc]

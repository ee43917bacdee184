# scp_port scan shift mode

set port_mode shift

# Put core_clk on both line clock nets and open every clock gate.
set_case_analysis 1 [get_ports test_mode]
# Shift the chains.
set_case_analysis 1 [get_ports scan_en]
# Hold the framer's clocks, which the test clock muxes leave unused.
set_case_analysis 0 [get_ports {line_a_clk line_b_clk}]

source [file join [file dirname [info script]] scp_port.sdc]

# scp_port 200G mode

set port_mode 200g

# Hold the scan controls off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Close the line_b_clk gate of the mux, whose output holds low while the
# mux selects line_a_clk.
set_case_analysis 0 [get_pins u_line_clock_mux.u_line_clock_or.u_clock_or/B]

source [file join [file dirname [info script]] scp_port.sdc]

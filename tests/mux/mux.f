-f tb/scp_top/scp_top_tb.f
tests/mux/phase_monitor.sv
tests/mux/mux_phase_tb.sv

tests/models/asap7_cells.sv
rtl/lib/clock_gate.sv
rtl/lib/clock_select.sv
rtl/lib/clock_or.sv
rtl/lib/reset_sync.sv
rtl/lib/clocked_reset_sync.sv
rtl/lib/sync_bit.sv
rtl/port/line_clock_side.sv
rtl/port/line_clock_mux.sv
rtl/port/port_reset.sv
tests/unit/control/clock_mux_tb.sv

tests/models/asap7_cells.sv
rtl/lib/clock_gate.sv
rtl/lib/clock_select.sv
rtl/lib/clock_or.sv
rtl/lib/reset_sync.sv
rtl/lib/clocked_reset_sync.sv
rtl/lib/sync_bit.sv
rtl/lib/async_fifo.sv
rtl/lib/sram_128x64.sv
rtl/macros/fakeregfile_128x64.sv
rtl/port/line_clock_side.sv
rtl/port/line_clock_mux.sv
rtl/port/port_reset.sv
rtl/port/framer_interface.sv
rtl/port/port_control.sv
rtl/port/scp_port.sv
tests/unit/control/ingress_core_stub.sv
tests/unit/control/egress_core_stub.sv
tests/unit/control/reset_scan_tb.sv

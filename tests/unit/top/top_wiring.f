rtl/macros/fakeregfile_128x64.sv
rtl/lib/sram_128x64.sv
rtl/lib/clock_gate.sv
rtl/lib/reset_sync.sv
rtl/lib/clock_select.sv
tests/models/asap7_cells.sv
tests/unit/top/scp_port_loopback.sv
rtl/top/cell_assembly.sv
rtl/top/cell_scheduler.sv
rtl/top/skid_buffer.sv
rtl/top/cell_steering.sv
rtl/top/config_decoder.sv
rtl/top/cell_queue.sv
rtl/top/plane_slice.sv
rtl/top/port_memory.sv
rtl/top/status_read.sv
rtl/top/scp_top.sv
tests/unit/top/top_wiring_tb.sv

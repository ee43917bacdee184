tests/models/asap7_cells.sv
rtl/lib/clock_gate.sv
rtl/lib/reset_sync.sv
rtl/top/cell_assembly.sv
rtl/top/cell_scheduler.sv
rtl/top/skid_buffer.sv
rtl/top/cell_steering.sv
rtl/top/config_decoder.sv
rtl/top/cell_queue.sv
rtl/top/plane_slice.sv
tests/unit/top/plane_slice_tb.sv

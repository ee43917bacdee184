tests/models/asap7_cells.sv
rtl/lib/reset_sync.sv
rtl/lib/clocked_reset_sync.sv
rtl/lib/sync_bit.sv
rtl/lib/async_fifo.sv
tests/unit/control/fifo_tb.sv

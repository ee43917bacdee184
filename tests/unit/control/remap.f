tests/models/asap7_cells.sv
rtl/lib/reset_sync.sv
rtl/lib/sync_bit.sv
rtl/port/port_control.sv
tests/unit/control/remap_tb.sv

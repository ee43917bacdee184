rtl/lib/sram_128x64.sv
rtl/macros/fakeregfile_128x64.sv
rtl/port/egress/egress_header_parser.sv
rtl/port/egress/egress_cell_input.sv
rtl/port/egress/egress_split_lane.sv
rtl/port/egress/egress_slot_control.sv
rtl/port/egress/egress_chunk_select.sv
rtl/port/egress/egress_chunk_merge.sv
rtl/port/egress/egress_chunk_queue.sv
rtl/port/egress/egress_core.sv
tests/unit/egress/tb.sv

rtl/lib/clock_gate.sv
rtl/lib/clock_select.sv
rtl/lib/clock_or.sv
rtl/lib/reset_sync.sv
rtl/lib/clocked_reset_sync.sv
rtl/lib/sync_bit.sv
rtl/lib/async_fifo.sv
rtl/port/line_clock_side.sv
rtl/port/line_clock_mux.sv
rtl/port/port_reset.sv
rtl/port/framer_interface.sv
rtl/port/port_control.sv
rtl/port/ingress/ingress_arbiter.sv
rtl/port/ingress/ingress_buffer.sv
rtl/port/ingress/ingress_core.sv
rtl/port/ingress/ingress_fill.sv
rtl/port/ingress/ingress_header.sv
rtl/port/ingress/ingress_lane.sv
rtl/port/ingress/ingress_merge.sv
rtl/port/ingress/ingress_output.sv
rtl/port/ingress/ingress_prefix.sv
rtl/port/ingress/ingress_select.sv
rtl/port/ingress/ingress_staging.sv
rtl/port/egress/egress_cell_input.sv
rtl/port/egress/egress_chunk_merge.sv
rtl/port/egress/egress_chunk_queue.sv
rtl/port/egress/egress_chunk_select.sv
rtl/port/egress/egress_core.sv
rtl/port/egress/egress_header_parser.sv
rtl/port/egress/egress_slot_control.sv
rtl/port/egress/egress_split_lane.sv
rtl/port/scp_port.sv
rtl/lib/sram_128x64.sv
rtl/macros/fakeregfile_128x64.sv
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

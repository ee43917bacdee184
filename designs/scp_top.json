{
 "top": "scp_top",
 "files": [
  "rtl/lib/clock_gate.sv",
  "rtl/lib/clock_select.sv",
  "rtl/lib/clock_or.sv",
  "rtl/lib/reset_sync.sv",
  "rtl/lib/clocked_reset_sync.sv",
  "rtl/lib/sync_bit.sv",
  "rtl/lib/async_fifo.sv",
  "rtl/port/line_clock_side.sv",
  "rtl/port/line_clock_mux.sv",
  "rtl/port/port_reset.sv",
  "rtl/port/framer_interface.sv",
  "rtl/port/port_control.sv",
  "rtl/port/ingress/ingress_arbiter.sv",
  "rtl/port/ingress/ingress_buffer.sv",
  "rtl/port/ingress/ingress_core.sv",
  "rtl/port/ingress/ingress_fill.sv",
  "rtl/port/ingress/ingress_header.sv",
  "rtl/port/ingress/ingress_lane.sv",
  "rtl/port/ingress/ingress_merge.sv",
  "rtl/port/ingress/ingress_output.sv",
  "rtl/port/ingress/ingress_prefix.sv",
  "rtl/port/ingress/ingress_select.sv",
  "rtl/port/ingress/ingress_staging.sv",
  "rtl/port/egress/egress_cell_input.sv",
  "rtl/port/egress/egress_chunk_merge.sv",
  "rtl/port/egress/egress_chunk_queue.sv",
  "rtl/port/egress/egress_chunk_select.sv",
  "rtl/port/egress/egress_core.sv",
  "rtl/port/egress/egress_header_parser.sv",
  "rtl/port/egress/egress_slot_control.sv",
  "rtl/port/egress/egress_split_lane.sv",
  "rtl/port/scp_port.sv",
  "rtl/lib/sram_128x64.sv",
  "rtl/top/cell_assembly.sv",
  "rtl/top/cell_scheduler.sv",
  "rtl/top/skid_buffer.sv",
  "rtl/top/cell_steering.sv",
  "rtl/top/config_decoder.sv",
  "rtl/top/cell_queue.sv",
  "rtl/top/plane_slice.sv",
  "rtl/top/port_memory.sv",
  "rtl/top/status_read.sv",
  "rtl/top/scp_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  },
  {
   "port": "line_a_clk_0",
   "period_ns": 1.1765,
   "target_ns": 1.1765
  },
  {
   "port": "line_b_clk_0",
   "period_ns": 2.3529,
   "target_ns": 2.3529
  },
  {
   "port": "line_a_clk_1",
   "period_ns": 1.1765,
   "target_ns": 1.1765
  },
  {
   "port": "line_b_clk_1",
   "period_ns": 2.3529,
   "target_ns": 2.3529
  },
  {
   "port": "line_a_clk_2",
   "period_ns": 1.1765,
   "target_ns": 1.1765
  },
  {
   "port": "line_b_clk_2",
   "period_ns": 2.3529,
   "target_ns": 2.3529
  },
  {
   "port": "line_a_clk_3",
   "period_ns": 1.1765,
   "target_ns": 1.1765
  },
  {
   "port": "line_b_clk_3",
   "period_ns": 2.3529,
   "target_ns": 2.3529
  },
  {
   "port": "line_a_clk_4",
   "period_ns": 1.1765,
   "target_ns": 1.1765
  },
  {
   "port": "line_b_clk_4",
   "period_ns": 2.3529,
   "target_ns": 2.3529
  },
  {
   "port": "line_a_clk_5",
   "period_ns": 1.1765,
   "target_ns": 1.1765
  },
  {
   "port": "line_b_clk_5",
   "period_ns": 2.3529,
   "target_ns": 2.3529
  },
  {
   "port": "line_a_clk_6",
   "period_ns": 1.1765,
   "target_ns": 1.1765
  },
  {
   "port": "line_b_clk_6",
   "period_ns": 2.3529,
   "target_ns": 2.3529
  },
  {
   "port": "line_a_clk_7",
   "period_ns": 1.1765,
   "target_ns": 1.1765
  },
  {
   "port": "line_b_clk_7",
   "period_ns": 2.3529,
   "target_ns": 2.3529
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "line_rst_n_0",
   "active": "low",
   "sync": false
  },
  {
   "port": "line_rst_n_1",
   "active": "low",
   "sync": false
  },
  {
   "port": "line_rst_n_2",
   "active": "low",
   "sync": false
  },
  {
   "port": "line_rst_n_3",
   "active": "low",
   "sync": false
  },
  {
   "port": "line_rst_n_4",
   "active": "low",
   "sync": false
  },
  {
   "port": "line_rst_n_5",
   "active": "low",
   "sync": false
  },
  {
   "port": "line_rst_n_6",
   "active": "low",
   "sync": false
  },
  {
   "port": "line_rst_n_7",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "scp_top_tb",
  "files": [
   "tb/scp_top/scp_top_tb_pkg.sv",
   "tb/scp_top/scp_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 30,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=fanin +seed=1",
   "+test=resets +seed=1",
   "+test=resets,reset_ready,reset_rate,empty_cell,idle_clock +seed=2",
   "+test=line_resets +seed=1",
   "+test=line_resets +seed=2",
   "+test=rate +seed=1",
   "+test=rate +seed=2",
   "+test=long_reset +seed=1",
   "+test=mux +seed=1",
   "+test=status +seed=1",
   "+test=test_clock +seed=1"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/scp_model.py",
 "macros": [
  "fakeregfile_128x64",
  "scp_port"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/scp_top/config.mk",
  "sdc": [
   "constraints/scp_top/scp_top.sdc"
  ]
 },
 "goal": {
  "figure": "port_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

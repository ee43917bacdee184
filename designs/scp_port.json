{
 "top": "scp_port",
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
  "rtl/port/scp_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  },
  {
   "port": "line_a_clk",
   "period_ns": 1.1765,
   "target_ns": 1.1765
  },
  {
   "port": "line_b_clk",
   "period_ns": 2.3529,
   "target_ns": 2.3529
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "line_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "scp_port_tb",
  "files": [
   "tb/scp_port/scp_port_memory.sv",
   "tb/scp_port/scp_port_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=directed +case=pack",
   "+test=directed +case=pointer",
   "+test=egress_short",
   "+test=mix_r1",
   "+test=mix_r3",
   "+test=remap",
   "+test=rate",
   "+test=core_reset",
   "+test=line_reset",
   "+test=random +seed=1",
   "+test=random,idle_clock,reset_rate,empty_cell +seed=2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/scp_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/scp_port/config.mk",
  "sdc": [
   "constraints/scp_port/scp_port.sdc"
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

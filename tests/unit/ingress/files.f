rtl/macros/fakeregfile_128x64.sv
rtl/lib/sram_128x64.sv
rtl/port/ingress/ingress_arbiter.sv
rtl/port/ingress/ingress_prefix.sv
rtl/port/ingress/ingress_staging.sv
rtl/port/ingress/ingress_select.sv
rtl/port/ingress/ingress_fill.sv
rtl/port/ingress/ingress_buffer.sv
rtl/port/ingress/ingress_lane.sv
rtl/port/ingress/ingress_merge.sv
rtl/port/ingress/ingress_header.sv
rtl/port/ingress/ingress_output.sv
rtl/port/ingress/ingress_core.sv
tests/unit/ingress/tb.sv

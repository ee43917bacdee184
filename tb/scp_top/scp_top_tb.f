-f rtl/scp_top.f
tests/models/asap7_cells.sv
tb/scp_top/scp_top_tb_pkg.sv
tb/scp_top/scp_top_tb.sv

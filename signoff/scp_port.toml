include = "signoff/scp_port.limits.toml"
design = "designs/scp_port.json"

# The audit sessions behind the clock, constraint and exception checks
# trace each of the partition's 2,253 ports twice; with the machine shared
# the 200g session ran past the 60 minutes of the default, so a session
# gets six times the command's base time-out.
patience = 6

[files]
synth = "build/scp_port/synth/scp_port.v"
def = "build/scp_port/scp_port_final.def"
gds = "build/scp_port/scp_port_final.gds"

[[mode]]
name = "200g"
sdc = ["constraints/scp_port/scp_port_200g.sdc"]

[[mode]]
name = "100g"
sdc = ["constraints/scp_port/scp_port_100g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scp_port/scp_port_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after the floorplan"

# Partition port budgets
# Every port but clocks, resets and test is a register at the partition's
# side; 400 ps outside leaves the top the macro access or its own wire and
# the partition 315 ps of its cycle.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["stg_*", "egf_*", "cell_out_*", "cell_in_*", "cfg_*", "stat_*", "scan_*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["fr_*"]
modes = ["200g", "100g"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["fr_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[coverage.exclude]]
module = "reset_sync"
text = ["first_d = scan_en ? scan_in"]
reason = "the scan path of a reset synchronizer is used only in scan shift, which the functional bench never drives; the scan shift check and the control unit bench shift through it"

[[coverage.exclude]]
module = "port_control"
text = ["default:"]
reason = "no input reaches the two unused codes of the three-bit rate change state"

# Clock domain crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "line_rst_n"]
modes = ["200g", "100g"]
reason = "the raw resets reach only reset synchronizers, which assert at once and release after two edges of their own clock"

[[crossing]]
scheme = "reset"
from = ["u_port_reset.u_line_reset_sync.u_second", "u_port_reset.u_core_reset_sync.u_second", "u_framer_interface.u_egress_fifo.g_write_free.u_write_coupling.u_second", "u_framer_interface.u_ingress_fifo.g_read_free.u_read_coupling.u_second"]
modes = ["200g", "100g"]
reason = "each side's reset reaches the other side of a crossing FIFO only through a reset synchronizer of that side, so a reset of either side resets both; the line side takes the core side's coupled reset, so that it clears its pointers only once the core side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["rate_ack", "u_framer_interface.line_idle", "u_framer_interface.line_open_seen", "u_framer_interface.u_egress_fifo.read_gray", "u_framer_interface.u_egress_fifo.write_gray", "u_framer_interface.u_ingress_fifo.read_gray", "u_framer_interface.u_ingress_fifo.write_gray", "u_line_clock_mux.u_side_a.enable", "u_line_clock_mux.u_side_b.enable", "u_port_control.line_open", "u_port_control.select_a", "u_port_control.select_b"]
gated_by = ["u_framer_interface.u_egress_fifo.g_write_free.u_write_coupling.u_second", "u_framer_interface.u_ingress_fifo.g_read_free.u_read_coupling.u_second"]
reason = "Gray-coded FIFO pointers, the framer's rate acknowledge, the mux select and gate states, and the port's open and idle levels each cross through a two-flip-flop synchronizer; the core side's pointer synchronizers clear on the core clock from the line side's reset, which the core side takes through a clocked reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_framer_interface.u_ingress_fifo.storage", "u_framer_interface.u_egress_fifo.storage"]
reason = "a FIFO word is read only after the write pointer that covers it has crossed through its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_line_clock_mux.u_side_a.enable", "u_line_clock_mux.u_side_a.settle", "u_line_clock_mux.u_side_b.enable", "u_line_clock_mux.u_side_b.settle"]
to = ["u_port_reset.u_line_reset_sync.u_first", "u_port_reset.u_line_reset_sync.u_second"]
reason = "while neither gate of the line clock mux is open, the line_clk reset synchronizer is held in reset through its asynchronous clear; it releases two line_clk edges after a gate has opened"


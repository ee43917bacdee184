# The supply feed points are generated from the routed layout
# (make scp_top-feed).
include = ["signoff/scp_top.limits.toml", "signoff/scp_top.feed.toml"]
design = "designs/scp_top.json"
# A timing session of the top in 200g or 100g at FF writes its reports in
# about 30 minutes and then lists every pin that the clock and pulse-width
# checks judge. In the fourth whole run that listing would have ended
# about 2 h 30 min after the session's start, so a session gets twelve
# times the command's base time-out (four hours).
patience = 12

[files]
synth = "build/scp_top/synth/scp_top.v"
def = "build/scp_top/scp_top_final.def"
gds = "build/scp_top/scp_top_final.gds"

[[mode]]
name = "200g"
sdc = ["constraints/scp_top/scp_top_200g.sdc"]

[[mode]]
name = "100g"
sdc = ["constraints/scp_top/scp_top_100g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scp_top/scp_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "scp_port"
lef = "build/scp_port/views/scp_port.lef"
gds = "build/scp_port/scp_port_final.gds"
lib = { slow = "build/scp_port/views/scp_port_slow.lib", typical = "build/scp_port/views/scp_port_typical.lib", fast = "build/scp_port/views/scp_port_fast.lib" }

# Crossings
# The raw resets and the framer's rate acknowledge are asynchronous inputs.
# Inside a partition, which the top sees only as its timing view, each of
# them reaches a synchronizer of its own domain, as the partition's own
# crossing check shows.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_plane*.u_reset.u_first", "u_plane*.u_reset.u_second", "u_status.u_reset.u_first", "u_status.u_reset.u_second"]
modes = ["200g", "100g"]
reason = "the core reset reaches only the reset synchronizers of the plane slices and the status block, which assert at once and release after two core_clk edges"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "line_rst_n_*"]
to = ["u_port*.core_rst_n", "u_port*.line_rst_n"]
modes = ["200g", "100g"]
reason = "inside the partition each raw reset reaches only reset synchronizers of the domains that use it, which the partition's own crossing check verifies"

[[crossing]]
scheme = "other"
from = ["rate_ack_*"]
to = ["u_port*.rate_ack"]
modes = ["200g", "100g"]
reason = "inside the partition the framer's rate acknowledge enters a two-flip-flop synchronizer in the core domain, which the partition's own crossing check verifies"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["200g", "100g"]
reason = "in the functional modes scan_en is held at 0, so a partition's scan inputs reach only the unselected inputs of its scan multiplexers; the shift mode times the chains on one clock"

# Mutants of the partitions
# The partition is a hardened block with a sign-off run of its own, which
# draws and answers the mutants of its RTL. At the top it is simulated as
# written, so that the draw covers the top's own logic, and the proofs
# need not hold eight copies of the partition (two Yosys processes of the
# proofs reached 22.6 and 23.6 GB with them, past the machine's memory).
[[mutants.keep]]
module = "scp_port"
reason = "a hardened block whose own sign-off run draws its mutants"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own flip-flops join the chains after the floorplan"

# Status port budget
# The status counters are read like the fabric ports, from registers on the
# west edge.
[[timing.port]]
name = ["stat*"]
modes = ["200g", "100g"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

# Ports in shift
# The tester drives every functional port at the scan clock's pace.
[[timing.port]]
name = ["fab*", "fr*", "stat*", "scan*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

include = "signoff/scp_port.limits.toml"
design = "designs/scp_port.json"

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

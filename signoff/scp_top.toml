include = "signoff/scp_top.limits.toml"
design = "designs/scp_top.json"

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

# Supply feed points
# They stand for the chip's M8 mesh above the block, with straps 100 um
# apart (y = 60, 160 and 260 um) that join every fifth M7 strap of each
# net (54 um apart), in place of a feed at every strap.
[power]
sources.VDD = [
  ["M7", 25.704, 60.0],
  ["M7", 25.704, 160.0],
  ["M7", 25.704, 260.0],
  ["M7", 79.704, 60.0],
  ["M7", 79.704, 160.0],
  ["M7", 79.704, 260.0],
  ["M7", 133.704, 60.0],
  ["M7", 133.704, 160.0],
  ["M7", 133.704, 260.0],
  ["M7", 187.704, 60.0],
  ["M7", 187.704, 160.0],
  ["M7", 187.704, 260.0],
  ["M7", 241.704, 60.0],
  ["M7", 241.704, 160.0],
  ["M7", 241.704, 260.0],
  ["M7", 295.704, 60.0],
  ["M7", 295.704, 160.0],
  ["M7", 295.704, 260.0],
  ["M7", 349.704, 60.0],
  ["M7", 349.704, 160.0],
  ["M7", 349.704, 260.0],
  ["M7", 403.704, 60.0],
  ["M7", 403.704, 160.0],
  ["M7", 403.704, 260.0],
  ["M7", 457.704, 60.0],
  ["M7", 457.704, 160.0],
  ["M7", 457.704, 260.0],
  ["M7", 511.704, 60.0],
  ["M7", 511.704, 160.0],
  ["M7", 511.704, 260.0],
  ["M7", 565.704, 60.0],
  ["M7", 565.704, 160.0],
  ["M7", 565.704, 260.0],
  ["M7", 619.704, 60.0],
  ["M7", 619.704, 160.0],
  ["M7", 619.704, 260.0],
  ["M7", 673.704, 60.0],
  ["M7", 673.704, 160.0],
  ["M7", 673.704, 260.0],
  ["M7", 727.704, 60.0],
  ["M7", 727.704, 160.0],
  ["M7", 727.704, 260.0],
  ["M7", 781.704, 60.0],
  ["M7", 781.704, 160.0],
  ["M7", 781.704, 260.0],
  ["M7", 835.704, 60.0],
  ["M7", 835.704, 160.0],
  ["M7", 835.704, 260.0],
  ["M7", 889.704, 60.0],
  ["M7", 889.704, 160.0],
  ["M7", 889.704, 260.0],
  ["M7", 943.704, 60.0],
  ["M7", 943.704, 160.0],
  ["M7", 943.704, 260.0],
  ["M7", 997.704, 60.0],
  ["M7", 997.704, 160.0],
  ["M7", 997.704, 260.0],
  ["M7", 1051.704, 60.0],
  ["M7", 1051.704, 160.0],
  ["M7", 1051.704, 260.0],
  ["M7", 1105.704, 60.0],
  ["M7", 1105.704, 160.0],
  ["M7", 1105.704, 260.0],
  ["M7", 1159.704, 60.0],
  ["M7", 1159.704, 160.0],
  ["M7", 1159.704, 260.0],
  ["M7", 1213.704, 60.0],
  ["M7", 1213.704, 160.0],
  ["M7", 1213.704, 260.0],
  ["M7", 1267.704, 60.0],
  ["M7", 1267.704, 160.0],
  ["M7", 1267.704, 260.0]]
sources.VSS = [
  ["M7", 24.680, 60.0],
  ["M7", 24.680, 160.0],
  ["M7", 24.680, 260.0],
  ["M7", 78.680, 60.0],
  ["M7", 78.680, 160.0],
  ["M7", 78.680, 260.0],
  ["M7", 132.680, 60.0],
  ["M7", 132.680, 160.0],
  ["M7", 132.680, 260.0],
  ["M7", 186.680, 60.0],
  ["M7", 186.680, 160.0],
  ["M7", 186.680, 260.0],
  ["M7", 240.680, 60.0],
  ["M7", 240.680, 160.0],
  ["M7", 240.680, 260.0],
  ["M7", 294.680, 60.0],
  ["M7", 294.680, 160.0],
  ["M7", 294.680, 260.0],
  ["M7", 348.680, 60.0],
  ["M7", 348.680, 160.0],
  ["M7", 348.680, 260.0],
  ["M7", 402.680, 60.0],
  ["M7", 402.680, 160.0],
  ["M7", 402.680, 260.0],
  ["M7", 456.680, 60.0],
  ["M7", 456.680, 160.0],
  ["M7", 456.680, 260.0],
  ["M7", 510.680, 60.0],
  ["M7", 510.680, 160.0],
  ["M7", 510.680, 260.0],
  ["M7", 564.680, 60.0],
  ["M7", 564.680, 160.0],
  ["M7", 564.680, 260.0],
  ["M7", 618.680, 60.0],
  ["M7", 618.680, 160.0],
  ["M7", 618.680, 260.0],
  ["M7", 672.680, 60.0],
  ["M7", 672.680, 160.0],
  ["M7", 672.680, 260.0],
  ["M7", 726.680, 60.0],
  ["M7", 726.680, 160.0],
  ["M7", 726.680, 260.0],
  ["M7", 780.680, 60.0],
  ["M7", 780.680, 160.0],
  ["M7", 780.680, 260.0],
  ["M7", 834.680, 60.0],
  ["M7", 834.680, 160.0],
  ["M7", 834.680, 260.0],
  ["M7", 888.680, 60.0],
  ["M7", 888.680, 160.0],
  ["M7", 888.680, 260.0],
  ["M7", 942.680, 60.0],
  ["M7", 942.680, 160.0],
  ["M7", 942.680, 260.0],
  ["M7", 996.680, 60.0],
  ["M7", 996.680, 160.0],
  ["M7", 996.680, 260.0],
  ["M7", 1050.680, 60.0],
  ["M7", 1050.680, 160.0],
  ["M7", 1050.680, 260.0],
  ["M7", 1104.680, 60.0],
  ["M7", 1104.680, 160.0],
  ["M7", 1104.680, 260.0],
  ["M7", 1158.680, 60.0],
  ["M7", 1158.680, 160.0],
  ["M7", 1158.680, 260.0],
  ["M7", 1212.680, 60.0],
  ["M7", 1212.680, 160.0],
  ["M7", 1212.680, 260.0],
  ["M7", 1266.680, 60.0],
  ["M7", 1266.680, 160.0],
  ["M7", 1266.680, 260.0]]

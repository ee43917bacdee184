# scp_top power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell rails and the mesh up to M7
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Place the M5 straps 2.7 um apart, so that no row end lies more than
# 1.35 um from a strap: clock buffers at the ends of the macro channels'
# rows dropped 9 mV on the M1 and M2 rails with straps 5.4 um apart.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Place a pair of M7 straps every 5.4 um. The sign-off's solver draws
# each partition's current from its M6 pin straps at the partition's
# centre line, so the drop there grows with the distance to the nearest
# M7 strap: 10.8 um pairs left up to 5.4 um of 0.288 um M6 in the path.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6 to M7 cuts by 78 nm: the default array leaves 34 nm between
# cuts, which the deck's V6 spacing rule rejects.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# Cross each memory's M4 rails with M5 straps 1.08 um apart
# A memory draws about 7.5 mW at sign-off; one pair of straps a macro
# left 18 mV of drop between its rails and the M7 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Join the partitions' M6 straps to the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells scp_port \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Setup repair after placement

# Repair setup once the design is placed and buffered, with ideal clocks,
# so that the tree is built on a netlist that already meets what it can.
estimate_parasitics -placement
repair_timing_helper -setup

# scp_port clock tree

# Estimate clock wires as M5
# The platform's clock wire figure is nearly three times M5's resistance,
# and the tree routes on M4 to M6.
set_wire_rc -clock -layer M5

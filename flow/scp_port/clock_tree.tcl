# scp_port clock tree

# Estimate clock wires as M5
# The platform's clock wire figure is nearly three times M5's resistance,
# and the tree routes on M4 to M6.
set_wire_rc -clock -layer M5

# Move the clock gates to SLVT before the tree is built
# Synthesis gives them in LVT. Barring the other thresholds keeps the tree
# builder's sizes in SLVT, so that it balances the gated branches on the
# cells that they end up as.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(ICG\w+_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr swapped
}
set_dont_use {ICG*_ASAP7_75t_L ICG*_ASAP7_75t_R}
puts "clock_tree: $swapped clock gates moved to SLVT"

# Constraints and repair after the clock tree

# Keep one buffer between the core_clk pin and the first branch
# The tree builder puts two buffers in series before the tree branches,
# with only wire and the line clock test muxes between them: either its
# root at the pin and a second buffer at the centre, or both at the
# centre, with the pin's own driver on the 85 um run. Take out every
# buffer between the root and the branch point and place the root at the
# pin, so that it drives the run itself. That takes one stage (about
# 20 ps at SS) out of every core_clk path.
set block [ord::get_db_block]
proc tree_loads {inst} {
    set loads {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads [$iterm getInst]
            }
        }
    }
    return $loads
}
set pin [$block findBTerm core_clk]
set root [[lindex [lmap iterm [[$pin getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set series {}
set next [tree_loads $root]
while {[llength $next] == 1 && [llength [tree_loads [lindex $next 0]]] == 1} {
    lappend series [[lindex $next 0] getName]
    set next [tree_loads [lindex $next 0]]
}
if {[llength $series]} {
    puts "post_cts: $series taken out behind the root [$root getName]"
    remove_buffers $series
}
set pin_box [$pin getBBox]
set core [$block getCoreArea]
set row [[lindex [$block getRows] 0] getSite]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMax] - 2 * [$row getHeight]}]
puts "post_cts: root [$root getName] placed at the core_clk pin"

# Route the root's run to the centre wide
# The router keeps only the widths of the layers' tables (0.12 um on M4
# and M5, 0.16 um on M6) and writes any other as taper at the least width.
set root_net [lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
if {[$block findNonDefaultRule clock_root] eq "NULL"} {
    create_ndr -name clock_root -width {M4:M5 0.12 M6 0.16} -spacing {M4:M6 0.072}
}
assign_ndr -ndr clock_root -net [$root_net getName]

# Keep every clock gate in SLVT
# The tree builder was barred from the other thresholds, so this only
# catches a gate that a later step resized.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(ICG\w+_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
    set fast [[ord::get_db] findMaster ${stem}SL]
    if {$fast ne "NULL"} {
        $inst swapMaster $fast
        incr swapped
    }
}
puts "post_cts: $swapped clock gates moved to SLVT"

# Read the SDC again now that the tree exists
# line_clk is generated at the mux and the port budgets take the mean
# clock arrival. Then repair setup at the slow corner and hold at both.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

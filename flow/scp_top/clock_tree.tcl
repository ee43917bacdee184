# scp_top clock trunk and H-tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_cell BUFx16f_ASAP7_75t_SL
set trunk_cell BUFx24_ASAP7_75t_SL

# Repeat the trunk every 400 um
# On the wide rule below a stage is mostly the driver's own delay, so the
# trunk takes the strongest buffer and as few stages as its slew allows.
set line_step 400.0

# Estimate clock wires as M5 and above
# The platform's clock wire figure is nearly three times M5's resistance,
# which would make the tree builder pad and split the trunk for nothing.
set_wire_rc -clock -layer M5

proc centre_of {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find the root net and the partitions on it
# The floorplan has put the partitions in port order from west to east.
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "scp_port"} { lappend placed [list [[$inst getBBox] xMin] $inst] }
}
set partitions [dict create]
foreach entry [lsort -integer -index 0 $placed] {
    dict set partitions [dict size $partitions] [lindex $entry 1]
}
if {[dict size $partitions] != 8} { error "clock_tree: found [dict size $partitions] partitions, not 8" }
set root_net [[[dict get $partitions 0] findITerm core_clk] getNet]
dict for {p inst} $partitions {
    if {[[$inst findITerm core_clk] getNet] ne $root_net} {
        error "clock_tree: partition $p is not on the root net [$root_net getName]"
    }
}
set root_driver ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} { set root_driver $iterm }
}
if {$root_driver eq ""} { error "clock_tree: the root net [$root_net getName] has no driving cell" }

# Move the root cell to the northwest corner, beside the core_clk pin
set core [$block getCoreArea]
set root_cell [$root_driver getInst]
$root_cell setLocation [expr {[$core xMin] + 3 * $dbu}] [expr {[$core yMax] - 2 * $dbu}]
detailed_placement
lassign [centre_of $root_driver] root_x root_y
puts "clock_tree: root [pin_name $root_driver] at [format {%.1f %.1f} $root_x $root_y]"

# Find the leaf positions at the partitions' clock pins
# The partitions are copies of one block, so every leaf sits at the same
# place relative to its own partition and the leaves keep the row's pitch.
set leaf_x {}
for {set p 0} {$p < 8} {incr p} {
    set inst [dict get $partitions $p]
    lassign [centre_of [$inst findITerm core_clk]] x y
    lappend leaf_x $x
    set partition_top [expr {[[$inst getBBox] yMax] / double($dbu)}]
}
set pitch [expr {([lindex $leaf_x 7] - [lindex $leaf_x 0]) / 7.0}]
set centre_x [expr {([lindex $leaf_x 3] + [lindex $leaf_x 4]) / 2.0}]

# Run the trunk through the channel between the partitions and the macros
set macro_bottom [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin] / double($dbu))}]
}
set trunk_y [expr {($partition_top + $macro_bottom) / 2.0}]
puts "clock_tree: trunk at y [format %.2f $trunk_y], leaf pitch [format %.2f $pitch], centre x [format %.2f $centre_x]"

# Sort the sinks into the eight columns
# Each column takes its partition's clock pin and every other sink above it.
set columns [dict create]
foreach iterm [$root_net getITerms] {
    if {$iterm eq $root_driver} continue
    lassign [centre_of $iterm] x y
    set best 0
    for {set p 0} {$p < 8} {incr p} {
        if {abs($x - [lindex $leaf_x $p]) < abs($x - [lindex $leaf_x $best])} { set best $p }
    }
    dict lappend columns $best $iterm
}

# Buffer each column's own sinks at its leaf
# The partition's clock pin hangs on the branch beside the leaf, whose
# chain of buffers ends in a tap for the top's own sinks of the column,
# whose tree is grown later. The partition's registers sit behind its own
# tree, so the pin gets the earliest edge of the column. Below the tap the
# top's trees take about 150 ps at SS, where a partition takes 207 to 268
# ps behind its pin, so the leaf and two more buffers ahead of each tap
# bring the top's registers and memories into the partitions' window.
set tap_delay_stages 2
proc input_pin {buffer} {
    return [get_pins -of_objects $buffer -filter "direction == input"]
}
proc output_net {buffer} {
    return [get_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}
set tap_nets {}
set tree_nets {}
set columns_loads {}
for {set p 0} {$p < 8} {incr p} {
    set partition_pin [[dict get $partitions $p] findITerm core_clk]
    set names {}
    foreach iterm [dict get $columns $p] {
        if {$iterm ne $partition_pin} { lappend names [pin_name $iterm] }
    }
    set tap [insert_buffer -buffer_cell $tree_cell -load_pins [get_pins $names] \
        -location [list [lindex $leaf_x $p] $trunk_y] -buffer_name clock_tap$p -net_name clock_tap$p]
    lappend tap_nets [output_net $tap]
    set tap_input $tap
    for {set stage 0} {$stage < $tap_delay_stages} {incr stage} {
        set tap_input [insert_buffer -buffer_cell $tree_cell -load_pins [input_pin $tap_input] \
            -location [list [lindex $leaf_x $p] $trunk_y] -buffer_name clock_delay$p -net_name clock_delay$p]
        lappend tree_nets [output_net $tap_input]
    }
    set leaf [insert_buffer -buffer_cell $tree_cell -load_pins [input_pin $tap_input] \
        -location [list [lindex $leaf_x $p] $trunk_y] -buffer_name clock_leaf$p -net_name clock_leaf$p]
    lappend tree_nets [output_net $leaf]
    lappend columns_loads [list {*}[input_pin $leaf] {*}[get_pins [pin_name $partition_pin]]]
}

# Join the columns pairwise up to the die centre
# Level 2 sits between two columns, level 1 between two level-2 nodes, and
# the centre between the halves, so every path from the centre has the same
# segments and the same cells. Each node has one driver for each side, so
# no driver carries both branches of the wide wire.
set level $columns_loads
set positions $leaf_x
set depth 3

# Keep each branch off the rows of the buffers that it passes
# A branch runs on the row of its ends, where the via stacks of the
# leaves and nodes along it close the wide tracks: with every level on
# one row the router took one branch of the centre 28 um round them, and
# made the east half of the tree 13 ps late. Level-2 nodes stay on the
# leaves' row, level 1 goes three rows above it and the centre three rows
# below, so no branch passes a buffer on its own row.
set level_rows {0 -0.81 1 0.81 2 0.0}
while {[llength $level] > 1} {
    incr depth -1
    set next {}
    set next_positions {}
    foreach {left right} $level {x0 x1} $positions {
        set x [expr {($x0 + $x1) / 2.0}]
        # Repeat a long branch at equal steps, alike on both sides.
        set steps [expr {int(ceil(abs($x - $x0) / $line_step))}]
        foreach loads [list $left $right] child_x [list $x0 $x1] {
            for {set i 1} {$i < $steps} {incr i} {
                set child [insert_buffer -buffer_cell $trunk_cell -load_pins $loads \
                    -location [list [expr {$child_x + ($x - $child_x) * $i / $steps}] [expr {$trunk_y + [dict get $level_rows $depth]}]] \
                    -buffer_name clock_repeat -net_name clock_repeat]
                lappend tree_nets [output_net $child]
                set loads [input_pin $child]
            }
            if {$child_x == $x0} { set left $loads } else { set right $loads }
        }
        set node_inputs {}
        foreach loads [list $left $right] {
            set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $loads \
                -location [list $x [expr {$trunk_y + [dict get $level_rows $depth]}]] -buffer_name clock_node$depth \
                -net_name clock_branch$depth]
            lappend tree_nets [output_net $buffer]
            lappend node_inputs {*}[input_pin $buffer]
        }
        lappend next $node_inputs
        lappend next_positions $x
    }
    set level $next
    set positions $next_positions
}
set centre_inputs [lindex $level 0]

# Run one line from the root to the centre drivers
# It runs east under the north edge and drops to the centre at the
# channel between the middle partitions, with a buffer at the corner and
# every line_step microns. Along the trunk strip the line shared the
# channel with the west half of the tree, and the router took a branch
# there down to M4 at single width.
set drop [expr {abs($root_y - $trunk_y)}]
set run [expr {abs($centre_x - $root_x)}]
set run_stages [expr {max(1, int(ceil($run / $line_step)))}]
set drop_stages [expr {max(1, int(ceil($drop / $line_step)))}]
set points {}
for {set i 1} {$i < $drop_stages} {incr i} {
    lappend points [list $centre_x [expr {$trunk_y + ($root_y - $trunk_y) * $i / $drop_stages}]]
}
for {set i $run_stages} {$i >= 1} {incr i -1} {
    lappend points [list [expr {$root_x + ($centre_x - $root_x) * $i / $run_stages}] $root_y]
}
set length [expr {$drop + $run}]
set stages [expr {$run_stages + $drop_stages}]
set loads $centre_inputs
foreach point $points {
    set load [insert_buffer -buffer_cell $trunk_cell -load_pins $loads -location $point \
        -buffer_name clock_line -net_name clock_line]
    lappend tree_nets [output_net $load]
    set loads [input_pin $load]
}

# Buffer the root cell's output at once
# The root is a small mux cell, too weak to drive a whole line stage.
set load [insert_buffer -buffer_cell $trunk_cell -load_pins $loads -location [list $root_x $root_y] \
    -buffer_name clock_line -net_name clock_line]
lappend tree_nets [output_net $load]
lappend tree_nets [$root_net getName]
puts "clock_tree: line of [format %.0f $length] um in $stages stages, [llength $tree_nets] trunk nets"

# Route the trunk at 0.16 um on M6 and M7
# Use a width from the layers' width table (0.032, 0.16, 0.288 um and up).
# The router writes a wire of any other width as taper, at single width,
# so a rule of six times the width extracted at about 12 ohm/um.
if {[[ord::get_db_tech] findNonDefaultRule clock_trunk] eq "NULL" && [$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
}
foreach name $tree_nets {
    assign_ndr -ndr clock_trunk -net $name
}

# Keep repairs off the trunk
# The repairs after global routing took the trunk for long signal wires
# and put dozens of slew and wire buffers into it, which brought the insertion at
# the plane slices' registers from about 550 ps to 2,280 ps.
foreach name $tree_nets {
    set_dont_touch [get_nets $name]
}

# Keep the trunk on the upper layers where the router takes a rule for it
if {[info exists ::env(TOP_TRUNK_ROUTING)] && $::env(TOP_TRUNK_ROUTING) ne ""} {
    foreach name $tree_nets {
        {*}$::env(TOP_TRUNK_ROUTING) [get_nets $name]
    }
}

# Legalize and fix the trunk cells
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}

# Move the clock gates to SLVT, as the tree buffers
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG\w+_ASAP7_75t_)(L|R)$} $master -> stem]} continue
    set fast [[ord::get_db] findMaster ${stem}SL]
    if {$fast ne "NULL"} {
        $inst swapMaster $fast
        incr swapped
    }
}
puts "clock_tree: $swapped clock gates moved to SLVT"

# Grow the trees behind the clock gates first
# The tree builder grows trees only on the nets that it is given and leaves
# the nets behind gates on them as they stand. Built first, the gated trees
# are then timed as part of each gate's load when the trees below the
# leaves are balanced. The router's own bound on slew applies here, where
# the tool layer gives it.
set tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set gate_tree_options [expr {[info exists ::env(TOP_GATE_TREE_OPTIONS)] ? $::env(TOP_GATE_TREE_OPTIONS) : {}}]
# Synthesis gives most gates six or seven registers close together, which
# the gate drives alone. Only the wider and the spread ones get a tree.
set gated_nets {}
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    incr gate_count
    set box [$net getTermBBox]
    if {[llength [$net getITerms]] > 9 || [$box getDX] + [$box getDY] > 20 * $dbu} { lappend gated_nets [$net getName] }
}
if {[llength $gated_nets]} {
    clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_cells -root_buf BUFx12f_ASAP7_75t_SL -apply_ndr none \
        {*}$gate_tree_options
}
puts "clock_tree: trees behind [llength $gated_nets] of $gate_count clock gates"

# Grow the trees below the taps
# Each tap's tree balances the top's own sinks of its column, and takes
# about as long as a partition's own tree behind its pin. The router's own
# bounds on skew and slew apply here, where the tool layer gives them.
set tree_options [expr {[info exists ::env(TOP_TREE_OPTIONS)] ? $::env(TOP_TREE_OPTIONS) : {}}]
set ::env(CTS_ARGS) [list -clk_nets $tap_nets -buf_list $tree_cells -root_buf BUFx12f_ASAP7_75t_SL -apply_ndr none \
    {*}$tree_options]
puts "clock_tree: trees below [llength $tap_nets] leaves"

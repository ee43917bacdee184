# Constraints and repair after the clock tree

# Collect the clock nets from the clock ports down to the registers
set block [ord::get_db_block]
set clock_nets {}
set pending {}
foreach name $::env(CLOCK_PORTS) {
    lappend pending [[$block findBTerm $name] getNet]
}
set seen [dict create]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            incr registers
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    lappend clock_nets [list $net $registers]
}

# Route the tree above the registers on double width and spacing
# Nets that reach register clock pins keep the default rule, so that the
# leaves do not crowd the pins.
if {[$block findNonDefaultRule clock_double] eq "NULL"} {
    create_ndr -name clock_double -width *2 -spacing *2
}
set trunk_nets 0
foreach entry $clock_nets {
    lassign $entry net registers
    if {$registers == 0} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr trunk_nets
    }
}
puts "post_cts: double width and spacing on $trunk_nets of [llength $clock_nets] clock nets"

# Move the clock gates back to SLVT
# The tree builder sizes them from every threshold. Keeping each size and
# taking its SLVT twin makes the gated branches a few ps earlier, which
# the tree had left as its latest.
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

# Clock tree report

# Load the layout at one corner in one mode, with the tree built
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC_DIR)/scp_port_$::env(REPORT_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted wires, or estimate them on a placed layout
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set report [open $::env(REPORT_FILE) a]
proc note {text} {
    puts $text
    puts $::report $text
}

# Report the arrival at the register clock pins of each clock
# Times are derated, so the spread holds the 5% OCV of the tree as well.
note "mode $::env(REPORT_MODE), [file tail [lindex $::env(REPORT_LIBS) 0]]"
note [format "  %-12s %6s %9s %9s %8s" clock pins earliest latest spread]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set pins [all_registers -clock $clock -rise_clock $clock -clock_pins]
    set early {}
    set late {}
    foreach pin $pins {
        if {$clock ni [lmap reached [get_property $pin clocks] {get_name $reached}]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e6} continue
        lappend late $arrival
        lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} continue
    set first [tcl::mathfunc::min {*}$early]
    set last [tcl::mathfunc::max {*}$late]
    note [format "  %-12s %6d %9.1f %9.1f %8.1f" $clock [llength $late] $first $last [expr {$last - $first}]]
}

# Measure the port registers against their mean late arrival
# The registers behind the core and scan ports must stay within the port
# skew window of the budgets.
set core_clock [expr {$::env(REPORT_MODE) eq "shift" ? "scan_clk" : "core_clk"}]
set inputs [get_ports {stg_rdata* egf_rdata* cell_out_ready cell_in_valid cell_in_last cell_in_data* cfg_valid cfg_addr* cfg_data*}]
set outputs [get_ports {stg_wen stg_waddr* stg_wdata* stg_ren stg_raddr* egf_wen* egf_waddr* egf_wdata* egf_ren* egf_raddr*
                        cell_out_valid cell_out_last cell_out_data* cell_in_ready cfg_ready stat_chunk_drops* stat_cell_drops*}]
set registers [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]]
set arrivals [dict create]
foreach cell $registers {
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6} { dict set arrivals [get_full_name $pin] $arrival }
}
if {[dict size $arrivals]} {
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set widest 0.0
    foreach value $values {
        set widest [expr {max($widest, abs($value - $mean))}]
    }
    note [format "  port registers of %s: %d, mean %.1f, farthest %.1f from the mean" $core_clock [dict size $arrivals] $mean $widest]
}

# Count the cells of the clock network
set block [ord::get_db_block]
set cells [dict create]
set nets {}
foreach name {core_clk line_a_clk line_b_clk} {
    lappend nets [[$block findBTerm $name] getNet]
}
set seen [dict create]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} continue
        dict set cells [$inst getName] $master
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}
set kinds [dict create]
dict for {name master} $cells {
    dict incr kinds [string map {_ASAP7_75t_ " "} $master]
}
set summary {}
foreach kind [lsort [dict keys $kinds]] {
    lappend summary "$kind [dict get $kinds $kind]"
}
note "  clock network cells: [dict size $cells] ([join $summary {, }])"
close $report

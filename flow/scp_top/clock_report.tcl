# scp_top clock insertion and skew

# Load the layout at one corner, in the mode that the constraints set
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The partitions' own tree, from the core_clk pin to their earliest and
# latest registers at this corner
lassign $::env(PORT_INSERTION_PS) inside_early inside_late
set corner $::env(REPORT_CORNER)
set insertion_limit 650.0
set skew_limit 120.0

set report [open $::env(REPORT_FILE) a]
proc note {text} {
    puts $text
    puts $::report $text
}

# Collect the late arrival of core_clk at every sink
# A partition counts as its clock pin plus its own tree, from its earliest
# to its latest register. Skew compares late arrivals, as the tree's own
# spread; the derates widen each path alike.
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        scp_port { set kind partition; set pins {core_clk} }
        fakeregfile_* { set kind memory; set pins {rclk wclk} }
        DFF* - SDF* { set kind register; set pins {CLK} }
        default { continue }
    }
    foreach pin $pins {
        set found [get_pins -quiet "[$inst getName]/$pin"]
        if {$found eq ""} continue
        set late [get_property $found arrival_max_rise]
        if {$late eq "" || $late > 1e6} continue
        set early $late
        if {$kind eq "partition"} {
            set early [expr {$early + $inside_early}]
            set late [expr {$late + $inside_late}]
        }
        lappend sinks [list $kind [get_full_name $found] $early $late]
    }
}

# Find the fabric registers
set fabric {}
set fabric_ports [get_ports {fab*_in_valid fab*_in_data* fab*_out_ready}]
foreach cell [get_fanout -from $fabric_ports -endpoints_only -only_cells] {
    dict set fabric [get_full_name $cell] 1
}
set fabric_ports [get_ports {fab*_out_valid fab*_out_data* fab*_in_ready}]
foreach cell [get_fanin -to $fabric_ports -startpoints_only -only_cells] {
    dict set fabric [get_full_name $cell] 1
}

# Report insertion and spread by kind of sink
proc spread {rows} {
    set early [lmap row $rows { lindex $row 2 }]
    set late [lmap row $rows { lindex $row 3 }]
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
note "core_clk at $corner with derates, from the core_clk pin (ps)"
note [format "%-10s %6s %8s %8s %8s %8s" kind sinks earliest latest spread mean]
set fabric_rows {}
foreach row $sinks {
    if {[dict exists $fabric [file dirname [lindex $row 1]]]} { lappend fabric_rows [list fabric {*}[lrange $row 1 end]] }
}
foreach kind {register memory partition fabric all} {
    switch $kind {
        all { set rows $sinks }
        fabric { set rows $fabric_rows }
        default { set rows [lsearch -all -inline -index 0 $sinks $kind] }
    }
    if {![llength $rows]} continue
    lassign [spread $rows] low high
    set mean [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 3 }]] / [llength $rows]}]
    note [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $kind [llength $rows] $low $high [expr {$high - $low}] $mean]
}
lassign [spread $sinks] low high
note [format "insertion %.1f ps against %.0f, skew %.1f ps against %.0f, with %.1f to %.1f ps inside each partition" \
    $high $insertion_limit [expr {$high - $low}] $skew_limit $inside_early $inside_late]

# Show the spread of the fabric registers around their mean
if {[llength $fabric_rows]} {
    set late [lmap row $fabric_rows { lindex $row 3 }]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    note [format "fabric registers: mean %.1f ps, %.1f below and %.1f above it" $mean \
        [expr {$mean - [tcl::mathfunc::min {*}$late]}] [expr {[tcl::mathfunc::max {*}$late] - $mean}]]
}

# Show the trunk
note "\ntrunk cells: name, place (um), output arrival (ps)"
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match clock_* [$inst getName]]} continue
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    lassign [$inst getLocation] x y
    note [format "%-28s %7.1f %6.1f %8.1f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [get_property $output arrival_max_rise]]
}
note ""
close $report

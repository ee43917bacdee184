# scp_port pin sides

# The ingress side (framer input, staging, cell output) lies west and the
# egress side (cell input, egress memory, framer output) east, on both
# edges, so the data flows of the two directions do not cross. Clock,
# reset, configuration, status and scan pins sit between them.
set north_groups {stg_* cell_out_* {} cell_in_* egf_*}
set south_groups {fr_in_* {} fr_out_*}

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] * $to_um}]
set die_width [expr {[$die dx] * $to_um}]

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Share an edge between its groups by pin count, in order from the west
foreach {edge groups} [list top $north_groups bottom $south_groups] {
    set members [lrepeat [llength $groups] {}]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set south [matches $name $::env(PORT_SOUTH_PINS)]
        if {($edge eq "bottom") != $south} continue
        set slot [lsearch -exact $groups {}]
        foreach patterns $groups index [lsearch -all $groups *] {
            if {$patterns ne "" && [matches $name $patterns]} { set slot $index }
        }
        lset members $slot [concat [lindex $members $slot] [list $name]]
    }
    set total [llength [concat {*}$members]]
    set start $die_left
    foreach names $members patterns $groups {
        set end [expr {$start + $die_width * [llength $names] / $total}]
        puts [format "pins: %d %s on the %s edge from %.1f to %.1f um" [llength $names] \
            [expr {$patterns eq "" ? "others" : $patterns}] [dict get {top north bottom south} $edge] $start $end]
        set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $start]-[format %.2f $end]
        set start $end
    }
}

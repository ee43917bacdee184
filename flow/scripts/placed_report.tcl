# Layout timing report

# Load the layout at the slow corner
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
if {[info exists ::env(REPORT_PARASITICS)]} {
    set ::clock_tree_built 1
} else {
    read_sdc $::env(REPORT_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate the wires of a placed layout or extract those of a routed one
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} elseif {[info exists ::env(REPORT_PARASITICS)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(REPORT_FILE)].spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Read the routed layout's constraints after its wires
# The port budgets count from the mean clock arrival, which the wires
# move, as sign-off reads them.
if {[info exists ::env(REPORT_PARASITICS)]} {
    read_sdc $::env(REPORT_SDC)
}

set report [open $::env(REPORT_FILE) w]
proc note {text} {
    puts $text
    puts $::report $text
}

# Report setup and hold by path group
note "path group: setup WNS, TNS and failing ends; hold WNS, TNS and failing ends (ps)"
foreach group [lsort [sta::path_group_names]] {
    set line [format "%-16s" $group]
    foreach delay {max min} {
        set ends [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        set worst ""
        set total 0.0
        set failing 0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst eq ""} {
            append line "          none"
        } else {
            append line [format " %9.1f %10.1f %6d" $worst $total $failing]
        }
    }
    note $line
}

# Stop here for a mode's summary
if {![info exists ::env(REPORT_DEF)] && ![info exists ::env(REPORT_DETAIL)]} {
    close $report
    exit
}

# List the worst core clock paths with their logic depth
note "\nworst core_clk paths: slack (ps), logic levels, start, end"
foreach end [find_timing_paths -path_group core_clk -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set levels 0
    foreach point [lrange [get_property $end points] 1 end] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr levels }
    }
    note [format "%8.1f %3d  %s  %s" [get_property $end slack] [expr {max(0, $levels - 1)}] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Count cells by kind
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set kinds [dict create]
set total 0
set slvt 0
set area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[$master getWidth] * [$master getHeight] * $to_um * $to_um}]
    switch -glob -- $name {
        TAPCELL* { set tap_area [expr {$tap_area + $cell_area}]; dict incr kinds tap; continue }
        FILLER* - DECAP* { dict incr kinds filler; continue }
    }
    set area [expr {$area + $cell_area}]
    switch -glob -- $name {
        BUF* - HB* { dict incr kinds buffer }
        INV* - CKINV* { dict incr kinds inverter }
        TIE* { dict incr kinds tie }
        SDF* - DFF* { dict incr kinds flop }
        ICG* { dict incr kinds clock_gate }
        default { dict incr kinds logic }
    }
    incr total
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] * $to_um * $to_um}]
note "\ncells: $total, without buffers and ties [expr {$total - [dict get $kinds buffer] - ([dict exists $kinds tie] ? [dict get $kinds tie] : 0)}]"
foreach kind [lsort [dict keys $kinds]] {
    note "  $kind [dict get $kinds $kind]"
}
note [format "SLVT: %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $total}]]
note [format "area: %.1f um2 of cells and %.1f um2 of taps in a core of %.2f x %.2f um, utilization %.1f%%" $area \
    $tap_area [expr {[$core dx] * $to_um}] [expr {[$core dy] * $to_um}] [expr {100.0 * ($area + $tap_area) / $core_area}]]

# Follow scan_en through its buffer tree
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set pins 0
set widest 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            incr buffers
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            incr pins
        }
    }
    set widest [expr {max($widest, $loads)}]
}
note "scan_en: $buffers buffers and inverters reach $pins pins, at most $widest loads a net"

# Copy the pin density
if {[info exists ::env(REPORT_PINS)]} {
    set pins [open $::env(REPORT_PINS)]
    note "\npins:\n[string trimright [read $pins]]"
    close $pins
}
close $report

if {[info exists ::env(REPORT_DEF)]} {
    write_def $::env(REPORT_DEF)
}

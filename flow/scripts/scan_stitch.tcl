# Scan chain stitch

# Stitch the scan flip-flops into balanced chains by location, after the
# first global placement. A flip-flop whose output feeds only the next
# flip-flop's data pin (a synchronizer's first stage, or a plain shift
# stage) is kept just ahead of it, so no chain ends on a synchronizer's
# first stage. SDFH has only QN, so every chain inverts once per flip-flop.
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set chains $::env(SCAN_CHAINS)
set band [expr {2.0 / $to_um}]

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# Return the one pin that a net drives, or nothing if it drives a port or more than one pin.
proc sole_load {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    return [lindex $loads 0]
}

# Return the scan flip-flop that a flip-flop alone feeds, directly or through one inverter.
proc sole_flop_load {inst} {
    set load [sole_load [[$inst findITerm QN] getNet]]
    if {$load eq ""} { return "" }
    set next [$load getInst]
    if {[string match INV* [[$next getMaster] getName]]} {
        set load [sole_load [[$next findITerm Y] getNet]]
        if {$load eq ""} { return "" }
        set next [$load getInst]
    }
    if {[[$load getMTerm] getName] ne "D" || ![is_scan_flop $next]} { return "" }
    return $next
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Link each flip-flop to the one that it alone feeds
set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { lappend flops $inst }
}
set unplaced [llength [lsearch -all -not -exact [lmap flop $flops { $flop isPlaced }] 1]]
if {$unplaced} {
    error "scan_stitch: $unplaced scan flip-flops are not placed, so they cannot be stitched by location"
}
set next_of [dict create]
set previous_of [dict create]
foreach flop $flops {
    set next [sole_flop_load $flop]
    if {$next eq "" || $next eq $flop || [dict exists $previous_of $next]} continue
    dict set next_of $flop $next
    dict set previous_of $next $flop
}

# Cut the links into segments, breaking any ring of linked flip-flops
set segments {}
set seen [dict create]
set heads {}
foreach flop $flops {
    if {![dict exists $previous_of $flop]} { lappend heads $flop }
}
foreach flop [concat $heads $flops] {
    if {[dict exists $seen $flop]} continue
    set segment {}
    set inst $flop
    while {$inst ne "" && ![dict exists $seen $inst]} {
        dict set seen $inst 1
        lappend segment $inst
        set inst [expr {[dict exists $next_of $inst] ? [dict get $next_of $inst] : ""}]
    }
    lappend segments [concat [centre [lindex $segment 0]] [list $segment]]
}
set linked [dict size $next_of]

# Share the segments out into strips of equal flip-flop count, west to east
set segments [lsort -integer -index 0 $segments]
set total [llength $flops]
set strips [lrepeat $chains {}]
set count 0
foreach segment $segments {
    set strip [expr {min($chains - 1, $count * $chains / $total)}]
    lset strips $strip [concat [lindex $strips $strip] [list $segment]]
    incr count [llength [lindex $segment 2]]
}

# Order each strip down its west half and back up its east half, in
# bands that alternate direction, so that the chain starts and ends near
# the north edge where the scan pins are.
proc strip_order {segments band} {
    set xs [lsort -integer [lmap segment $segments { lindex $segment 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set ys [lmap segment $segments { lindex $segment 1 }]
    set top [tcl::mathfunc::max {*}$ys]
    set bottom [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach segment $segments {
        lassign $segment x y
        if {$x < $middle} {
            set row [expr {int(($top - $y) / $band)}]
            set half 0
        } else {
            set row [expr {int(($y - $bottom) / $band)}]
            set half 1
        }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $half $row $along $segment]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend order {*}[lindex $item 3 2]
    }
    return $order
}

# Return whether a flip-flop is clocked from the core_clk pin, directly or
# through a clock gate. The tree is not built yet.
proc core_clocked {inst} {
    set core_net [[[ord::get_db_block] findBTerm core_clk] getNet]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq $core_net} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match ICG* [[$driver getMaster] getName]] && [[$driver findITerm CLK] getNet] eq $core_net} { return 1 }
    }
    return 0
}

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Remove the buffers that the flow gave a port, once the port has left their net
# Left in place, the last one keeps driving a net of the port's name, which
# a written netlist joins to the port as a second driver.
proc drop_port_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} { return }
        set buffer [[lindex $drivers 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} { return }
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
}

# Stitch each chain from scan_in to scan_out
# A chain whose scan_in already feeds a segment in the RTL (the reset
# synchronizers, which are scanned through multiplexers) starts at that
# segment's last output, given as chain, instance and pin.
set segment_tails [dict create]
foreach {chain tail} [expr {[info exists ::env(SCAN_SEGMENT_TAILS)] ? $::env(SCAN_SEGMENT_TAILS) : {}}] {
    dict set segment_tails $chain $tail
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [strip_order [lsort -integer -index 1 [lindex $strips $chain]] $band]

    # End the chain on a core_clk flip-flop
    # scan_out is timed against the core clock, so a chain that ended on a
    # line_clk flip-flop would make the port a clock crossing, depending on
    # which flip-flop the placement happened to put last. The nearest core
    # flip-flop that stands alone is moved to the end.
    if {![core_clocked [lindex $order end]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            set flop [lindex $order $index]
            if {[dict exists $next_of $flop] || [dict exists $previous_of $flop] || ![core_clocked $flop]} continue
            set order [concat [lreplace $order $index $index] [list $flop]]
            break
        }
    }

    # Start at scan_in, or behind the RTL's own scan segment
    if {[dict exists $segment_tails $chain]} {
        lassign [split [dict get $segment_tails $chain] /] name pin
        set tail [$block findInst $name]
        if {$tail eq "NULL"} {
            error "scan_stitch: no instance $name ends the scan segment of chain $chain"
        }
        set net [net_of $block [$tail findITerm $pin] "scan_net_$name"]
    } else {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [$port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $port connect $net
        }
    }
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [net_of $block [$flop findITerm QN] "scan_net_[$flop getName]"]
        puts $listing "$chain\t[$flop getName]"
    }

    # End at scan_out, through a buffer in place of its tie cell
    # Where the RTL joins scan_out to a block's scan output instead (the
    # top, whose chains run through the partitions first), the port is
    # taken off that net and given a net of its own.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$port getNet]
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$out_net getITerms]]} {
            $port disconnect
            drop_port_buffers $out_net
            set out_net "NULL"
        }
    }
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
        $port connect $out_net
    }
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    lassign [centre $last] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    if {[sole_flop_load $last] ne ""} {
        error "scan_stitch: chain $chain ends on [$last getName], which alone feeds another flip-flop"
    }
    set line [format "chain %d: %d flip-flops, %s, from %s to %s" $chain [llength $order] \
        [expr {[llength $order] % 2 ? "inverting" : "not inverting"}] [[lindex $order 0] getName] [$last getName]]
    puts "scan_stitch: $line"
    puts $report $line
}
close $listing
puts $report "$total scan flip-flops, $linked kept next to the flip-flop that they alone feed"
close $report
puts "scan_stitch: $total scan flip-flops, $linked kept next to the flip-flop that they alone feed"

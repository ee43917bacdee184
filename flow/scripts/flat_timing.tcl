# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
puts "flat_timing: $top with $partition inside, mode $mode, corner $corner"

# Check the inputs
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PORT_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_PORT_SPEF) $::env(FLAT_SDC)]
foreach input $inputs {
    if {![file readable $input]} {
        puts "flat_timing: FAIL, missing input $input"
        exit 1
    }
}
file mkdir $out

# Record the netlists and SPEF files read
# The judges compare these lines across the sessions, so that a level
# rebuilt between two sessions shows.
proc input_stamps {} {
    set lines {}
    foreach input [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PORT_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PORT_SPEF)] {
        lappend lines "[file normalize $input]\t[file mtime $input]\t[file size $input]"
    }
    return [join $lines \n]
}
set stamps [input_stamps]
set stamp_file [open $out/inputs.txt w]
puts $stamp_file $stamps
close $stamp_file

# Link the partition's netlist into the top
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PORT_NETLIST)
link_design $top
set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]]
if {![llength $instances]} {
    puts "flat_timing: FAIL, no instance of $partition in $top"
    exit 1
}
puts "flat_timing: [llength $instances] instances of $partition: [join $instances { }]"

# Read the top's wires, then the partition's into each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(FLAT_PORT_SPEF)
}
puts "flat_timing: parasitics read"

# Sort the drivers left without parasitics
# A driver without loads has no wire to extract. The netlist writer renames
# a net that would read as a port's bus bit (scan_out[0] as
# net_scan_out_0_), and the SPEF keeps the old name, so such a net keeps
# only its pin loads and its wire lands on the port's net. Any other
# unannotated driver means the netlist and SPEF don't match.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set renamed {}
set unmatched {}
set port_names [dict create]
foreach port [get_ports *] {
    dict set port_names "net_[string map {[ _ ] _} [get_full_name $port]]" 1
}
foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        puts "flat_timing: FAIL, unparsed line of the annotation report: $line"
        exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$loads < 1} continue
    if {[dict exists $port_names [get_full_name $net]]} {
        lappend renamed [get_full_name $net]
    } else {
        lappend unmatched "$name ([get_full_name $net])"
    }
}
set annotation [open $out/annotation.txt w]
puts $annotation "renamed nets with pin loads only: [llength $renamed]"
foreach name $renamed {
    puts $annotation "  $name"
}
puts $annotation "other drivers with loads and no parasitics: [llength $unmatched]"
foreach name $unmatched {
    puts $annotation "  $name"
}
close $annotation
puts "flat_timing: [llength $renamed] renamed nets with pin loads only, [llength $unmatched] other unannotated drivers"
if {[llength $unmatched]} {
    puts "flat_timing: FAIL, drivers without parasitics, first [lindex $unmatched 0] (see $out/annotation.txt)"
    exit 1
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "flat_timing: constraints read, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Sum each path group's failing endpoints
# Endpoints are counted once, at their worst path.
proc group_figures {group delay} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
        return {}
    }
    set wns [get_property [lindex $worst 0] slack]
    set failing [dict create]
    foreach end [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 100000000 \
                     -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $end slack]
        if {$slack >= 0} continue
        set pin [get_full_name [get_property $end endpoint]]
        if {![dict exists $failing $pin] || $slack < [dict get $failing $pin]} {
            dict set failing $pin $slack
        }
    }
    set tns [tcl::mathop::+ 0.0 {*}[dict values $failing]]
    return [list $wns $tns [dict size $failing]]
}

# Report setup and hold by path group
set table [open $out/timing.tsv.new w]
puts $table "mode\tcorner\tgroup\tcheck\twns_ps\ttns_ps\tfailing"
set found 0
foreach group [lsort [sta::path_group_names]] {
    if {$group eq "unconstrained"} continue
    foreach {check delay} {setup max hold min} {
        set figures [group_figures $group $delay]
        if {![llength $figures]} {
            puts $table "$mode\t$corner\t$group\t$check\t-\t-\t-"
            continue
        }
        incr found
        lassign $figures wns tns failing
        puts $table [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%d" $mode $corner $group $check $wns $tns $failing]
        puts [format "flat_timing: %-14s %-5s WNS %8.1f ps, TNS %10.1f ps, %d failing" $group $check $wns $tns $failing]
    }
}
close $table
if {!$found} {
    puts "flat_timing: FAIL, no timing paths found"
    exit 1
}

# Write the worst paths of each group
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $out/worst_setup.txt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 > $out/worst_hold.txt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 >> $out/worst_setup.txt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 >> $out/worst_hold.txt

# Write the constraints back as the timer read them
write_sdc -no_timestamp $out/constraints.sdc

# Stop here in shift, where no functional clock runs
if {[input_stamps] ne $stamps} {
    puts "flat_timing: FAIL, a netlist or SPEF changed while it was timed"
    exit 1
}
if {$mode eq "shift"} {
    file rename -force $out/timing.tsv.new $out/timing.tsv
    puts "flat_timing: done, $out/timing.tsv"
    exit
}

# Mark the registers on the fabric ports
set fabric [dict create]
set fabric_in [get_ports -quiet {fab*_in_valid fab*_in_data* fab*_out_ready}]
set fabric_out [get_ports -quiet {fab*_out_valid fab*_out_data* fab*_in_ready}]
if {![llength $fabric_in] || ![llength $fabric_out]} {
    puts "flat_timing: FAIL, no fabric ports"
    exit 1
}
foreach cell [concat [get_fanout -from $fabric_in -endpoints_only -only_cells] \
                  [get_fanin -to $fabric_out -startpoints_only -only_cells]] {
    dict set fabric [get_full_name $cell] 1
}

# Write the clock arrival at every register and macro clock pin
# Times are derated and taken on the active edge, less the edge's time in
# the waveform. Pins that more than one clock reaches are marked so.
set falling [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -fall_clock $clock -clock_pins] {
        dict set falling [get_full_name $pin] 1
    }
}
set memories [get_cells -quiet -filter "ref_name == $::env(FLAT_MEMORY)"]
if {![llength $memories]} {
    puts "flat_timing: FAIL, no instance of $::env(FLAT_MEMORY)"
    exit 1
}
set pins [all_registers -clock_pins]
foreach memory $memories {
    foreach pin [get_pins -of_objects $memory] {
        if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
            lappend pins $pin
        }
    }
}
set sinks [open $out/sinks.tsv.new w]
puts $sinks "clock\tkind\tlevel\tpin\tearly_ps\tlate_ps"
set written [dict create]
set unknown 0
foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $written $name]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set level [expr {[string first / $cell_name] < 0 ? "top" : [lindex [split $cell_name /] 0]}]
    if {[get_property $cell ref_name] eq $::env(FLAT_MEMORY)} {
        set kind memory
    } elseif {[dict exists $fabric $cell_name]} {
        set kind fabric
    } elseif {[string match */u_line_clock_mux.* $name]} {
        set kind mux
    } else {
        set kind register
    }
    if {[llength $clocks] > 1} {
        set kind shared
    }
    set edge [expr {[dict exists $falling $name] ? "fall" : "rise"}]
    set clock [lindex $clocks 0]
    set offset [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {$early eq "" || $late eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
        incr unknown
        continue
    }
    puts $sinks [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" [get_name $clock] $kind $level $name \
        [expr {$early - $offset}] [expr {$late - $offset}]]
    dict set written $name 1
}

# Write the arrival at each partition's clock pins
foreach instance $instances {
    foreach port {core_clk line_a_clk line_b_clk} {
        set pin [get_pins $instance/$port]
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} continue
        puts $sinks [format "%s\tpin\t%s\t%s\t%.2f\t%.2f" [get_name [lindex $clocks 0]] $instance [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}
close $sinks
if {![dict size $written] || $unknown} {
    puts "flat_timing: FAIL, [dict size $written] clock pins with an arrival and $unknown clocked pins without one"
    exit 1
}
puts "flat_timing: [dict size $written] register and macro clock pins written"

if {[input_stamps] ne $stamps} {
    puts "flat_timing: FAIL, a netlist or SPEF changed while it was timed"
    exit 1
}
file rename -force $out/sinks.tsv.new $out/sinks.tsv
file rename -force $out/timing.tsv.new $out/timing.tsv
puts "flat_timing: done, $out/timing.tsv and $out/sinks.tsv"

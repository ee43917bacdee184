# Synthesis with gatesyn

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set platform [setting PLATFORM_DIR]
set lib_dir $platform/lib/NLDM
file mkdir $out
puts "synth: $top into $out"

# Read the slow corner, LVT first
# The first library sets the units and the flip-flops come from the first
# threshold listed, so LVT leads and SLVT is only used where it pays.
set libs {}
foreach vt {L R SL} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $lib_dir/asap7sc7p5t_[format $group $tag]
    }
}
foreach lib [setting SYNTH_MACRO_LIBS] {
    lappend libs $lib
}
read_liberty {*}$libs

# Bar cells
# DFFHQx4 has no scan twin, scan flip-flops come later by swap, and SLVT is
# kept off the flip-flops for leakage.
set_dont_use [setting SYNTH_DONT_USE]

# Read the layout's wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Keep registers as written
# Registers that are constant or equal from reset stay, and none holds its
# complement, so the RTL check pairs every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Tie and port cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# Gate clocks
set gate [setting SYNTH_CLOCK_GATE]
if {$gate ne ""} {
    set_clock_gating -auto -cells $gate
}

# Read the design
set rtl_args {}
foreach box [setting SYNTH_BLACKBOXES] {
    lappend rtl_args -blackbox $box
}
set files {}
set list [open [setting SYNTH_FILE_LIST]]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list
read_rtl -top $top {*}$rtl_args {*}$files
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Count port budgets from the registers' clock edge
# The constraints take port delays from the mean clock arrival at the
# registers, so the depth of the clock tree must not be charged to the
# ports, as it is by default.
set_clock_latency 0 [all_clocks]

set_thread_count [setting SYNTH_THREADS 4]
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv

# Count cells by kind
set kinds {buffer 0 inverter 0 tie 0 flop 0 clock_gate 0 macro 0 logic 0}
set slvt 0
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    switch -glob -- $master {
        BUF* - HB* { dict incr kinds buffer }
        INV* - CKINV* { dict incr kinds inverter }
        TIE* { dict incr kinds tie }
        DFF* - SDF* { dict incr kinds flop }
        ICG* { dict incr kinds clock_gate }
        *_ASAP7_75t_* { dict incr kinds logic }
        default { dict incr kinds macro }
    }
}
set counts [open $out/cells.txt w]
puts $counts "cells $total"
puts $counts "cells_without_buffers_ties [expr {$total - [dict get $kinds buffer] - [dict get $kinds tie]}]"
dict for {kind count} $kinds {
    puts $counts "$kind $count"
}
puts $counts "slvt $slvt"
puts $counts [format "slvt_share %.3f" [expr {double($slvt) / max(1, $total)}]]
close $counts
puts "synth: [expr {$total}] cells, [dict get $kinds flop] flip-flops, $slvt SLVT"

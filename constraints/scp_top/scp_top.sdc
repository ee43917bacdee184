# scp_top constraints

# Pick the mode
# A mode file sets top_mode and its case analysis, then reads this file.
# Without one the layout's live mode holds: the functional clocks run,
# scan_en stays free so that shift paths get hold repair on the same tree,
# and the framer ports are timed against both line clocks, so one netlist
# and one layout serve all three modes.
if {![info exists top_mode]} {
    set top_mode live
}
if {$top_mode ni {200g 100g shift live}} {
    error "scp_top.sdc: unknown mode $top_mode"
}
set mode $top_mode
set functional [expr {$mode ne "shift"}]

set core_period 740.7
set line_a_period 1176.5
set line_b_period 2352.9
set scan_period 10000.0
set ports {0 1 2 3 4 5 6 7}
set planes {0 1 2 3}

# Core clock
if {$functional} {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    set_clock_uncertainty -setup 25 [get_clocks core_clk]
    set_clock_uncertainty -hold 10 [get_clocks core_clk]
}

# Scan clock
if {!$functional} {
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
    set_clock_uncertainty -hold 10 [get_clocks scan_clk]
}

# Line clocks
if {$functional} {
    foreach p $ports {
        create_clock -name line_a_clk_$p -period $line_a_period [get_ports line_a_clk_$p]
        create_clock -name line_b_clk_$p -period $line_b_period [get_ports line_b_clk_$p]
        set_clock_uncertainty -setup 35 [get_clocks line_a_clk_$p]
        set_clock_uncertainty -setup 60 [get_clocks line_b_clk_$p]
        set_clock_uncertainty -hold 10 [get_clocks [list line_a_clk_$p line_b_clk_$p]]
    }
}

# Hold the test controls in the live mode
if {$mode eq "live"} {
    # Hold test_mode low, which keeps the clock root on core_clk.
    set_case_analysis 0 [get_ports test_mode]
    # Hold scan_clk, which the tester leaves idle outside scan test.
    set_case_analysis 0 [get_ports scan_clk]
}

# Drive and load every port
# Timing views are written without the drivers, whose delay the model
# would otherwise count into every arc.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derate every path by 5% for OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory macros have only a typical view, so their own delays and
# setup checks get 10% in place of the 5% above.
set sram [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $sram]} {
    set_timing_derate -early -cell_delay 0.90 $sram
    set_timing_derate -late -cell_delay 1.10 $sram
    set_timing_derate -late -cell_check 1.10 $sram
}

source /opt/signoff/sdc.tcl

# Fabric ports
set fabric_delay 335
set fabric_in {}
set fabric_out {}
foreach k $planes {
    lappend fabric_in fab${k}_in_valid fab${k}_in_data* fab${k}_out_ready
    lappend fabric_out fab${k}_out_valid fab${k}_out_data* fab${k}_in_ready
}
if {$functional} {
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max $fabric_delay [get_ports $fabric_in]
    set_input_delay {*}$outside -min 0 [get_ports $fabric_in]
    set_output_delay {*}$outside -max $fabric_delay [get_ports $fabric_out]
    set_output_delay {*}$outside -min 0 [get_ports $fabric_out]
}

# Status ports
# The counter select and its data are core-domain registers at the top and
# get the fabric budget.
if {$functional} {
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max $fabric_delay [get_ports stat_addr*]
    set_input_delay {*}$outside -min 0 [get_ports stat_addr*]
    set_output_delay {*}$outside -max $fabric_delay [get_ports stat_data*]
    set_output_delay {*}$outside -min 0 [get_ports stat_data*]
}

# Framer ports
# The framer runs on the line clock that its port selected: line_a_clk in
# 200G and line_b_clk in 100G. The live mode times both.
set framer_share 0.4
foreach p $ports {
    set framer_in [get_ports [list fr${p}_in_valid fr${p}_in_trib* fr${p}_in_count* fr${p}_in_data* fr${p}_out_ready]]
    set framer_out [get_ports [list fr${p}_out_valid fr${p}_out_trib* fr${p}_out_count* fr${p}_out_data* fr${p}_in_ready]]
    set add {}
    foreach {side period} [list a $line_a_period b $line_b_period] {
        if {$mode eq "200g" && $side ne "a"} continue
        if {$mode eq "100g" && $side ne "b"} continue
        if {!$functional} continue
        set outside [at_mean_arrival line_${side}_clk_$p]
        set budget [expr {$framer_share * $period}]
        set_input_delay {*}$outside -max $budget {*}$add $framer_in
        set_input_delay {*}$outside -min 0 -add_delay $framer_in
        set_output_delay {*}$outside -max $budget {*}$add $framer_out
        set_output_delay {*}$outside -min 0 -add_delay $framer_out
        set add -add_delay
    }
}

# Framer paths to the partitions' other clocks
# The partitions' timing views also time their framer pins against the
# line clock that the mux has not selected, and against core_clk through
# the test clock muxes that only shift uses. Outside shift such a path only
# stands for the partition's own mux, so it gets a bound of one period of
# the framer's clock and no hold check.
set all_framer_in [get_ports {fr*_in_valid fr*_in_trib* fr*_in_count* fr*_in_data* fr*_out_ready}]
set all_framer_out [get_ports {fr*_out_valid fr*_out_trib* fr*_out_count* fr*_out_data* fr*_in_ready}]
# In the sign-off modes the output exceptions start at the partitions'
# clock pins of the other clocks, which launch every such path, and not at
# the clocks themselves. An exception from core_clk marks every core_clk
# path in the timer, and reading this file then took 27 minutes in place
# of under three. The live mode, which synthesis reads, keeps the clocks:
# synthesis takes a partition's clock pin on the ideal clock net as the
# whole net, and then left 9,168 flip-flops without a clock gate. Flat
# timing, which links the partitions' netlists, keeps them too, since the
# clock pin of a hierarchical instance launches nothing.
set framer_sides [dict get {200g {a} 100g {b} live {a b} shift {}} $mode]
foreach side $framer_sides {
    set own [get_clocks line_${side}_clk_*]
    set other [get_clocks [list line_[dict get {a b b a} $side]_clk_* core_clk]]
    set launch $other
    if {$mode ne "live" && ![get_property [lindex [get_cells u_port0] 0] is_hierarchical]} {
        set launch [get_pins [list u_port*/line_[dict get {a b b a} $side]_clk u_port*/core_clk]]
    }
    set bound [expr {$side eq "a" ? $line_a_period : $line_b_period}]
    # Bound the framer inputs into the partitions' other clocks.
    set_max_delay -ignore_clock_latency $bound -from $own -through $all_framer_in -to $other
    # Skip hold on the framer inputs into the partitions' other clocks.
    set_false_path -hold -from $own -through $all_framer_in -to $other
    # Bound the framer outputs from the partitions' other clocks.
    set_max_delay -ignore_clock_latency $bound -from $launch -through $all_framer_out -to $own
    # Skip hold on the framer outputs from the partitions' other clocks.
    set_false_path -hold -from $launch -through $all_framer_out -to $own
}

# Scan ports
# The tester drives scan_in and scan_en and strobes scan_out on scan_clk.
# Outside shift they keep the port delays against core_clk so that every
# port stays timed, but what they carry is ignored there.
set scan_in_ports [get_ports {scan_in* scan_en}]
set scan_out_ports [get_ports scan_out*]
set tester_delay [expr {0.3 * $scan_period}]
if {$functional} {
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max $fabric_delay $scan_in_ports
    set_input_delay {*}$outside -min 0 $scan_in_ports
    set_output_delay {*}$outside -max $fabric_delay $scan_out_ports
    set_output_delay {*}$outside -min 0 $scan_out_ports
} else {
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max $tester_delay $scan_in_ports
    set_input_delay {*}$outside -min 0 $scan_in_ports
    set_output_delay {*}$outside -max $tester_delay $scan_out_ports
    set_output_delay {*}$outside -min 0 $scan_out_ports
}

# Scan ports outside shift
# Outside shift the scan ports carry nothing that a register takes, but the
# partitions' views time their scan pins against core_clk whatever scan_en
# holds, and a chain crosses the whole die. They are bounded as
# asynchronous ports, by the tester's budget.
if {$functional} {
    set scan_data_in [get_ports [expr {$mode eq "live" ? {scan_in* scan_en} : {scan_in*}}]]
    # Bound the scan inputs by the tester's budget in place of a core cycle.
    set_max_delay -ignore_clock_latency $tester_delay -from $scan_data_in
    # Bound the scan outputs by the tester's budget in place of a core cycle.
    set_max_delay -ignore_clock_latency $tester_delay -to $scan_out_ports
}
if {$mode in {200g 100g}} {
    # Skip hold on the scan inputs, whose data nothing takes outside shift.
    set_false_path -hold -from $scan_data_in
    # Skip hold on the scan outputs, which the tester reads only in shift.
    set_false_path -hold -to $scan_out_ports
}

# Reset scan segment in the live mode
# The first stage of a top reset synchronizer takes data only from the
# scan segment, in shift, when the core clock net carries the 10 ns
# scan_clk. The live mode times that segment on core_clk for its hold
# repair, so its setup gets the 13 core cycles of one scan_clk period.
if {$mode eq "live"} {
    set first_stages [get_pins {u_plane*.u_reset.u_first/D u_status.u_reset.u_first/D}]
    # Give the reset scan segment one scan_clk period in the live mode.
    set_multicycle_path 13 -setup -to $first_stages
    # Keep the hold check of the reset scan segment on the launching edge.
    set_multicycle_path 12 -hold -to $first_stages
}

# Scan links between a partition's own chains
# Each top chain joins chains 2j and 2j+1 of one partition through top
# wire. The partition's views end and start these chains on flip-flops of
# core_clk and of the line clocks, so outside shift a link is a crossing
# that carries nothing. It gets one core cycle and no hold check, as every
# other crossing.
if {$functional} {
    set link_out [get_pins {u_port*/scan_out[0] u_port*/scan_out[2]}]
    # Bound the scan links between a partition's chains by one core cycle.
    set_max_delay -ignore_clock_latency $core_period -through $link_out
    # Skip hold on the scan links between a partition's chains.
    set_false_path -hold -through $link_out
}

# Functional ports in shift
# The tester holds the functional inputs and ignores the outputs while it
# shifts. They get the tester budget so that every port stays timed,
# counted like every other port budget from the mean arrival of the clock
# at the registers; counted from the ideal scan_clk edge, the inputs missed
# hold by up to 565 ps behind the tree.
if {$mode eq "shift"} {
    set idle_in [concat [get_ports [concat $fabric_in stat_addr*]] $all_framer_in]
    set idle_out [concat [get_ports [concat $fabric_out stat_data*]] $all_framer_out]
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max $tester_delay $idle_in
    set_input_delay {*}$outside -min 0 $idle_in
    set_output_delay {*}$outside -max $tester_delay $idle_out
    set_output_delay {*}$outside -min 0 $idle_out
}

# Asynchronous ports
# The resets are asserted asynchronously and released through synchronizers
# in every domain, and the rate handshake is synchronized at both ends.
# Their paths get a bound of one core cycle on the wire and no hold check.
set async_in [get_ports [list core_rst_n line_rst_n_* rate_ack_*]]
set async_out [get_ports rate_sel_*]
set async_clock [expr {$functional ? "core_clk" : "scan_clk"}]
set_input_delay -clock $async_clock 0 $async_in
set_output_delay -clock $async_clock 0 $async_out

# Bound the asynchronous inputs by one core cycle of wire and buffering.
set_max_delay -ignore_clock_latency $core_period -from $async_in
# Bound core_rst_n to the partition pins by one core cycle less the
# 200 ps that a partition's own reset wiring takes, so that the whole path
# to its farthest reset synchronizer keeps the cycle. Without it the far
# partitions got the net buffered for slew alone. Flat timing, where the
# partitions are hierarchical, times the whole path and leaves it out.
set port_reset_share 200.0
if {![get_property [lindex [get_cells u_port0] 0] is_hierarchical]} {
    set_max_delay -ignore_clock_latency [expr {$core_period - $port_reset_share}] \
        -from [get_ports core_rst_n] -to [get_pins u_port*/core_rst_n]
}
# Skip hold on the asynchronous inputs, which their synchronizers absorb.
set_false_path -hold -from $async_in
# Bound the rate select on its way to the framer by one core cycle.
set_max_delay -ignore_clock_latency $core_period -to $async_out
# Skip hold on the rate select, which the framer synchronizes.
set_false_path -hold -to $async_out

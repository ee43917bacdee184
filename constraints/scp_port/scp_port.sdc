# scp_port constraints

# Pick the mode
# A mode file sets port_mode and its case analysis, then reads this file.
# Without one the mux is live: every clock exists and test_mode and scan_en
# are free, which the flow and the timing views need.
if {![info exists port_mode]} {
    set port_mode live
}
if {$port_mode ni {live 200g 100g shift}} {
    error "scp_port.sdc: unknown mode $port_mode"
}
set functional [expr {$port_mode ne "shift"}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

set core_period 740.7
set line_a_period 1176.5
set line_b_period 2352.9
set scan_period 10000.0
set periods [dict create core_clk $core_period line_a_clk $line_a_period line_b_clk $line_b_period \
    line_clk_a $line_a_period line_clk_b $line_b_period line_clk_test $core_period scan_clk $scan_period]

# Line clock mux output
set line_clk_pin u_line_clock_mux.u_line_clock_or.u_clock_or/Y

# Core clock
# In shift the partition's core_clk pin carries scan_clk from the top.
if {$functional} {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    set_clock_uncertainty -setup 25 [get_clocks core_clk]
    set_clock_uncertainty -hold 10 [get_clocks core_clk]
    set core_clock core_clk
} else {
    create_clock -name scan_clk -period $scan_period [get_ports core_clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
    set_clock_uncertainty -hold 10 [get_clocks scan_clk]
    set core_clock scan_clk
}

# Line clocks
if {$functional} {
    create_clock -name line_a_clk -period $line_a_period [get_ports line_a_clk]
    create_clock -name line_b_clk -period $line_b_period [get_ports line_b_clk]
    set_clock_uncertainty -setup 35 [get_clocks line_a_clk]
    set_clock_uncertainty -setup 60 [get_clocks line_b_clk]
    set_clock_uncertainty -hold 10 [get_clocks {line_a_clk line_b_clk}]
}

# Generate line_clk at the mux
# Both line clocks pass the OR of the glitch-free mux, one at a time. Two
# generated clocks on one pin stop the tree builder, so they are created
# only once the tree is built, and the flow times the line_clk registers
# from the masters until then.
set line_clocks {}
if {$functional && $tree_built} {
    foreach {side period setup} [list a $line_a_period 35 b $line_b_period 60] {
        if {$port_mode eq "200g" && $side ne "a"} continue
        if {$port_mode eq "100g" && $side ne "b"} continue
        create_generated_clock -name line_clk_$side -source [get_ports line_${side}_clk] \
            -master_clock line_${side}_clk -divide_by 1 -combinational -add [get_pins $line_clk_pin]
        set_clock_uncertainty -setup $setup [get_clocks line_clk_$side]
        set_clock_uncertainty -hold 10 [get_clocks line_clk_$side]
        lappend line_clocks line_clk_$side
    }
}

# Generate the test clock at the mux as well
# With the mux live, core_clk also reaches the OR through the test clock
# muxes, but the generated clocks there stop it. Its own generated clock
# keeps the shift paths between the line_clk registers and the core
# registers timed, hold included, in the flow and in the views.
if {$port_mode eq "live" && $tree_built} {
    create_generated_clock -name line_clk_test -source [get_ports core_clk] \
        -master_clock core_clk -divide_by 1 -combinational -add [get_pins $line_clk_pin]
    set_clock_uncertainty -setup 25 [get_clocks line_clk_test]
    set_clock_uncertainty -hold 10 [get_clocks line_clk_test]

    # line_clk_test runs only in test, where the core_clk pin carries the
    # 10 ns scan_clk, so its paths get 13 core cycles, as scan_en's do.
    set_multicycle_path 13 -setup -from [get_clocks line_clk_test]
    set_multicycle_path 13 -setup -to [get_clocks line_clk_test]
    # Keep the hold checks of line_clk_test on the launching edge.
    set_multicycle_path 12 -hold -from [get_clocks line_clk_test]
    set_multicycle_path 12 -hold -to [get_clocks line_clk_test]
}

# The generated clocks share the mux output but never run together.
if {[llength $line_clocks] == 2} {
    set_clock_groups -physically_exclusive -group line_clk_a -group line_clk_b -group line_clk_test
}

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Drive and load every port
# Timing views are written without the drivers, whose delay the model
# would otherwise count into every arc.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derate cells and nets by 5% for OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Keep hold in hand at the input ports with the mux live
# Only the flow and the views read the constraints with the mux live. After
# detailed routing the input port paths read up to 12 ps shorter at FF than
# on the global routes that their hold was repaired on, so the flow repairs
# them against a negative minimum input delay: -15 ps at the framer inputs
# and -8 ps at the core inputs, where more hold buffers would crowd the pin
# field under the north edge. Every mode keeps 0.
set framer_hold [expr {$port_mode eq "live" ? -15 : 0}]
set core_hold [expr {$port_mode eq "live" ? -8 : 0}]

# Core ports
# Every core port is driven by a flip-flop or drives only flip-flops, on
# either side of the boundary. The top keeps 400 ps of the cycle: the
# macro's read access of 240 ps (218 ps derated by 10%) and up to 160 ps of
# buffered wire, or the macro's 55 ps setup, the hold buffers at its pins and
# its wire. The partition keeps 740.7 - 400 - 25 = 315.7 ps from the mean
# clock arrival at its registers for its clock-to-output or setup and the
# route to the pin.
set core_budget 400
set core_in [get_ports {stg_rdata* egf_rdata* cell_out_ready cell_in_valid cell_in_last cell_in_data* cfg_valid cfg_addr* cfg_data*}]
set core_out [get_ports {stg_wen stg_waddr* stg_wdata* stg_ren stg_raddr* egf_wen* egf_waddr* egf_wdata* egf_ren* egf_raddr*
                        cell_out_valid cell_out_last cell_out_data* cell_in_ready cfg_ready stat_chunk_drops* stat_cell_drops*}]
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max $core_budget $core_in
set_input_delay {*}$outside -min $core_hold $core_in
set_output_delay {*}$outside -max $core_budget $core_out
set_output_delay {*}$outside -min 0 $core_out

# Scan ports
# scan_out carries the last register of a chain in every mode, and the
# chains link to the top's registers on the core clock or scan_clk.
set scan_in_ports [get_ports {scan_in* scan_en}]
set scan_out_ports [get_ports scan_out*]
set_input_delay {*}$outside -max $core_budget $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max $core_budget $scan_out_ports
set_output_delay {*}$outside -min 0 $scan_out_ports

# Framer ports
# The framer times its side at 40% of the line period of the clock that the
# mux selected. Until the tree exists both line clocks reach the framer
# registers through the OR and would time against each other there, so only
# line_a_clk, whose budget leaves the partition less, is used. In shift the
# framer ports are held, and they get the core budget against scan_clk so
# that every port stays timed.
set framer_in [get_ports {fr_in_valid fr_in_trib* fr_in_count* fr_in_data* fr_out_ready}]
set framer_out [get_ports {fr_out_valid fr_out_trib* fr_out_count* fr_out_data* fr_in_ready}]
if {$functional} {
    set framer_clocks [expr {$tree_built ? $line_clocks : {line_a_clk}}]
    if {$port_mode eq "100g" && !$tree_built} {
        set framer_clocks line_b_clk
    }
    set add {}
    foreach clock $framer_clocks {
        set budget [expr {0.4 * [dict get $periods $clock]}]
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -max $budget {*}$add $framer_in
        set_input_delay {*}$outside -min $framer_hold -add_delay $framer_in
        set_output_delay {*}$outside -max $budget {*}$add $framer_out
        set_output_delay {*}$outside -min 0 -add_delay $framer_out
        set add -add_delay
    }
} else {
    set_input_delay {*}$outside -max $core_budget $framer_in
    set_input_delay {*}$outside -min 0 $framer_in
    set_output_delay {*}$outside -max $core_budget $framer_out
    set_output_delay {*}$outside -min 0 $framer_out
}

# With the mux live and no tree, core_clk also reaches the framer
# registers through the test clock muxes, which only shift uses. Cut the
# framer ports from it.
if {$port_mode eq "live" && !$tree_built} {
    set_false_path -from $framer_in -to [get_clocks core_clk]
}
# Cut the framer outputs from core_clk likewise.
if {$port_mode eq "live" && !$tree_built} {
    set_false_path -from [get_clocks core_clk] -to $framer_out
}

# Once the tree is built, the framer ports also get the core budget, as in
# shift, against line_clk_test at the framer registers. Their hold in
# shift, from the mean core clock arrival to registers on the later line
# tree, is then repaired by the flow and carried in the views.
if {$port_mode eq "live" && $tree_built} {
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max $core_budget -add_delay $framer_in
    set_input_delay {*}$outside -min $framer_hold -add_delay $framer_in
    set_output_delay {*}$outside -max $core_budget -add_delay $framer_out
    set_output_delay {*}$outside -min 0 -add_delay $framer_out
}

# Asynchronous ports
# The raw resets and rate_ack are synchronized inside, and rate_sel is
# synchronized by the framer.
set async_in [get_ports {core_rst_n line_rst_n rate_ack}]
set async_out [get_ports rate_sel]
set_input_delay -clock $core_clock 0 $async_in
set_output_delay -clock $core_clock 0 $async_out

# Bound the asynchronous inputs to one core period, the shortest
# destination period, so that each reaches its synchronizers within a cycle.
set_max_delay -ignore_clock_latency $core_period -from $async_in
# Skip hold on the asynchronous inputs: their synchronizers take any arrival.
set_false_path -hold -from $async_in
# Bound rate_sel to one core period on its way to the framer's synchronizer.
set_max_delay -ignore_clock_latency $core_period -to $async_out
# Skip hold on rate_sel, which the framer synchronizes.
set_false_path -hold -to $async_out

# Static test inputs
# test_mode only changes between test sessions. The sign-off modes hold it
# by case analysis; with the mux live it is cut from timing.
if {$port_mode eq "live"} {
    set_false_path -from [get_ports test_mode]
}
# scan_en changes only in test, where the core_clk pin carries the 10 ns
# scan_clk, so with the mux live its paths get 13 core cycles.
if {$port_mode eq "live"} {
    set_multicycle_path 13 -setup -from [get_ports scan_en]
}
# Keep the hold check of scan_en on the launching edge.
if {$port_mode eq "live"} {
    set_multicycle_path 12 -hold -from [get_ports scan_en]
}

# Clock crossings
# core_clk, the line_a_clk family and the line_b_clk family are
# asynchronous. Every crossing is a two-flip-flop synchronizer or a
# Gray-pointer FIFO, so each path is bounded by one capture period and gets
# no hold check.
if {$functional} {
    set family [dict create core_clk core line_a_clk a line_b_clk b]
    foreach clock $line_clocks {
        dict set family $clock [string index $clock end]
    }
    set mux_clocks $line_clocks
    if {[llength [get_clocks -quiet line_clk_test]]} {
        dict set family line_clk_test core
        lappend mux_clocks line_clk_test
    }
    foreach from [dict keys $family] {
        foreach to [dict keys $family] {
            if {[dict get $family $from] eq [dict get $family $to]} continue
            if {$from in $mux_clocks && $to in $mux_clocks} continue
            set bound [dict get $periods $to]
            # Bound the crossing from $from to $to by the capture period.
            set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
            # Skip hold on the crossing from $from to $to.
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
    }

    # The egress write pointer and the ingress read pointer step on every
    # core_clk edge. Bound their paths into the line clocks by the core
    # period, so that the bits of one step reach the synchronizer before the
    # pointer can step again.
    set core_pointers [get_cells {u_framer_interface.u_egress_fifo.write_gray* u_framer_interface.u_ingress_fifo.read_gray*}]
    foreach to [dict keys $family] {
        if {[dict get $family $to] eq "core"} continue
        # Bound the core_clk Gray pointers into $to by the core period.
        set_max_delay -ignore_clock_latency $core_period -from $core_pointers -to [get_clocks $to]
    }
}

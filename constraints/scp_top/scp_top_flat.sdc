# scp_top partitions in flat timing

# Read this file after a mode file of scp_top, in a session that links the
# partitions' own netlists into the top. The partitions' timing views carry
# these constraints inside them. Flat, the partition pins are no longer
# ports, so each instance gets here what its own mode file gives it. Note
# that the port budgets of the mode file then count from the mean arrival
# over the partitions' registers as well as the top's.
if {![info exists top_mode]} {
    error "scp_top_flat.sdc: read a mode file of scp_top first"
}

# Find the partitions
foreach p $ports {
    if {![llength [get_cells -quiet u_port$p]]} {
        error "scp_top_flat.sdc: partition u_port$p is not in the design"
    }
}

# Line clock muxes
# The registers behind each mux are timed on the selected line clock
# itself. No generated clock is made at the OR output, so the mean line
# clock arrival of the framer budgets counts them as well.
set mux_or u_line_clock_mux.u_line_clock_or.u_clock_or
if {$mode eq "200g"} {
    foreach p $ports {
        # Close the line_b_clk gate of the mux, which holds low in 200G.
        set_case_analysis 0 [get_pins u_port$p/$mux_or/B]
    }
}
if {$mode eq "100g"} {
    foreach p $ports {
        # Close the line_a_clk gate of the mux, which holds low in 100G.
        set_case_analysis 0 [get_pins u_port$p/$mux_or/A]
    }
}

# Clock crossings inside the partitions
# core_clk and each port's two line clocks are asynchronous, and every
# crossing between them is a synchronizer or a Gray-pointer FIFO inside a
# partition. As in the partition's own constraints, each such path is
# bounded by one period of its capture clock, the Gray pointers that step
# on core_clk by the core period, and gets no hold check. The
# top joins these clocks only through the framer ports, whose bounds name
# the ports and so take priority.
if {$functional} {
    foreach p $ports {
        set periods [dict create core_clk $core_period line_a_clk_$p $line_a_period line_b_clk_$p $line_b_period]
        foreach from [dict keys $periods] {
            foreach to [dict keys $periods] {
                if {$from eq $to} continue
                # Bound the crossing from $from to $to by the capture period.
                set_max_delay -ignore_clock_latency [dict get $periods $to] -from [get_clocks $from] -to [get_clocks $to]
                # Skip hold on the crossing from $from to $to.
                set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
            }
        }
        set core_pointers [get_cells [list u_port$p/u_framer_interface.u_egress_fifo.write_gray* u_port$p/u_framer_interface.u_ingress_fifo.read_gray*]]
        # Bound the core_clk Gray pointers of port $p by the core period.
        set_max_delay -ignore_clock_latency $core_period -from $core_pointers -to [get_clocks [list line_a_clk_$p line_b_clk_$p]]
    }
}

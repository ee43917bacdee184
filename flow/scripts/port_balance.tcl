# Fabric port balance against both extractions

# The sign-off extraction reads the clock trunk's wide wire at minimum
# width, which puts the fabric input registers about 130 ps later at SS
# than the flow's own extraction does. Their 0 to 335 ps input window then
# misses setup at SS on some bits and hold at FF on others. Each round
# times the fabric ports in both extractions, at SS for setup and at FF
# for hold, in sessions of their own, and mends the misses with threshold
# swaps, which leave the wires as they are, and with delay cells on
# single loads. Register paths close to setup at SS join the slow lists,
# and the framer inputs named for trimming lose hold buffers down to their
# own target. The last round also puts hold cells of the same width in
# place of hold buffers on the paths still short of hold.
set ::balance_dir $::env(RESULTS_DIR)/balance
file mkdir $::balance_dir
set ::balance_scripts [file dirname [file normalize [info script]]]
set ::balance_root [file dirname [file dirname $::balance_scripts]]
set ::balance_bound 150
set ::balance_setup $::env(BALANCE_SETUP_MARGIN)
set ::balance_hold $::env(BALANCE_HOLD_MARGIN)
set ::balance_views {
    rules_slow_200g  rules slow 200g  max
    rules_fast_200g  rules fast 200g  min
    rules_fast_100g  rules fast 100g  min
    rules_fast_shift rules fast shift min
    flow_slow_200g   flow  slow 200g  max
    flow_fast_100g   flow  fast 100g  min
}

# Time the fabric inputs in every view
# Rules is the extraction with the kit's rule set alone, which has one
# width a layer, as sign-off reads the layout; flow is this flow's own
# extraction, which reads each wire at its drawn width.
proc time_ports {round} {
    global balance_dir balance_scripts balance_root balance_bound balance_views
    write_db $balance_dir/round$round.odb
    write_def $balance_dir/round$round.def
    define_process_corner -ext_model_index 0 X
    # Stop the rounds on a layout that does not extract, such as one whose
    # last routing left a net open, and keep the rounds timed so far.
    if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
        puts "port_balance: round $round does not extract ($message), so the rounds stop"
        # Route the open nets again, so that the stage can end.
        detailed_route {*}$::all_args
        return 0
    }
    write_spef $balance_dir/flow$round.spef
    set script [open $balance_dir/round$round.sh w]
    puts $script "cd $balance_dir"
    puts $script "BALANCE_DEF=round$round.def BALANCE_SPEF=rules$round.spef openroad -no_splash -threads 4\
        -exit $balance_scripts/signoff_extract.tcl > rules$round.log 2>&1 || exit 1"
    foreach {view spef corner mode delay} $balance_views {
        set libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
        set core [expr {$delay eq "max" ? "BALANCE_CORE_BOUND=$::env(BALANCE_CORE_BOUND)" : ""}]
        puts $script "BALANCE_LIBS='$libs' BALANCE_DB=round$round.odb BALANCE_SPEF=$spef$round.spef\
            BALANCE_SDC=$balance_root/constraints/scp_top/scp_top_$mode.sdc BALANCE_DELAY=$delay $core\
            BALANCE_BOUND=$balance_bound BALANCE_PORTS='fab*_in_* fab*_out_ready stat_addr* $::env(BALANCE_TRIM_PORTS)'\
            BALANCE_OUTPUTS='fab*_out_data* fab*_out_valid fab*_in_ready stat_data*' BALANCE_OUT=${view}_$round.txt\
            [info nameofexecutable] -no_splash -threads 2 -exit $balance_scripts/port_paths.tcl > ${view}_$round.log 2>&1 &"
    }
    puts $script "wait"
    close $script
    exec bash $balance_dir/round$round.sh
    foreach {view spef corner mode delay} $balance_views {
        if {[catch {exec grep "^port_paths:" $balance_dir/${view}_$round.log}]} {
            error "port_balance: the $view session of round $round wrote no list; see $balance_dir/${view}_$round.log"
        }
        set worst ""
        set short 0
        set handle [open $balance_dir/${view}_$round.txt]
        while {[gets $handle line] >= 0} {
            set slack [lindex $line 1]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { incr short }
        }
        close $handle
        set line [format "port_balance: round %d %-17s worst %8s ps, %d endpoints below 0" $round $view \
            [expr {$worst eq "" ? ">$balance_bound" : $worst}] $short]
        puts $line
        set report [open $::env(REPORTS_DIR)/port_balance.txt a]
        puts $report $line
        close $report
    }
    return 1
}

# Plan and apply one round
proc mend_ports {round last} {
    global balance_dir balance_scripts balance_root balance_bound balance_setup balance_hold balance_views
    set setup {}
    set hold {}
    foreach {view spef corner mode delay} $balance_views {
        if {$delay eq "max"} { lappend setup $balance_dir/${view}_$round.txt } else { lappend hold $balance_dir/${view}_$round.txt }
    }
    set plan [list python3 $balance_root/scripts/port_balance.py --setup {*}$setup --hold {*}$hold \
        --slow-libs {*}$::env(SLOW_LIB_FILES) --fast-libs {*}$::env(FAST_LIB_FILES) \
        --setup-target $balance_setup --hold-target $balance_hold --bound $balance_bound \
        --trim-ends {*}$::env(BALANCE_TRIM_ENDS) --trim-hold $::env(BALANCE_TRIM_HOLD) \
        --force-ends $::env(BALANCE_FORCE_ENDS) {*}[expr {$last ? "--resize-hold" : ""}]]

    # Time the slow corner through each pin that may take a delay cell
    # A delay on a short branch moves every setup path through its pin,
    # not only the worst one of each endpoint.
    puts [exec {*}$plan --candidates $balance_dir/pins$round.txt]
    set script [open $balance_dir/pins$round.sh w]
    puts $script "cd $balance_dir"
    foreach spef {rules flow} {
        puts $script "BALANCE_LIBS='$::env(SLOW_LIB_FILES)' BALANCE_DB=round$round.odb BALANCE_SPEF=$spef$round.spef\
            BALANCE_SDC=$balance_root/constraints/scp_top/scp_top_200g.sdc BALANCE_DELAY=max BALANCE_BOUND=0\
            BALANCE_PORTS='fab*_in_*' BALANCE_OUT=/dev/null BALANCE_PINS=pins$round.txt\
            BALANCE_PINS_OUT=${spef}_pins_$round.txt [info nameofexecutable] -no_splash -threads 2\
            -exit $balance_scripts/port_paths.tcl > ${spef}_pins_$round.log 2>&1 &"
    }
    puts $script "wait"
    close $script
    exec bash $balance_dir/pins$round.sh
    puts [exec {*}$plan --pin-setup $balance_dir/rules_pins_$round.txt $balance_dir/flow_pins_$round.txt \
        --out $balance_dir/plan$round.txt]

    # Swap thresholds in place
    # The swaps go in ahead of the incremental routing session, which
    # would take the wires off every net whose pins it sees change. A
    # threshold twin has the same footprint and pins, so the wires stay.
    set block [ord::get_db_block]
    set handle [open $balance_dir/plan$round.txt]
    set steps [lsearch -all -inline -not -exact [split [read $handle] \n] {}]
    close $handle
    foreach line $steps {
        lassign $line action name kind
        if {$action ne "swap"} continue
        set inst [$block findInst $name]
        set new [[ord::get_db] findMaster $kind]
        if {$inst eq "NULL" || $new eq "NULL"} { error "port_balance: cannot swap $name to $kind" }
        $inst swapMaster $new
    }

    # Put hold cells in place, take hold buffers off and add delay cells
    set moved 0
    set locked {}
    global_route -start_incremental
    foreach line $steps {
        lassign $line action name kind
        # Lock every placed cell ahead of the first delay cell, so that
        # legalization moves only the new cells. Moved clock buffers had
        # shifted whole plane slices' clocks by 3 ps and undone the round.
        if {$action eq "delay" && ![llength $locked]} {
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            }
        }
        switch $action {
            swap {}
            resize {
                # The hold cell has its pins elsewhere, so its nets are
                # routed again.
                set inst [$block findInst $name]
                set new [[ord::get_db] findMaster $kind]
                if {$inst eq "NULL" || $new eq "NULL"} { error "port_balance: cannot resize $name to $kind" }
                $inst swapMaster $new
                incr moved
            }
            remove {
                remove_buffers [list $name]
                incr moved
            }
            delay {
                set pin [get_pins [string map {[ \\[ ] \\]} $name]]
                if {[llength $pin] != 1} { error "port_balance: no single pin $name" }
                set origin [[sta::sta_to_db_inst [$pin instance]] getLocation]
                set dbu [$block getDbUnitsPerMicron]
                insert_buffer -buffer_cell $kind -load_pins $pin -buffer_name balance_delay -net_name balance_delay \
                    -location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
                incr moved
            }
            default { error "port_balance: unknown step in plan$round.txt: $line" }
        }
    }

    # Place and route what moved
    if {$moved} {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    if {$moved} {
        detailed_route {*}$::all_args
    }
}

# Run the rounds and a last timing
file delete $::env(REPORTS_DIR)/port_balance.txt
set balance_rounds $::env(BALANCE_ROUNDS)
for {set round 1} {$round <= $balance_rounds} {incr round} {
    if {![time_ports $round]} break
    mend_ports $round [expr {$round == $balance_rounds}]
}
if {$round > $balance_rounds} {
    time_ports $round
}

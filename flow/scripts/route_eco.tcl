# Timing ECO on the routed layout

# Keep the routed layout as it was before the ECO
write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# Time the routed layout with extracted wires at both corners
# The extraction annotates one corner only, so its SPEF is read back for
# each corner.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair hold, then setup
# A full setup repair on the routed layout took out 23,000 buffers and
# broke hold at FF on 370 endpoints, so setup gets sizing and buffering
# only.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -skip_gate_cloning

# Take hold buffers off paths that still miss setup
# Hold repair with both corners loaded reads FF hold on the fabric inputs
# about 9 ps worse than a session of the fast corner alone, and its buffers
# are then what the slow corner misses by. A buffer on such a path is
# removed where the fast corner's hold through it keeps the margin without
# its delay.
set trim_setup $::env(ECO_TRIM_SETUP)
set trim_hold $::env(ECO_TRIM_HOLD)
set trimmed {}
set endpoints {}
foreach end [find_timing_paths -path_delay max -corner slow -slack_max $trim_setup -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    if {[llength [get_pins -quiet $name]]} {
        lappend endpoints $name
    }
}
foreach endpoint $endpoints {
    set end [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $endpoint]] 0]
    set candidates {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_property $pin direction] ne "output"} {
            continue
        }
        set name [get_full_name $inst]
        if {[string match hold* $name] && [get_property [get_cells $name] is_buffer]} {
            lappend candidates $name
        }
    }
    foreach name $candidates {
        set slack [get_property [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $endpoint]] 0] slack]
        if {$slack >= $trim_setup} {
            break
        }
        set hold [lindex [find_timing_paths -path_delay min -corner fast -through [get_pins $name/Y]] 0]
        set arrival {}
        foreach point [get_property $hold points] {
            set pin_name [get_full_name [get_property $point pin]]
            if {$pin_name eq "$name/A" || $pin_name eq "$name/Y"} {
                lappend arrival [get_property $point arrival]
            }
        }
        if {[llength $arrival] != 2} {
            continue
        }
        set delay [expr {[lindex $arrival 1] - [lindex $arrival 0]}]
        set hold_slack [get_property $hold slack]
        if {$hold_slack - $delay < $trim_hold} {
            continue
        }
        remove_buffers [list $name]
        lappend trimmed $name
        puts [format "route_eco: removed %s on the path to %s (setup %.1f ps; fast hold %.1f ps, buffer %.1f ps)" \
            $name $endpoint $slack $hold_slack $delay]
    }
}
puts "route_eco: [llength $trimmed] hold buffers removed from paths under $trim_setup ps of setup"

detailed_placement
global_route -end_incremental

# Route the changed nets
detailed_route {*}$::all_args

# Balance the fabric inputs against the sign-off extraction
if {[info exists ::env(BALANCE_ROUNDS)]} {
    source [file dirname [info script]]/port_balance.tcl
}

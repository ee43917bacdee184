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
detailed_placement
global_route -end_incremental

# Route the changed nets
detailed_route {*}$::all_args

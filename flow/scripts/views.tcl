# Partition views

# Load the routed partition at one corner
# Each corner's model is written in a session of its own, so that no other
# corner's delays leak into it, and the abstract with the first.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# Read the all-modes constraints with the tree built and no port drivers
# The model would count a driver's delay into every arc.
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $::env(VIEW_SDC)

# Extract the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file join [file dirname $::env(VIEW_DIR)] views.spef]
write_spef $spef
read_spef $spef

# Write the timing model and the abstract
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).lib
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
puts "views: $design at $::env(VIEW_CORNER) in $::env(VIEW_DIR)"

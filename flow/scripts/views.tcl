# Partition views

# Write the timing model of one corner, in a session of its own so that no
# other corner's delays leak into it, and the abstract with the first.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::views_without_drivers 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).lib
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
puts "views: $design at $::env(VIEW_CORNER) in $::env(VIEW_DIR)"

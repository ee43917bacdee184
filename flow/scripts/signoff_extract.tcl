# Extraction with the kit's rules for the port balance ECO

# Read the routed layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(BALANCE_DEF)

# Set the platform's cut resistances
# The technology LEF has none, and without them every via reads as a short,
# which moves FF hold on the fabric inputs by about 4 ps. The platform
# gives them in kilohms for the timer's own estimate.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $handle]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
}
close $handle
if {$cuts == 0} {
    error "signoff_extract: no cut resistance in the platform's setRC.tcl"
}

# Extract with the kit's one rule set
# These rules hold one width a layer, so the clock trunk's wide wire reads
# at the minimum width, as the sign-off extraction reads it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BALANCE_SPEF)

# Constraints as the timer reads them

# Load the layout and its constraints
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

# Write them back with every exception expanded
write_sdc -no_timestamp $::env(REPORT_FILE)
puts "constraints: $::env(REPORT_SDC) written as read to $::env(REPORT_FILE)"

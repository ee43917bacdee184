# Port path listing for the port balance ECO

# Load one corner and one extraction
# The wires are read before the constraints, as in sign-off, since the
# port budgets count from the mean clock arrival that the wires set.
foreach lib $::env(BALANCE_LIBS) {
    read_liberty $lib
}
read_db $::env(BALANCE_DB)
read_spef $::env(BALANCE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BALANCE_SDC)

# Describe a path end in one line
# The endpoint, its slack and each cell on the path with its master, its
# delay (ps) and the input pin that the path takes.
proc path_line {end} {
    set line "[get_full_name [get_property $end endpoint]] [format %.2f [get_property $end slack]]"
    set previous ""
    set previous_pin ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set inst [$pin instance]
            append line " [get_full_name $inst] [get_property $inst ref_name] [format %.2f [expr {$arrival - $previous}]]\
                [get_full_name $previous_pin]"
        }
        set previous $arrival
        set previous_pin $pin
    }
    return $line
}

# List every fabric port path under the bound
# Each search's path ends are written out before the next search, which
# frees them in the sign-off timer.
set lines {}
set listed {}
set inputs [get_ports $::env(BALANCE_PORTS)]
foreach end [find_timing_paths -from $inputs -path_delay $::env(BALANCE_DELAY) -slack_max $::env(BALANCE_BOUND) \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend lines [path_line $end]
    dict set listed [get_full_name [get_property $end endpoint]] 1
}
if {[info exists ::env(BALANCE_OUTPUTS)]} {
    set outputs [get_ports $::env(BALANCE_OUTPUTS)]
    foreach end [find_timing_paths -to $outputs -path_delay $::env(BALANCE_DELAY) -slack_max $::env(BALANCE_BOUND) \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend lines [path_line $end]
        dict set listed [get_full_name [get_property $end endpoint]] 1
    }
}

# Add the worst register paths under their own bound
# Status copies between plane slices cross the die on the trunk's taps, so
# the sign-off extraction moves their setup as it moves the fabric ports'.
if {[info exists ::env(BALANCE_CORE_BOUND)]} {
    foreach end [find_timing_paths -path_delay $::env(BALANCE_DELAY) -slack_max $::env(BALANCE_CORE_BOUND) \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![dict exists $listed [get_full_name [get_property $end endpoint]]]} {
            lappend lines [path_line $end]
        }
    }
}

set out [open $::env(BALANCE_OUT) w]
foreach line $lines {
    puts $out $line
}
close $out
puts "port_paths: [llength $lines] endpoints under $::env(BALANCE_BOUND) ps, [file tail $::env(BALANCE_OUT)]"

# List the worst slack through each pin asked for
if {[info exists ::env(BALANCE_PINS)]} {
    set in [open $::env(BALANCE_PINS)]
    set out [open $::env(BALANCE_PINS_OUT) w]
    set count 0
    while {[gets $in name] >= 0} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            error "port_paths: no single pin $name"
        }
        set path [lindex [find_timing_paths -through $pin -path_delay $::env(BALANCE_DELAY)] 0]
        set slack [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
        puts $out "$name $slack"
        incr count
    }
    close $in
    close $out
    puts "port_paths: slack through $count pins, [file tail $::env(BALANCE_PINS_OUT)]"
}

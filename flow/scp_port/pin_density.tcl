# scp_port north edge pin density

# Count the pins on each edge and layer against the slots that one pin on
# every second track gives.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set die_width [expr {[$die dx] * $to_um}]

set counts [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == [$die yMax]} {
                set edge north
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            } else {
                set edge side
            }
            dict incr counts $edge,[[$box getTechLayer] getName]
        }
    }
}

set report [open $::env(REPORTS_DIR)/pin_density.txt w]
foreach edge {north south} {
    set pins 0
    set slots 0.0
    foreach layer $::env(PORT_PIN_LAYERS) {
        set count [expr {[dict exists $counts $edge,$layer] ? [dict get $counts $edge,$layer] : 0}]
        set pitch [expr {[[$tech findLayer $layer] getPitchX] * $to_um}]
        set layer_slots [expr {$die_width / (2 * $pitch)}]
        set pins [expr {$pins + $count}]
        set slots [expr {$slots + $layer_slots}]
        set line [format "%s %s: %d pins, %.0f slots, %.0f%%" $edge $layer $count $layer_slots [expr {100.0 * $count / $layer_slots}]]
        puts "pins: $line"
        puts $report $line
    }
    set line [format "%s: %d pins on %.2f um, %.1f pins/um against %.1f slots/um, %.0f%% of the slots" \
        $edge $pins $die_width [expr {$pins / $die_width}] [expr {$slots / $die_width}] [expr {100.0 * $pins / $slots}]]
    puts "pins: $line"
    puts $report $line
}
foreach key [dict keys $counts side,*] {
    puts $report "side [lindex [split $key ,] 1]: [dict get $counts $key] pins"
    puts "pins: [dict get $counts $key] pins on the sides, on [lindex [split $key ,] 1]"
}
close $report

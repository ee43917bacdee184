# scp_port outline

# Sum the cell area with every flip-flop counted as its scan twin, which the
# swap after the floorplan puts in its place.
set block [ord::get_db_block]
set db [ord::get_db]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
        set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * $to_um * $to_um}]
}

# Size the core for the starting utilization at the plan's aspect
set utilization $::env(PORT_UTILIZATION)
set aspect $::env(PORT_ASPECT)
set core_area [expr {$cell_area / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]

# Widen the core if the north pins would fill more than 80% of the slots
# that one pin on every second track of M3 and M5 gives.
set tech [$db getTech]
set slots_per_um 0.0
foreach layer $::env(PORT_PIN_LAYERS) {
    set pitch [expr {[[$tech findLayer $layer] getPitchX] * $to_um}]
    set slots_per_um [expr {$slots_per_um + 1.0 / (2 * $pitch)}]
}
set north_pins 0
foreach bterm [$block getBTerms] {
    set south 0
    foreach pattern $::env(PORT_SOUTH_PINS) {
        if {[string match $pattern [$bterm getName]]} { set south 1 }
    }
    if {!$south && [$bterm getSigType] ni {POWER GROUND}} { incr north_pins }
}
set least_width [expr {$north_pins / (0.8 * $slots_per_um)}]
if {$width < $least_width} {
    puts "floorplan: widening the core from [format %.1f $width] um for $north_pins north pins"
    set width $least_width
}
set height [expr {$core_area / $width}]

# Keep the outline fixed at RTL freeze
if {[info exists ::env(PORT_CORE_UM)] && $::env(PORT_CORE_UM) ne ""} {
    lassign $::env(PORT_CORE_UM) width height
    puts [format "floorplan: core fixed at %.3f x %.3f um, starting utilization %.1f%%" \
        $width $height [expr {100.0 * $cell_area / ($width * $height)}]]
}

# Snap to whole sites and rows, with two rows of margin all round
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set site_width [expr {[$site getWidth] * $to_um}]
set row_height [expr {[$site getHeight] * $to_um}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
set margin [expr {2 * $row_height}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

puts [format "floorplan: %d cells, %d flip-flops, %.1f um2 with scan, core %.2f x %.2f um, die %.2f x %.2f um" \
    [llength [$block getInsts]] $flops $cell_area $width $height $die_width $die_height]
puts [format "floorplan: %d north pins, %.1f slots per um, %.0f%% of the north slots" \
    $north_pins $slots_per_um [expr {100.0 * $north_pins / ($slots_per_um * $die_width)}]]

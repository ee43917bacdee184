# scp_top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core [$block getCoreArea]
set row_height 0.27
set site_width 0.054
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }

# Find the partitions by their framer ports
set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "scp_port"} continue
    set net [[$inst findITerm fr_in_valid] getNet]
    foreach bterm [$net getBTerms] {
        if {[regexp {^fr(\d+)_in_valid$} [$bterm getName] -> p]} { dict set partitions $p $inst }
    }
}
if {[dict size $partitions] != 8} {
    error "floorplan: found [dict size $partitions] partitions by their framer ports, not 8"
}
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
puts "floorplan: partition [format %.2f $partition_width] x [format %.2f $partition_height] um"

# Space the partitions along the south edge
set south_margin 8.1
set side_margin 2.0
set channel [expr {($die_width - 2 * $side_margin - 8 * $partition_width) / 7}]
if {$channel > 12.0} { set channel 12.0 }
if {$channel < 4.0} {
    error "floorplan: partitions of [format %.2f $partition_width] um leave channels of [format %.2f $channel] um"
}
set row_start [expr {($die_width - 8 * $partition_width - 7 * $channel) / 2}]
set partition_x {}
for {set p 0} {$p < 8} {incr p} {
    set x [snap [expr {$row_start + $p * ($partition_width + $channel)}] $site_width]
    lappend partition_x $x
    place_macro -macro_name [[dict get $partitions $p] getName] -location [list $x $south_margin] -orientation R0 -exact
}
set partition_top [expr {$south_margin + $partition_height}]
puts "floorplan: channels [format %.2f $channel] um, partition row [format %.2f $row_start] to [format %.2f [expr {$die_width - $row_start}]] um"

# Trace a macro pin back to the partition pin that drives or reads it
# Synthesis may leave buffers on these nets, so walk through single-input
# cells until a partition pin is met.
proc partition_pin {iterm} {
    for {set depth 0} {$depth < 6} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set next ""
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set master [[$other getInst] getMaster]
            if {[$master getName] eq "scp_port"} { return $other }
            if {[$other isOutputSignal] && ![$master isBlock]} { set next $other }
        }
        if {$next eq ""} { return "" }
        set inputs {}
        foreach input [[$next getInst] getITerms] {
            if {[$input isInputSignal]} { lappend inputs $input }
        }
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
    return ""
}

# Sort the memory macros by partition and memory
# Staging macro i holds stg_wdata bits 64i+63:64i; egress macro (b, h) holds
# bits 128b+64h+63:128b+64h of egf_wdata, bank b and half h.
set memories [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set source [partition_pin [$inst findITerm {wdata_in[0]}]]
    if {$source eq ""} { error "floorplan: [$inst getName] reaches no partition" }
    set p [dict keys [dict filter $partitions value [$source getInst]]]
    set pin [[$source getMTerm] getName]
    if {![regexp {^(stg|egf)_wdata\[(\d+)\]$} $pin -> kind bit]} {
        error "floorplan: [$inst getName] takes its write data from $pin"
    }
    dict set memories $p $kind [expr {$bit / 64}] $inst
}

# Find the mean position of a group of partition pins
proc pin_centre {inst pattern} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    return [expr {$count ? [um [expr {$sum / $count}]] : 0.0}]
}

# Place the memory macros above their partition
# Each partition gets two rows of two mirrored pairs. A pair faces its pin
# edges across a channel that holds the hold buffers of the macro inputs.
# The staging pairs go on the side nearer the partition's stg pins.
set macro_master [[lindex [dict values [dict get $memories 0 stg]] 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set pair_channel 15.0
set trunk_channel 4.05
set row_gap 2.16
set macro_bottom [snap [expr {$partition_top + $trunk_channel}] $row_height]
set macro_rows [list $macro_bottom [snap [expr {$macro_bottom + $macro_height + $row_gap}] $row_height]]
set macro_top [expr {[lindex $macro_rows 1] + $macro_height}]
dict for {p inst} $partitions {
    set x [lindex $partition_x $p]
    set staging_left [expr {[pin_centre $inst stg_*] <= [pin_centre $inst egf_*]}]
    set centres [list [expr {$x + $partition_width / 4}] [expr {$x + 3 * $partition_width / 4}]]
    set columns [expr {$staging_left ? [list stg egf] : [list egf stg]}]
    foreach kind $columns centre $centres {
        for {set row 0} {$row < 2} {incr row} {
            set y [lindex $macro_rows $row]
            set west [dict get $memories $p $kind [expr {2 * $row}]]
            set east [dict get $memories $p $kind [expr {2 * $row + 1}]]
            set west_x [snap [expr {$centre - $pair_channel / 2 - $macro_width}] $site_width]
            set east_x [snap [expr {$centre + $pair_channel / 2}] $site_width]
            place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY -exact
            place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
puts "floorplan: macro rows at [join $macro_rows { and }] um, top at [format %.2f $macro_top] um"

# Guide each plane slice's cells above its two ports
# The region is the band above partitions 2k and 2k+1 up to the north edge,
# under the slice's own fabric pins. It steers global placement only and is
# dropped after it.
set plane_regions {}
for {set k 0} {$k < 4} {incr k} {
    set left [expr {[lindex $partition_x [expr {2 * $k}]] - ($k > 0 ? $channel / 2 : [lindex $partition_x 0] - [um [$core xMin]])}]
    set right [expr {[lindex $partition_x [expr {2 * $k + 1}]] + $partition_width + ($k < 3 ? $channel / 2 : 0)}]
    if {$k == 3} { set right [um [$core xMax]] }
    lappend plane_regions [list $left $partition_top $right [um [$core yMax]]]
    set members {}
    foreach inst [$block getInsts] {
        if {[string match "u_plane${k}\[./\]*" [string map {\\ {}} [$inst getName]]]} { lappend members $inst }
    }
    if {![llength $members]} {
        puts "floorplan: no cells of plane slice $k found"
        continue
    }
    set region [odb::dbRegion_create $block plane$k]
    $region setRegionType INCLUSIVE
    lassign [lindex $plane_regions end] x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region plane$k]
    foreach inst $members { $group addInst $inst }
    puts "floorplan: plane slice $k, [llength $members] cells in [format {%.1f %.1f %.1f %.1f} $x0 $y0 $x1 $y1]"
}

# Place a top pin on a die edge
proc edge_pin {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Put the framer, line clock and rate pins under the partition pins they feed
set south_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(fr\d+_|line_[ab]_clk_|line_rst_n_|rate_(sel|ack)_)} $name]} continue
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "scp_port"} { set target $iterm }
    }
    if {$target eq ""} { error "floorplan: $name reaches no partition pin" }
    set box [$target getBBox]
    set layer [[lindex [[$target getMTerm] getMPins] 0] getGeometry]
    set layer [[[lindex $layer 0] getTechLayer] getName]
    edge_pin $name $layer [um [expr {([$box xMin] + [$box xMax]) / 2}]] 0
    incr south_count
}
puts "floorplan: $south_count framer-side pins on the south edge"

# Spread each plane's fabric pins along the north edge above its ports
set north_layer M5
for {set k 0} {$k < 4} {incr k} {
    set names {}
    foreach side {out in} {
        lappend names fab${k}_${side}_valid fab${k}_${side}_ready
        for {set bit 0} {$bit < 576} {incr bit} { lappend names "fab${k}_${side}_data\[$bit\]" }
    }
    set x0 [expr {[lindex $partition_x [expr {2 * $k}]] + 1.0}]
    set x1 [expr {[lindex $partition_x [expr {2 * $k + 1}]] + $partition_width - 1.0}]
    set step [expr {($x1 - $x0) / ([llength $names] - 1)}]
    set i 0
    foreach name $names {
        edge_pin $name $north_layer [expr {$x0 + $i * $step}] $die_height
        incr i
    }
}

# Put the clock root and reset at the northwest corner
edge_pin core_clk $north_layer 1.0 $die_height
edge_pin core_rst_n $north_layer 1.5 $die_height

# Put scan, test and status pins on the west edge, scan clock nearest the corner
set west_names [list scan_clk test_mode scan_en]
foreach bus {scan_in scan_out} {
    for {set bit 0} {$bit < 16} {incr bit} { lappend west_names "$bus\[$bit\]" }
}
for {set bit 0} {$bit < 5} {incr bit} { lappend west_names "stat_addr\[$bit\]" }
for {set bit 0} {$bit < 16} {incr bit} { lappend west_names "stat_data\[$bit\]" }
set y [expr {$die_height - 1.5}]
foreach name $west_names {
    edge_pin $name M4 0 $y
    set y [expr {$y - 0.768}]
}

# Check that every pin is placed
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend loose [$bterm getName] }
}
if {[llength $loose]} {
    error "floorplan: [llength $loose] pins left unplaced, such as [lrange $loose 0 4]"
}

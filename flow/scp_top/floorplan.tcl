# scp_top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core [$block getCoreArea]
set row_height 0.27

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
# Put the partitions on the grid of the top's vertical tracks
# A partition's edge pins sit on its own M3 and M5 tracks, so its origin
# must fall on both of the top's. The pitch is rounded down to that grid,
# so that no channel grows past the limit.
proc track_grid {layer_name {axis X}} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    lassign [$grid getGridPattern$axis 0] origin count step
    return [list $origin $step]
}
proc lcm {a b} {
    set x $a
    set y $b
    while {$y} { lassign [list $y [expr {$x % $y}]] x y }
    return [expr {$a / $x * $b}]
}
set pin_grid [um [lcm [lindex [track_grid M3] 1] [lindex [track_grid M5] 1]]]
set pitch [expr {floor(($partition_width + $channel) / $pin_grid + 1e-6) * $pin_grid}]
set channel [expr {$pitch - $partition_width}]
set row_start [expr {floor(($die_width - 8 * $partition_width - 7 * $channel) / 2 / $pin_grid) * $pin_grid}]
set partition_x {}
for {set p 0} {$p < 8} {incr p} {
    set x [expr {$row_start + $p * $pitch}]
    lappend partition_x $x
    place_macro -macro_name [[dict get $partitions $p] getName] -location [list $x $south_margin] -orientation R0 -exact
}
set partition_top [expr {$south_margin + $partition_height}]
puts "floorplan: channels [format %.3f $channel] um, partition row [format %.3f $row_start] to [format %.3f [expr {$row_start + 8 * $partition_width + 7 * $channel}]] um"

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

# Put the memory pins where the router reaches them cleanly
# The pins are 24 nm squares on M4, 24 nm from the end of a supply rail.
# Where an M5 or M3 track crossed a pin's outer half, the router ended its
# M4 wire past the pin, into the gap to that rail, and broke its spacing
# (330 to 500 violations a macro in the first routes); pins between M5
# tracks got no access point at all. The macros that routed clean had the
# nearest inward M5 track 8 nm from the pin's centre and the nearest
# inward M3 track 11 to 17 nm from it, so every macro is moved, by less
# than the 144 nm period of the two grids, to such a place.
set macro_pin [[$macro_master findMTerm {wdata_in[0]}] getBBox]
set macro_pin_x [um [expr {([$macro_pin xMin] + [$macro_pin xMax]) / 2}]]
lassign [track_grid M5] ::m5_origin ::m5_step
lassign [track_grid M3] ::m3_origin ::m3_step
proc pin_clear_of_rails {x pin_offset inward} {
    global m5_origin m5_step m3_origin m3_step
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pin [expr {round(($x + $pin_offset) * $dbu)}]
    set period [lcm $m5_step $m3_step]
    set best ""
    for {set shift [expr {-$period / 2}]} {$shift < $period / 2} {incr shift} {
        set m5_inward [expr {(($m5_origin - $pin - $shift) * $inward) % $m5_step}]
        set m3_inward [expr {(($m3_origin - $pin - $shift) * $inward) % $m3_step}]
        if {$m5_inward != 8 || $m3_inward < 11 || $m3_inward > 17} continue
        if {$best eq "" || abs($shift) < abs($best)} { set best $shift }
    }
    if {$best eq ""} { error "floorplan: no memory position near $x um keeps its pins clear of the rails" }
    return [expr {$x + [um $best]}]
}
set trunk_channel 4.05
set row_gap 2.16

# Put the memory pins on M4 tracks
set macro_pin_y [um [expr {([$macro_pin yMin] + [$macro_pin yMax]) / 2}]]
lassign [track_grid M4 Y] ::m4_origin ::m4_step
proc pin_on_track {y pin_offset} {
    global m4_origin m4_step
    set pin [expr {round(($y + $pin_offset) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set shift [expr {($m4_origin - $pin) % $m4_step}]
    if {$shift > $m4_step / 2} { set shift [expr {$shift - $m4_step}] }
    return [expr {$y + [um $shift]}]
}
set macro_bottom [pin_on_track [expr {$partition_top + $trunk_channel}] $macro_pin_y]
set macro_rows [list $macro_bottom [pin_on_track [expr {$macro_bottom + $macro_height + $row_gap}] $macro_pin_y]]
set macro_top [expr {[lindex $macro_rows 1] + $macro_height}]
set pair_edges {}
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
            set west_x [pin_clear_of_rails [expr {$centre - $pair_channel / 2 - $macro_width}] [expr {$macro_width - $macro_pin_x}] -1]
            set east_x [pin_clear_of_rails [expr {$centre + $pair_channel / 2}] $macro_pin_x 1]
            place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY -exact
            place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
        }
        lappend pair_edges [expr {$west_x + $macro_width}] $east_x
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
puts "floorplan: macro rows at [join $macro_rows { and }] um, top at [format %.2f $macro_top] um"

# Keep the channels free for wires and repair buffers
# Soft blockages keep global placement out of the strip that carries the
# clock trunk above the partitions, the channels between partitions and
# the pin channel of each macro pair. Repair buffers and the macro inputs'
# hold buffers may still go there.
proc soft_blockage {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
soft_blockage $core_x0 $partition_top $core_x1 $macro_bottom
for {set p 0} {$p < 7} {incr p} {
    soft_blockage [expr {[lindex $partition_x $p] + $partition_width}] [um [$core yMin]] [lindex $partition_x [expr {$p + 1}]] $partition_top
}
foreach {west_x east_x} $pair_edges {
    soft_blockage $west_x $macro_bottom $east_x $macro_top
}
puts "floorplan: soft blockages over the trunk strip, 7 partition channels and [expr {[llength $pair_edges] / 2}] pair channels"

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

# Order each plane's fabric pins by the partition pins they serve
# A cell crosses the partition edge as two 288-bit beats, so fabric bits i
# and i+288 both come from or go to partition bit i. Each such pair sits
# together, and the pairs follow the order of the partition's own pins,
# so that no bit slice is stretched along the edge.
proc local_x {master pin} {
    set box [[$master findMTerm $pin] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set plane_names [dict create]
foreach side {out in} {
    set order {}
    for {set bit 0} {$bit < 288} {incr bit} {
        lappend order [list [local_x $partition_master "cell_${side}_data\[$bit\]"] $bit]
    }
    set bits {}
    foreach entry [lsort -integer -index 0 $order] {
        lappend bits [lindex $entry 1] [expr {[lindex $entry 1] + 288}]
    }
    dict set plane_names $side $bits
}

# Spread each plane's fabric pins along the north edge above its ports
# The outgoing stream takes the west half of the span and the incoming one
# the east half, as the partitions' own cell pins lie.
set north_layer M5
for {set k 0} {$k < 4} {incr k} {
    set names {}
    foreach side {out in} {
        lappend names fab${k}_${side}_valid fab${k}_${side}_ready
        foreach bit [dict get $plane_names $side] { lappend names "fab${k}_${side}_data\[$bit\]" }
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

# Put the clock root at the northwest corner
edge_pin core_clk $north_layer 1.0 $die_height

# Put the core reset in the middle of the north edge
# Its release must reach every block's synchronizer within a core cycle.
# From the corner, plane 3's lay 1,110 um away and partition 7's 1,330 um,
# and their repeated wires missed the cycle by 54 and 154 ps. The gap
# between the fabric pins of planes 1 and 2, above the channel between
# partitions 3 and 4, halves the farthest distance.
set reset_x [expr {[lindex $partition_x 3] + $partition_width + $channel / 2}]
edge_pin core_rst_n $north_layer $reset_x $die_height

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

# Fix a cell on the row and site nearest a point
proc fix_cell {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        set site [$row getSpacing]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        return
    }
    error "floorplan: no row at [expr {double($y) / $dbu}] um for [$inst getName]"
}

# Fix the reset synchronizers in the middle of their blocks
# The synchronizers of the plane slices and of the status block are chained
# for scan, and the placer would pull each one towards its scan neighbours
# and away from the thousands of registers that its reset reaches. Each
# plane's pair sits above the channel between its two partitions, in the
# middle of the plane band, and the status block's pair beside its pins.
set band_y [expr {($macro_top + [um [$core yMax]]) / 2}]
set status_y {}
foreach bterm [$block getBTerms] {
    if {![string match stat_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend status_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set status_y [expr {[tcl::mathop::+ {*}$status_y] / [llength $status_y]}]
set sync_places {}
for {set k 0} {$k < 4} {incr k} {
    lappend sync_places u_plane$k [expr {[lindex $partition_x [expr {2 * $k}]] + $partition_width + $channel / 2}] $band_y
}
lappend sync_places u_status [expr {[um [$core xMin]] + 6.0}] $status_y
foreach {owner x y} $sync_places {
    foreach stage {u_first u_second} {
        set inst [$block findInst "$owner.u_reset.$stage"]
        if {$inst eq "NULL"} { error "floorplan: no reset synchronizer $owner.u_reset.$stage" }
        fix_cell $inst $x $y
        set x [expr {$x + [um [[$inst getMaster] getWidth]] + 0.54}]
    }
}
puts "floorplan: [expr {[llength $sync_places] / 3}] reset synchronizers fixed, plane band centre at [format %.2f $band_y] um"

# Gather the status registers of each block beside its synchronizer
# The status counters move west from plane to plane in a chain of 80-bit
# registers. Left free, the placer spreads each chain evenly along the die,
# away from the reset of the block that owns it. Each block's registers go
# into a small region around its synchronizer.
set status_box 24.0
foreach {owner x y} $sync_places {
    set pattern [expr {$owner eq "u_status" ? "u_status.*" : "$owner.g_status*"}]
    set members {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [$inst getPlacementStatus] ne "FIRM"} {
            lappend members $inst
        }
    }
    set x0 [expr {max([um [$core xMin]], $x - $status_box / 2)}]
    set y0 [expr {$y - $status_box / 2}]
    set region [odb::dbRegion_create $block ${owner}_status]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($x0 + $status_box) * $dbu)}] [expr {round(($y0 + $status_box) * $dbu)}]
    set group [odb::dbGroup_create $region ${owner}_status]
    foreach inst $members { $group addInst $inst }
    puts "floorplan: [llength $members] status registers of $owner within [format {%.1f %.1f} $x0 $y0] + $status_box um"
}

# Check that every pin is placed
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend loose [$bterm getName] }
}
if {[llength $loose]} {
    error "floorplan: [llength $loose] pins left unplaced, such as [lrange $loose 0 4]"
}

# scp_top after global placement

# Drop the status regions
# They only gather each block's status registers during global placement.
# Kept, they would also pull the buffers that repair adds to those
# registers' nets into the same small boxes.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {[string match *_status [$group getName]]} { odb::dbGroup_destroy $group }
}
foreach region [$block getRegions] {
    if {[string match *_status [$region getName]]} { odb::dbRegion_destroy $region }
}

# Stitch the scan chains by location
# The top's pins are placed with the floorplan, so the flow skips the
# placement without pins, and the chains are stitched after this one.
source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# scp_top after global placement

# Drop the plane slice regions
# They only guide global placement. As fences they would keep the top's
# other cells, and the buffers that repair adds later, out of the band.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {[string match plane* [$group getName]]} { odb::dbGroup_destroy $group }
}
foreach region [$block getRegions] {
    if {[string match plane* [$region getName]]} { odb::dbRegion_destroy $region }
}

# scp_top before the placement repairs

# Put the long nets on the upper layers
# Resets, scan links, status hops and the west pins run between blocks
# over 250 um and more, and must arrive within a cycle. Planned on the
# average layer, their repeaters missed the cycle by up to 130 ps. The
# router's own layer setting applies here, where the tool layer gives it.
set long_length 250.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long_nets 0
if {[info exists ::env(TOP_LONG_NET_ROUTING)] && $::env(TOP_LONG_NET_ROUTING) ne ""} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set box [$net getTermBBox]
        if {$box eq "NULL"} continue
        if {[$box getDX] + [$box getDY] < $long_length * $dbu} continue
        {*}$::env(TOP_LONG_NET_ROUTING) [get_nets [$net getName]]
        incr long_nets
    }
}
puts "resize_pre: $long_nets nets of $long_length um or more on the upper layers"

# Let repair choose among all buffers
# From the pruned list the repairs took SLVT buffers for about a quarter
# of all cells, where the limit is a quarter per level with the clock
# network included.
set_opt_config -disable_buffer_pruning 1

# Netlist of a saved layout

read_db $::env(NETLIST_DB)

# Leave out taps, fillers and other cells without signal pins
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $physical $name]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { dict set physical $name 1 }
}

write_verilog -remove_cells [dict keys $physical] $::env(NETLIST_OUT)
puts "layout_netlist: $::env(NETLIST_OUT) without [join [dict keys $physical] {, }]"

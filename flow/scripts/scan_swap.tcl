# Scan flip-flop swap

# Replace every plain flip-flop by its scan twin of the same drive and
# threshold. The twin's SE pin takes scan_en and SI stays open until the
# chains are stitched after global placement. DFFASRHQNx1 has no twin: the
# reset synchronizers are scanned through their own multiplexers.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} continue
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for [[$inst getMaster] getName] at [$inst getName]"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # Keep the flip-flop in the region that the floorplan gave it
    if {$group ne "NULL"} { $group addInst $scan_flop }
    incr swapped
}

# Tie the test enable of inferred clock gates to test_mode
# Clock gates that synthesis inferred come with the test enable tied low,
# which would stop their registers from shifting. Those of the RTL are
# wired to test_mode already.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_gates $inst }
}
set retied 0
foreach inst $clock_gates {
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    set tie ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                set tie [$iterm getInst]
            }
        }
    }
    if {$net ne "NULL" && $tie eq ""} continue
    $enable disconnect
    $enable connect $test_mode
    if {$tie ne "" && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    incr retied
}

puts "scan_swap: $swapped flip-flops swapped for scan flip-flops, $retied clock gates tied to test_mode"

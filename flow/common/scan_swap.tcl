# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to their scan twins
# ----------------------------------------------------------------------------

# Every flop with a scan twin becomes one, with its test enable on scan_en.
# Flops without a twin are those with asynchronous pins, which only the
# reset synchronizers have, and they stay as they are.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_} [$master getName] -> size]} {
        if {[$master getType] eq "CORE"} { lappend unswapped "[$inst getName] ([$master getName])" }
        continue
    }
    set twin [$db findMaster ${scan_cell_prefix}x${size}_ASAP7_75t_${scan_cell_vt}]

    # The twin has two more pins, so the instance is made anew under its
    # own name and takes over the connections.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $unswapped] left without a twin"
foreach entry $unswapped { puts "  $entry" }

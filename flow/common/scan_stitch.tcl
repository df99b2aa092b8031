# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by placement, one clock domain each
# ----------------------------------------------------------------------------

# Clock port that reaches a clock pin, back through clock gates and
# buffers; before the tree these are the only cells on a clock net.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set input "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Instance that drives a net, looking through buffers and inverters.
proc scan_source {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# ============================================================================
# Scan flops by domain
# ============================================================================

set domain_flops [dict create]
set domain_of    [dict create]
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} continue
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} { error "scan stitch: no clock port reaches [$inst getName]" }
    dict lappend domain_flops $root $inst
    dict set domain_of [$inst getName] $root
}

# A flop whose data comes straight from a flop of another domain is the
# first stage of a synchronizer, and no chain may end on it, since the
# scan output would then follow a metastable node.
set first_stages [dict create]
dict for {name root} $domain_of {
    set inst   [$block findInst $name]
    set source [scan_source [[$inst findITerm D] getNet]]
    if {$source eq ""} continue
    set source_clock [$source findITerm CLK]
    if {$source_clock eq "NULL"} continue
    set source_root [scan_clock_root $source_clock]
    if {$source_root ne "" && $source_root ne $root} { dict set first_stages $name 1 }
}

# ============================================================================
# Chains
# ============================================================================

# Flops are ordered in bands of rows, east and west in turn, and each
# domain's list is cut into its chains of equal length.
set band [expr {4 * 270 * [[ord::get_db_tech] getDbUnitsPerMicron] / 1000}]
set chain_ports [dict create]
foreach {chain clock} $scan_chains { dict lappend chain_ports $clock $chain }

set chain_cells [dict create]
dict for {clock chains} $chain_ports {
    if {![dict exists $domain_flops $clock]} { error "scan stitch: no flops on $clock" }
    set keyed {}
    foreach inst [dict get $domain_flops $clock] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    set count [llength $chains]
    set size  [expr {([llength $ordered] + $count - 1) / $count}]
    foreach chain $chains {
        set cells [lrange $ordered 0 [expr {$size - 1}]]
        set ordered [lrange $ordered $size end]
        # last cell must not be a synchronizer's first stage
        for {set last [expr {[llength $cells] - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $first_stages [[lindex $cells $last] getName]]} break
        }
        if {$last < 0} { error "scan stitch: chain $chain holds only synchronizer first stages" }
        set cells [concat [lreplace $cells $last $last] [list [lindex $cells $last]]]
        dict set chain_cells $chain $cells
    }
}

# ============================================================================
# Wiring
# ============================================================================

# The RTL ties each scan_out to its scan_in until this point; the buffers
# of that feedthrough go, then scan_in, the flops (SI from the previous QN)
# and a buffer to scan_out are joined in order.
dict for {chain cells} $chain_cells {
    set in_net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set net      [$out_term getNet]
    set feedthrough {}
    while {$net ne $in_net} {
        set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            error "scan stitch: scan_out\[$chain\] is not a feedthrough of scan_in\[$chain\]"
        }
        lappend feedthrough $driver
        set net [[$driver findITerm A] getNet]
    }
    set out_net [$out_term getNet]
    foreach driver $feedthrough {
        set driven [[$driver findITerm Y] getNet]
        odb::dbInst_destroy $driver
        if {[llength [$driven getITerms]] + [llength [$driven getBTerms]] == 0} { odb::dbNet_destroy $driven }
    }

    set previous $in_net
    foreach inst $cells {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set clock [dict get $domain_of [[lindex $cells 0] getName]]
    puts [format "scan chain %d: %d flops on %s, from %s to %s" $chain [llength $cells] $clock \
        [[lindex $cells 0] getName] [[lindex $cells end] getName]]
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages kept off the chain ends"

# ----------------------------------------------------------------------------
# check_floorplan.tcl : partition floorplan and scan against targets
# ----------------------------------------------------------------------------
# Environment: CHECK_DEF (a placed DEF), CHECK_SETUP (the layout settings).

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

# ============================================================================
# Targets
# ============================================================================

# shape, start and layers of the partition, as the specification gives them
set target_aspect       1.2
set target_aspect_tol   0.1
set target_utilization  0.50
set target_util_tol     0.05
set target_top_layer    M6
set target_chains       {0 core_clk 1 core_clk 2 phy_rx_clk 3 phy_rx_clk}
set target_pin_edges {
    tile_tx_data  top    west   tile_tx_valid  top    west
    tile_rx_data  top    east   tile_rx_valid  top    east
    phy_tx_data   bottom west   phy_rx_data    bottom east
    phy_rx_clk    bottom east   phy_rx_rst_n   bottom east
    sched_        top    any    lock_          top    any
    err_          top    any    core_clk       top    any
    core_rst_n    top    any    scan_          top    any
    ring_in_      left   any    ring_out_      right  any
}

# ============================================================================
# Inputs
# ============================================================================

set def_file $env(CHECK_DEF)
source $env(CHECK_SETUP)

set platform_dir $env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc um {value} { global dbu; expr {double($value) / $dbu} }

# ============================================================================
# Settings
# ============================================================================

verdict settings:aspect [expr {abs($core_aspect - $target_aspect) <= $target_aspect_tol}] "core_aspect $core_aspect"
verdict settings:utilization [expr {abs($core_utilization - $target_utilization) <= 0.001}] \
    "core_utilization $core_utilization"
set layer_ok [expr {[lindex [split $routing_layers -] end] eq $target_top_layer \
                    && [lindex [split $signal_layers -] end] eq $target_top_layer \
                    && $supply_pin_layer eq $target_top_layer}]
verdict settings:layers $layer_ok "routing $routing_layers, signal $signal_layers, supply pins $supply_pin_layer"
set chains_ok [expr {[dict create {*}$scan_chains] eq [dict create {*}$target_chains]}]
verdict settings:chains $chains_ok "scan_chains [string trim [regsub -all {\s+} $scan_chains " "]]"

# ============================================================================
# Shape and utilization
# ============================================================================

set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict shape [expr {abs($aspect - $target_aspect) <= $target_aspect_tol}] \
    [format "core %.1f x %.1f um, %.2f to 1, long side east-west" $core_width $core_height $aspect]

set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {$area / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $target_util_tol}] \
    [format "cells, taps and macros %.1f%% of the core" [expr {100 * $utilization}]]

# ============================================================================
# Register files
# ============================================================================

# Each stands in the east half, north of the centre line, its M4 pins face
# west, and a hard placement keep-out lies along that pin edge.
set middle_x [expr {[um [$core xMin]] + $core_width / 2}]
set middle_y [expr {[um [$core yMin]] + $core_height / 2}]
set hard_blockages [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    $blockage getBBox
}]
verdict macros:count [expr {[llength $macros] == 3}] "[llength $macros] macros"
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend pin_x [um $x] }
    }
    set west_edge [um [$box xMin]]
    set facing_west [expr {[llength $pin_x] > 0 && [tcl::mathfunc::max {*}$pin_x] - $west_edge < 0.1}]
    verdict macro:orientation $facing_west "$name [$inst getOrient], pins on the west edge"
    verdict macro:place [expr {$west_edge >= $middle_x - $sram_channel && [um [$box yMin]] >= $middle_y}] \
        [format "%s at (%.1f %.1f), east half and north of the centre" $name $west_edge [um [$box yMin]]]

    set covered 0
    foreach blockage $hard_blockages {
        if {[$blockage xMax] <= [$box xMin] && [um [$box xMin]] - [um [$blockage xMax]] <= 1.0
            && [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]
            && [um [$blockage getDX]] >= 1.0} { set covered 1 }
    }
    verdict macro:keepout $covered "$name, pin-edge keep-out"
}

# ============================================================================
# Pins
# ============================================================================

set die [$block getDieArea]
set misplaced {}
set too_high  {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $target_top_layer} { lappend too_high "$name on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    set edge ""
    foreach {prefix side half} $target_pin_edges {
        if {[string match $prefix* $name]} { set edge $side; set part $half; break }
    }
    if {$edge eq ""} { lappend misplaced "$name (no interface)"; continue }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getRoutingLevel]
            if {$layer > [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]} {
                lappend too_high "$name on [[$box getTechLayer] getName]"
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set on [dict create \
                top    [expr {$y >= [$die yMax] - 200}] bottom [expr {$y <= [$die yMin] + 200}] \
                left   [expr {$x <= [$die xMin] + 200}] right  [expr {$x >= [$die xMax] - 200}]]
            set half_ok [expr {$part eq "any" || ($part eq "west") == ($x < ([$die xMin] + [$die xMax]) / 2)}]
            if {![dict get $on $edge] || !$half_ok} { lappend misplaced "$name ($edge $part)" }
        }
    }
    incr pin_count
}
verdict pins:sides [expr {[llength $misplaced] == 0}] \
    "$pin_count signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
verdict pins:layers [expr {[llength $too_high] == 0}] "[llength $too_high] pins off M1-$target_top_layer [lrange $too_high 0 4]"

# ============================================================================
# Routing layers
# ============================================================================

set high_wires 0
set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_wires }
        }
    }
}
verdict layers:grid [expr {$high_wires == 0}] "$high_wires supply shapes above $target_top_layer"

# ============================================================================
# Scan chains
# ============================================================================

proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

# clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set cell [driver_of $net]
        if {$cell eq ""} return ""
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# next scan input fed by a net through buffers and inverters, else the
# scan_out port that it reaches; other loads are functional
proc next_in_chain {net} {
    set queue [list $net]
    set port {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                set port [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm Y] getNet] }
        }
    }
    return $port
}

set flops {}
set asynchronous {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
    if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
        lappend asynchronous [$inst getName]
    } else {
        lappend flops $inst
    }
}

set on_chain [dict create]
set chain_faults {}
foreach {chain clock} $target_chains {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} { lappend chain_faults "scan_in\[$chain\] missing"; continue }
    set step [next_in_chain [$in_term getNet]]
    set length 0
    set last ""
    while {[lindex $step 0] eq "flop"} {
        set inst [lindex $step 1]
        if {[dict exists $on_chain [$inst getName]]} { lappend chain_faults "chain $chain loops at [$inst getName]"; break }
        dict set on_chain [$inst getName] $chain
        set domain [clock_port [$inst findITerm CLK]]
        if {$domain ne $clock} { lappend chain_faults "chain $chain: [$inst getName] on $domain" }
        set last $inst
        incr length
        set output [[$inst findITerm QN] getNet]
        set step [expr {$output eq "NULL" ? {} : [next_in_chain $output]}]
    }
    if {$step ne [list port "scan_out\[$chain\]"]} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    if {$last ne ""} {
        set source [driver_of [[$last findITerm D] getNet]]
        while {$source ne "" && [regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
            set source [driver_of [[$source findITerm A] getNet]]
        }
        if {$source ne "" && [$source findITerm CLK] ne "NULL" && [clock_port [$source findITerm CLK]] ne $clock} {
            lappend chain_faults "chain $chain ends on synchronizer first stage [$last getName]"
        }
    }
    puts [format "     chain %d: %d flops on %s" $chain $length $clock]
}
set missing [lmap inst $flops { if {[dict exists $on_chain [$inst getName]]} continue; $inst getName }]
verdict scan:chains [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 3]"
verdict scan:coverage [expr {[llength $missing] == 0}] \
    "[dict size $on_chain] of [llength $flops] flops on chains; off: [lrange $missing 0 4]"
verdict scan:exempt [expr {[llength $asynchronous] % 2 == 0}] \
    "[llength $asynchronous] reset-synchronizer flops off the chains: $asynchronous"

# ============================================================================
# Verdict
# ============================================================================

puts [expr {$failures ? "check_floorplan: $failures checks failed" : "check_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]

# ----------------------------------------------------------------------------
# top_floorplan.tcl : extender strip, partition row and pins
# ----------------------------------------------------------------------------
# Environment: CHECK_DEF (a DEF of the top), CHECK_LEFS.

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

# ============================================================================
# Targets
# ============================================================================

# The south gap leaves room for the PHY pins' band, and the north channel
# must hold at least a few rows of relay registers.
set target_aspect        10.0
set target_aspect_tol    0.15
set channel_max          12.0
set south_gap_max        5.4
set north_channel_min    5.0
set clock_clearance_min  2.0
set partition_count      8
set partition_cell       d2d_lane_group
set target_top_layer     M7
set target_pin_edges {
    spine_       left
    phy_         bottom
    tile_        top
}

# ============================================================================
# Inputs
# ============================================================================

foreach lef $env(CHECK_LEFS) { read_lef $lef }
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
proc um {value} { global dbu; expr {double($value) / $dbu} }

# ============================================================================
# Shape
# ============================================================================

set die    [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
verdict shape [expr {abs($aspect / $target_aspect - 1.0) <= $target_aspect_tol}] \
    [format "die %.1f x %.1f um, %.2f to 1" $width $height $aspect]
puts [format "FIGURE top_aspect %.2f" $aspect]

# ============================================================================
# Partition row
# ============================================================================

set partitions [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_cell} continue
    list [um [[$inst getBBox] xMin]] $inst
}]]
verdict partitions:count [expr {[llength $partitions] == $partition_count}] "[llength $partitions] instances of $partition_cell"
if {![llength $partitions]} {
    puts "top_floorplan: no partitions placed"
    exit 1
}

set orients [lsort -unique [lmap entry $partitions { [lindex $entry 1] getOrient }]]
verdict partitions:orient [expr {[llength $orients] == 1}] "orientations $orients"

set bottoms [lsort -unique -real [lmap entry $partitions { um [[[lindex $entry 1] getBBox] yMin] }]]
set south_gap [expr {[lindex $bottoms 0] - [um [$die yMin]]}]
verdict partitions:row [expr {[llength $bottoms] == 1}] "bottom edges at [join $bottoms {, }] um"
verdict partitions:south [expr {$south_gap <= $south_gap_max}] \
    [format "row %.2f um above the south edge (at most %.1f)" $south_gap $south_gap_max]

set channels {}
set overlaps 0
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set gap [expr {[lindex $right 0] - [um [[[lindex $left 1] getBBox] xMax]]}]
    if {$gap <= 0} { incr overlaps }
    lappend channels [format %.2f $gap]
}
set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
verdict partitions:channels [expr {$widest <= $channel_max && $overlaps == 0}] \
    "channels [join $channels {, }] um (at most $channel_max)"
puts [format "FIGURE top_channel_max_um %.2f" $widest]

set row_top [tcl::mathfunc::max {*}[lmap entry $partitions { um [[[lindex $entry 1] getBBox] yMax] }]]
set north [expr {[um [$die yMax]] - $row_top}]
verdict north_channel [expr {$north >= $north_channel_min}] \
    [format "%.2f um between the row and the north edge (at least %.1f)" $north $north_channel_min]
puts [format "FIGURE top_north_channel_um %.2f" $north]

# ============================================================================
# Pins
# ============================================================================

set misplaced {}
set too_high  {}
set counts [dict create left 0 bottom 0 top 0]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set edge ""
    foreach {prefix side} $target_pin_edges {
        if {[string match $prefix* $name]} { set edge $side; break }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend too_high "$name on [[$box getTechLayer] getName]"
            }
            if {$edge eq ""} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set on [dict create \
                top    [expr {$y >= [$die yMax] - 200}] bottom [expr {$y <= [$die yMin] + 200}] \
                left   [expr {$x <= [$die xMin] + 200}]]
            if {![dict get $on $edge]} { lappend misplaced "$name ($edge)" }
        }
    }
    if {$edge ne ""} { dict incr counts $edge }
}
verdict pins:sides [expr {[llength $misplaced] == 0 && [dict get $counts left] > 0 \
                          && [dict get $counts bottom] > 0 && [dict get $counts top] > 0}] \
    "[dict get $counts left] spine, [dict get $counts bottom] PHY and [dict get $counts top] tile pins,\
     [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# core clock at the row's middle
set middle [expr {[llength $partitions] / 2}]
set channel_x0 [um [[[lindex $partitions $middle-1 1] getBBox] xMax]]
set channel_x1 [lindex $partitions $middle 0]
set clock_term [$block findBTerm core_clk]
set clock_at ""
set clock_ok 0
if {$clock_term ne "NULL"} {
    foreach bpin [$clock_term getBPins] {
        foreach box [$bpin getBoxes] {
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set clock_at [format "x %.2f y %.2f um" $x $y]
            set clock_ok [expr {$y >= [um [$die yMax]] - 0.2 && $x >= $channel_x0 && $x <= $channel_x1}]
        }
    }
}
set clearance 1e9
if {$clock_at ne ""} {
    regexp {x (\S+) y (\S+)} $clock_at -> clock_x clock_y
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq "core_clk" || [$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
                set clearance [expr {min($clearance, hypot($x - $clock_x, $y - $clock_y))}]
            }
        }
    }
}
set clock_ok [expr {$clock_ok && $clearance >= $clock_clearance_min}]
verdict pins:clock $clock_ok [format "core_clk at %s, channel %.2f to %.2f um on the north edge,\
    %.2f um from the nearest pin (at least %.1f)" [expr {$clock_at eq "" ? "no pin" : $clock_at}] \
    $channel_x0 $channel_x1 $clearance $clock_clearance_min]

# ============================================================================
# Routing layers
# ============================================================================

set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_shapes }
        }
    }
}

# Signal wires are counted from the DEF text, which is quicker than
# decoding every net's wire in the database.
set above {}
for {set level [expr {$top_level + 1}]} {[$tech findRoutingLayer $level] ne "NULL"} {incr level} {
    lappend above [[$tech findRoutingLayer $level] getName]
}
set pattern "(ROUTED|NEW) ([join $above |]) "
set high_wires [lindex [exec sh -c "grep -cE '$pattern' $env(CHECK_DEF) || true"] 0]
verdict layers [expr {[llength $too_high] == 0 && $high_shapes == 0 && $high_wires == 0}] \
    "above $target_top_layer: [llength $too_high] pins, $high_shapes supply shapes, $high_wires wire segments"

# ============================================================================
# Verdict
# ============================================================================

puts [expr {$failures ? "top_floorplan: $failures checks failed" : "top_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]

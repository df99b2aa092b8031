# ----------------------------------------------------------------------------
# cts.tcl : lane-group clock trees and repair at both corners
# ----------------------------------------------------------------------------

source flow/d2d_lane_group/setup.tcl
read_db $build_dir/4_place.odb
source flow/common/corners.tcl
source flow/common/guards.tcl
set_thread_count $env(LAYOUT_THREADS)
guard_read_sdc $sdc_func
guard_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Register-file clock pins
# ============================================================================

# The tree builder would give the register files a macro tree of their own
# and clock them well ahead of the flops around them, which costs hold
# buffers on every input. Their clock pins leave the net here and join the
# register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net   [$iterm getNet]
        set root  [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]
        if {$root eq ""} { error "cts: [$inst getName]/$pin is not on a clock port's net" }
        lappend sram_clock_pins $iterm $root
        $iterm disconnect
    }
}

# ============================================================================
# Clock trees
# ============================================================================

# Both trees are built of RVT buffers on M4 to M6; the skew bound keeps
# the port registers near the mean arrival that the port budgets count from.
clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -max_skew  $clock_max_skew

# Leaf nets of a tree: those below the port through tree buffers that
# clock a register directly.
proc clock_leaves {port} {
    set block  [ord::get_db_block]
    set queue  [list [[$block findBTerm $port] getNet]]
    set leaves {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} { set leaf 1 }
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

# Each register-file clock pin loads 25 fF, several times a leaf's flops,
# so it gets a buffer of its own on the net that feeds the nearest leaf
# buffer. The buffer stands in for the leaf buffer, and the pin arrives
# with the leaf's flops.
set sram_clock_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach {iterm port} $sram_clock_pins {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach net [clock_leaves $port] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set parent [[[$driver getInst] findITerm A] getNet]
            if {$parent eq "NULL" || [llength [$parent getITerms]] > $clock_leaf_fanout} continue
            lassign [$driver getAvgXY] - x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} { set best $parent; set best_distance $distance }
        }
    }
    if {$best eq ""} { error "cts: no leaf of the $port tree found" }
    set buffer [odb::dbInst_create $block $sram_clock_master "sram_clock_buffer_$index"]
    set net    [odb::dbNet_create $block "sram_clock_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($pin_x - 2.0 * $dbu)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s buffered from %s, leaf driver %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / $dbu}]]
    incr index
}
detailed_placement

# Port budgets now count from each clock's mean arrival at its registers.
set ::clock_tree_built 1
guard_read_sdc $sdc_func
set_propagated_clock [all_clocks]
guard_constraints

# ============================================================================
# Timing repair
# ============================================================================

estimate_parasitics -placement
# Case analysis holds scan_en constant, and the repair of limits would
# leave its buffer tree out, so that repair runs with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
guard_macros

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {fanout slew cap} -digits 1 > $build_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -fields {fanout slew cap} -digits 1 > $build_dir/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

write_db  $build_dir/5_cts.odb
write_def $build_dir/cts.def

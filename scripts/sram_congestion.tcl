# ----------------------------------------------------------------------------
# sram_congestion.tcl : global-route demand in gcells around register files
# ----------------------------------------------------------------------------
# Sourced after global_route, with sram_cell, sram_band (um) and
# congestion_report set, and route_name where a stage reports more than one
# route. Sets sram_overflows to the count of gcells above 100% demand on
# any routing layer within the band around a register file.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} { error "sram congestion: no gcell grid, run global_route first" }

set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers [lmap layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer
}]

# ============================================================================
# Bands around the register files
# ============================================================================

set band [expr {round($sram_band * $dbu)}]
set areas {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set box [$inst getBBox]
    lappend areas [list [$inst getName] [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
                       [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]]
}
if {[llength $areas] == 0} { error "sram congestion: no $sram_cell in the design" }

# ============================================================================
# Demand per gcell and layer
# ============================================================================

set report [open $congestion_report w]
puts $report [format "%-10s %-8s %-8s %-6s %8s %8s %8s  %s" gcell x_um y_um layer capacity usage demand macro]
set sram_overflows 0
set checked 0
set peak 0.0
set peak_where ""
for {set i 0} {$i < [llength $grid_x]} {incr i} {
    set x0 [lindex $grid_x $i]
    set x1 [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x $i+1] : [[$block getDieArea] xMax]}]
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
        set y0 [lindex $grid_y $j]
        set y1 [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y $j+1] : [[$block getDieArea] yMax]}]
        set owner ""
        foreach area $areas {
            lassign $area name ax0 ay0 ax1 ay1
            if {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1} { set owner $name; break }
        }
        if {$owner eq ""} continue
        incr checked
        foreach layer $layers {
            set capacity [$grid getCapacity $layer $i $j]
            set usage    [$grid getUsage $layer $i $j]
            if {$capacity <= 0 && $usage <= 0} continue
            set demand [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 1000.0}]
            if {$demand > $peak} {
                set peak $demand
                set peak_where [format "%s at (%.2f %.2f)" [$layer getName] \
                    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
            }
            if {$usage > $capacity} {
                incr sram_overflows
                puts $report [format "%-10s %-8.2f %-8.2f %-6s %8.0f %8.0f %7.0f%%  %s" "$i,$j" \
                    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [$layer getName] \
                    $capacity $usage $demand $owner]
            }
        }
    }
}
close $report
set route_label [expr {[info exists route_name] ? " ($route_name)" : ""}]
puts [format "sram congestion%s: %d gcells within %.1f um of the register files, %d gcell layers above 100%%, peak %.0f%% on %s" \
    $route_label $checked $sram_band $sram_overflows $peak $peak_where]

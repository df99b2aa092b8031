# ----------------------------------------------------------------------------
# spares.tcl : spare gates and flops on the read path
# ----------------------------------------------------------------------------

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Read-path registers
# ============================================================================

# The SRAM output registers (fed by rdata_out) and the tile_rx port
# registers (driving tile_rx_*) bound the logic that the ECO changes.
set read_registers {}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    lappend srams $inst
    foreach iterm [$inst getITerms] {
        if {![string match rdata_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} { lappend read_registers [$load getInst] }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {![string match tile_rx_* [$bterm getName]]} continue
    set net $bterm
    set driver ""
    for {set depth 0} {$depth < 4 && $driver eq ""} {incr depth} {
        set source ""
        foreach iterm [[$net getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq ""} break
        if {[$source findITerm CLK] ne "NULL"} { set driver $source } else { set net [$source findITerm A] }
        if {$net eq "NULL"} break
    }
    if {$driver ne ""} { lappend read_registers $driver }
}
if {[llength $read_registers] == 0} { error "spares: no read-path registers found" }

set sum_x 0.0
set sum_y 0.0
foreach inst $read_registers {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $read_registers] / $dbu}]
set centre_y [expr {$sum_y / [llength $read_registers] / $dbu}]

# held inside the ECO region north of the register files
set core  [$block getCoreArea]
set south 1e9
set west  1e9
set east  0
foreach inst $srams {
    set box [$inst getBBox]
    set south [expr {min($south, [$box yMax])}]
    set west  [expr {min($west,  [$box xMin])}]
    set east  [expr {max($east,  [$box xMax])}]
}
set region_x0 [expr {double($west) / $dbu - $sram_channel}]
set region_x1 [expr {double($east) / $dbu}]
set region_y0 [expr {double($south) / $dbu + $sram_halo}]
set region_y1 [expr {double([$core yMax]) / $dbu}]
set centre_x  [expr {min(max($centre_x, $region_x0 + 6.0), $region_x1 - 6.0)}]
set centre_y  [expr {min(max($centre_y, $region_y0 + 2.0), $region_y1 - 2.0)}]
puts [format "spares: %d read-path registers, centre (%.2f %.2f)" [llength $read_registers] $centre_x $centre_y]

# ============================================================================
# Spare cells
# ============================================================================

# Inputs go to tie cells, a few pins each, and gates are dont_touch so that
# repair leaves them. The flops sit on the core clock and scan_en and are
# stitched into the core chains like the others; they stay free of
# dont_touch, which would stop the clock tree builder.
set db        [ord::get_db]
set tie       [$db findMaster TIELOx1_ASAP7_75t_R]
set spares    {}
foreach {cell count} $spare_gates {
    for {set i 0} {$i < $count} {incr i} { lappend spares $cell gate }
}
for {set i 0} {$i < $spare_flop_count} {incr i} { lappend spares $spare_flop flop }

set columns 8
set rows    [expr {([llength $spares] / 2 + $columns - 1) / $columns}]
set step_x  1.728
set step_y  [expr {2 * 0.27}]
set index   0
set tie_net ""
set tie_pins 0
set flop_clock  [[$block findBTerm $spare_flop_clock] getNet]
set flop_enable [[$block findBTerm scan_en] getNet]
foreach {cell kind} $spares {
    set name   [format "spare_%s_%d" [lindex [split $cell _] 0] $index]
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "spares: no cell $cell" }
    set inst   [odb::dbInst_create $block $master $name]
    set column [expr {$index % $columns}]
    set row    [expr {$index / $columns}]
    set x [expr {$centre_x + ($column - $columns / 2) * $step_x}]
    set y [expr {$centre_y + ($row - $rows / 2) * $step_y}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$kind eq "flop" && $pin eq "CLK"} { $iterm connect $flop_clock; continue }
        if {$kind eq "flop" && $pin eq "SE"}  { $iterm connect $flop_enable; continue }
        if {$kind eq "flop" && $pin eq "SI"}  continue
        if {$tie_net eq "" || $tie_pins >= 8} {
            set tie_cell [odb::dbInst_create $block $tie "spare_tie_$index"]
            $tie_cell setLocation [expr {round(($x + 0.864) * $dbu)}] [expr {round($y * $dbu)}]
            $tie_cell setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block "spare_tie_net_$index"]
            [$tie_cell findITerm L] connect $tie_net
            set tie_pins 0
        }
        $iterm connect $tie_net
        incr tie_pins
    }
    if {$kind eq "gate"} { $inst setDoNotTouch 1 }
    incr index
}
puts "spares: $index cells placed"

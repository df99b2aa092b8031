# ----------------------------------------------------------------------------
# pdn.tcl : extender supply grid, M7 straps over the partitions
# ----------------------------------------------------------------------------

source flow/d2d_extender/setup.tcl
read_db $build_dir/2_floorplan.odb
set_thread_count $env(LAYOUT_THREADS)

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails and M5/M6 straps under the extender's own regions (the west end and
# the north channel); M7 straps along the whole strip carry the supply to
# the partitions and become the extender's pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ============================================================================
# Partitions
# ============================================================================

# Each partition's M6 supply pins meet the M7 straps that cross it; the
# vias between them keep the deck's cut spacing.
define_pdn_grid -name partition -macro -cells $partition_cell -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Every second M7 strap over a partition is there for the partition's
# current, so its vias onto the extender's own M6 straps in the north
# channel above are taken out again: they took M6 room from the rows above
# the partitions, which went over by a track in global routing once the
# straps doubled. Elsewhere those straps feed the extender's own grid.
set block [ord::get_db_block]
set partition_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_cell} continue
    $inst getBBox
}]
set removed 0
foreach net {VDD VSS} {
    set straps {}
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                if {[[$wire getTechLayer] getName] eq "M7"} { lappend straps [list [$wire xMin] [$wire xMax]] }
                continue
            }
            set via [$wire getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
            lappend vias $wire
        }
    }
    set straps [lsort -integer -index 0 -unique $straps]
    set own {}
    foreach strap $straps index [lsearch -all $straps *] {
        if {$index % 2 == 1} { lappend own $strap }
    }
    foreach wire $vias {
        set x [$wire xCenter]
        set y [$wire yCenter]
        set on_own 0
        foreach strap $own {
            if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} { set on_own 1; break }
        }
        if {!$on_own} continue
        set above 0
        foreach box $partition_boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y > [$box yMax]} { set above 1; break }
        }
        if {!$above} continue
        odb::dbSBox_destroy $wire
        incr removed
    }
}
puts "pdn: $removed M6-M7 vias taken off the second straps over the partitions, in the north channel"

check_power_grid -net VDD
check_power_grid -net VSS

set straps 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            incr straps
        }
    }
}
puts "pdn: $straps M7 straps"

write_db  $build_dir/3_pdn.odb
write_def $build_dir/pdn.def

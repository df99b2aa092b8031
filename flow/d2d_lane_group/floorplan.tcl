# ----------------------------------------------------------------------------
# floorplan.tcl : lane-group die, register files, pins, taps, scan swap
# ----------------------------------------------------------------------------

source flow/d2d_lane_group/setup.tcl
source flow/common/views.tcl
source flow/common/timing.tcl
source flow/common/guards.tcl
set_thread_count $env(LAYOUT_THREADS)

read_verilog $netlist
link_design $design
guard_read_sdc $sdc_func

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ============================================================================
# Core size
# ============================================================================

# Flops count at the size of their scan twin, which they take right after
# the floorplan, so the start utilization holds for the scan netlist.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_} [$master getName] -> size]} {
        set master [$db findMaster ${scan_cell_prefix}x${size}_ASAP7_75t_${scan_cell_vt}]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The core is 2.16 um rows high (eight rows, and the M4 pitch of the
# register files' pins) and 0.432 um columns wide.
lassign $core_size core_width core_height
set core_fill [expr {$cell_area / ($core_width * $core_height)}]
if {$core_fill < [lindex $core_fill_range 0] || $core_fill > [lindex $core_fill_range 1]} {
    error [format "floorplan: cells and macros fill %.1f%% of the core, outside %s" \
        [expr {100 * $core_fill}] $core_fill_range]
}
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um, %.1f%% filled" $cell_area \
    $core_width $core_height [expr {100 * $core_fill}]]

initialize_floorplan \
    -site     asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Register files
# ============================================================================

# Side by side across the east half, each with its channel on the west,
# where its pins are, and the row lifted north of the centre line. The last
# one stands flush with the east edge of the core, since rows narrower than
# the tap distance there would get no tap.
set srams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    $inst getName
}]]
set sram_master [$db findMaster $sram_cell]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_pitch  [expr {ceil(($sram_width + $sram_channel) / 0.432) * 0.432}]

set sram_y [expr {$core_y0 + $core_height * (0.5 + $sram_lift)}]
set sram_y [expr {floor($sram_y / 2.16) * 2.16}]
set sram_x [expr {$core_x1 - $sram_width - ([llength $srams] - 1) * $sram_pitch}]
set sram_x [expr {floor($sram_x / 0.432) * 0.432}]
if {$sram_x - $sram_channel < $core_x0 + $core_width / 2 - $sram_channel} {
    error "floorplan: the register file row starts at $sram_x, too far into the west half"
}
set sram_boxes {}
foreach name $srams {
    place_macro -macro_name $name -location [list $sram_x $sram_y] -orientation $sram_orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend sram_boxes [list $sram_x $sram_y [expr {$sram_x + $sram_width}] [expr {$sram_y + $sram_height}]]
    set sram_x [expr {$sram_x + $sram_pitch}]
}

# ============================================================================
# Taps
# ============================================================================

tapcell \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -distance       $tap_distance \
    -halo_width_x   $sram_halo \
    -halo_width_y   $sram_halo

# ============================================================================
# Keep-outs
# ============================================================================

# The M4 pins fill the whole west edge of each register file, so a strip in
# front of it stays free of cells for the vias down from the pin tracks.
# Taps under it go, since the channel rows keep a tap at their west end.
set keepouts {}
foreach box $sram_boxes {
    lassign $box x0 y0 x1 y1
    set keepout [list [expr {$x0 - $sram_halo - $sram_keepout}] [expr {$y0 - $sram_halo}] \
                      [expr {$x0 - $sram_halo}] [expr {$y1 + $sram_halo}]]
    create_blockage -region $keepout
    lappend keepouts [lmap value $keepout { expr {round($value * $dbu)} }]
}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
puts "floorplan: $removed taps removed from the pin-edge keep-outs"

# Read path from the register files to the tile_rx port registers, held
# below full density for the ECO's gates and the spare cells.
lassign [lindex $sram_boxes 0] read_x0
lassign [lindex $sram_boxes end] - - read_x1 read_y0
set spare_region [list [expr {$read_x0 - $sram_channel}] [expr {$read_y0 + $sram_halo}] $read_x1 $core_y1]
create_blockage -region $spare_region -max_density $spare_density

# ============================================================================
# Pins
# ============================================================================

set edge_length [dict create \
    top    [expr {$core_x1 + $core_margin}] bottom [expr {$core_x1 + $core_margin}] \
    left   [expr {$core_y1 + $core_margin}] right  [expr {$core_y1 + $core_margin}]]
foreach {interface edge from to patterns} $pin_sides {
    set ports [get_ports $patterns]
    set begin [expr {[dict get $edge_length $edge] * $from}]
    set end   [expr {[dict get $edge_length $edge] * $to}]
    set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge $begin $end]
}
# no pins on the east edge behind the last register file
lassign [lindex $sram_boxes end] - sram_y0 - sram_y1
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 \
    -exclude [format "right:%.3f-%.3f" $sram_y0 $sram_y1]

# ============================================================================
# Scan flops
# ============================================================================

source flow/common/scan_swap.tcl

guard_macros
write_db $build_dir/2_floorplan.odb

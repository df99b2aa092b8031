# ----------------------------------------------------------------------------
# floorplan.tcl : extender strip, partition row, pins, taps
# ----------------------------------------------------------------------------

source flow/d2d_extender/setup.tcl
source flow/common/views.tcl
read_lef $partition_lef
source flow/common/timing.tcl
set_thread_count $env(LAYOUT_THREADS)

read_verilog $netlist
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# ============================================================================
# Strip size
# ============================================================================

# The core is the partition row with the channel north of it and the band
# of PHY port buffers south of it; the west end takes what the strip's
# length leaves beyond the row and its east channel.
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_cell} continue
    $inst getName
}]]
set partition_master [$db findMaster $partition_cell]
set partition_width  [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set partition_pitch  [expr {$partition_width + $partition_channel}]
set row_length       [expr {[llength $partitions] * $partition_pitch - $partition_channel}]

set core_height [expr {ceil(($south_band + $partition_height + $north_channel) / 2.16) * 2.16}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set die_width   [expr {ceil($strip_aspect * $die_height / 0.432) * 0.432}]
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$die_width - $core_margin}]
set core_y1     [expr {$core_y0 + $core_height}]
set west_end    [expr {$core_x1 - $core_x0 - $row_length - $east_channel}]
puts [format "floorplan: strip %.2f x %.2f um, partition row %.2f um, west end %.2f um" \
    $die_width $die_height $row_length $west_end]

initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Partitions
# ============================================================================

# One row above the band of PHY port buffers, so the PHY pins face the
# die's south edge and the tile pins the north channel. The channel east of
# partition 7 takes its ring output up to the return stages.
set partition_x0 [expr {$core_x1 - $east_channel - $row_length}]
set partition_x0 [expr {floor($partition_x0 / 0.432) * 0.432}]
set partition_y0 [expr {$core_y0 + $south_band}]
set partition_boxes {}
set x $partition_x0
foreach name $partitions {
    place_macro -macro_name $name -location [list $x $partition_y0] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend partition_boxes [list $x $partition_y0 [expr {$x + $partition_width}] [expr {$partition_y0 + $partition_height}]]
    set x [expr {$x + $partition_pitch}]
}

# ============================================================================
# Taps
# ============================================================================

tapcell \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -distance       $tap_distance \
    -halo_width_x   $partition_halo \
    -halo_width_y   $partition_halo

# ============================================================================
# Pins
# ============================================================================

# Each lane group's tile and PHY ports stand straight above and below its
# partition, the extender's own ports at the west end.
foreach name $partitions box $partition_boxes {
    regexp {(\d+)$} $name -> group
    lassign $box x0 - x1
    foreach {interface edge from to patterns} $group_pin_sides {
        set ports [get_ports [string map [list G $group] $patterns]]
        set begin [expr {$x0 + ($x1 - $x0) * $from}]
        set end   [expr {$x0 + ($x1 - $x0) * $to}]
        set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge $begin $end]
    }
    set bits {}
    for {set bit 0} {$bit < $group_scan_bits} {incr bit} {
        set index [expr {$group * $group_scan_bits + $bit}]
        lappend bits "scan_in\[$index\]" "scan_out\[$index\]"
    }
    set scan_x1 [expr {$x1 + $partition_channel / ($group == $clock_pin_group ? 2.0 : 1.0)}]
    set_io_pin_constraint -pin_names [get_ports $bits] -region [format "top:%.3f-%.3f" $x1 $scan_x1]
}

# The core clock shares its channel with a partition's scan pins, whose
# receive chains toggle on an unrelated clock in func. The scan pins keep
# to the channel's west half and the clock pin to its east quarter.
set middle_x1 [lindex [lindex $partition_boxes $clock_pin_group] 2]
set_io_pin_constraint -pin_names [get_ports core_clk] -region [format "top:%.3f-%.3f" \
    [expr {$middle_x1 + 0.75 * $partition_channel}] [expr {$middle_x1 + $partition_channel}]]
foreach {interface edge patterns} $west_pin_sides {
    set span [expr {$edge eq "left" ? $die_height : $partition_x0}]
    set_io_pin_constraint -pin_names [get_ports $patterns] -region [format "%s:0-%.3f" $edge $span]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# ============================================================================
# Scan flops
# ============================================================================

source flow/common/scan_swap.tcl

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/floorplan.def

# ----------------------------------------------------------------------------
# place.tcl : lane-group placement, scan stitching, spares
# ----------------------------------------------------------------------------

source flow/d2d_lane_group/setup.tcl
read_db $build_dir/3_pdn.odb
source flow/common/timing.tcl
source flow/common/guards.tcl
set_thread_count $env(LAYOUT_THREADS)
guard_read_sdc $sdc_func

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# First placement
# ============================================================================

global_placement -density $place_density

# ============================================================================
# Spares and scan chains
# ============================================================================

# Spares go first, so that their flops join the core chains.
source flow/d2d_lane_group/spares.tcl
source flow/common/scan_stitch.tcl

# Scan inputs are open until the chains are stitched.
guard_constraints

# ============================================================================
# Placement with timing
# ============================================================================

global_placement -incremental -timing_driven -density $place_density

# The partial blockage on the read path has done its work in global
# placement; the legalizer counts it as hard and would reject the taps
# beneath it, so it goes before legalization.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design
detailed_placement
check_placement
guard_macros

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout slew cap} -digits 1 > $build_dir/place_setup.rpt
report_worst_slack -max
report_tns
report_wns

write_db      $build_dir/4_place.odb
write_def     $build_dir/placed.def
write_verilog $build_dir/placed.v

# Placed abstract for the extender's floorplan until the partition is
# routed; every layer in use is blocked whole, so the extender's own grid
# and wires keep off the partition below M7.
write_abstract_lef -bloat_occupied_layers $build_dir/d2d_lane_group.lef

# ----------------------------------------------------------------------------
# eco_views.tcl : timing view of one corner, ECO revision
# ----------------------------------------------------------------------------

# One corner a session, as for the base views, so that the fast view keeps
# its own clock-to-output.
source flow/d2d_lane_group/setup.tcl
set eco_dir        $env(FLOW_BUILD)/d2d_lane_group_eco
set view_corner    $env(VIEW_CORNER)
set view_dir       [expr {[info exists env(VIEW_DIR)] ? $env(VIEW_DIR) : "$eco_dir/views"}]
set view_sdc       [expr {[info exists env(VIEW_SDC)] ? $env(VIEW_SDC) : "$eco_dir/views/views.sdc"}]
set timing_corners [list $view_corner]
read_db $eco_dir/6_final.odb
source flow/common/corners.tcl
source flow/common/guards.tcl
set_thread_count $env(LAYOUT_THREADS)

# functional SDC without set_driving_cell
set ::clock_tree_built 1
guard_read_sdc $view_sdc
set_propagated_clock [all_clocks]
guard_constraints

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/d2d_lane_group_$view_corner.spef
read_spef $view_dir/d2d_lane_group_$view_corner.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name d2d_lane_group_$view_corner -cell_name d2d_lane_group \
    $view_dir/d2d_lane_group_$view_corner.lib

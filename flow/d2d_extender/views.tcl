# ----------------------------------------------------------------------------
# views.tcl : extender timing view of one corner
# ----------------------------------------------------------------------------

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the die.
source flow/d2d_extender/setup.tcl
set view_corner    $env(VIEW_CORNER)
set view_dir       [expr {[info exists env(VIEW_DIR)] ? $env(VIEW_DIR) : "$build_dir/views"}]
set view_sdc       [expr {[info exists env(VIEW_SDC)] ? $env(VIEW_SDC) : "$build_dir/views/views.sdc"}]
set timing_corners [list $view_corner]
read_db [expr {[info exists env(VIEW_DB)] ? $env(VIEW_DB) : "$build_dir/6_final.odb"}]
source flow/common/corners.tcl
read_liberty -corner $view_corner $env(PARTITION_LIB_VIEW)
source flow/common/guards.tcl
set_thread_count $env(LAYOUT_THREADS)

# functional SDC without set_driving_cell, as for the partition's views
set ::clock_tree_built 1
guard_read_sdc $view_sdc
set_propagated_clock [all_clocks]
guard_constraints

# Extracted wires reach the timer only through a SPEF read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/d2d_extender_$view_corner.spef
read_spef $view_dir/d2d_extender_$view_corner.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name d2d_extender_$view_corner -cell_name d2d_extender \
    $view_dir/d2d_extender_$view_corner.lib

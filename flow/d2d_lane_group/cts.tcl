# ----------------------------------------------------------------------------
# cts.tcl : lane-group clock trees and timing repair, slow corner
# ----------------------------------------------------------------------------

source flow/d2d_lane_group/setup.tcl
read_db $build_dir/4_place.odb
source flow/common/timing.tcl
set_thread_count $env(LAYOUT_THREADS)
read_sdc $sdc_func

set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Clock trees
# ============================================================================

# Both trees are built of RVT buffers on M4 to M6; the skew bound keeps
# the port registers near the mean arrival that the port budgets count from.
clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -max_skew  $clock_max_skew

# Port budgets now count from each clock's mean arrival at its registers.
set ::clock_tree_built 1
read_sdc $sdc_func

# ============================================================================
# Timing repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout slew cap} -digits 1 > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {fanout slew cap} -digits 1 > $build_dir/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db  $build_dir/5_cts.odb
write_def $build_dir/cts.def

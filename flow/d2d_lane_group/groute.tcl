# ----------------------------------------------------------------------------
# groute.tcl : lane-group global route, judged beside the register files
# ----------------------------------------------------------------------------

source flow/d2d_lane_group/setup.tcl
read_db $build_dir/5_cts.odb
source flow/common/corners.tcl
source flow/common/guards.tcl
set_thread_count $env(LAYOUT_THREADS)
set ::clock_tree_built 1
guard_read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/congestion.rpt -allow_congestion -verbose

# The first route is only reported beside the register files, so that the
# log shows what the repair below adds there.
set route_name        "first route"
set congestion_report $build_dir/sram_congestion_first.rpt
source scripts/sram_congestion.tcl

# ============================================================================
# Timing repair on global routes
# ============================================================================

estimate_parasitics -global_routing
global_route -start_incremental
# Case analysis holds scan_en constant, and the repair of limits would
# leave its buffer tree out, so that repair runs with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt -allow_congestion
check_placement
guard_macros

# ============================================================================
# Demand beside the register files
# ============================================================================

# The floorplan is judged on the route that is written, after the hold
# buffers that the repair puts at the register files' pins: no gcell beside
# a register file may pass 100% demand on any layer, and a miss is mended
# at the floorplan, not by the router's effort.
set route_name        "repaired route"
set congestion_report $build_dir/sram_congestion.rpt
source scripts/sram_congestion.tcl
if {$sram_overflows > 0} {
    error "groute: $sram_overflows gcell layers beside the register files above 100% after repair, see $congestion_report"
}

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {fanout slew cap} -digits 1 > $build_dir/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -fields {fanout slew cap} -digits 1 > $build_dir/groute_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

write_db $build_dir/5_1_groute.odb

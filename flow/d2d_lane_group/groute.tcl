# ----------------------------------------------------------------------------
# groute.tcl : lane-group global route for the floorplan's congestion
# ----------------------------------------------------------------------------

source flow/d2d_lane_group/setup.tcl
read_db $build_dir/4_place.odb
source flow/common/timing.tcl
set_thread_count $env(LAYOUT_THREADS)

# The floorplan is judged here: no gcell beside a register file may pass
# 100% demand on any layer, and a miss is mended at the floorplan, not by
# the router's effort. The router names its tightest area and the share
# of the die above 100%, and lists overflowing gcells in the report.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/congestion.rpt -allow_congestion -verbose

write_db $build_dir/4_1_groute.odb

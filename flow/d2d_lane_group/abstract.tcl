# ----------------------------------------------------------------------------
# abstract.tcl : routed lane-group LEF abstract for the extender
# ----------------------------------------------------------------------------

source flow/d2d_lane_group/setup.tcl
read_db $build_dir/6_final.odb

# Shapes near the edge stay as drawn, so that the extender's router sees
# each pin's way in; every layer in use is blocked over the rest.
write_abstract_lef -bloat_occupied_layers $build_dir/views/d2d_lane_group.unordered.lef

# ----------------------------------------------------------------------------
# abstract.tcl : routed extender LEF abstract for the die
# ----------------------------------------------------------------------------

source flow/d2d_extender/setup.tcl
read_db $build_dir/6_final.odb

# Shapes near the edge stay as drawn, so that the die's router sees each
# pin's way in; every layer in use is blocked over the rest.
write_abstract_lef -bloat_occupied_layers $build_dir/views/d2d_extender.lef

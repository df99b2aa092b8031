# ----------------------------------------------------------------------------
# abstract.tcl : routed extender LEF abstract for the die
# ----------------------------------------------------------------------------

source flow/d2d_extender/setup.tcl
set abstract_db  [expr {[info exists env(ABSTRACT_DB)] ? $env(ABSTRACT_DB) : "$build_dir/6_final.odb"}]
set abstract_lef [expr {[info exists env(ABSTRACT_LEF)] ? $env(ABSTRACT_LEF) : "$build_dir/views/d2d_extender.lef"}]
read_db $abstract_db

# Shapes near the edge stay as drawn, so that the die's router sees each
# pin's way in; every layer in use is blocked over the rest.
write_abstract_lef -bloat_occupied_layers $abstract_lef

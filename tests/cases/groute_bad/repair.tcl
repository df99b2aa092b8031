# ----------------------------------------------------------------------------
# repair.tcl : planted timing repair that crowds the route after it
# ----------------------------------------------------------------------------

# Appended to the partition's settings. The repair does its own work and
# then leaves each signal layer a fifth of its room, as if its buffers had
# taken the rest, so that the first route is the flow's own and only the
# route after the repair overflows beside the register files.
rename repair_timing planted_repair_timing
proc repair_timing {args} {
    planted_repair_timing {*}$args
    set_global_routing_layer_adjustment $::signal_layers 0.8
}

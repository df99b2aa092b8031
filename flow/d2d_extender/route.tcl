# ----------------------------------------------------------------------------
# route.tcl : extender fill, detailed route and final database
# ----------------------------------------------------------------------------

source flow/d2d_extender/setup.tcl
read_db $build_dir/5_1_groute.odb
source flow/common/corners.tcl
foreach corner {slow fast} {
    read_liberty -corner $corner [dict get $partition_libs $corner]
}
source flow/common/guards.tcl
source flow/d2d_extender/clock_trim.tcl
set_thread_count $env(LAYOUT_THREADS)
set ::clock_tree_built 1
guard_read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Detailed route
# ============================================================================

# Signals on M2 to M7, as in the partition; the supply straps on M7 are
# the extender's pins. Signal wires on M1 left vias narrower than their M1
# wire on cell pins (V0.M1.AUX.3) and a corner-spacing marker on M1.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build_dir/route_drc.rpt -verbose 1

# ============================================================================
# Clock trim on extracted wires
# ============================================================================

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
clock_trim_report routed
clock_trim routed
clock_trim_report trimmed

# ============================================================================
# Repair on extracted wires
# ============================================================================

# The routed tree moves the partitions' clock pins again by some 20 ps, and
# the relay stages' paths into them miss hold by that much. Repair runs on
# extracted wires and routes its own changes, and keeps some slack in hand
# for sign-off's own extraction.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
write_db $build_dir/5_2_route.odb

# ============================================================================
# Fill
# ============================================================================

# Filler cells alone, which carry no metal beyond the rails, go in after
# routing; decap cells would break spacing to the wires.
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
guard_supplies {VDD VSS}
check_placement
guard_macros

# ============================================================================
# Final database
# ============================================================================

check_wiring
guard_supplies {VDD VSS}
write_db      $build_dir/6_final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# ============================================================================
# Reports on extracted wires
# ============================================================================

# The database and DEF are written first, since extraction drops the
# router's patches from the wires.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {fanout slew cap} -digits 1 > $build_dir/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -fields {fanout slew cap} -digits 1 > $build_dir/route_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
clock_trim_report final
set violations [expr {[file exists $build_dir/route_drc.rpt] ? [regexp -all {violation type} [exec cat $build_dir/route_drc.rpt]] : 0}]
puts "route: $violations router violations"

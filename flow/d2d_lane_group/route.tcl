# ----------------------------------------------------------------------------
# route.tcl : lane-group fill, detailed route and final database
# ----------------------------------------------------------------------------

source flow/d2d_lane_group/setup.tcl
read_db $build_dir/5_1_groute.odb
source flow/common/corners.tcl
source flow/common/guards.tcl
set_thread_count $env(LAYOUT_THREADS)
set ::clock_tree_built 1
guard_read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Detailed route
# ============================================================================

check_placement
guard_macros
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
write_db $build_dir/5_2_route.odb

# ============================================================================
# Repair on extracted wires
# ============================================================================

# Port budgets move with the tree's mean arrival once wires are extracted,
# which can take a few ps of hold at the scan and ring inputs; repair
# routes its own changes again. scan_en is free here for the same reason
# as in the tree stage.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
set_case_analysis 0 [get_ports scan_en]
write_db $build_dir/5_3_repair.odb

# ============================================================================
# Scan outputs
# ============================================================================

# At the extender each scan output crosses the north channel to a port
# with no register between, and a receive chain's port budget counts from
# the receive clock at the port, since no register of the extender runs on
# it (specification, port budgets). The last flop of each chain and the
# buffers to its pin take the SL flavour, which shares their footprints
# and pins, so no wire changes.
proc flavour_master {master vt} {
    regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] "_ASAP7_75t_$vt" name
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "route: no $vt flavour of [$master getName]" }
    return $found
}
set block [ord::get_db_block]
foreach {chain clock} $scan_chains {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set swapped {}
    while {1} {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} { error "route: scan_out\[$chain\] has no driver" }
        set master [$driver getMaster]
        $driver swapMaster [flavour_master $master SL]
        lappend swapped "[$driver getName] ([$master getName])"
        if {[string match ${scan_cell_prefix}* [$master getName]]} break
        if {![regexp {^(BUF|INV)} [$master getName]]} {
            error "route: scan_out\[$chain\] passes [$master getName] before its flop"
        }
        set net [[$driver findITerm A] getNet]
    }
    puts "route: scan_out\[$chain\] to SL: [join $swapped {, }]"
}

# ============================================================================
# Fill
# ============================================================================

# Fillers only, which carry just the rails; decap cells placed after
# routing can break spacing to the wires.
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement
guard_supplies {VDD VSS}

# ============================================================================
# Final database
# ============================================================================

detailed_route -check_only -output_drc $build_dir/final_drc.rpt
check_wiring
write_db      $build_dir/6_final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# ============================================================================
# Reports on extracted wires
# ============================================================================

# The database and DEF are written first, since extraction drops the
# router's patches from the wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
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

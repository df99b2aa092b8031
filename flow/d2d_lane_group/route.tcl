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
# Register paths at 1,150 MHz
# ============================================================================

proc flavour_master {master vt} {
    regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] "_ASAP7_75t_$vt" name
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "route: no $vt flavour of [$master getName]" }
    return $found
}

proc register_paths {margin} {
    set result {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
                          -slack_max $margin] {
        set start [get_property $path_end startpoint]
        set end   [get_property $path_end endpoint]
        if {[get_property $start is_port] || [get_property $end is_port]} continue
        lappend result $path_end
    }
    return $result
}

# The 1,150 MHz grade uses this layout too, and the extender times the
# partition's register paths there only through the views' minimum period,
# which this extraction sets a few ps worse than sign-off's. Combinational
# cells of register-to-register paths under the margin at SS take the L
# flavour, which shares their footprints and pins, so no wire changes.
# Port paths keep their cells, since the extender times them through the
# views' arcs at both corners.
set sdc_grade_fast     constraints/d2d_lane_group_1150.func.sdc
set grade_setup_margin 30

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/repaired.spef
read_spef $build_dir/repaired.spef
guard_read_sdc $sdc_grade_fast
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set swapped {}
foreach path_end [register_paths $grade_setup_margin] {
    set start [get_property $path_end startpoint]
    puts [format "route: %s to %s, setup %.2f ps (SS, 1,150 MHz)" [get_full_name $start] \
        [get_full_name [get_property $path_end endpoint]] [expr {[$path_end slack] * 1e12}]]
    set data 0
    foreach path_pin [lreverse [[$path_end path] pins]] {
        if {!$data} {
            set data [expr {[get_full_name $path_pin] eq [get_full_name $start]}]
            continue
        }
        set cell [$block findInst [get_full_name [$path_pin instance]]]
        if {$cell eq "NULL" || [$cell getName] in $swapped} continue
        set master [$cell getMaster]
        if {[$master isSequential] || ![string match *_ASAP7_75t_R [$master getName]]} continue
        $cell swapMaster [flavour_master $master L]
        lappend swapped [$cell getName]
    }
}
set short [register_paths $grade_setup_margin]
puts "route: [llength $swapped] cells to L, [llength $short] register paths still under $grade_setup_margin ps"
foreach path_end $short {
    puts [format "route: still %.2f ps to %s" [expr {[$path_end slack] * 1e12}] \
        [get_full_name [get_property $path_end endpoint]]]
}
guard_read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ============================================================================
# Scan outputs
# ============================================================================

# At the extender each scan output crosses the north channel to a port
# with no register between, and a receive chain's port budget counts from
# the receive clock at the port, since no register of the extender runs on
# it (specification, port budgets). The last flop of each chain and the
# buffers to its pin take the SL flavour, which shares their footprints
# and pins, so no wire changes.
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

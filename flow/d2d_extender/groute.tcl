# ----------------------------------------------------------------------------
# groute.tcl : extender global route, judged by its overflow
# ----------------------------------------------------------------------------

source flow/d2d_extender/setup.tcl
read_db $build_dir/5_cts.odb
source flow/common/corners.tcl
foreach corner {slow fast} {
    read_liberty -corner $corner [dict get $partition_libs $corner]
}
source flow/common/guards.tcl
source flow/d2d_extender/clock_taps.tcl
set_thread_count $env(LAYOUT_THREADS)

# the kit's hold buffers, as after the tree
unset_dont_use [get_lib_cells */$hold_cells]
set ::clock_tree_built 1
guard_read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ============================================================================
# Global route
# ============================================================================

# The floorplan is judged here: overflow left by the router stops the flow
# and is mended at the floorplan (the channels), not by the router's effort.
# The router writes a congestion report only where some gcell overflows.
proc route_overflow {file} {
    if {![file exists $file]} { return 0 }
    set overflow 0
    foreach {- tracks} [regexp -all -inline {congestion:(\d+)} [exec cat $file]] { incr overflow $tracks }
    return $overflow
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# clock nets on their layers, as after the tree
set block [ord::get_db_block]
clock_net_layers
foreach {layers adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}

file delete $build_dir/congestion.rpt $build_dir/congestion_repair.rpt
global_route -congestion_report_file $build_dir/congestion.rpt -allow_congestion -verbose
set overflow [route_overflow $build_dir/congestion.rpt]
puts "groute: overflow $overflow tracks after the first route"
if {$overflow > 0} { error "groute: $overflow tracks of overflow, see $build_dir/congestion.rpt" }

# ============================================================================
# Partition clock pins
# ============================================================================

# A partition's 292 tile and PHY outputs meet hold at the ports only if its
# registers see the edge a little after the mean arrival at the extender's
# registers, from which the port budgets count; its 132 tile inputs then
# carry the hold cells. The tree builder ignores latencies set on pins, so
# each partition pin whose total insertion (its arrival and the insertion
# delay of the partition's view) falls short of that aim gets clock
# buffers in front of it, judged at the fast corner where hold binds.
proc register_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clk_tap_*_net [$net getName]] && [$net getName] ni {clk_west_net clk_gates_net}} continue
        lappend pins {*}[lsearch -all -inline -not [tap_sinks [$net getName]] */core_clk]
    }
    return $pins
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

set clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $partition_cell"] -filter "name == core_clk"]
set insertion  [partition_insertion fast]
set aim [expr {[mean_arrival [register_pins] fast] + $clock_pin_delay}]
for {set round 0} {$round < $clock_pin_rounds} {incr round} {
    set added 0
    foreach pin $clock_pins {
        if {$aim - ([clock_arrival $pin fast] + $insertion) <= $clock_pin_reach} continue
        set name [string map {/ _} [get_full_name $pin]]
        insert_buffer -buffer_cell $clock_pin_buffer -load_pins $pin \
            -buffer_name ${name}_delay -net_name ${name}_delay
        incr added
    }
    if {$added == 0} break
    estimate_parasitics -global_routing
}
puts [format "groute: registers' mean arrival %.1f ps, aim %.1f ps (fast)" [expr {$aim - $clock_pin_delay}] $aim]
foreach pin $clock_pins {
    puts [format "groute: %-26s total insertion %6.1f ps (fast)" [get_full_name $pin] \
        [expr {[clock_arrival $pin fast] + $insertion}]]
}

# ============================================================================
# Timing repair on global routes
# ============================================================================

# The hold cells of a partition's tile inputs gather in the rows just
# above its pins, where their wires down to the pins and up to the relay
# stages can fill the gcells. One site of padding on each side spreads them
# along the edge.
set_placement_padding -masters [get_lib_cells */$hold_cells] -left 1 -right 1

# Slew and load were repaired at placement and after the tree, and are
# again after routing where a limit breaks. Repair of the design here would
# add a buffer to each of some 5,400 nets into the partitions for sharper
# edges that no limit asks for, and gains no slack.
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt -allow_congestion
set overflow [route_overflow $build_dir/congestion_repair.rpt]
puts "groute: overflow $overflow tracks after repair"
if {$overflow > 0} { error "groute: $overflow tracks of overflow after repair, see $build_dir/congestion_repair.rpt" }
check_placement
guard_macros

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
report_design_area
report_taps groute

write_db $build_dir/5_1_groute.odb

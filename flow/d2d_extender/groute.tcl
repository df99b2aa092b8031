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
set clock_nets [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; $net getName }]
set_net_routing -layers $clock_layers [get_nets $clock_nets]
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

# On global routes the tree reaches the partitions' clock pins up to 100 ps
# apart, and each partition's tile and PHY outputs then miss hold at the
# ports by that much. Hold on a partition's inputs and outputs together
# leaves no room on either side, so the pins are all set a little after the
# latest: 292 outputs of each partition then meet hold, and its 132 tile
# inputs take the hold cells. The tree builder ignores latencies set on
# pins, so each pin gets clock buffers in front of it until it is within
# reach of that aim, judged at the fast corner where hold binds.
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
        error "groute: no core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

set clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $partition_cell"] -filter "name == core_clk"]
for {set round 0} {$round < $clock_pin_rounds} {incr round} {
    set arrivals [lmap pin $clock_pins { clock_pin_arrival $pin fast }]
    if {$round == 0} { set aim [expr {[tcl::mathfunc::max {*}$arrivals] + $clock_pin_delay}] }
    set added 0
    foreach pin $clock_pins arrival $arrivals {
        if {$aim - $arrival <= $clock_pin_reach} continue
        set name [string map {/ _} [get_full_name $pin]]
        insert_buffer -buffer_cell $clock_pin_buffer -load_pins $pin \
            -buffer_name ${name}_delay -net_name ${name}_delay
        incr added
    }
    if {$added == 0} break
    estimate_parasitics -global_routing
}
foreach pin $clock_pins {
    puts [format "groute: %-26s core_clk at %6.1f ps (fast)" [get_full_name $pin] [clock_pin_arrival $pin fast]]
}

# ============================================================================
# Timing repair on global routes
# ============================================================================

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

write_db $build_dir/5_1_groute.odb

# ----------------------------------------------------------------------------
# cts.tcl : extender core clock tree and repair at both corners
# ----------------------------------------------------------------------------

source flow/d2d_extender/setup.tcl
read_db $build_dir/4_place.odb
source flow/common/corners.tcl
foreach corner {slow fast} {
    read_liberty -corner $corner [dict get $partition_libs $corner]
}
source flow/common/guards.tcl
set_thread_count $env(LAYOUT_THREADS)

# The kit's hold buffers, barred with the other weak cells, are free from
# here on: hold at the partitions' tile pins takes a few cells on each of
# some 1,000 nets, and one of these gives the delay of three buffers.
unset_dont_use [get_lib_cells */$hold_cells]
guard_read_sdc $sdc_func
guard_constraints

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The south band was kept for the PHY ports' buffers through placement;
# hold buffers on those nets now belong there too.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# ============================================================================
# Core clock tree
# ============================================================================

# One tree from the west edge along the north channel to the extender's
# registers and the eight partition pins. The partitions' views carry their
# own insertion delay (max_clock_tree_path), which the tree builder takes in,
# so that each partition's registers and the relay above it see one edge.
#
# The receive clocks get no tree: each reaches only its partition behind
# the port buffer that placement gave it, the same cell as on its data
# ports, which keeps clock and data within the partition's 4 ps of
# mismatch. Their partition pins leave the net while the trees are built.
# The tree gets no non-default rule, which kept its trunk on M2.
set receive_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_cell} continue
    set iterm [$inst findITerm phy_rx_clk]
    lappend receive_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
}

clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -max_skew  $clock_max_skew \
    -apply_ndr none

foreach {iterm net} $receive_clock_pins { $iterm connect $net }

# Clock nets keep to their layers: the router would otherwise lay the trunk
# along the channel on M2, at over 150 ps a stage.
set clock_nets [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; $net getName }]
set_net_routing -layers $clock_layers [get_nets $clock_nets]

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
guard_read_sdc $sdc_func
set_propagated_clock [all_clocks]
guard_constraints

estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk -include_internal_latency > $build_dir/cts_latency.rpt

# arrival at each partition pin, slow corner
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition_cell"] -filter "name == core_clk"] {
    puts [format "cts: %-26s at %6.1f ps (slow)" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# ============================================================================
# Timing repair
# ============================================================================

# Hold waits for global routes: on these estimates the tree reads up to
# 100 ps off at the partitions' pins, and cells added now would be wasted.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
guard_macros

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {fanout slew cap} -digits 1 > $build_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -fields {fanout slew cap} -digits 1 > $build_dir/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

write_db  $build_dir/5_cts.odb
write_def $build_dir/cts.def

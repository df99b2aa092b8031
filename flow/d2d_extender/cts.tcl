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
source flow/d2d_extender/clock_taps.tcl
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
# Core clock trunk
# ============================================================================

# The clock enters on the north edge at the middle of the partition row.
# The trunk is laid by hand: a root buffer under the port, in the middle of
# the north channel, and from there a binary tree with one tap above each
# partition's clock pin. Every tap is the same length of wire and the same
# number of stages from the root. The builder only grows the trees under
# the taps, the west end's root and its clock gates.
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc clock_buffer {name x y input} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::trunk_cells $name
    return $output
}

# repeaters on a straight run of the trunk
proc trunk_run {name x0 x1 y net} {
    set stages [expr {int(ceil(abs($x1 - $x0) / $::trunk_spacing))}]
    for {set stage 1} {$stage < $stages} {incr stage} {
        set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
        set net [clock_buffer ${name}_$stage $x $y $net]
    }
    return $net
}

# a node at the centre of its taps, and a run to each half
proc trunk_tree {name groups xs y net} {
    set x   [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    if {[llength $xs] == 1} { return [list [clock_buffer clk_tap_[lindex $groups 0] $x $y $net]] }
    set net  [clock_buffer $name $x $y $net]
    set half [expr {[llength $xs] / 2}]
    set taps {}
    foreach side {w e} part_groups [list [lrange $groups 0 $half-1] [lrange $groups $half end]] \
            part [list [lrange $xs 0 $half-1] [lrange $xs $half end]] {
        set centre  [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
        set arrival [trunk_run ${name}$side $x $centre $y $net]
        lappend taps {*}[trunk_tree ${name}$side $part_groups $part $y $arrival]
    }
    return $taps
}

# taps straight above each partition's clock pin
set partition_pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_cell} continue
    regexp {(\d+)$} [$inst getName] -> group
    set pin_box [[$inst findITerm core_clk] getBBox]
    set box     [$inst getBBox]
    dict set partition_pins $group [list [$inst findITerm core_clk] \
        [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu)}] \
        [expr {[$box xMin] / double($dbu)}]]
}
set groups   [lsort -integer [dict keys $partition_pins]]
set tap_xs   [lmap group $groups { lindex [dict get $partition_pins $group] 1 }]
set channel_y0 [expr {[lindex [dict get $partition_pins 0] 2] + $partition_halo}]
set trunk_y  [expr {($channel_y0 + [$core yMax] / double($dbu)) / 2}]
set west_x1  [expr {[lindex [dict get $partition_pins 0] 3] - $partition_channel / 2}]

# The clock port's net keeps only the root; its sinks go to the west end's
# branch or to the nearest tap.
set clock_net  [[$block findBTerm core_clk] getNet]
set port_box   [[$block findBTerm core_clk] getBBox]
set sinks      [$clock_net getITerms]
foreach iterm $sinks { $iterm disconnect }

# The tree's first node is the root. The port stands over the channel in
# the row's middle, and the node over the middle of the taps, which lie 21
# um west of the partitions' middles.
set trunk_cells {}
set centre_x  [expr {([lindex $tap_xs 0] + [lindex $tap_xs end]) / 2.0}]
set tap_pitch [expr {([lindex $tap_xs end] - [lindex $tap_xs 0]) / ([llength $tap_xs] - 1)}]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
if {abs($port_x - $centre_x) > $tap_pitch / 4} {
    error "cts: core_clk at x [format %.2f $port_x] um, not over the row's middle at [format %.2f $centre_x] um"
}
set tap_nets  [trunk_tree clk_trunk $groups $tap_xs $trunk_y $clock_net]

# The west end's registers must see the same edge as the partitions'
# registers, about 200 ps behind their pins. Their branch leaves the trunk
# at the node above partitions 0 and 1 and ends at a buffer amid them, and
# the delay that they lack goes in as cells once the trees are built. A
# branch laid long to stand for that delay followed the width of the west
# end rather than the partitions' views, was priced some 25 ps high at FF
# before routing, and hardly slowed at SS, where the partitions' cells
# take twice as long.
set branch_net [[[$block findInst clk_tap_0] findITerm A] getNet]
set branch_x   [expr {[lindex [[$branch_net getFirstDriverInst] getLocation] 0] / double($dbu)}]
set west_xs {}
set west_ys {}
set gate_xs {}
set gate_ys {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $partition_cell} continue
    lassign [$inst getLocation] x y
    if {$x / double($dbu) >= $west_x1} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_xs [expr {$x / double($dbu)}]
        lappend gate_ys [expr {$y / double($dbu)}]
    } else {
        lappend west_xs [expr {$x / double($dbu)}]
        lappend west_ys [expr {$y / double($dbu)}]
    }
}
set west_x     [expr {[tcl::mathop::+ {*}$west_xs] / [llength $west_xs]}]
set west_in    [trunk_run clk_westward $branch_x $west_x $trunk_y $branch_net]
set west_net   [clock_buffer clk_west $west_x [expr {[tcl::mathop::+ {*}$west_ys] / [llength $west_ys]}] $west_in]

# The builder does not balance the branches behind the west end's clock
# gates against the rest, and each gate and its own tree add 100 to 200 ps
# at the slow corner. The gates take their clock from a buffer of their
# own amid them, a stage and the west end's tree ahead of the registers.
set gates_net  [clock_buffer clk_gates [expr {[tcl::mathop::+ {*}$gate_xs] / [llength $gate_xs]}] \
    [expr {[tcl::mathop::+ {*}$gate_ys] / [llength $gate_ys]}] $west_in]

set tap_sinks [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $partition_cell} {
        regexp {(\d+)$} [$inst getName] -> group
        $iterm connect [lindex $tap_nets [lsearch $groups $group]]
        dict incr tap_sinks $group
        continue
    }
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    if {$x < $west_x1} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            $iterm connect $gates_net
            dict incr tap_sinks gates
        } else {
            $iterm connect $west_net
            dict incr tap_sinks west
        }
        continue
    }
    set nearest 0
    foreach tap_x $tap_xs index [lsearch -all $tap_xs *] {
        if {abs($x - $tap_x) < abs($x - [lindex $tap_xs $nearest])} { set nearest $index }
    }
    $iterm connect [lindex $tap_nets $nearest]
    dict incr tap_sinks [lindex $groups $nearest]
}
dict for {tap count} $tap_sinks { puts [format "cts: tap %-5s %5d sinks" $tap $count] }
puts "cts: trunk of [llength $trunk_cells] $trunk_buffer, [llength $tap_nets] taps at y [format %.2f $trunk_y] um"
detailed_placement
set_dont_touch [get_cells $trunk_cells]

# ============================================================================
# Trees under the taps
# ============================================================================

# Each tap's tree takes in its partition's insertion delay from the
# partition's timing view (max_clock_tree_path), so that the partition's
# registers and the relay above it see one edge. The trees get no
# non-default rule, which kept the earlier trunk on M2.
#
# The receive clocks get no tree: each reaches only its partition behind
# the port buffer that placement gave it, the same cell as on its data
# ports, which keeps clock and data within the partition's 4 ps of
# mismatch.
#
# The nets behind the west end's clock gates get trees of their own: left
# out, the registers on a gate are driven by the gate alone.
set gated_nets [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    [[$inst findITerm GCLK] getNet] getName
}]

clock_tree_synthesis \
    -clk_nets  [concat [lmap net [concat $west_net $gates_net $tap_nets] { $net getName }] $gated_nets] \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -max_skew  $clock_max_skew \
    -apply_ndr none

# ============================================================================
# Branch balance
# ============================================================================

# The builder balances each tree by itself: the west end's, those behind
# the clock gates and those under the taps, which take in the partitions'
# insertion delay. It can also hold a gate's tree back to spare hold
# cells. Every branch is brought to the latest one at the fast corner,
# where hold binds: a branch early by more than the reach gets a clock
# buffer in front of it, round by round. The aim is fixed before the first
# round, since a buffer that overshoots would otherwise raise it each time.
proc net_loads {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}

proc branch_means {branches} {
    dict map {name branch} $branches { mean_arrival [lindex $branch 1] fast }
}

set branches [dict create west [list [net_loads $west_net] [tap_sinks [$west_net getName]]]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    dict set branches [$inst getName] [list [get_pins [$inst getName]/CLK] \
        [tap_sinks [[[$inst findITerm GCLK] getNet] getName]]]
}
foreach net $tap_nets group $groups {
    dict set branches tap_$group [list [net_loads $net] [lsearch -all -inline -not [tap_sinks [$net getName]] */core_clk]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set first [branch_means $branches]
set aim   [tcl::mathfunc::max {*}[dict values $first]]
set added [dict map {name branch} $branches { expr 0 }]
for {set round 0} {$round < $clock_pin_rounds} {incr round} {
    set means [branch_means $branches]
    set count 0
    dict for {name branch} $branches {
        if {$aim - [dict get $means $name] <= $clock_pin_reach} continue
        set label [string map {. _ \\ {} [ _ ] _} $name]
        insert_buffer -buffer_cell $clock_pin_buffer -load_pins [lindex $branch 0] \
            -buffer_name ${label}_delay -net_name ${label}_delay
        dict incr added $name
        incr count
    }
    if {$count == 0} break
    estimate_parasitics -placement
}
set means [branch_means $branches]
dict for {name mean} $means {
    puts [format "cts: branch %-48s registers %+6.1f ps (fast), first %+6.1f ps, %d buffers" $name \
        [expr {$mean - $aim}] [expr {[dict get $first $name] - $aim}] [dict get $added $name]]
}

clock_net_layers

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
guard_read_sdc $sdc_func
set_propagated_clock [all_clocks]
guard_constraints

estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk -include_internal_latency > $build_dir/cts_latency.rpt

report_taps cts

# ============================================================================
# Timing repair
# ============================================================================

# Hold waits for global routes: the taps' arrivals move by up to 25 ps
# there, and cells added now would be wasted.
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

# ----------------------------------------------------------------------------
# place.tcl : extender placement by region, scan chains
# ----------------------------------------------------------------------------

source flow/d2d_extender/setup.tcl
read_db $build_dir/3_pdn.odb
source flow/common/timing.tcl
read_liberty [dict get $partition_libs slow]
source flow/common/guards.tcl
set_thread_count $env(LAYOUT_THREADS)
guard_read_sdc $sdc_func

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Regions
# ============================================================================

proc um {value} { expr {round($value * $::dbu)} }

proc place_region {name box members} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    lassign $box x0 y0 x1 y1
    puts [format "place: region %-9s %4d instances, x %7.2f to %7.2f um, y %6.2f to %6.2f um" $name \
        [llength $members] [expr {double($x0) / $::dbu}] [expr {double($x1) / $::dbu}] \
        [expr {double($y0) / $::dbu}] [expr {double($y1) / $::dbu}]]
}

set partition_box [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_cell} continue
    regexp {(\d+)$} [$inst getName] -> group
    set box [$inst getBBox]
    dict set partition_box $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Registers go by name. Synthesis leaves gates unnamed, and the placer
# would pull them out of the west end toward the relays and into the
# channels between partitions: a gate joins the west end if it touches a
# west-end register or no register at all, else the stage it touches.
set region_of [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $relay_pattern $name -> group]} {
        dict set region_of $name relay_$group
    } elseif {[regexp $return_pattern $name -> stage]} {
        dict set region_of $name return_$stage
    } elseif {[regexp $west_pattern $name]} {
        dict set region_of $name west
    }
}
set members [dict create]
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $region_of $name]} {
        dict lappend members [dict get $region_of $name] $inst
        continue
    }
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set touched {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $region_net_pins} continue
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {[dict exists $region_of $other_name]} { lappend touched [dict get $region_of $other_name] }
        }
    }
    set stages [lsort -unique [lsearch -all -inline -not $touched west]]
    if {"west" in $touched || [llength $stages] == 0} {
        dict lappend members west $inst
    } else {
        dict lappend members [lindex $stages 0] $inst
    }
}

# The west end runs from the core's west edge to a channel's width short
# of partition 0, which leaves the wires from the west end room to turn
# into the north channel. The north channel is split in two: relay stages
# in its south half, next to the partitions' pins, and the return stages in
# its north half.
set core    [$block getCoreArea]
set halo    [um $partition_halo]
set row     [um 0.27]
set first   [dict get $partition_box 0]
set last    [dict get $partition_box [expr {[dict size $partition_box] - 1}]]
set channel_y0 [expr {[lindex $first 3] + $halo}]
set channel_y1 [$core yMax]
set channel_mid [expr {$channel_y0 + ($channel_y1 - $channel_y0) / 2 / $row * $row}]

set west_x1 [expr {[lindex $first 0] - [um $partition_channel]}]
place_region west [list [$core xMin] [$core yMin] $west_x1 [$core yMax]] [dict get $members west]

dict for {group box} $partition_box {
    lassign $box x0 - x1 -
    place_region relay_$group [list $x0 $channel_y0 $x1 $channel_mid] [dict get $members relay_$group]
}

# Return stages evenly spaced from partition 7's east edge to the middle
# of the west end.
set east_x   [lindex $last 2]
set west_mid [expr {([$core xMin] + $west_x1) / 2}]
set spacing  [expr {($east_x - $west_mid) / double($return_stages)}]
set width    [um $return_width]
for {set stage 0} {$stage < $return_stages} {incr stage} {
    set x1 [expr {round($east_x - $stage * $spacing)}]
    place_region return_$stage [list [expr {$x1 - $width}] $channel_mid $x1 $channel_y1] \
        [dict get $members return_$stage]
}

# ============================================================================
# First placement and scan chains
# ============================================================================

global_placement -density $place_density
source flow/common/scan_stitch.tcl

# Scan inputs are open until the chains are stitched.
guard_constraints

# ============================================================================
# Placement with timing
# ============================================================================

# Placement leaves the netlist alone: its buffers would join the group of
# the cell they drive, and a wire to a far relay then runs back to it.
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density

# The regions have set every unit in its place. They go now, because a
# buffer that repair puts on a wire joins the group of the cell it drives,
# and a wire to a far relay would then run back into the west end.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Long wires run on M4 to M7: the router would otherwise leave many of the
# west end's wires to the relays on M2 and M3, whose resistance then costs
# a buffer every 35 um. Buffers added later take the setting over.
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > [um $long_wire]} { lappend long_nets [$net getName] }
}
set_net_routing -layers $long_wire_layers [get_nets $long_nets]
puts "place: [llength $long_nets] nets over $long_wire um on $long_wire_layers"

# Port buffers: the tile and PHY ports' own buffers stand in the north
# channel and the south band. Inputs under case analysis and clock ports
# are left out by buffer_ports, so scan_en and each receive clock get theirs
# by hand; scan_en's tree then comes from repair_design -case_ports.
buffer_ports -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_port -net_name scan_en_port
foreach port [get_ports phy_rx_clk_*] {
    set name [get_property $port name]
    insert_buffer -buffer_cell $port_buffer -net $name -buffer_name ${name}_port -net_name ${name}_port
}

# The south band is kept for the PHY ports' buffers, so that repair
# buffers of the long control wires stay in the north channel.
set band_members {}
foreach port [get_ports {phy_tx_data_* phy_rx_data_* phy_rx_clk_* phy_rx_rst_n_*}] {
    foreach iterm [[[$block findBTerm [get_property $port name]] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} { lappend band_members $inst }
    }
}
set band_region [odb::dbRegion_create $block phy_band]
$band_region setRegionType EXCLUSIVE
odb::dbBox_create $band_region [$core xMin] [$core yMin] [$core xMax] [expr {[lindex $first 1] - $halo}]
set band_group [odb::dbGroup_create $band_region phy_band]
foreach inst [lsort -unique $band_members] { $band_group addInst $inst }
puts "place: region phy_band  [llength [lsort -unique $band_members]] port buffers"
detailed_placement

repair_design -case_ports

# The relay and return paths are single wires of up to 900 um, which only
# a timed repair buffers straight; the tree and routes come after that.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
guard_macros

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout slew cap} -digits 1 > $build_dir/place_setup.rpt
report_worst_slack -max
report_tns
report_wns

write_db  $build_dir/4_place.odb
write_def $build_dir/placed.def

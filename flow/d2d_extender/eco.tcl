# ----------------------------------------------------------------------------
# eco.tcl : functional ECO on the routed extender top
# ----------------------------------------------------------------------------

source flow/d2d_extender/setup.tcl
set eco_dir     $env(ECO_DIR)
set change_list $env(ECO_CHANGE_LIST)
file mkdir $eco_dir

read_db $build_dir/6_final.odb
source flow/common/corners.tcl
foreach corner {slow fast} {
    read_liberty -corner $corner [dict get $partition_libs $corner]
}
source flow/common/guards.tcl
set_thread_count $env(LAYOUT_THREADS)
set ::clock_tree_built 1
guard_read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set rules $platform_dir/rcx_patterns.rules
set eco_density 0.6

# ============================================================================
# Change list
# ============================================================================

# New registers, gates with their pins' nets, and the registers whose D pin
# takes a new cone. A reference with a slash is the net on that pin of the
# base layout or of a new register; a bare name is a net of the ECO's own.
set eco_flops    {}
set eco_gates    {}
set eco_connects {}
proc eco_flop {name}              { lappend ::eco_flops $name }
proc eco_gate {name master args}  { lappend ::eco_gates [list $name $master $args] }
proc eco_connect {inst pin ref}   { lappend ::eco_connects [list $inst $pin $ref] }
source $change_list
puts "eco: change list $change_list, [llength $eco_flops] new registers, [llength $eco_gates] gates,\
    [llength $eco_connects] registers rewired"

proc split_ref {ref} {
    set cut [string last / $ref]
    return [list [string range $ref 0 [expr {$cut - 1}]] [string range $ref [expr {$cut + 1}] end]]
}

# Every register that the cones read or feed stands in the base, or is new.
foreach entry $eco_gates {
    foreach {pin ref} [lindex $entry 2] {
        if {[string first / $ref] < 0} continue
        set name [lindex [split_ref $ref] 0]
        if {$name ni $eco_flops && [$block findInst $name] eq "NULL"} {
            error "eco: register $name is in no layout and not new"
        }
    }
}
foreach entry $eco_connects {
    set name [lindex $entry 0]
    if {$name ni $eco_flops && [$block findInst $name] eq "NULL"} { error "eco: no register $name to rewire" }
}

# ============================================================================
# Timing before the change
# ============================================================================

proc slack_pair {} {
    set result {}
    foreach {corner delay} {slow max fast min} {
        with_output_to_variable report {
            report_checks -corner $corner -path_delay $delay -group_path_count 1 -format end
        }
        set slack ""
        foreach line [split $report \n] {
            if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*\((MET|VIOLATED)\)} $line -> - - value]} {
                if {$slack eq "" || $value < $slack} { set slack $value }
            }
        }
        if {$slack eq ""} { error "eco: no $delay path to report at $corner" }
        lappend result $slack
    }
    return $result
}

extract_parasitics -ext_model_file $rules
write_spef $eco_dir/base.spef
read_spef $eco_dir/base.spef
lassign [slack_pair] setup_before hold_before
puts [format "eco: top before: setup %.2f ps (SS), hold %.2f ps (FF)" $setup_before $hold_before]

# ============================================================================
# Base placement
# ============================================================================

remove_fillers

set base_place [dict create]
set base_master [dict create]
foreach inst [$block getInsts] {
    dict set base_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    dict set base_master [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# ============================================================================
# Old cones
# ============================================================================

# Each rewired register leaves its old D net. Logic left with no load goes,
# back to the registers: a cell that still drives another load stays.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] in {CLK QN Q}} { return 0 }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} { incr loads } }
    return $loads
}

set removed {}
set touched [dict create]
proc sweep {net} {
    global removed touched block
    if {[net_loads $net] > 0 || [$net getSigType] ne "SIGNAL"} return
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {[llength [$net getBTerms]] || $driver eq "NULL" || ![is_logic $driver]} return
    # a cell of two outputs (a full adder) goes only when both are unloaded
    set outputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {![$iterm isOutputSignal] || $other eq "NULL"} continue
        if {[net_loads $other] > 0 || [llength [$other getBTerms]]} return
        lappend outputs $other
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
        if {![$iterm isOutputSignal]} { lappend inputs [$other getName] }
        $iterm disconnect
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach other $outputs {
        dict unset touched [$other getName]
        odb::dbNet_destroy $other
    }
    foreach name [lsort -unique $inputs] {
        set other [$block findNet $name]
        if {$other eq "NULL"} continue
        dict set touched $name 1
        sweep $other
    }
}

# Nets are held by name, since a sweep can destroy one that is listed.
set old_nets {}
foreach entry $eco_connects {
    lassign $entry name pin ref
    if {$name in $eco_flops} continue
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL"} { lappend old_nets [$old getName] }
}
foreach name $old_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    dict set touched $name 1
    sweep $net
}
puts "eco: [llength $removed] cells of the old cones removed"

# ============================================================================
# New registers
# ============================================================================

# A new register joins the core_clk leaf of the nearest register on the
# west branch of the tree whose leaf stays within the fanout limit of 24,
# and the chain right after it. Its scan enable comes from the nearest
# register whose enable net has room.
set flop_master  [$db findMaster SDFHx1_ASAP7_75t_R]
set fanout_limit 24
set eco_inst [dict create]
set new_cells {}
set is_new [dict create]
set added_sinks [dict create]
proc sink_count {net} {
    set count [llength [$net getITerms]]
    incr count -1
    if {[dict exists $::added_sinks [$net getName]]} { incr count [dict get $::added_sinks [$net getName]] }
    return $count
}

# scan registers on ungated leaves of the west branch, which clocks the
# lock state machines
set west_registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match clknet_leaf_*_clk_west_net [$clock getName]]} { lappend west_registers $inst }
}

proc nearest {registers x0 y0 test} {
    set found NULL
    set best 1e18
    foreach inst $registers {
        if {![uplevel 1 [list apply [list inst $test] $inst]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance < $best} { set best $distance; set found $inst }
    }
    return $found
}

foreach name $eco_flops {
    if {![regexp {^(.*\.u_lock_fsm\.)} $name -> scope]} { error "eco: $name is in no lock state machine" }
    set state [$block findInst "${scope}state\[0\]\$_SDFF_PP0_"]
    if {$state eq "NULL"} { error "eco: no state register beside $name" }
    lassign [$state getLocation] state_x state_y
    set anchor [nearest $west_registers $state_x $state_y {
        if {[sink_count [[$inst findITerm CLK] getNet]] >= $::fanout_limit} { return 0 }
        set successors [lmap iterm [[[$inst findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] ne "SI" || [$iterm getInst] eq $inst} continue; set iterm
        }]
        return [expr {[llength $successors] == 1}]
    }]
    if {$anchor eq "NULL"} { error "eco: no leaf of the west branch has room for $name" }
    set enabler [nearest $west_registers $state_x $state_y {
        expr {[sink_count [[$inst findITerm SE] getNet]] < $::fanout_limit}
    }]
    if {$enabler eq "NULL"} { error "eco: no scan enable net has room for $name" }

    set inst [odb::dbInst_create $block $flop_master [string map {[ \\[ ] \\]} $name]]
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set eco_inst $name $inst
    lappend new_cells [$inst getName]
    dict set is_new [$inst getName] 1

    # the leaf's and the enable's wires are drawn again with the new pin
    foreach {pin source} [list CLK $anchor SE $enabler] {
        set net [[$source findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        dict incr added_sinks [$net getName]
        dict set touched [$net getName] 1
    }
    set output [odb::dbNet_create $block "eco_start_q_[llength $new_cells]"]
    [$inst findITerm QN] connect $output

    # SI from the anchor's QN; the anchor's old successor now follows
    set anchor_q [[$anchor findITerm QN] getNet]
    set successor [lindex [lmap iterm [$anchor_q getITerms] {
        if {[[$iterm getMTerm] getName] ne "SI" || [$iterm getInst] eq $anchor} continue; set iterm
    }] 0]
    $successor disconnect
    $successor connect $output
    [$inst findITerm SI] connect $anchor_q
    dict set touched [$anchor_q getName] 1
    dict set touched [$output getName] 1
    puts "eco: register $name on [[[$anchor findITerm CLK] getNet] getName], after [$anchor getName] in its chain"
}

# ============================================================================
# New gates
# ============================================================================

proc resolve {ref} {
    global block eco_inst touched
    if {[string first / $ref] >= 0} {
        lassign [split_ref $ref] name pin
        set inst [expr {[dict exists $eco_inst $name] ? [dict get $eco_inst $name] : [$block findInst $name]}]
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { error "eco: $ref is on no net" }
    } else {
        set net [$block findNet $ref]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $ref] }
    }
    dict set touched [$net getName] 1
    return $net
}

foreach entry $eco_gates {
    lassign $entry name master pins
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no cell $master" }
    if {[$block findInst $name] ne "NULL"} { error "eco: a cell named $name is in the base" }
    set inst [odb::dbInst_create $block $cell $name]
    dict set eco_inst $name $inst
    lappend new_cells $name
    dict set is_new $name 1
    foreach {pin ref} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        $iterm connect [resolve $ref]
    }
}
foreach entry $eco_connects {
    lassign $entry name pin ref
    set inst [expr {[dict exists $eco_inst $name] ? [dict get $eco_inst $name] : [$block findInst $name]}]
    [$inst findITerm $pin] connect [resolve $ref]
}

# Every net that the ECO touched has exactly one driver and a load.
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set drivers 0
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr drivers } }
    if {$drivers != 1 || [net_loads $net] == 0} {
        error "eco: net $name has $drivers drivers and [net_loads $net] loads after the change"
    }
}
foreach master [lsort -unique [lmap name $new_cells { [[$block findInst $name] getMaster] getName }]] {
    set count [llength [lmap name $new_cells { if {[[[$block findInst $name] getMaster] getName] ne $master} continue; set name }]]
    puts "eco: $count new $master"
}

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new gate starts at the mean of the registers it feeds and then moves
# to the mean of every cell on its nets, a few rounds, the base cells and
# registers fixed. Only the new cells are legalized, into the room that the
# old cones and the fillers left.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set gate_names [lmap entry $eco_gates { lindex $entry 0 }]
set eco_flop_names [dict create]
foreach name $eco_flops { dict set eco_flop_names [[dict get $eco_inst $name] getName] 1 }
set position [dict create]
foreach name $gate_names {
    set inst [dict get $eco_inst $name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            set load [$other getInst]
            if {[dict exists $is_new [$load getName]] && ![dict exists $eco_flop_names [$load getName]]} continue
            lassign [centre $load] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    dict set position $name [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}

# gates that feed only gates start at the mean of the registers
set known [lmap {name xy} $position { if {$xy eq ""} continue; set xy }]
set mean_x [expr {[tcl::mathop::+ {*}[lmap xy $known { lindex $xy 0 }]] / [llength $known]}]
set mean_y [expr {[tcl::mathop::+ {*}[lmap xy $known { lindex $xy 1 }]] / [llength $known]}]
dict for {name xy} $position { if {$xy eq ""} { dict set position $name [list $mean_x $mean_y] } }

for {set round 0} {$round < 20} {incr round} {
    set next [dict create]
    foreach name $gate_names {
        set inst [dict get $eco_inst $name]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $position [$cell getName]]} {
                    lassign [dict get $position [$cell getName]] x y
                } else {
                    lassign [centre $cell] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set position $next
}
foreach name $gate_names {
    set inst [dict get $eco_inst $name]
    lassign [dict get $position $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# The global placer spreads the new cells from there, the base held, to
# keep the west end's routing within its tracks.
proc hold_base {status} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::is_new [$inst getName]]} {
            $inst setPlacementStatus $status
            lappend held $inst
        }
    }
    return $held
}
set held [hold_base LOCKED]
global_placement -skip_initial_place -density $eco_density
foreach inst $held { $inst setPlacementStatus PLACED }

proc legalize_new {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::is_new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
}
legalize_new

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_place $name]} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $base_place $name]} { lappend moved $name }
}
set spread_x0 1e12
set spread_y0 1e12
set spread_x1 0
set spread_y1 0
foreach name $new_cells {
    lassign [[$block findInst $name] getLocation] x y
    set spread_x0 [expr {min($spread_x0, $x)}]
    set spread_y0 [expr {min($spread_y0, $y)}]
    set spread_x1 [expr {max($spread_x1, $x)}]
    set spread_y1 [expr {max($spread_y1, $y)}]
}
puts [format "eco: new cells within (%.2f %.2f) (%.2f %.2f)" [expr {$spread_x0 / $dbu}] [expr {$spread_y0 / $dbu}] \
    [expr {$spread_x1 / $dbu}] [expr {$spread_y1 / $dbu}]]
puts "eco: [llength $moved] base cells moved by the legalization"

# ============================================================================
# Global route
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set rerouted 0
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
puts "eco: $rerouted nets to route"

estimate_parasitics -global_routing
lassign [slack_pair] setup_groute hold_groute
puts [format "eco: after global route, estimated: setup %.2f ps (SS), hold %.2f ps (FF)" $setup_groute $hold_groute]

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $eco_dir/route_drc.rpt -verbose 1
extract_parasitics -ext_model_file $rules
write_spef $eco_dir/routed.spef
read_spef $eco_dir/routed.spef
lassign [slack_pair] setup_routed hold_routed
puts [format "eco: routed: setup %.2f ps (SS), hold %.2f ps (FF)" $setup_routed $hold_routed]

# ============================================================================
# Repair on extracted wires
# ============================================================================

# The base is signed off, so only paths through the new cells miss. Base
# cells and the nets that the change left alone are held: the repair sizes
# new cells and buffers the changed nets only, and no base net goes on
# other layers. The base's own pins near their slew and load limits, which
# its sign-off passed, are left as they are.
set base_touch {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend base_touch $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend base_touch $net
    }
}
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin -skip_layers \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $eco_dir/route_drc.rpt]
foreach inst $base_touch { $inst setDoNotTouch 0 }

set repair_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_place $name] && ![dict exists $is_new $name]} { lappend repair_cells $name }
}
lappend new_cells {*}$repair_cells
puts "eco: [llength $repair_cells] repair buffers"

set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_place $name]} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $base_place $name]} { lappend moved $name }
    if {[[$inst getMaster] getName] ne [dict get $base_master $name]} { lappend resized $name }
}
puts "eco: [llength $moved] base cells moved, [llength $resized] resized"
foreach name $moved { puts "eco: moved $name" }
foreach name $resized { puts "eco: resized $name" }
foreach entry $removed { puts "eco: removed [lindex $entry 0] [lindex $entry 1]" }
foreach name $new_cells { puts "eco: added $name [[[$block findInst $name] getMaster] getName]" }

# ============================================================================
# Fill and final database
# ============================================================================

filler_placement $fill_cells
global_connect
guard_supplies {VDD VSS}
check_placement
guard_macros
check_wiring
write_db      $eco_dir/6_final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v
write_verilog -include_pwr_gnd $eco_dir/final_pg.v

# ============================================================================
# Timing after the change
# ============================================================================

extract_parasitics -ext_model_file $rules
write_spef $eco_dir/eco.spef
read_spef $eco_dir/eco.spef
lassign [slack_pair] setup_after hold_after
puts [format "eco: top after: setup %.2f ps (SS), hold %.2f ps (FF)" $setup_after $hold_after]
set eco_pins [get_pins -of_objects [get_cells eco_start_*]]
report_checks -path_delay max -corner slow -through $eco_pins \
    -group_path_count 10 -format full_clock_expanded -fields {fanout slew cap} -digits 1 > $eco_dir/eco_setup.rpt
report_checks -path_delay min -corner fast -through $eco_pins \
    -group_path_count 10 -format full_clock_expanded -fields {fanout slew cap} -digits 1 > $eco_dir/eco_hold.rpt
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts $limits
puts "eco: slew, load and fanout after: [regexp -all {VIOLATED} $limits] pins over"
set violations [regexp -all {violation type} [exec cat $eco_dir/route_drc.rpt]]
puts "eco: $violations router violations"

# ----------------------------------------------------------------------------
# eco.tcl : functional ECO on the routed lane-group partition
# ----------------------------------------------------------------------------

source flow/d2d_lane_group/setup.tcl
set eco_dir     $env(FLOW_BUILD)/d2d_lane_group_eco
set change_list $env(ECO_CHANGE_LIST)
set signed_dir  $env(FLOW_BUILD)/signoff/d2d_lane_group
file mkdir $eco_dir

read_db $build_dir/6_final.odb
source flow/common/corners.tcl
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

# ============================================================================
# Change list
# ============================================================================

# The change list names each new gate and flop with its connections. A
# reference with a slash is the net on that pin of the base layout, or the
# output of a flop of the list; a bare name is a net of the ECO's own.
set references   {}
set eco_gates    {}
set eco_flops    {}
set eco_connects {}
set eco_read     {}
set eco_fast     {}
proc eco_gate {name master args} {
    set near ""
    if {[lindex $args 0] eq "-near"} { set args [lassign $args - near] }
    lappend ::eco_gates [list $name $master $args $near]
}
proc eco_flop {name near args}    { lappend ::eco_flops [list $name $near $args] }
proc eco_connect {inst pin ref}   { lappend ::eco_connects [list $inst $pin $ref] }
proc eco_read_path {pattern}      { lappend ::eco_read $pattern }
proc eco_fast_path {pattern}      { lappend ::eco_fast $pattern }
source $change_list

# Nets on the base layout's pins are taken before anything is rewired.
set base_net [dict create]
foreach entry [concat $eco_gates $eco_flops] {
    foreach {pin ref} [lindex $entry 2] { lappend references $ref }
}
foreach entry $eco_connects { lappend references [lindex $entry 2] }
foreach ref $references {
    if {[string first / $ref] < 0 || [dict exists $base_net $ref]} continue
    set inst_name [string range $ref 0 [expr {[string last / $ref] - 1}]]
    set pin_name  [string range $ref [expr {[string last / $ref] + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        if {[lsearch -exact -index 0 $eco_flops $inst_name] >= 0} continue
        error "eco: no instance $inst_name in the base layout"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $ref is on no net" }
    dict set base_net $ref [$iterm getNet]
}
# A new net may not share its name with a cell, which the netlist forbids.
set gate_names [lmap entry $eco_gates { lindex $entry 0 }]
foreach ref $references {
    if {[string first / $ref] < 0 && ($ref in $gate_names || [$block findInst $ref] ne "NULL")} {
        error "eco: net $ref has the name of a cell"
    }
}
puts "eco: change list $change_list, [llength $eco_gates] gates, [llength $eco_flops] flops,\
    [llength $eco_connects] pins rewired"

# ============================================================================
# Timing before the change
# ============================================================================

# Worst setup slack at SS and hold slack at FF over a set of endpoints;
# with no pins, over the whole partition.
proc slack_pair {pins} {
    set result {}
    foreach {corner delay} {slow max fast min} {
        set options [list -corner $corner -path_delay $delay -group_path_count 1 -format end]
        if {[llength $pins]} { lappend options -to $pins }
        with_output_to_variable report { report_checks {*}$options }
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

proc read_path_pins {} {
    set pins {}
    foreach pattern $::eco_read { lappend pins {*}[get_pins $pattern] }
    return $pins
}

# The sign-off run's parasitics give the base's figures as signed off; the
# router's extraction gives both sides of the comparison with one method.
foreach {corner name} {slow SS fast FF} {
    set spef $signed_dir/parasitics/$name.spef
    if {![file exists $spef]} { set signed_spef 0; break }
    read_spef -corner $corner $spef
    set signed_spef 1
}
if {$signed_spef} {
    lassign [slack_pair [read_path_pins]] setup hold
    puts [format "eco: read path before, sign-off parasitics: setup %.2f ps (SS), hold %.2f ps (FF)" $setup $hold]
}
extract_parasitics -ext_model_file $rules
write_spef $eco_dir/base.spef
read_spef $eco_dir/base.spef
lassign [slack_pair [read_path_pins]] read_setup_before read_hold_before
lassign [slack_pair {}] setup_before hold_before
puts [format "eco: read path before: setup %.2f ps (SS), hold %.2f ps (FF)" $read_setup_before $read_hold_before]
puts [format "eco: partition before: setup %.2f ps (SS), hold %.2f ps (FF)" $setup_before $hold_before]

# ============================================================================
# Base placement
# ============================================================================

remove_fillers

set base_place [dict create]
foreach inst [$block getInsts] {
    dict set base_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# ============================================================================
# Spare cells
# ============================================================================

# Spare gates are dont_touch with tied inputs, spare flops are free and
# already on a core_clk leaf, scan_en and a core chain.
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} continue
    dict lappend free_spares $master $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nearest free spare of a master within reach of a point, or NULL
proc take_spare {master x y reach} {
    global free_spares dbu
    if {![dict exists $free_spares $master]} { return NULL }
    set best NULL
    set best_distance [expr {$reach * $dbu}]
    foreach inst [dict get $free_spares $master] {
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance <= $best_distance} { set best $inst; set best_distance $distance }
    }
    if {$best ne "NULL"} {
        dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
    }
    return $best
}

# Tied inputs leave their tie net; a tie cell left with no load goes.
set dead_ties {}
proc untie {iterm} {
    global dead_ties
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    $iterm disconnect
    set loads [lmap other [$net getITerms] { if {[$other isOutputSignal]} continue; set other }]
    if {[llength $loads] == 0} {
        foreach other [$net getITerms] {
            set tie [$other getInst]
            lappend dead_ties [$tie getName]
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# ============================================================================
# Flops
# ============================================================================

# Spare flops may be taken from further away than gates, since no new
# flop can join the clock tree or the chains.
set gate_reach  30.0
set flop_reach  60.0
set flop_master SDFHx1_ASAP7_75t_R
set eco_inst    [dict create]
set eco_driver  [dict create]
set used_spares {}
set new_cells   {}
set renamed     {}
set gate_kind   [dict create]
foreach entry $eco_flops {
    lassign $entry name near pins
    set anchor [$block findInst $near]
    if {$anchor eq "NULL"} { error "eco: flop $name is to stand near $near, which does not exist" }
    lassign [centre $anchor] x y
    set inst [take_spare $flop_master $x $y $flop_reach]
    if {$inst eq "NULL"} { error "eco: no spare flop within $flop_reach um of $near for $name" }
    dict set eco_inst $name $inst
    lappend used_spares [$inst getName]
    lassign [$inst getLocation] x y
    puts [format "eco: flop %s on spare %s at (%.2f %.2f)" $name [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend renamed [$inst getName] $name
}

# ============================================================================
# Gates
# ============================================================================

proc resolve {ref} {
    global base_net eco_inst block
    if {[dict exists $base_net $ref]} { return [dict get $base_net $ref] }
    if {[string first / $ref] >= 0} {
        set name [string range $ref 0 [expr {[string last / $ref] - 1}]]
        set pin  [string range $ref [expr {[string last / $ref] + 1}] end]
        return [[[dict get $eco_inst $name] findITerm $pin] getNet]
    }
    set net [$block findNet $ref]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $ref] }
    return $net
}

# A gate stands at the mean of the cells that its pins reach, those of the
# base and the ECO cells placed before it; a spare of its master within
# reach takes its place, else a new cell goes there and is legalized below.
foreach entry $eco_gates {
    lassign $entry name master pins near
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no cell $master" }
    set sum_x 0
    set sum_y 0
    set count 0
    set anchors {}
    if {$near ne ""} {
        set anchors [list $near/]
    } else {
        foreach {pin ref} $pins { lappend anchors $ref }
    }
    foreach ref $anchors {
        set inst NULL
        if {[string first / $ref] >= 0} {
            set inst_name [string range $ref 0 [expr {[string last / $ref] - 1}]]
            set inst [expr {[dict exists $eco_inst $inst_name] ? [dict get $eco_inst $inst_name] : [$block findInst $inst_name]}]
        } elseif {[dict exists $eco_driver $ref]} {
            set inst [dict get $eco_driver $ref]
        }
        if {$inst eq "NULL"} continue
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} { error "eco: gate $name reaches no placed cell" }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set inst [take_spare $master $x $y $gate_reach]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
        lappend used_spares [$inst getName]
        set kind "spare [$inst getName]"
    } else {
        set inst [odb::dbInst_create $block $cell $name]
        $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend new_cells $name
        set kind "new"
    }
    dict set eco_inst $name $inst
    foreach {pin ref} $pins {
        if {[[$cell findMTerm $pin] getIoType] eq "OUTPUT"} { dict set eco_driver $ref $inst }
    }
    dict set gate_kind $name $kind
}

# ============================================================================
# Connections
# ============================================================================

set touched [dict create]
proc attach {iterm ref} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        if {[string match spare_tie_net_* [$old getName]] || [[$iterm getInst] getName] in $::used_spares} {
            untie $iterm
        } else {
            $iterm disconnect
        }
    }
    set net [resolve $ref]
    $iterm connect $net
    dict set touched [$net getName] 1
}

foreach entry [concat $eco_gates $eco_flops] {
    set inst [dict get $eco_inst [lindex $entry 0]]
    foreach {pin ref} [lindex $entry 2] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
        attach $iterm $ref
    }
}
foreach entry $eco_connects {
    lassign $entry inst_name pin ref
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name to rewire" }
    attach [$inst findITerm $pin] $ref
}

# Every net that the ECO touched keeps exactly one driver and a load.
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set drivers 0
    set loads   0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads == 0} {
        error "eco: net $name has $drivers drivers and $loads loads after the change"
    }
}

foreach master [lsort -unique [lmap name $new_cells { [[$block findInst $name] getMaster] getName }]] {
    set names [lmap name $new_cells { if {[[[$block findInst $name] getMaster] getName] ne $master} continue; set name }]
    puts "eco: [llength $names] new $master"
}
foreach master [lsort -unique [lmap name $used_spares { [[$block findInst $name] getMaster] getName }]] {
    set names [lmap name $used_spares { if {[[[$block findInst $name] getMaster] getName] ne $master} continue; set name }]
    puts "eco: [llength $names] spare $master used"
}
puts "eco: [llength $dead_ties] tie cells freed and removed"

# A spare flop takes the name of the register it now holds, so that the
# netlist pairs with the RTL by name. Brackets are stored escaped, as in
# the names that came from the netlist.
foreach {spare name} $renamed {
    [$block findInst $spare] rename [string map {[ \\[ ] \\]} $name]
}

# ============================================================================
# Legalization
# ============================================================================

# Every cell of the base stays where it is: only the new cells are
# legalized, into the room that the fillers left.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_place $name]} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $base_place $name]} { lappend moved $name }
}
puts "eco: [llength $moved] base cells moved"
foreach name $moved { puts "eco: moved $name" }
dict for {name kind} $gate_kind {
    set inst [dict get $eco_inst $name]
    lassign [$inst getLocation] x y
    puts [format "eco: gate %s %s, %s at (%.2f %.2f)" $name [[$inst getMaster] getName] $kind \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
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
if {[llength $new_cells]} {
    puts [format "eco: new cells within (%.2f %.2f) (%.2f %.2f)" [expr {$spread_x0 / double($dbu)}] \
        [expr {$spread_y0 / double($dbu)}] [expr {$spread_x1 / double($dbu)}] [expr {$spread_y1 / double($dbu)}]]
}

# ============================================================================
# Routing
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Wires of each net whose pins changed go, and the router draws them anew.
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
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
puts "eco: $rerouted nets rerouted"

global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# The base's rule holds after the ECO's routes: no gcell beside a register
# file above 100% demand on any layer.
set congestion_report $eco_dir/sram_congestion.rpt
source scripts/sram_congestion.tcl
if {$sram_overflows > 0} {
    error "eco: $sram_overflows gcell layers beside the register files above 100%, see $congestion_report"
}

# A route on a routed block can stop on a pin without an access point
# (DRT-1231) on a net that the ECO did not touch. That net's wires go too,
# and the route runs again.
set attempts 0
while {[catch {detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1} message]} {
    incr attempts
    if {$attempts > 3 || ![string match *DRT-1231* $message]} { error $message }
    set cleared 0
    foreach word [regexp -all -inline {[^\s,:()]+} $message] {
        set name [lindex [split $word /] 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: DRT-1231 in route $attempts, wires of $cleared nets at its pins cleared"
    if {$cleared == 0} { error $message }
}

# ============================================================================
# Flavour of the fast paths
# ============================================================================

# On the worst path to each pin of the change list's fast paths, every R
# cell takes its L flavour. The flavours share footprints and pins, so no
# cell moves and no wire changes.
proc flavour_master {master vt} {
    regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] "_ASAP7_75t_$vt" name
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "eco: no $vt flavour of [$master getName]" }
    return $found
}

if {[llength $eco_fast]} {
    extract_parasitics -ext_model_file $rules
    write_spef $eco_dir/routed.spef
    read_spef $eco_dir/routed.spef
    foreach pattern $eco_fast {
        foreach pin [get_pins $pattern] {
            set path_end [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1]
            if {[llength $path_end] != 1} { error "eco: no setup path to [get_full_name $pin]" }
            set swapped {}
            foreach path_pin [[$path_end path] pins] {
                set cell [$block findInst [get_full_name [$path_pin instance]]]
                if {$cell eq "NULL"} continue
                set master [$cell getMaster]
                if {[$master isSequential] || ![string match *_ASAP7_75t_R [$master getName]]} continue
                if {[$cell getName] in $swapped} continue
                $cell swapMaster [flavour_master $master L]
                lappend swapped [$cell getName]
            }
            puts [format "eco: fast path to %s, setup %.2f ps (SS) before, %d cells to L: %s" [get_full_name $pin] \
                [expr {[$path_end slack] * 1e12}] [llength $swapped] [join $swapped {, }]]
        }
    }
}

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement
guard_supplies {VDD VSS}

# ============================================================================
# Final database
# ============================================================================

detailed_route -check_only -output_drc $eco_dir/final_drc.rpt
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
lassign [slack_pair [read_path_pins]] read_setup_after read_hold_after
lassign [slack_pair {}] setup_after hold_after
puts [format "eco: read path after: setup %.2f ps (SS), hold %.2f ps (FF)" $read_setup_after $read_hold_after]
puts [format "eco: partition after: setup %.2f ps (SS), hold %.2f ps (FF)" $setup_after $hold_after]
report_checks -path_delay max -corner slow -to [read_path_pins] -group_path_count 10 -format full_clock_expanded \
    -fields {fanout slew cap} -digits 1 > $eco_dir/eco_setup.rpt
report_checks -path_delay min -corner fast -to [read_path_pins] -group_path_count 10 -format full_clock_expanded \
    -fields {fanout slew cap} -digits 1 > $eco_dir/eco_hold.rpt
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts $limits
puts "eco: slew, load and fanout after: [regexp -all {VIOLATED} $limits] pins over"

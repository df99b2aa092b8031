# ----------------------------------------------------------------------------
# clock_taps.tcl : core clock net layers and arrival by tap
# ----------------------------------------------------------------------------

# Clock nets keep to their layers: the router would otherwise lay the trunk
# along the channel on M2, at over 150 ps a stage. The 260 or so short nets
# of the delay chains under the taps take the signal layers, as the data
# nets beside them do, because the rows over the partitions run close to
# their M4 capacity.
proc clock_net_layers {} {
    set block [ord::get_db_block]
    set limit [expr {round($::short_clock_wire * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set layers [dict create $::signal_layers {} $::clock_layers {} $::trunk_layers {}]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set name [$net getName]
        set box  [$net getTermBBox]
        if {[string match clk_* $name]} {
            dict lappend layers $::trunk_layers $name
        } elseif {[$box dx] + [$box dy] < $limit} {
            dict lappend layers $::signal_layers $name
        } else {
            dict lappend layers $::clock_layers $name
        }
    }
    dict for {range names} $layers {
        if {[llength $names] == 0} continue
        set_net_routing -layers $range [get_nets $names]
        puts "clock nets: [llength $names] on $range"
    }
}

# A partition's registers see its pin's arrival plus its own insertion
# delay, which its timing view gives as max_clock_tree_path (late, slow
# corner) and min_clock_tree_path (early, fast corner). The value for an
# edge of 20 ps is taken.
proc partition_insertion {corner} {
    set type [dict get {slow max_clock_tree_path fast min_clock_tree_path} $corner]
    set text [exec cat [dict get $::partition_libs $corner]]
    set text [string range $text [string first {pin("core_clk")} $text] end]
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"}]
    if {![regexp $pattern $text -> values]} {
        error "clock taps: no $type on core_clk in [dict get $::partition_libs $corner]"
    }
    lindex [split $values ,] 3
}

# the register clock pins and partition pins below a net of the tree
proc tap_sinks {net_name} {
    set sinks {}
    set nets [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# Arrival at a pin: late at the slow corner, early at the fast one, with
# the derates of the SDC.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
        error "clock taps: no core_clk arrival at $pin"
    }
    expr {$corner eq "slow" ? $late : $early}
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_arrival [get_pins $pin] $corner]}] }
    expr {$sum / [llength $pins]}
}

# One line a tap: its partition's total insertion and the spread of its
# registers, at both corners, and the spread of all at the end.
proc report_taps {stage} {
    set insertion [dict create slow [partition_insertion slow] fast [partition_insertion fast]]
    set totals [dict create slow {} fast {}]
    set block [ord::get_db_block]
    set taps [lsort -dictionary [lmap net [$block getNets] {
        if {![string match clk_tap_*_net [$net getName]] && [$net getName] ni {clk_west_net clk_gates_net}} continue
        $net getName
    }]]
    foreach tap $taps {
        set line [format "%s: %-10s" $stage $tap]
        set pins [tap_sinks $tap]
        foreach corner {slow fast} {
            set registers {}
            set partition ""
            foreach pin $pins {
                set arrival [clock_arrival [get_pins $pin] $corner]
                if {[string match */core_clk $pin]} {
                    set partition [expr {$arrival + [dict get $insertion $corner]}]
                    dict lappend totals $corner $partition
                } else {
                    lappend registers $arrival
                }
            }
            set low  [tcl::mathfunc::min {*}$registers]
            set high [tcl::mathfunc::max {*}$registers]
            dict lappend totals $corner $low $high
            append line [format "  %s: registers %6.1f to %6.1f" $corner $low $high]
            if {$partition ne ""} { append line [format ", partition %6.1f" $partition] }
        }
        puts "$line  ([llength $pins] sinks)"
    }
    foreach corner {slow fast} {
        set all [dict get $totals $corner]
        puts [format "%s: total insertion %s %6.1f to %6.1f ps, spread %5.1f ps" $stage $corner \
            [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
}

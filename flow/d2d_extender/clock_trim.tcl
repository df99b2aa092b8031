# ----------------------------------------------------------------------------
# clock_trim.tcl : core clock balanced at both corners by cell flavour
# ----------------------------------------------------------------------------

# The partitions' own trees are all cells, while the trunk and the west
# end's branch carry long wires, so a tree balanced at one corner comes
# apart at the other: at the slow corner cell delay grows about twice, wire
# delay hardly. Swapping a clock cell between the R, L and SL flavours of
# its footprint moves its delay by corner in different ratios (BUFx4 R to
# SL takes about 17 ps at SS and 6 ps at FF), and needs no new wire. The
# trim measures every register and partition clock pin at both corners on
# extracted wires, and picks the swaps that bring the skew over the top's
# registers and the spread against the partitions' registers down at both.

# the clock cells below a net, and the sinks below each of them
proc trim_network {net} {
    set cells {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            set below {}
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                lassign [trim_network [$out getNet]] sub_cells sub_sinks
                lappend cells {*}$sub_cells
                lappend below {*}$sub_sinks
            }
            lappend cells [list $inst $below]
            lappend sinks {*}$below
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return [list $cells $sinks]
}

# {min max} clock tree path of the partition's view at a slew, rising edge
proc trim_view_insertion {lib_file slew} {
    set text  [exec cat $lib_file]
    regexp {template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
    set start [string first {pin("core_clk")} $text]
    set block [string range $text $start [expr {$start + 4000}]]
    set index [split $index ,]
    set result {}
    foreach kind {min max} {
        regexp [format {timing_type : %s_clock_tree_path;\s*cell_rise\(template_2\) \{\s*values\("([^"]*)"\)} $kind] \
            $block -> values
        set values [split $values ,]
        set last [expr {[llength $index] - 2}]
        for {set i 0} {$i < $last && $slew > [lindex $index $i+1]} {incr i} {}
        lassign [lrange $index $i $i+1] x0 x1
        lassign [lrange $values $i $i+1] y0 y1
        lappend result [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    return $result
}

# Late arrival at the slow corner, early at the fast one, derates
# included; a partition pin adds the middle of its view's insertion.
proc trim_arrival {pin} {
    set late  [get_property [get_pins $pin] arrival_max_rise]
    set early [get_property [get_pins $pin] arrival_min_rise]
    if {[string match */core_clk $pin]} {
        set slow [trim_view_insertion [dict get $::partition_libs slow] [get_property [get_pins $pin] slew_max_rise]]
        set fast [trim_view_insertion [dict get $::partition_libs fast] [get_property [get_pins $pin] slew_min_rise]]
        set late  [expr {$late  + ([lindex $slow 0] + [lindex $slow 1]) / 2}]
        set early [expr {$early + ([lindex $fast 0] + [lindex $fast 1]) / 2}]
    }
    list $late $early
}

# The trunk's cells are dont_touch against repair, not against this.
proc trim_swap {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
}

proc trim_flavours {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return {} }
    set others {}
    foreach other {R L SL} {
        if {$other eq $flavour} continue
        if {[[ord::get_db] findMaster $stem$other] ne "NULL"} { lappend others $stem$other }
    }
    return $others
}

# ============================================================================
# Trim
# ============================================================================

proc clock_trim {stage} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set root  [[$block findBTerm core_clk] getNet]
    lassign [trim_network $root] cells sinks
    set sinks [lsort -unique [lmap sink $sinks {
        set inst [lindex [split $sink /] 0]
        set master [[$block findInst $inst] getMaster]
        if {[string match */core_clk $sink] && [$master getName] eq $::partition_cell} { set sink }\
        elseif {[string match */CLK $sink] && ![$master isBlock]} { set sink } else { continue }
    }]]

    # every sink at both corners
    set file [file join $::build_dir clock_trim.$stage.txt]
    set out  [open $file w]
    set index [dict create]
    foreach sink $sinks {
        lassign [trim_arrival $sink] late early
        set kind [expr {[string match */core_clk $sink] ? "partition" : "register"}]
        puts $out [format "sink %d %s %.3f %.3f %s" [dict size $index] $kind $late $early $sink]
        dict set index $sink [dict size $index]
    }

    # each swap's move at the first of the cell's sinks
    set trials 0
    foreach entry $cells {
        lassign $entry inst below
        set below [lmap sink $below { if {![dict exists $index $sink]} continue; set sink }]
        if {[llength $below] == 0} continue
        set probe  [lindex $below 0]
        set master [$inst getMaster]
        lassign [trim_arrival $probe] late0 early0
        foreach other [trim_flavours [$master getName]] {
            trim_swap $inst [$db findMaster $other]
            lassign [trim_arrival $probe] late early
            trim_swap $inst $master
            puts $out [format "swap %s %s %.3f %.3f %s" [$inst getName] $other \
                [expr {$late - $late0}] [expr {$early - $early0}] [lmap sink $below { dict get $index $sink }]]
            incr trials
        }
    }
    close $out
    puts "clock trim: [dict size $index] sinks, $trials swaps tried"

    # The choice is made outside, on the measured moves, and applied here.
    set picks [exec python3 flow/d2d_extender/clock_trim.py $file --limit $::clock_trim_limit \
        --rounds $::clock_trim_rounds --max-slvt $::clock_trim_slvt]
    foreach line [split $picks \n] {
        if {[lindex $line 0] eq "pick"} {
            trim_swap [$block findInst [lindex $line 1]] [$db findMaster [lindex $line 2]]
        }
        puts "clock trim: [string trim $line]"
    }
}

# skew over the top's registers and spread against the partitions
proc clock_trim_report {stage} {
    set block [ord::get_db_block]
    lassign [trim_network [[$block findBTerm core_clk] getNet]] cells sinks
    set registers {}
    set partitions {}
    foreach sink [lsort -unique $sinks] {
        set inst [$block findInst [lindex [split $sink /] 0]]
        if {[string match */core_clk $sink] && [[$inst getMaster] getName] eq $::partition_cell} {
            lappend partitions [trim_arrival $sink]
        } elseif {[string match */CLK $sink] && ![[$inst getMaster] isBlock]} {
            lappend registers [trim_arrival $sink]
        }
    }
    foreach corner {slow fast} column {0 1} {
        set own   [lmap pair $registers { lindex $pair $column }]
        set part  [lmap pair $partitions { lindex $pair $column }]
        set mean  [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
        set all   [concat $part [list $mean]]
        puts [format "%s: core clock %s: registers %.1f to %.1f ps (skew %.1f), partitions %.1f to %.1f, spread %.1f ps" \
            $stage $corner [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] \
            [expr {[tcl::mathfunc::max {*}$own] - [tcl::mathfunc::min {*}$own]}] \
            [tcl::mathfunc::min {*}$part] [tcl::mathfunc::max {*}$part] \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
}

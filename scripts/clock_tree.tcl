# ----------------------------------------------------------------------------
# clock_tree.tcl : clock insertion and skew of one routed level
# ----------------------------------------------------------------------------
# Environment: CLOCK_DEF, CLOCK_LEFS, CLOCK_CORNER (SS or FF), CLOCK_SDC,
# CLOCK_SPEF (empty: wires estimated from the layout), CLOCK_LEVEL,
# CLOCK_PARTITION_LIB (the top only), CLOCK_LIB_DIR, CLOCK_LIMIT_PCT.
#
# The limits follow the specification's balanced tree (Floorplan and
# Clocks sections): every clock's skew at the register clock pins of a
# level, and at the top the spread of total insertion to the partitions'
# registers and the top's own, each at most CLOCK_LIMIT_PCT of the period.
# A partition's insertion is the middle of its view's min and max clock
# tree path at the pin's slew. Latency is the late arrival at SS and the
# early one at FF, derates included.

set corner  $env(CLOCK_CORNER)
set level   $env(CLOCK_LEVEL)
set limit   $env(CLOCK_LIMIT_PCT)
set side    [expr {$corner eq "SS" ? "max" : "min"}]

set failures 0
proc verdict {ok text} {
    global failures
    puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { incr failures }
}

# ============================================================================
# Libraries and layout
# ============================================================================

set kit_libs $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $kit_libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] end]
    }
    read_liberty $env(CLOCK_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}.lib
}
read_liberty $kit_libs/fakeregfile_64x64.lib
if {$level eq "top"} { read_liberty $env(CLOCK_PARTITION_LIB) }

foreach lef $env(CLOCK_LEFS) { read_lef $lef }
read_def $env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {$env(CLOCK_SPEF) ne ""} {
    read_spef $env(CLOCK_SPEF)
    set wires "extracted"
} else {
    source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "estimated from placement"
}
puts "clock tree $level $corner: wires $wires"

# ============================================================================
# Partition insertion from its timing view
# ============================================================================

# {min max} clock tree path of pin $clock at input slew $slew, rising edge
proc view_insertion {lib_file clock slew} {
    set text [read [open $lib_file]]
    regexp {template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
    set start [string first "pin(\"$clock\")" $text]
    set stop  [string first "pin(\"" $text [expr {$start + 1}]]
    set block [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
    set result {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(template_2\) \{\s*values\("([^"]*)"\)} $kind]
        regexp $pattern $block -> values
        lappend result [interpolate [split $index ,] [split $values ,] $slew]
    }
    return $result
}

proc interpolate {index values x} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index $i+1]} {incr i} {}
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# ============================================================================
# Register clock pins
# ============================================================================

proc latency {pin} {
    global side
    get_property $pin arrival_${side}_rise
}

set core_latencies {}
foreach clock [all_clocks] {
    set name   [get_name $clock]
    set period [get_property $clock period]
    set sinks  {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set arrival [latency $pin]
        if {$arrival eq "" || abs($arrival) > 1e6} continue
        lappend sinks $arrival
    }
    if {![llength $sinks]} {
        puts "     $name: no register clock pins at this level"
        continue
    }
    if {$name eq "core_clk"} { set core_latencies $sinks }
    set low   [tcl::mathfunc::min {*}$sinks]
    set high  [tcl::mathfunc::max {*}$sinks]
    set skew  [expr {$high - $low}]
    set bound [expr {$period * $limit / 100.0}]
    puts [format "FIGURE clock_insertion_min_%s_%s_%s_ps %.1f" $level $name $corner $low]
    puts [format "FIGURE clock_insertion_max_%s_%s_%s_ps %.1f" $level $name $corner $high]
    puts [format "FIGURE clock_skew_%s_%s_%s_ps %.1f" $level $name $corner $skew]
    verdict [expr {$skew <= $bound}] [format "%s %s %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps (at most %.1f)" \
        $level $name $corner [llength $sinks] $low $high $skew $bound]
}

# ============================================================================
# Partition clock pins at the top
# ============================================================================

if {$level eq "top"} {
    set period [get_property [get_clocks core_clk] period]
    set bound  [expr {$period * $limit / 100.0}]
    set totals {}
    set partitions [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "d2d_lane_group"} continue
        $inst getName
    }]]
    if {[llength $partitions] != 8} { verdict 0 "[llength $partitions] partition instances, not 8" }
    foreach inst $partitions {
        set pin     [get_pins $inst/core_clk]
        set arrival [latency $pin]
        set slew    [get_property $pin slew_${side}_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} {
            verdict 0 "$inst/core_clk is not reached by core_clk"
            continue
        }
        lassign [view_insertion $env(CLOCK_PARTITION_LIB) core_clk $slew] inside_min inside_max
        set total [expr {$arrival + ($inside_min + $inside_max) / 2}]
        lappend totals $total
        puts [format "     %s/core_clk: pin %.1f ps (slew %.1f), inside %.1f to %.1f, total %.1f to %.1f ps" \
            $inst $arrival $slew $inside_min $inside_max [expr {$arrival + $inside_min}] [expr {$arrival + $inside_max}]]
    }
    if {[llength $totals] && [llength $core_latencies]} {
        set own [expr {[tcl::mathop::+ {*}$core_latencies] / [llength $core_latencies]}]
        set all [concat $totals [list $own]]
        set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
        puts [format "FIGURE clock_partition_insertion_spread_%s_ps %.1f" $corner $spread]
        verdict [expr {$spread <= $bound}] [format "top core_clk %s: total insertion to partition registers %.1f to %.1f ps, top registers %.1f ps on average, spread %.1f ps (at most %.1f)" \
            $corner [tcl::mathfunc::min {*}$totals] [tcl::mathfunc::max {*}$totals] $own $spread $bound]
    } else {
        verdict 0 "top core_clk $corner: no partition or register insertion to compare"
    }
}

exit [expr {$failures ? 1 : 0}]

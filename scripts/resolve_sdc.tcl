# ----------------------------------------------------------------------------
# resolve_sdc.tcl : hand-off SDC with its budgets' reference pins named
# ----------------------------------------------------------------------------
# Environment: RESOLVE_SDC (flattened entry file), RESOLVE_SOURCE (its
# committed name), RESOLVE_OUT, RESOLVE_LEFS, RESOLVE_DEF, RESOLVE_SPEFS and
# RESOLVE_MACRO_LIBS (corner and file pairs), RESOLVE_LIB_DIR (the timer's
# copies of the sequential cells).

set kit_libs $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners  {SS TT FF}

# ============================================================================
# Liberty, layout and parasitics
# ============================================================================

# RVT comes first, so that it sets the units. The sequential cells are the
# timer's copies, whose clock gates pass the edge in shift as well, so that
# the gated registers count towards the mean as they do in the sign-off.
define_corners {*}$corners
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $kit_libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] end]
        }
        read_liberty -corner $corner $env(RESOLVE_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}.lib
    }
}
foreach {corner lib} $env(RESOLVE_MACRO_LIBS) {
    read_liberty -corner $corner $lib
}

foreach lef $env(RESOLVE_LEFS) {
    read_lef $lef
}
read_def $env(RESOLVE_DEF)
foreach {corner spef} $env(RESOLVE_SPEFS) {
    read_spef -corner $corner $spef
}

# ============================================================================
# Constraints
# ============================================================================

# With the tree built, the sign-off helper turns each budget's clock into
# the clock pin of the register nearest the mean arrival at the level's
# registers. With all three corners loaded, that is the register nearest
# the mean at SS, TT and FF together, so one file serves every corner.
set ::clock_tree_built 1
read_sdc $env(RESOLVE_SDC)
write_sdc -no_timestamp $env(RESOLVE_OUT).body

# ============================================================================
# Hand-off file
# ============================================================================

# A macro's view is read at each corner, so the derates on its cell come
# out once a corner; the copies are dropped.
set body [open $env(RESOLVE_OUT).body]
set lines {}
set seen [dict create]
foreach line [split [read $body] \n] {
    if {[string match {set_timing_derate *} $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    lappend lines $line
}
close $body
file delete $env(RESOLVE_OUT).body
set text [join $lines \n]

set references [dict create]
foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*?\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin
}

set out [open $env(RESOLVE_OUT) w]
puts $out "# Written by scripts/resolve_sdc.tcl from $env(RESOLVE_SOURCE) on [file tail $env(RESOLVE_DEF)]"
puts $out "# and its SS, TT and FF parasitics; edit the constraints, not this file."
puts $out "#"
puts $out "# A port budget with -reference_pin counts from that register's clock pin,"
puts $out "# the one whose arrival lies nearest the mean arrival of its clock at the"
puts $out "# level's registers at SS, TT and FF. A budget without one counts from the"
puts $out "# clock's edge at its port."
dict for {clock pin} $references {
    puts $out [format "#   %-12s %s" $clock $pin]
}
puts -nonewline $out $text
close $out

puts "resolve sdc: $env(RESOLVE_OUT), [dict size $references] clocks with a reference pin"
dict for {clock pin} $references {
    puts "resolve sdc: $clock from $pin"
}

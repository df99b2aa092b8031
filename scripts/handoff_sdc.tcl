# ----------------------------------------------------------------------------
# handoff_sdc.tcl : one handed-off SDC read alone in a plain timer
# ----------------------------------------------------------------------------
# Environment: SDC_FILE, SDC_DESIGN, SDC_NETLIST, SDC_LIBS, SDC_SPEF (empty
# for none). Prints one verdict line and the faults under it, and exits 1
# on any fault.

set sdc    $env(SDC_FILE)
set faults {}

# ============================================================================
# Lines that need more than the file
# ============================================================================

# The die's timer has neither the sign-off helper nor this project's files,
# so no line may read another file or ask the helper for a reference.
set handle [open $sdc]
set text   [read $handle]
close $handle
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {^\s*(source|read_sdc)\M|at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff} $line]} {
        lappend faults "line $number is unresolved: [string trim $line]"
    }
}

# ============================================================================
# Netlist, Liberty and parasitics
# ============================================================================

# RVT comes first in SDC_LIBS, so that it sets the units.
foreach lib $env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $env(SDC_NETLIST)
link_design $env(SDC_DESIGN)
if {$env(SDC_SPEF) ne ""} {
    read_spef $env(SDC_SPEF)
}

# ============================================================================
# Constraints
# ============================================================================

# A query that matches nothing only warns, and its constraint then applies
# to nothing, so every warning of the read is a fault.
sta::redirect_string_begin
set stopped [catch { read_sdc $sdc } message]
set report [sta::redirect_string_end]
foreach line [split $report \n] {
    if {[regexp {^(Warning|Error)} $line]} { lappend faults $line }
}
if {$stopped} {
    lappend faults "read_sdc stops: $message"
}
set clocks [llength [all_clocks]]
if {$clocks == 0} {
    lappend faults "no clock is defined"
}

set references [llength [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]]
if {[llength $faults]} {
    puts "handoff sdc: FAIL $sdc ([llength $faults] faults)"
    foreach fault [lrange $faults 0 9] { puts "  fault: $fault" }
    exit 1
}
puts "handoff sdc: PASS $sdc (loads alone, $clocks clocks, $references reference pins)"

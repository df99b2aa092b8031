# ----------------------------------------------------------------------------
# flat_timing.tcl : one mode and corner, flat across both levels
# ----------------------------------------------------------------------------
# Environment: FLAT_MODE, FLAT_CORNER (SS or FF), FLAT_SDC, FLAT_LIB_DIR,
# FLAT_PARTITION_NETLIST, FLAT_PARTITION_SPEF, FLAT_TOP_NETLIST and
# FLAT_TOP_SPEF (both empty for the partition alone), FLAT_CROSSINGS_SDC,
# FLAT_EXTRA_SDC.

set mode   $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set flat   [expr {$env(FLAT_TOP_NETLIST) ne ""}]

# ============================================================================
# Liberty
# ============================================================================

set kit_libs $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $kit_libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] end]
    }
    read_liberty $env(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}.lib
}
read_liberty $kit_libs/fakeregfile_64x64.lib

# ============================================================================
# Netlists and parasitics
# ============================================================================

# The partition's own netlist stands for all eight copies, and its
# Liberty view is not read, so every path inside a copy is timed.
read_verilog $env(FLAT_PARTITION_NETLIST)
if {$flat} {
    read_verilog $env(FLAT_TOP_NETLIST)
    link_design d2d_extender
    read_spef $env(FLAT_TOP_SPEF)
    foreach group {0 1 2 3 4 5 6 7} {
        read_spef -path u_lane_group_$group $env(FLAT_PARTITION_SPEF)
    }
} else {
    link_design d2d_lane_group
    read_spef $env(FLAT_PARTITION_SPEF)
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
read_sdc $env(FLAT_SDC)
if {$flat} { read_sdc $env(FLAT_CROSSINGS_SDC) }
if {$env(FLAT_EXTRA_SDC) ne ""} { read_sdc $env(FLAT_EXTRA_SDC) }
set_propagated_clock [all_clocks]

# ============================================================================
# Slack
# ============================================================================

set check  [expr {$corner eq "SS" ? "setup" : "hold"}]
set side   [expr {$corner eq "SS" ? "max" : "min"}]
set wns    [sta::worst_slack_cmd $side]
set tns    [sta::total_negative_slack_cmd $side]
set wns_ps [expr {1e12 * min($wns, 0.0)}]
set tns_ps [expr {1e12 * $tns}]
set worst_ps [expr {1e12 * $wns}]

set violating [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
puts [format "FIGURE flat_%s_wns_%s_%s_ps %.1f" $check $mode $corner $wns_ps]
puts [format "FIGURE flat_%s_tns_%s_%s_ps %.1f" $check $mode $corner $tns_ps]
puts [format "FIGURE flat_%s_worst_slack_%s_%s_ps %.1f" $check $mode $corner $worst_ps]
puts [format "flat %s %s %s: %s, worst slack %.1f ps, %d violating endpoints" \
    $mode $corner $check [expr {$flat ? "both levels" : "partition alone"}] $worst_ps $violating]

report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 > $env(FLAT_REPORT)

exit [expr {$wns < 0.0 ? 1 : 0}]

# ----------------------------------------------------------------------------
# synthesize.tcl : gatesyn script for both levels
# ----------------------------------------------------------------------------
# Usage: gatesyn tools/synthesize.tcl TOP OUT_DIR SDC FILE_LIST [BLACKBOX ..]

lassign $argv top out_dir sdc file_list
set blackboxes [lrange $argv 4 end]
set threads    [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
set lib_dir    $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# RVT first, so that it sets the units and the flops; LVT and SLVT speed up
# the late paths, and leak_price below holds SLVT to its share of cells.
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach family {AO INVBUF OA SIMPLE} {
        lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_211120.lib.gz \
                                     $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_220122.lib.gz]]
    }
}
lappend libs $lib_dir/fakeregfile_64x64.lib

# Weak sizes crowd the pins, scan flops come in by swap after the floorplan,
# and DFFHQx4 and the falling-edge flops have no scan twin. Clock gates are
# only instantiated, since no gating is asked for.
set dont_use {
    *xp*_ASAP7_75t_*
    SDF*
    DFFHQx4_*
    DFFL*
    DHL*
    DLL*
}
read_liberty -dont_use $dont_use $libs

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ============================================================================
# Design
# ============================================================================

set files {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list_file

set rtl_options [list -top $top]
foreach box $blackboxes { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$files

# Registers pair by name with the RTL, and no register holds its complement,
# so that the equivalence check and the scan swap see the source's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT leaks most; a higher price keeps it to the late paths.
set_layout_estimate -figures {leak_price 0.3}

# ============================================================================
# Constraints and synthesis
# ============================================================================

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area      > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns              > $out_dir/wns.rpt

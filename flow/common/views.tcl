# ----------------------------------------------------------------------------
# views.tcl : ASAP7 technology, cell and macro LEF
# ----------------------------------------------------------------------------

set platform_dir $env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ============================================================================
# Physical views
# ============================================================================

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef

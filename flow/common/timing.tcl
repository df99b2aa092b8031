# ----------------------------------------------------------------------------
# timing.tcl : ASAP7 slow-corner Liberty, wire values, dont-use
# ----------------------------------------------------------------------------

set platform_dir $env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ============================================================================
# Timing views, slow corner
# ============================================================================

# RVT first, so that it sets the units; the register file comes last
# because its own view is in ns and pF.
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# ============================================================================
# Wires
# ============================================================================

source $platform_dir/setRC.tcl

# The platform's clock wire value is that of the thin layers, and the tree
# runs on M5 and M6.
set_wire_rc -clock -layer M5

# Weak sizes crowd the pin tracks, and these flops have no scan twin.
set_dont_use {*xp*_ASAP7_75t_* DFFHQx4_* DFFL* DHL* DLL*}

# ----------------------------------------------------------------------------
# corners.tcl : ASAP7 slow and fast Liberty, wire values, dont-use
# ----------------------------------------------------------------------------

set platform_dir $env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ============================================================================
# Timing views
# ============================================================================

# A stage that times one corner alone names it in timing_corners. RVT
# comes first, so that it sets the units; the register file has only a
# typical view, which stands in every corner under the SDC's derates.
if {![info exists timing_corners]} { set timing_corners {slow fast} }
set corner_process [dict create slow SS typical TT fast FF]

define_corners {*}$timing_corners
foreach corner $timing_corners {
    set process [dict get $corner_process $corner]
    foreach vt {RVT LVT SLVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2\[12\]*.lib*]] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# ============================================================================
# Wires
# ============================================================================

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use {*xp*_ASAP7_75t_* DFFHQx4_* DFFL* DHL* DLL*}

# ----------------------------------------------------------------------------
# pdn.tcl : lane-group supply grid, pins on M6
# ----------------------------------------------------------------------------

source flow/d2d_lane_group/setup.tcl
read_db $build_dir/2_floorplan.odb
source flow/common/guards.tcl
set_thread_count $env(LAYOUT_THREADS)

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M1 and M2 rails along the rows, M5 and M6 straps over them; the M6 straps
# become the partition's supply pins, which the extender's M7 joins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset 0.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Register files
# ============================================================================

# Their supply pins are M4 bars across the whole macro, so denser M5 straps
# over each one land on every bar and rise to the core's M6.
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $strap_m5_width -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
guard_supplies {VDD VSS}

write_db $build_dir/3_pdn.odb

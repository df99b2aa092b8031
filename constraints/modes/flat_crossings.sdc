# ----------------------------------------------------------------------------
# flat_crossings.sdc : partition clock crossings under the top's clock names
# ----------------------------------------------------------------------------

# One source for both speed grades. The grade's entry file sets the core
# period in ps and reads this one; the period, and the crossing and reset
# bounds of one period, are all that differ between grades.
if {![info exists core_period]} {
    error "flat_crossings.sdc: no core_period; read the speed grade's entry file"
}

# Read only for flat timing of both levels. Inside partition g, core_clk
# meets phy_rx_clk_g at the enable and settings synchronizers and the
# Gray-coded write timestamp. These keep the partition's own exceptions:
# each bit is bounded to one core period without clock latency, and hold
# has no meaning between the drifting phases. The top's constraints have
# no such path, so they carry none of these.
foreach group {0 1 2 3 4 5 6 7} {
    set receive [get_clocks phy_rx_clk_$group]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $receive
    set_max_delay $core_period -ignore_clock_latency -from $receive -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $receive
    set_false_path -hold -from $receive -to [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# missing_pin.sdc : budget on a reference register the netlist lacks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 943 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]

# The register was renamed in a later netlist, and the file was not written
# again from it.
set_input_delay 475 -clock [get_clocks {core_clk}] -max -reference_pin [get_pins {u_stale_reference.q_reg/CLK}] \
    [get_ports {tile_tx_valid[0]}]
set_input_delay 0 -clock [get_clocks {core_clk}] -min -reference_pin [get_pins {u_stale_reference.q_reg/CLK}] \
    [get_ports {tile_tx_valid[0]}]

# ----------------------------------------------------------------------------
# unconstrained.sdc : output port left without a delay
# ----------------------------------------------------------------------------
create_clock -name clk -period 943 [get_ports clk]
set_input_delay -clock clk 100 [get_ports din]

# ----------------------------------------------------------------------------
# good.sdc : complete constraints of the guard case
# ----------------------------------------------------------------------------
create_clock -name clk -period 943 [get_ports clk]
set_input_delay  -clock clk 100 [get_ports din]
set_output_delay -clock clk 100 [get_ports dout]

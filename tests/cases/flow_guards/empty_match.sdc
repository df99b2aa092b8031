# ----------------------------------------------------------------------------
# empty_match.sdc : a port pattern that matches nothing
# ----------------------------------------------------------------------------
create_clock -name clk -period 943 [get_ports clk]
set_input_delay  -clock clk 100 [get_ports din]
set_output_delay -clock clk 100 [get_ports dout]
set_input_delay  -clock clk 100 [get_ports dinn]

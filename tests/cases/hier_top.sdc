create_clock -name clk -period 20 [get_ports clk]
set_input_delay -clock clk 5 [get_ports a*]
set_output_delay -clock clk 5 [get_ports y*]

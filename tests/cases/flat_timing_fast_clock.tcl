create_clock -name clk -period 300 [get_ports clk]

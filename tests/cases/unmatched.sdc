create_clock -name clk_g4 -period 1000 [get_ports clk_g4]
set_input_delay -clock clk_g4 -max 350 [get_ports tl_valid]
set_input_delay -clock clk_g4 -min 0 [get_ports tl_valid]
# names a pin that the design does not have
set_case_analysis 0 [get_pins u_clock_mux.u_no_such_cell/B]

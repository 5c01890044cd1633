# Clock tree construction only, never for timing. Each tree is rooted at its
# test mux output, so that clk_core has one tree for both rates and the
# mux's own control flops stay at the source clocks' ports unbalanced.
create_clock -name clk_core -period 1000 [get_pins u_clock_mux.u_core_test_mux/Y]
create_clock -name clk_host -period 1250 [get_pins u_clock_mux.u_host_test_mux/Y]
create_clock -name pclk -period 10000 [get_pins u_clock_mux.u_pclk_test_mux/Y]

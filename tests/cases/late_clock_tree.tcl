# clk_host's source arrives 400 ps late, past its 350 ps insertion limit at any tree
set_clock_latency -source 400 [get_clocks clk_host]

# one sink of clk_core gets 150 ps more wire, past the 80 ps skew limit
set sink [get_pins {u_clock_mux.u_rate_ack_sync.meta$_DFF_PN0_/CLK}]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction==output"]
set_annotated_delay -net -from $driver -to $sink 150

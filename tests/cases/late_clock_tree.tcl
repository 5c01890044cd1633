# pclk's source arrives 400 ps late, past its 350 ps insertion limit at any tree
set_clock_latency -source 400 [get_clocks pclk]

# the buffer that drives one pclk sink is made six times slower, past the 80 ps skew limit
set sink [get_pins {u_apb_reset_sync.released[2]$_DFF_PN0_/CLK}]
set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction==output"]]
if {![[get_lib_cells -of_objects $leaf] is_buffer]} {
  error "[get_full_name $sink] is not driven by a clock buffer"
}
set_timing_derate -late -cell_delay 6.0 $leaf

# pclk's source arrives 400 ps late, past its 350 ps insertion limit at any tree
set_clock_latency -source 400 [get_clocks pclk]

# the buffer nearest the root that drives a pclk register is made six times
# slower, past the 80 ps skew limit
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set pending [list [get_pins u_clock_mux.u_pclk_test_mux/Y]]
set leaf ""
while {$leaf eq "" && [llength $pending]} {
  set pending [lassign $pending driver]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[[get_lib_cells -of_objects $cell] is_buffer]} {
      lappend pending [get_pins -of_objects $cell -filter "direction==output"]
    } elseif {[dict exists $register_clock_pins [get_full_name $load]]
            && [get_full_name $driver] ne "u_clock_mux.u_pclk_test_mux/Y"} {
      set leaf [get_cells -of_objects $driver]
      break
    }
  }
}
if {$leaf eq ""} {
  error "no clock buffer drives a pclk register"
}
set_timing_derate -late -cell_delay 6.0 $leaf

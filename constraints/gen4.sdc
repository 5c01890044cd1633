# clk_core is clk_g4, and the mux holds clk_g3 off
set core_clock clk_g4
set idle_clock clk_g3
source [file join [file dirname [info script]] function.sdc]

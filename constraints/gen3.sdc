# clk_core is clk_g3, and the mux holds clk_g4 off
set core_clock clk_g3
set idle_clock clk_g4
source [file join [file dirname [info script]] function.sdc]

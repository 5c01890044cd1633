# clocks
create_clock -name clk_g4 -period 1000 [get_ports clk_g4]
create_clock -name clk_g3 -period 2000 [get_ports clk_g3]
create_clock -name clk_host -period 1250 [get_ports clk_host]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks clk_g4]
set_clock_uncertainty -setup 60 [get_clocks clk_g3]
set_clock_uncertainty -setup 37.5 [get_clocks clk_host]
set_clock_uncertainty -setup 300 [get_clocks {pclk scan_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

# shift: the test muxes pass scan_clk into clk_core, clk_host and pclk
set_case_analysis 1 [get_ports test_mode]
# shift: every scan flop takes SI and every clock gate opens
set_case_analysis 1 [get_ports scan_en]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# every domain shifts on scan_clk, so every clocked port is timed to it
set at_scan [at_mean_arrival scan_clk]
set scan_inputs [get_ports {tl_valid tl_last tl_data* dl_valid dl_data* cl_ready
  axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid
  apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in* scan_en test_mode}]
set_input_delay {*}$at_scan -max 3000 $scan_inputs
set_input_delay {*}$at_scan -min 0 $scan_inputs
set_output_delay {*}$at_scan -max 3000 [all_outputs]
set_output_delay {*}$at_scan -min 0 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the fakeram and fakeregfile views are typical only
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros

# asynchronous inputs

# rate_sel: synchronized into clk_g4 and clk_g3 inside the clock mux
set_max_delay 1000 -ignore_clock_latency -from [get_ports rate_sel]
# rate_sel: the synchronizers take any arrival, so hold is not checked
set_false_path -hold -from [get_ports rate_sel]

# clk_rst_n: asserts at once and is released through synchronizers of clk_g4, clk_g3 and clk_core
set_max_delay 1000 -ignore_clock_latency -from [get_ports clk_rst_n]
# clk_rst_n: release is synchronized, so hold is not checked
set_false_path -hold -from [get_ports clk_rst_n]

# core_rst_n, host_rst_n and presetn: released through synchronizers, all on scan_clk in shift
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n presetn}]
# core_rst_n, host_rst_n and presetn: release is synchronized, so hold is not checked
set_false_path -hold -from [get_ports {core_rst_n host_rst_n presetn}]

# clock crossings, each bounded by the faster clock's period

# clk_g4 and clk_g3 still run the token and select synchronizers of the clock mux
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_g4] -to [get_clocks clk_g3]
# clk_g4 to clk_g3: synchronized, so hold is not checked
set_false_path -hold -from [get_clocks clk_g4] -to [get_clocks clk_g3]
# clk_g3 to clk_g4: token synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_g3] -to [get_clocks clk_g4]
# clk_g3 to clk_g4: synchronized, so hold is not checked
set_false_path -hold -from [get_clocks clk_g3] -to [get_clocks clk_g4]

# clk_g3 to scan_clk: the rate_ack synchronizer, which runs on clk_core
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_g3] -to [get_clocks scan_clk]
# clk_g3 to scan_clk: synchronized, so hold is not checked
set_false_path -hold -from [get_clocks clk_g3] -to [get_clocks scan_clk]

set core_period [expr {$core_clock eq "clk_g4" ? 1000.0 : 2000.0}]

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

# function: the test muxes pass clk_core, clk_host and pclk, and scan is off
set_case_analysis 0 [get_ports test_mode]
# function: every scan flop and clock gate takes its functional input
set_case_analysis 0 [get_ports scan_en]

# The idle source's gate output is held low at the OR of the clock mux, so
# that clk_core is one clock. The idle source still clocks its own side of
# the mux (rate_sel and token synchronizers), which stays timed.
if {$idle_clock eq "clk_g3"} {
  # gen4: clk_g3 stops at the OR
  set_case_analysis 0 [get_pins u_clock_mux.u_core_or/B]
} else {
  # gen3: clk_g4 stops at the OR
  set_case_analysis 0 [get_pins u_clock_mux.u_core_or/A]
}

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

set at_core [at_mean_arrival $core_clock]
set at_host [at_mean_arrival clk_host]
set at_apb [at_mean_arrival pclk]
set at_scan [at_mean_arrival scan_clk]

# transport link and rate_ack, 35% of clk_core
set transport_inputs [get_ports {tl_valid tl_last tl_data*}]
set transport_outputs [get_ports {tl_ready rate_ack}]
set_input_delay {*}$at_core -max [expr {0.35 * $core_period}] $transport_inputs
set_input_delay {*}$at_core -min 0 $transport_inputs
set_output_delay {*}$at_core -max [expr {0.35 * $core_period}] $transport_outputs
set_output_delay {*}$at_core -min 0 $transport_outputs

# descriptor and completion links, 40% of clk_core
set link_inputs [get_ports {dl_valid dl_data* cl_ready}]
set link_outputs [get_ports {dl_ready cl_valid cl_data*}]
set_input_delay {*}$at_core -max [expr {0.40 * $core_period}] $link_inputs
set_input_delay {*}$at_core -min 0 $link_inputs
set_output_delay {*}$at_core -max [expr {0.40 * $core_period}] $link_outputs
set_output_delay {*}$at_core -min 0 $link_outputs

# AXI write master
set axi_inputs [get_ports {axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid}]
set axi_outputs [get_ports {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awcache* axi_awprot*
  axi_awvalid axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready}]
set_input_delay {*}$at_host -max 650 $axi_inputs
set_input_delay {*}$at_host -min 0 $axi_inputs
set_output_delay {*}$at_host -max 650 $axi_outputs
set_output_delay {*}$at_host -min 0 $axi_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$at_apb -max 4000 $apb_inputs
set_input_delay {*}$at_apb -min 0 $apb_inputs
set_output_delay {*}$at_apb -max 4000 $apb_outputs
set_output_delay {*}$at_apb -min 0 $apb_outputs

# scan ports keep their shift budget in every mode
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$at_scan -max 3000 $scan_inputs
set_input_delay {*}$at_scan -min 0 $scan_inputs
set_output_delay {*}$at_scan -max 3000 [get_ports scan_out*]
set_output_delay {*}$at_scan -min 0 [get_ports scan_out*]
# function: scan_in reaches only SI pins, which the scan flops ignore with
# scan_en at 0, so its setup to the functional clocks keeps only the bound of
# one scan_clk period
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
# function: scan_out shows the last flop of a chain, which the tester reads
# only in shift, so its setup from the functional clocks is not checked
set_false_path -setup -to [get_ports scan_out*]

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
set core_bound [expr {min($core_period, 1250.0)}]

# rate_sel: synchronized into clk_g4 and clk_g3 inside the clock mux
set_max_delay 1000 -ignore_clock_latency -from [get_ports rate_sel]
# rate_sel: the synchronizers take any arrival, so hold is not checked
set_false_path -hold -from [get_ports rate_sel]

# clk_rst_n: asserts at once and is released through synchronizers of clk_g4, clk_g3 and clk_core
set_max_delay 1000 -ignore_clock_latency -from [get_ports clk_rst_n]
# clk_rst_n: release is synchronized, so hold is not checked
set_false_path -hold -from [get_ports clk_rst_n]

# core_rst_n and host_rst_n: released through synchronizers of clk_core and clk_host
set_max_delay $core_bound -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
# core_rst_n and host_rst_n: release is synchronized, so hold is not checked
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# presetn: released through a synchronizer of pclk
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# presetn: release is synchronized, so hold is not checked
set_false_path -hold -from [get_ports presetn]

# clock crossings, each bounded by the faster clock's period

# clk_g4 and clk_g3: token and select synchronizers of the clock mux
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_g4] -to [get_clocks clk_g3]
# clk_g4 to clk_g3: synchronized, so hold is not checked
set_false_path -hold -from [get_clocks clk_g4] -to [get_clocks clk_g3]
# clk_g3 to clk_g4: token synchronizer, and in gen4 the rate_ack synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_g3] -to [get_clocks clk_g4]
# clk_g3 to clk_g4: synchronized, so hold is not checked
set_false_path -hold -from [get_clocks clk_g3] -to [get_clocks clk_g4]

set host_bound [expr {min($core_period, 1250.0)}]

# clk_core to clk_host: write FIFO pointers and command words, flush request
set_max_delay $host_bound -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks clk_host]
# clk_core to clk_host: synchronized or held words, so hold is not checked
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks clk_host]
# clk_host to clk_core: read pointer, B responses, flush acknowledge
set_max_delay $host_bound -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks $core_clock]
# clk_host to clk_core: synchronized or held words, so hold is not checked
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks $core_clock]

# pclk to clk_core: APB request level and held request words
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks $core_clock]
# pclk to clk_core: synchronized or held words, so hold is not checked
set_false_path -hold -from [get_clocks pclk] -to [get_clocks $core_clock]
# clk_core to pclk: busy, answer and reset levels, and held answer words
set_max_delay $core_period -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks pclk]
# clk_core to pclk: synchronized or held words, so hold is not checked
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks pclk]

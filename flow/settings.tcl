# design
set design murrelet_rse
set open_lines 2
set thread_count $::env(FLOW_THREADS)

# libraries
set primary_vt L
set extra_vt {R SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFLQN* SDFL* *_SL}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# outline
set core_utilization 56
set utilization_band {54 68}
set aspect_width 4
set aspect_height 3
set core_margin {4.32 3.24}
set site asap7sc7p5t

# macros
set macro_orientations {R0 MY}
set macro_halo 2.0
set line_channel 10.0
set pair_channel 10.0
set fifo_edge_gap 16.0

# pins, by edge
set west_pins {tl_* dl_* cl_* rate_*}
set east_pins {axi_*}
set south_pins {apb_* clk_g4 clk_g3 clk_host pclk scan_clk clk_rst_n core_rst_n host_rst_n presetn test_mode scan_en scan_in* scan_out*}
set north_pins {}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# placement
set place_density 0.68
set tap_distance 25

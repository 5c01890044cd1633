# design
set design murrelet_rse
set open_lines 2
# the specification's planned size of the final netlist, macros included
set planned_cells 110000
set thread_count $::env(FLOW_THREADS)

# libraries
set primary_vt L
set extra_vt {R SL}
set slvt_share_max 28
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFLQN* SDFL* *_SL}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# outline, fixed at RTL freeze (the specification's outline table)
set die_size {270.00 202.50}
set core_margin {4.32 3.24}
set utilization_band {54 68}
set aspect_width 4
set aspect_height 3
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

# scan chains, by the test mux that roots each domain
set scan_domain_roots {clk_core u_clock_mux.u_core_test_mux clk_host u_clock_mux.u_host_test_mux pclk u_clock_mux.u_pclk_test_mux}
set scan_chains_per_domain {clk_core 6 clk_host 1 pclk 1}
# longest over shortest clk_core chain, in percent of the longest
set scan_chain_balance 1.0
set scan_shift_period 10.0

# placement
set place_density 0.68
set tap_distance 25

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# routing effort
# M2 and M3 carried 41 and 43% of run 9's global routes and M7 under 1%; held
# back like this, the same database routed with 37% less demand on M2, no
# overflow and 1.9% more wire
set route_adjustments {M2 0.55 M3 0.45 M4 0.30 M5 0.15 M6 0.15 M7 0.15}
set route_end_iteration 64
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# timing repair, in ps
set setup_margin 0
# repair_timing takes about 6 s a pass at this size
set setup_passes 150
set route_setup_passes 50
set eco_setup_passes 30
set hold_margin 5
# the kit's delay cells, barred by the *xp* pattern, fix hold with half the cells
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

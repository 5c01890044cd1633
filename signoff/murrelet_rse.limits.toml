kind = "block"
kit = "asap7"

# a ceiling at twice the 50,000-cell estimate, since synthesis settings alone move the count by half
cells = 100000

[limits]
size_ratio = 1.0
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# setup uncertainty 3% of each period, hold 10 ps
[[timing.clock]]
name = ["clk_g4"]
modes = ["gen4", "gen3", "shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_g3"]
modes = ["gen4", "gen3", "shift"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_host"]
modes = ["gen4", "gen3", "shift"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = ["pclk"]
modes = ["gen4", "gen3", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["gen4", "gen3", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# transport link: 35% of the clk_core period, both directions
[[timing.port]]
name = ["tl_*", "rate_ack"]
modes = ["gen4", "gen3"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

# descriptor and completion links: 40% of the clk_core period
[[timing.port]]
name = ["dl_*", "cl_*"]
modes = ["gen4", "gen3"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# AXI: the fabric bridge is across the die
[[timing.port]]
name = ["axi_*"]
modes = ["gen4", "gen3"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["apb_*"]
modes = ["gen4", "gen3"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports in every mode, and any port timed in shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["gen4", "gen3", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAM power for IR analysis, at 1.0 GHz
[power.macro_mw]
fakeram_256x128 = 2.5
fakeregfile_64x64 = 1.0
fakeram7_256x32 = 1.0
fakeram7_128x64 = 1.0

# throughput: cycles per 256-byte packet in the sustained workload
[[goal]]
figure = "bench_packet_cycles"
max = 17.0

# outline fixed at RTL freeze: die 270.00 um x 202.50 um, 4:3, long side west to east
[[goal]]
figure = "die_area_um2"
max = 54675.0

include = ["signoff/murrelet_rse.limits.toml", "signoff/bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/murrelet_rse.v"
odb = "build/flow/final/murrelet_rse.odb"
gds = "build/flow/final/murrelet_rse.gds"

# project models: the kit's fakeram models OR their writes, and the
# fakeregfile and fakeram7_128x64 models have the wrong ports or none
[[macro]]
name = "fakeram_256x128"
model = ["tb/ram/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/ram/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/ram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/ram/fakeram7_128x64.sv"]

[[mode]]
name = "gen4"
sdc = ["constraints/gen4.sdc"]

[[mode]]
name = "gen3"
sdc = ["constraints/gen3.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis; the RTL ties scan_out low"

# constant bits that synthesis removes
[[retimed]]
registers = ["u_arrival.a4_close_status[0]", "u_arrival.u_aligner.a5_close_status[0]", "u_arrival.a6_close_status[0]"]
reason = "bit 0 of the close status is 1 in both close codes (truncated 1, limit 3) and the stages have no reset, so synthesis replaces these flops by a constant"

# ports that the interface fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
  "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "doc/interface.rst fixes these AXI write fields: ID 0, 32-byte beats, INCR, cache 4'b0011, prot 0, addresses on a 32-byte boundary and bursts of one or two beats"

[[allow]]
what = "constant_output"
names = ["cl_data[17]", "cl_data[18]", "cl_data[19]", "cl_data[20]", "cl_data[21]", "cl_data[22]", "cl_data[23]", "cl_data[24]", "cl_data[25]", "cl_data[26]", "cl_data[27]", "cl_data[28]", "cl_data[29]", "cl_data[30]", "cl_data[31]", "cl_data[32]", "cl_data[33]", "cl_data[34]", "cl_data[39]"]
reason = "completion bits 34 to 17 are 0 in both message kinds, and bit 39, the top bit of the status field, is 0 in every status code (0 to 5)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "axi_bid"]
reason = "registers are 32 bits at word addresses, so address bits 1 and 0 are ignored, and every write uses ID 0, so the B response's ID is not read"

# scan_out in the functional modes
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["gen4", "gen3"]
reason = "scan_out shows the last flop of a chain and is read by the tester only in shift, where every chain runs on scan_clk, so its value in gen4 and gen3 is never sampled"

# asynchronous inputs that the SDC bounds by set_max_delay
[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "the router's rate request, synchronized into clk_g4 and clk_g3 inside the clock mux"

# synchronizer chains between the clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.g4_token", "u_clock_mux.g3_token", "u_clock_mux.g3_enable"]
reason = "the mux's tokens pass between clk_g4 and clk_g3 through rse_sync, and the g3 enable reaches clk_core through the rate_ack synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.released[2]", "u_host_reset_sync.released[2]"]
reason = "a domain's released reset reaches the other domains only as a level through rse_sync, for the flush request and the bridge's error answer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_level", "u_apb_bridge.core_busy", "u_apb_bridge.core_answer"]
reason = "the bridge's request, busy and answer levels are four-phase handshake signals, each synchronized by rse_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_fifo.core_done", "u_write_fifo.host_done"]
reason = "the flush acknowledgements are levels synchronized by rse_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_fifo.beat_wptr_gray", "u_write_fifo.beat_wptr[6]", "u_write_fifo.command_wptr_gray", "u_write_fifo.command_wptr[5]",
  "u_write_fifo.response_rptr_gray", "u_write_fifo.response_rptr[4]", "u_write_fifo.beat_rptr_gray", "u_write_fifo.beat_rptr[6]",
  "u_write_fifo.command_rptr_gray", "u_write_fifo.command_rptr[5]", "u_write_fifo.response_wptr_gray", "u_write_fifo.response_wptr[4]"]
reason = "Gray pointers of the write FIFO, synchronized bit by bit, whose top bit synthesis shares with the binary pointer because the two are equal"

# held words and FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_address", "u_apb_bridge.hold_write_data"]
to = ["request_write", "request_address", "request_write_data"]
reason = "the request words change only when a request starts, and clk_core loads them once the synchronized request level is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_read_data", "u_apb_bridge.core_error"]
to = ["apb_prdata", "apb_pslverr"]
reason = "the answer words stay stable while the answer level is high, and pclk loads them once the synchronized answer level is seen"

[[crossing]]
scheme = "qualified"
from = ["u_write_fifo.command_line", "u_write_fifo.command_two"]
to = ["axi_awaddr", "u_axi_writer.address_two", "u_axi_writer.spare_address", "u_axi_writer.spare_two"]
reason = "a command entry is read on clk_host, into the AW output register or its spare entry, only when the synchronized command write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_write_fifo.range_first", "u_write_fifo.range_last", "u_write_fifo.range_end"]
to = ["read_strobe", "read_last"]
reason = "a beat's byte range is read on clk_host only when the synchronized beat write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_write_fifo.response_bad"]
to = ["resp_error"]
reason = "a B response entry is read on clk_core only when the synchronized response write pointer shows it written"

[[crossing]]
scheme = "other"
from = ["clk_rst_n"]
to = ["u_clock_mux.g4_enable", "u_clock_mux.g4_token", "u_clock_mux.g3_enable", "u_clock_mux.g3_token"]
modes = ["gen4", "gen3"]
reason = "clk_rst_n clears the mux's enable and token flops directly to close both gates, and their release is safe because each flop keeps its reset value until the three-stage reset synchronizer of its own side releases"

[[crossing]]
scheme = "other"
from = ["clk_rst_n"]
to = ["u_write_fifo.core_done"]
modes = ["gen4", "gen3"]
reason = "clk_rst_n clears the flush acknowledgement directly, so that the host side sees a known done level in a power-up reset before clk_core runs; clk_rst_n also stops clk_core, which starts again only after the clock mux's reset synchronizers have released, so the clear never ends near a clk_core edge, and core_done is then read by clk_core logic as any other register of its clock"

# the core and host synchronizers fork after their second stage into the internal reset and
# its port copy, which a reset chain may not do, so their last stages are listed apart
[[crossing]]
scheme = "other"
from = ["clk_rst_n", "core_rst_n", "host_rst_n"]
to = ["u_core_reset_sync.released[2]", "u_core_reset_sync.port_released", "u_host_reset_sync.released[2]", "u_host_reset_sync.port_released"]
modes = ["gen4", "gen3"]
reason = "the last stage and its port copy both sample the second stage by the same rule, so they agree unless the second stage itself is still metastable, and an assertion in rse_reset_sync checks that they agree at every edge"

[[crossing]]
scheme = "reset"
from = ["clk_rst_n", "core_rst_n", "host_rst_n", "presetn"]
modes = ["gen4", "gen3"]
reason = "each reset asserts at once and is released through rse_reset_sync in its own clock"

[[crossing]]
scheme = "other"
from = ["clk_rst_n", "core_rst_n", "host_rst_n", "presetn"]
modes = ["shift"]
reason = "in shift every domain runs on scan_clk and the tester holds the resets inactive"

# static drop at the corner of the targets (SS, 0.63 V), where the locked SRAM powers draw the most current
[power]
corner = "SS"

Integration notes
=================

Murrelet-RSE is integrated as one hard block, ``murrelet_rse``, beside the router's host adapter, with one copy for each of the two host interfaces. This document gives what the chip needs to place, connect, clock, reset and supply it, and what the block assumes of its neighbours. Ports, formats and registers are in the interface document (:doc:`interface`). Run 25 (``runs/025_swap_eco_signoff.rst``) is the first final layout of the present RTL; its sign-off, ``make check_clocks`` and ``make check_ports`` figures are in ``signoff/pending`` and the README, and the rows below that name it give them. Unless a row says otherwise, figures are from run 16 (``runs/016_clean_signoff.rst``), made from commit 273ae2c on the RTL frozen at 9c27a9b, and the views are those that ``make handoff`` wrote from that run's final database at commit bc00d18.

Outline and pins
----------------

The block is 270.00 x 202.50 um with its origin at the lower left corner, the long side west to east. The abstract LEF obstructs M1 to M9 over 270.000 x 201.395 um, so nothing of the chip is routed over the block. Signals inside use M2 to M7. The supply pins are the block's vertical M9 straps (see Supply).

Every signal pin is a 24 nm wide pin on the die edge, on M4 on the west and east edges and on M5 on the south edge. The north edge has no pins. The table lists each group by its span along its edge, measured from the south edge for the west and east edges and from the west edge for the south edge. The full list, pin by pin with its centre, is ``build/handoff/murrelet_rse_pins.tsv``, written by ``make handoff`` from the final database.

.. list-table:: Pins by edge (run 16's final database)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - west
     - M4
     - ``tl_valid``, ``tl_ready``, ``tl_last``, ``tl_data[127:0]``
     - 91.6 to 111.2
   * - west
     - M4
     - ``rate_sel``, ``rate_ack``
     - 101.0, 107.1
   * - west
     - M4
     - ``dl_valid``, ``dl_ready``, ``dl_data[127:0]``
     - 45.8 to 72.3
   * - west
     - M4
     - ``cl_valid``, ``cl_ready``, ``cl_data[63:0]``
     - 31.0 to 105.9
   * - east
     - M4
     - ``axi_aw*`` (AW channel)
     - 8.0 to 111.2
   * - east
     - M4
     - ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``, ``axi_wlast``, ``axi_wvalid``, ``axi_wready``
     - 19.3 to 72.5
   * - east
     - M4
     - ``axi_bid[3:0]``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``
     - 7.3 to 42.2
   * - south
     - M5
     - ``apb_*``
     - 12.3 to 40.7
   * - south
     - M5
     - ``clk_g4``, ``clk_g3``, ``clk_host``, ``pclk``, ``scan_clk``
     - 123.0 to 123.4
   * - south
     - M5
     - ``clk_rst_n``, ``core_rst_n``, ``presetn``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 151.1 to 153.0
   * - south
     - M5
     - ``host_rst_n``
     - 212.6

The west edge carries 329 pins, the east edge 389 and the south edge 108. The AXI fields that the interface fixes (``axi_awid``, ``axi_awsize``, ``axi_awburst``, ``axi_awcache``, ``axi_awprot``, ``axi_awaddr[4:0]``, ``axi_awlen[7:1]``) are constant outputs driven by tie cells, and ``apb_paddr[1:0]`` and ``axi_bid`` are not read.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Use
   * - ``clk_g4``
     - 1.0 GHz
     - router PLL
     - Gen4 source of clk_core
   * - ``clk_g3``
     - 500 MHz
     - router PLL, asynchronous to clk_g4
     - Gen3 source of clk_core
   * - ``clk_host``
     - 800 MHz
     - host fabric, asynchronous
     - AXI writer and the read side of the write FIFO
   * - ``pclk``
     - 100 MHz
     - APB, asynchronous
     - APB bridge
   * - ``scan_clk``
     - 100 MHz
     - tester
     - every domain in shift

clk_core is made inside the block by a glitch-free mux of clk_g4 and clk_g3, followed by a static test mux that selects scan_clk when ``test_mode`` is 1, and it is never a port. clk_host and pclk pass their own test muxes. Each of the three trees is rooted at its test mux output, and clk_core has one tree for both rates. Each of ``clk_g4``, ``clk_g3`` and ``scan_clk`` drives a ``BUFx12`` at its pin and loads the chip's tree with about 1.6 fF. ``clk_host`` (about 15 fF) and ``pclk`` (6.6 fF) reach their test muxes unbuffered.

The insertion delay in the table is the latest clock arrival at a register or macro clock pin, less the source edge at the port, and the skew is the spread of arrivals over all sinks of the tree. Both were measured by ``make check_clocks`` on run 16's final database and SPEF (``build/checks/clocks_*.tsv``). They include the modelled port driver (``BUFx4_ASAP7_75t_R``) and the 5% late derate. The targets are 380 ps for clk_core, 350 ps for the other trees and 80 ps of skew. clk_core misses both at SS, which is listed in ``signoff/pending`` (``clock_tree``).

.. list-table:: Insertion delay and skew (ps), run 16, ``make check_clocks``
   :header-rows: 1

   * - Tree
     - Mode (clock)
     - Insertion SS
     - Skew SS
     - Insertion FF
     - Skew FF
   * - clk_core
     - gen4 (clk_g4)
     - 517.7
     - 102.5
     - 325.1
     - 71.8
   * - clk_core
     - gen3 (clk_g3)
     - 515.7
     - 102.5
     - 323.5
     - 71.8
   * - clk_core
     - shift (scan_clk)
     - 479.2
     - 102.5
     - 303.8
     - 71.8
   * - clk_host
     - gen4 and gen3 (clk_host)
     - 275.5
     - 31.9
     - 159.7
     - 19.7
   * - clk_host
     - shift (scan_clk)
     - 303.9
     - 31.8
     - 181.7
     - 19.7
   * - pclk
     - gen4 and gen3 (pclk)
     - 158.9
     - 8.3
     - 91.4
     - 6.9
   * - pclk
     - shift (scan_clk)
     - 190.3
     - 8.3
     - 109.9
     - 6.9

The Liberty views give the same trees as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin, without the port driver, since they are written from an SDC without ``set_driving_cell``. At SS in gen4 the rising edge reaches the registers of ``clk_g4`` after 485.2 ps at the latest, those of ``clk_host`` after 192.2 to 235.3 ps and those of ``pclk`` after 116.8 to 133.6 ps. The earliest figure of ``clk_g4`` and ``clk_g3`` (22.1 ps at SS) belongs to the mux's own control flops on the unbuffered source nets, not to the clk_core tree, whose earliest sink lies the skew above before its latest. In gen4 ``clk_g3`` reaches only these control flops, and in gen3 ``clk_g4`` does. Each view's line in ``build/handoff/manifest.tsv`` lists its figures.

Port budgets and partner clocks
-------------------------------

Port delays in the SDC refer to the block's own mean clock arrival at its registers, through the ``-reference_pin`` of each ``set_input_delay`` and ``set_output_delay``, which is the convention by which the chip balances its clocks. The outside delay is the partner's share of the cycle.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, Gen4
     - Outside delay, Gen3
   * - ``tl_*``, ``rate_ack``
     - clk_core
     - 350 ps (35%)
     - 700 ps (35%)
   * - ``dl_*``, ``cl_*``
     - clk_core
     - 400 ps (40%)
     - 800 ps (40%)
   * - ``axi_*``
     - clk_host
     - 650 ps of 1,250
     - 650 ps
   * - ``apb_*``
     - pclk
     - 4 ns of 10
     - 4 ns
   * - ``scan_*``, ``test_mode``
     - scan_clk
     - 3 ns of 10
     - 3 ns

In shift every clocked port is timed to scan_clk with 3 ns outside. ``rate_sel`` and the four resets are asynchronous inputs, each bounded inside the block by ``set_max_delay`` to its synchronizers. Port drivers are modelled as ``BUFx4_ASAP7_75t_R`` and loads as 5 fF, with setup uncertainty of 3% of each period and 10 ps of hold uncertainty.

The block assumes that each partner sits on the same die at the same corner and that its clock tree is built to the same insertion target. At SS the partner's clock therefore arrives at the target, and at FF at the target scaled by the ratio of the block's own FF and SS insertion delays. The table gives these figures with run 16's ratios. Setup is checked at SS and hold at SS and FF.

.. list-table:: Partner clock arrival assumed (ps)
   :header-rows: 1

   * - Interface
     - Clock
     - Partner at SS
     - Block FF / SS (run 16)
     - Partner at FF
   * - transport, descriptor, completion, rate
     - clk_core, gen4
     - 380
     - 325.1 / 517.7 = 0.628
     - 238.6
   * - transport, descriptor, completion, rate
     - clk_core, gen3
     - 380
     - 323.5 / 515.7 = 0.627
     - 238.4
   * - AXI
     - clk_host
     - 350
     - 159.7 / 275.5 = 0.580
     - 202.9
   * - APB
     - pclk
     - 350
     - 91.4 / 158.9 = 0.575
     - 201.3

On run 16's layout and SPEF, ``make check_ports`` with these figures (7073a4d) finds every output passing at FF, where the unscaled target had left outputs up to 139.5 ps short of hold (``axi_wvalid``). It misses setup at SS at ``axi_wready`` (-76.4 ps), ``axi_awready`` (-44.2 ps) and ``axi_bvalid`` (-38.8 ps), hold at SS at ``dl_data[5]`` (-17.6 ps in gen4), and hold at FF at 58 ``tl_data`` inputs and ``dl_data[97]`` (worst ``tl_data[2]``, -7.0 ps), where the block's clk_core tree is later than the partner's. This stands in ``signoff/pending`` (``port_timing_partner``). The register slices on the W, AW and B channels since then take the three AXI inputs to 5, 4 and 4 flops on the synthesized netlist. On run 25's final layout these inputs and the link inputs pass; hold at FF misses at 28 of the 380 AXI outputs (worst ``axi_awaddr[57]``, -9.5 ps) and setup at SS at ``dl_ready`` (-11.9 ps in gen4). On run 26's final layout, after the ECO's hold repair with new cells, only ``axi_awaddr[54]`` (-1.3 ps) and ``axi_awaddr[18]`` (-0.5 ps) miss hold at FF.

Rate switch
-----------

The router changes ``rate_sel`` only with the transport link idle, that is between packets with ``tl_valid`` low. While ``rate_sel`` and ``rate_ack`` differ, the adapter keeps ``tl_valid`` low, the ring manager keeps ``dl_valid`` low and the completion consumer keeps ``cl_ready`` low, and each partner moves to the new clock before it drives the link again. ``rate_sel`` is asynchronous and may change at any time under these rules. ``rate_ack`` is a clk_core output and follows after the old source has been gated off, the new one gated on and the new state synchronized into clk_core, which took 10.2 to 12.7 ns in the zero-delay testbenches (``runs/rate_switch.rst``). Host writes continue through the switch on clk_host, and their completions return on the new clock. clk_core is held low during the switch and has no pulse shorter than 0.5 ns.

Resets
------

All four resets are active low, assert asynchronously and are released inside the block through synchronizers of their own clocks. At power-up ``clk_rst_n``, ``core_rst_n`` and ``host_rst_n`` must be asserted together, because the write crossing's pointers are cleared only by its flush handshake, which needs both sides in reset or one side acknowledging. The clocks of the domains that a reset clears must run while it is released, and ``clk_rst_n`` itself stops clk_core. ``presetn`` may be released at any time.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``clk_rst_n``
     - 20 ns
     - the clock mux and the core domain, and through the flush the host side of the crossings
   * - ``core_rst_n``
     - 20 ns
     - the core domain, and through the flush the host side of the crossings
   * - ``host_rst_n``
     - 20 ns
     - the host domain, and through the flush the core side of the crossings
   * - ``presetn``
     - 40 ns
     - the APB bridge; register contents are kept

The block holds its core domain in reset beyond the input until the flush handshake has ended. ``tl_ready`` and ``dl_ready`` then rise at most 300 clk_core cycles later, and an APB access to the core domain before that ends with ``apb_pslverr``. Every ``*_valid`` and ``*_ready`` output and ``apb_pready`` is low from the moment its domain's reset asserts. In a four-state gate-level simulation of the synthesized netlist, with every flop, latch and macro word starting unknown, a power-up reset with all four resets asserted together leaves every control output known (``scripts/xcheck.sh --netlist`` on d9a4ab3), so the block can be simulated at chip level without forcing its state. The effect of each reset on frames, descriptors and completions in flight is in the interface document, section Resets.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at the kit's 0.7 V; its timing targets are at SS, 0.63 V, 100 C. Both nets are pins of the abstract on M9: vertical straps 1.6 um wide that run from y = 3.231 um to 199.269 um, VDD and VSS alternating, each net at 5.2 um pitch. The grid below is M8 and M9 as a mesh, M7 straps joining M6 to M8, M6 straps over the macro row, M5 straps over every macro's supply pins and in the macro channels, and M1 and M2 rails (specification, section Power grid).

The static IR analysis feeds each net at ten points on M9, under bumps on a 50 um grid with VDD and VSS in a checkerboard (``signoff/bumps.toml``, generated by ``make bumps`` from the final grid and compared with it by ``make signoff``). Each source is ideal, so the drop from the bump through the package and the chip's own mesh to the block's M9 is not in the block's figure and comes on top of it, out of the chip's share of the budget.

.. list-table:: IR feed points on M9 (um)
   :header-rows: 1

   * - Net
     - Points (x, y)
   * - VDD
     - (34.92, 26.25), (133.72, 26.25), (232.52, 26.25), (86.92, 76.25), (185.72, 76.25), (34.92, 126.25), (133.72, 126.25), (232.52, 126.25), (86.92, 176.25), (185.72, 176.25)
   * - VSS
     - (84.32, 26.25), (183.12, 26.25), (37.52, 76.25), (136.32, 76.25), (235.12, 76.25), (84.32, 126.25), (183.12, 126.25), (37.52, 176.25), (136.32, 176.25), (235.12, 176.25)

The analysis takes the power of the final netlist on the bench's workload at 1.0 GHz, with 2.5 mW for each ``fakeram_256x128`` and 1.0 mW for each other macro. On run 16's layout at SS it gives 3.39% on VDD (21.4 mV, at the north-west line macro) and 2.82% on VSS, against 3%, at 133.3 mW (``signoff run --only power,ir`` with ``power.corner`` SS); at the typical corner of run 16's own sign-off, 2.80% and 2.37%. On runs 25 and 26's final layouts with the present grid, sign-off's ir check passes on both rails.

SRAM views
----------

The block holds 20 macros of the kit's fakeram family (eight ``fakeram_256x128``, eight ``fakeregfile_64x64``, two ``fakeram7_256x32``, two ``fakeram7_128x64``). Their Liberty views are typical only and are read unchanged at SS and FF with a 10% derate, early and late, and the project writes its own simulation models. Every timing figure through a macro is therefore an estimate: the block's internal setup and hold to and from the macros, its sign-off slack there, and the clock arrivals at the macro clock pins that the insertion and skew figures include. The port arcs of the Liberty views do not pass through a macro, since every port is registered. The macros' power in the IR analysis is the fixed figure above, not a view's. The macros have no layout, so their cells are empty in the GDS.

What is not signed off
----------------------

Run 16's sign-off verdict was ``SIGNOFF FAIL``: routing and drc failed only on pending rows of run 15 that have since been removed, and slack and electrical were open. These items stay open in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - State on run 16's layout
   * - setup and hold (``slack``)
     - on run 26's final layout (the present RTL, ECO with its modes and a second route): setup at SS in gen4 -143.55 ps (273 endpoints), hold at FF -14.78 ps at one endpoint in each mode; gen3 and shift setup met. Run 25 (swaps alone): setup -34.44 ps, hold at FF -30.06 ps in shift. Run 16 (older RTL): hold at FF -7.1 ps, setup met
   * - slew (``electrical``)
     - over 0.32 ns at 37 pins at SS, at most 0.384 ns
   * - IR drop (``ir``)
     - 3.39% on VDD at SS against 3%
   * - clock tree (``clock_tree``)
     - clk_core 517.7 ps against 380 and skew 102.5 ps against 80 at SS
   * - port timing with the partner (``port_timing_partner``)
     - see Port budgets and partner clocks
   * - planned size (``layout``)
     - 123,226 cells in run 26's final layout (the present RTL), over the planned 110,000; run 16's final netlist had 109,351

Software rules
--------------

The line limits of all rings that may run out of buffers together must leave the reserve free (interface document, section Ring registers). A ring is disabled only after its last descriptor has been transferred, and a disable ends every open frame of the ring. A ring is enabled again only after RING_STATUS.idle has risen, and the ring manager then holds two new credits for it.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional operation. With both at 1, scan_clk clocks every domain and eight chains shift from ``scan_in`` to ``scan_out``: chains 0 to 5 in the clk_core domain, chain 6 in clk_host and chain 7 in pclk. The reset synchronizers, the clock mux's control flops and the three flops of the write crossing's flush handshake that ``clk_rst_n`` clears are not on the chains. The longest chain holds 4,614 flops (run 23's stitched database) and shifts in 46.1 us at the scan_clk period.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff/``, reads each back once with the tool that consumes it and lists them in ``manifest.tsv`` with their sizes, SHA-256 sums, the run and commit of the layout and the result of the readback. ``FINAL_DIR``, ``HANDOFF_RUN`` and ``HANDOFF_COMMIT`` name another run's final folder, and ``make signoff`` runs it last, after the sign-off command.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Read back by
   * - ``murrelet_rse.gds``
     - the layout, with empty macro cells
     - KLayout
   * - ``murrelet_rse.lef``
     - abstract: outline, pins and obstructions
     - OpenROAD's LEF reader, against the final database's pins
   * - ``murrelet_rse.v``
     - final netlist without fillers and taps
     - OpenROAD, linked against the kit's LEFs
   * - ``murrelet_rse_SS.spef``, ``_TT``, ``_FF``
     - parasitics of each extraction corner
     - OpenSTA, on the netlist
   * - ``murrelet_rse_MODE_SS.lib``, ``_FF.lib``
     - timing model of each mode (gen4, gen3, shift) at SS and FF, with the clock pins' insertion delays
     - OpenSTA
   * - ``murrelet_rse_MODE_SS.sdc``, ``_FF.sdc``
     - the constraints of each mode as sign-off read them at that corner
     - OpenSTA, with the netlist and SPEF
   * - ``murrelet_rse_pins.tsv``
     - every signal pin with its edge, layer and centre
     -

The kit's extraction rules hold one process corner, so the flow extracts the final layout once and the three SPEF files are equal. On run 16 the flow's extraction equalled sign-off's ``SS``, ``TT`` and ``FF`` parasitics but for the date line, and the SDC of each mode and corner equalled the one that sign-off read. Each Liberty view is written in an OpenROAD session with only its own corner loaded, from the SDC as closed without ``set_driving_cell`` on any input, because ``write_timing_model`` counts the modelled driver into every arc (7.8 ps on ``clk_g4``, 27 ps on ``clk_host`` and 6 to 7 ps on input constraints, gen4 at SS on run 16). The session reads the kit's sequential libraries through a run-time copy without the clock gates' ``when`` condition, as sign-off does, so that in shift the registers behind clock gates whose test enable is held at 1 are clocked in the view. OpenSTA with the kit's libraries as they are leaves those registers untimed in shift, so block-level timing of shift needs the same copy.

Integration notes
=================

Murrelet-RSE is integrated as one hard block, ``murrelet_rse``, in the application processor beside the router's host adapter, with one copy for each of the two host interfaces. This document gives what the chip needs to connect, clock, reset and program it. Ports, formats and registers are in the interface document (:doc:`interface`).

Placement and pins
------------------

The block is a rectangle of 4:3 with its long side west to east. The transport, descriptor, completion and rate pins are on the west edge, facing the adapter. The AXI pins are on the east edge, facing the fabric bridge. APB, clocks, resets and scan are on the south edge. The north edge has no pins. Signals use M2 to M7 inside the block, and M8 and M9 carry power, so the chip may route over the block on M8 and M9 only where its own grid leaves room.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Note
   * - ``clk_g4``
     - 1.0 GHz
     - router PLL
     - Gen4 source of clk_core
   * - ``clk_g3``
     - 500 MHz
     - router PLL
     - Gen3 source of clk_core, asynchronous to clk_g4
   * - ``clk_host``
     - 800 MHz
     - host fabric
     - asynchronous
   * - ``pclk``
     - 100 MHz
     - APB
     - asynchronous
   * - ``scan_clk``
     - 100 MHz
     - tester
     - shift only

clk_core is made inside the block by a glitch-free mux and is never a port. The router partners that talk to the block on the transport, descriptor and completion links run on the clock that the router selects with ``rate_sel``, and their port timing assumes the same insertion delay as the block's own tree (380 ps for clk_core, 350 ps for clk_host and pclk).

Rate switch
-----------

The router changes ``rate_sel`` only with the transport link idle. Until ``rate_ack`` equals ``rate_sel``, the adapter keeps ``tl_valid`` low, the ring manager keeps ``dl_valid`` low and the completion consumer keeps ``cl_ready`` low. Host writes continue through the switch.

Resets
------

All four resets are active low and asynchronous. At power-up, ``clk_rst_n``, ``core_rst_n`` and ``host_rst_n`` must be asserted together, because the write crossing's pointers are cleared only by its flush handshake, which needs both sides in reset or one side acknowledging. ``presetn`` may be released at any time. Each reset's minimum length and effect are in the interface document, section Resets. The block holds its core domain in reset beyond the input until the flush handshake has ended, and ``tl_ready`` and ``dl_ready`` rise at most 300 clk_core cycles after that.

Software rules
--------------

The line limits of all rings that may run out of buffers together must leave the reserve free (interface document, section Ring registers). A ring is disabled only after its last descriptor has been transferred, and a disable ends every open frame of the ring. A ring is enabled again only after RING_STATUS.idle has risen, and the ring manager then holds two new credits for it.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional operation. With both at 1, scan_clk clocks every domain and eight chains shift from ``scan_in`` to ``scan_out``: chains 0 to 5 in the clk_core domain, chain 6 in clk_host and chain 7 in pclk. The reset synchronizers and the clock mux's control flops are not on the chains.

Hand-off views
--------------

The hand-off views (GDS, LEF, Liberty for each mode and corner, netlist, SPEF and SDC for each mode) are built by the Makefile from the final routed database. They are not built yet; the README says how far the flow runs.

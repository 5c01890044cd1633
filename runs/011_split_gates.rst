Run 11: bus ports, split clock gates and held-back lower layers
==============================================================

Run 11 is ``make grt FLOW_THREADS=10`` in a clean build folder, on the frozen RTL, with three flow changes since run 9: synthesis keeps the buses as vector ports (489e504), global routing holds back M2 to M4 (24dcf2e), and the clock tree stage splits the synthesized clock gates by location (53a17e1) and buffers their shared enables as trees (208e592). Placement ran at 24dcf2e. The tree stage first ran without the enable trees and was run again from the same placement at 208e592, once the gen4 repair had shown the cost at the gate enables. The run stops at global route, since detailed routing does not fit in the session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 87,171 cells, the same cell counts as run 9; ``input [127:0] tl_data`` and the other buses kept whole
     - 159 s
   * - placement
     - 93,768 cells, gen4 WNS -10.07 ps, TNS -0.02 ns, gen3 met (as run 9)
     - 2,629 s
   * - clock trees
     - 819 clock gates split into 3,722; 640 enable buffers and 158 more from repair_design; 1,121 tree buffers, 3 delay buffers, no dummy loads; 98,596 cells
     - 155 s
   * - scan stitching
     - 4,154 leaves; 4,186 of 27,763 hops join flops of different clock nets; chains of 4,419 to 4,446 flops in clk_core, 1,096 and 85; every chain shifts intact (4,646 cycles), and the swapped-SI case fails on chains 0 and 1
     - 16 s
   * - gen4 repairs
     - setup -29.1 ps after 150 passes (183 endpoints, all at clock gate enables); 2,514 hold endpoints, 3,451 hold buffers
     - 631 s
   * - shift repairs
     - 467 hold endpoints, 2,497 hold buffers
     - 189 s
   * - gen3 repairs
     - setup met (+11.4 ps), 23 hold buffers; 104,574 cells
     - 342 s
   * - global route and repairs
     - no overflow, 28.3% of the resources, 1,199,600 um; setup -71.0 to -31.5 ps in 41 passes; 458 hold endpoints, 452 hold buffers; 105,041 cells
     - 849 s

The clock tree
--------------

Synthesis gives 819 clock gates, some of up to 721 registers spread over 150 um and more. In run 9 the tree builder built a subtree of four or five levels under each gate, 170 to 270 ps deep, reached the gates through a tree of its own, and then padded every other branch to the latest one with 175 delay buffers. The stage now splits each gate into copies of at most 16 registers within 20 um that drive their registers directly, and leaves the gated nets to them. Gates and macros are grouped up to eight to a leaf within 30 um, and branch points stay over the line macros, where they were moved off before and left leaf wires of up to 130 um. ``make check_clocks`` on the stitch stage's database, gen4, placement estimate:

.. list-table::
   :header-rows: 1

   * - clk_core
     - run 9
     - run 11
   * - insertion at SS
     - 721.9 ps
     - 554.6 ps
   * - skew at SS
     - 179.5 ps
     - 114.9 ps
   * - insertion at FF
     - 472.8 ps
     - 356.0 ps
   * - skew at FF
     - 144.0 ps
     - 84.1 ps
   * - tree buffers and dummy loads
     - 6,640 and 3,375
     - 1,121 and none

clk_host has 398.1 ps and 68.7 ps, pclk 197.9 ps and 8.7 ps. Both trees of clk_core still miss the limits of 380 ps and 80 ps.

The copies of a split gate share its enable. Buffered by repair_design alone, the enable of one gate reached 140 copies through a chain of 11 buffers of about 510 ps, and the gen4 repair ended at -104.8 ps with 301 endpoints at gate enables. With each enable buffered as a tree, eight loads to a BUFx4 within 40 um at the first level, it ended at -29.1 ps with 183:

.. code-block:: text

   enable by repair_design   150*  WNS -153.740  final  -104.807   301  _140694__part97/ENA
   enable tree               150*  WNS  -58.350  final   -29.118   183  _140692__part44/ENA

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Repair
     - run 9
     - run 11
   * - gen4
     - 6,356 endpoints, 10,818 buffers
     - 2,514 endpoints, 3,451 buffers
   * - shift
     - 495 endpoints, 5,194 buffers
     - 467 endpoints, 2,497 buffers
   * - gen3
     - 32 buffers
     - 23 buffers
   * - cells after global route and its repairs
     - 128,684
     - 105,041

After global route
------------------

The lower layers carry less than in run 9, and the design has 11,884 fewer routed nets:

.. code-block:: text

   Layer   Demand (run 9)   Demand (run 11)   Usage (run 11)
   M2          391,828          228,064           42.96%
   M3          601,215          442,728           46.84%
   M4          369,524          368,011           38.75%
   M5          211,047          268,287           20.31%
   M6          223,298          322,202           31.65%
   M7            8,381           29,999            2.72%

Read in a fresh session on the global-route estimate after the stage, every mode is near closure, where run 9 missed gen4 setup by 359.7 ps:

.. list-table::
   :header-rows: 1

   * - Global-route estimate
     - run 9
     - run 11
   * - gen4 setup WNS, TNS
     - -359.7 ps, -70.0 ns
     - -40.9 ps, -6.3 ns
   * - gen3 setup WNS
     - -44.9 ps
     - -8.5 ps
   * - hold WNS at FF (gen4, gen3, shift)
     - -63.1, -63.1, -76.2 ps
     - -6.6 ps in each
   * - shift setup
     - met
     - met

The worst gen4 paths run from ``u_arrival.a6_disable`` to the enables of one split gate's copies (``_140678__part88`` and its neighbours, -40.9 ps). The worst hold misses are register to register in ``rse_arrival`` (-6.6 ps into ``a6_enable_b[35]``) and from ``dl_data`` (-4.7 ps).

Ports with the partner's insertion delay
----------------------------------------

``make check_ports`` on the repaired tree (the cts stage's database, placement estimate) now finds every output in time at SS: ``cl_valid`` has 100.8 ps where run 9 missed by 79.1 ps. The inputs miss hold at SS by up to 36.1 ps (``dl_data[17]``, against 132.7 ps). At FF the block's own tree is now shorter than the partner's 380 and 350 ps, so the outputs miss hold instead, by up to 86.7 ps:

.. code-block:: text

   mode  corner  interface   direction  setup (ps)  at              hold (ps)  at
   gen4  SS      transport   input      312.2       tl_valid        -5.1       tl_valid
   gen4  SS      descriptor  input      239.9       dl_valid        -36.1      dl_data[17]
   gen4  SS      completion  output     100.8       cl_valid        123.2      cl_data[12]
   gen4  FF      transport   output     -           -               -64.4      tl_ready
   gen4  FF      completion  output     -           -               -71.5      cl_data[12]
   gen4  FF      axi         output     -           -               -76.2      axi_awlen[0]
   gen4  FF      apb         output     -           -               -86.7      apb_prdata[16]

The setup paths of review row R9 in gen4 at SS, against the mean clock arrival: ``axi_wdata`` 261.8 ps, ``axi_wstrb`` 268.3 ps, ``dl_ready`` 263.0 ps and ``cl_data`` 329.1 ps of slack.

Logic checks on the global-route netlist
----------------------------------------

The sign-off command's logic checks were run on run 11's global-route database, standing in for the final one (``signoff run --only equiv,rtl,structure,crossings``, and ``--only gatesim`` on the synthesized netlist of 489e504, which run 11 reproduces):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gatesim, synthesized netlist
     - 12 of 13 items pass in 464 s; the 13th needs the final netlist
   * - equiv
     - the netlist equals the synthesized one, split clock gates included
   * - structure
     - 47 constant outputs and 6 unread inputs, each fixed by the interface; passes once they are listed under ``[[allow]]``
   * - crossings
     - 19,059 unlisted crossings in gen4 at first; passes once every crossing is listed, four of them as scheme other
   * - rtl
     - 1,048 of 27,800 registers' next states and 62 macro inputs differ from the RTL, and 330 RTL registers have no partner (1,353 s); not yet traced

Not run
-------

Detailed routing, the ECO, the final stage, the views, ``signoff run --record`` and the own checks on the final layout. The stages up to global route are saved, so that ``make signoff`` in a checkout of this flow starts at detailed routing.

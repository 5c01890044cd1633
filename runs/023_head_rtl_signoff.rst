Run 23: make signoff on 10ac412 from an empty build
===================================================

Run 23 is ``make signoff FLOW_THREADS=12 ROUTE_THREADS=12 SIGNOFF_JOBS=13`` in a clean checkout of 10ac412 with an empty ``build/``, started at 04:32 UTC on 2026-12-30. 10ac412 holds every RTL change of run 22 (37f6950), the reset qualifiers of two assertions and the resets run's random start (c7f195f), and a synthesis script that reads the RTL without its assertions (10ac412). The flow scripts after synthesis are those of run 22.

Synthesis
---------

The assertion change of c7f195f makes no gate, but with the synthesis script of run 22 it changed the netlist: 98,119 cells against 97,616. read_slang elaborated the assertions, ``chformal -remove`` deleted them, and the order of the cells that remained changed abc's mapping. A synthesis of 1883ba4's RTL with run 22's script gave run 22's netlist bit for bit. With ``read_slang --ignore-assertions`` (10ac412), 1883ba4's RTL and c7f195f's RTL give the same netlist bit for bit, 97,322 cells (28,937 flops, 891 clock gates, 20 macros). ``scripts/xcheck.sh --netlist`` on it: PASS, 0 errors to 1,523.5 ns.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Run 23 (10ac412)
     - Run 22 (37f6950), from run 21's stages
   * - synthesis
     - 233 s
     - 97,322 cells
     - 97,616 cells
   * - placement
     - 1,293 s
     - gen4 -68.13 ps (TNS -1.26 ns) on ideal clocks, worst from ``u_store.fill_index[3]`` to ``u_store.u_drain.request_checks[4]``; 65% utilization
     - -43.24 ps (TNS -0.55 ns), 65%
   * - tree and stitching
     - 288 s and 13 s
     - 114,031 cells; chains of 4,600 to 4,614 flops in clk_core (0.30% apart), 1,170 in clk_host, 85 in pclk
     - 114,134 cells (CI of 9fd3a2a); 4,602 to 4,622, 1,170, 85
   * - gen4 repair after the tree
     - 781 s
     - setup -276.98 ps before, -31.65 ps after (243 endpoints, 606 resizes; worst a clock gate enable, ``_159589__part90/ENA``); 4,290 hold buffers
     - -295.57 ps before, -33.21 ps after (225 endpoints); 4,152 hold buffers
   * - shift and gen3 repairs
     - 194 s and 262 s
     - 1,786 and 12 hold buffers
     - 1,739 and 12

Pending rows by item: the own checks through CI's step on bad inputs and on run 20's databases
==============================================================================================

CI (``scripts/ci.sh``) and ``make signoff`` (``scripts/signoff.sh``) run each own check as a step with the key of its row in ``signoff/pending``. Up to 6a6f2c1 a step read ``open`` on any non-zero exit while its key was listed. The row ``layout`` names one miss, the planned cell count, yet the chain check that CI runs under it also checks the outline, pins, macros, keep-outs, scan swap, off-chain list, chain ports, chain count, chain balance and SLVT share. Every failure of those, and a call that did not run at all, passed as open. ``check_clocks`` under ``clock_tree`` (clk_core alone) and ``check_ports`` under ``port_timing_partner`` (four port groups) passed every other tree and port in the same way.

Fix
---

3b6bdc4 gives each miss of ``scripts/check_floorplan.py`` and ``scripts/check_timing.py`` an item name, printed at the end of its ``FAIL`` line, and a failed check ends with one verdict line that lists the failing items. A check that cannot read its inputs or cannot complete prints no such line. 90823f7 adds ``scripts/pending.py``, which both step functions call on a failure: the step is open only when the log holds exactly one verdict line and the row under the step's key lists every item in it, in brackets at the start of its text. The rows now list ``[planned_cells]`` (``layout``), ``[clk_core.insertion.SS clk_core.skew.SS]`` (``clock_tree``) and the AXI setup and the ``dl_data`` and ``tl_data`` hold items of ``port_timing_partner``.

Bad inputs through CI's step
----------------------------

``step`` was taken from ``scripts/ci.sh`` of each commit and called with the key ``layout`` on ``scripts/check_floorplan.py`` with the inputs and settings of ``make check_floorplan_bad``. Three more calls leave out ``--off-chain``, add a chain line of four fields, and drop ``scan_chains_per_domain`` from the settings. On 90823f7 the bad floorplan case gives::

   check_floorplan: 40 failures
   check_floorplan: FAIL items outline utilization pins macros keep_out routing_layers scan_swap off_chain planned_cells chain_ports chain_balance
   pending: not open: outline utilization pins macros keep_out routing_layers scan_swap off_chain chain_ports chain_balance not listed under layout
   === bad_floorplan: FAIL, 1 s

.. list-table::
   :header-rows: 1

   * - Call under ``layout``
     - Check's last word
     - Step on 6a6f2c1
     - Step on 90823f7
   * - bad floorplan case
     - 40 failures in 11 items
     - open, returns 0
     - FAIL
   * - no ``--off-chain``
     - argparse error, exit 2
     - open, returns 0
     - FAIL
   * - chain line of four fields
     - cannot read the inputs
     - open, returns 0
     - FAIL
   * - no chain plan in the settings
     - cannot complete the check
     - open, returns 0
     - FAIL

``make check_floorplan_bad``, ``make check_clocks_bad`` and ``make check_ports_bad`` still find each of their expected lines.

Run 20's databases
------------------

Run 20 is ``make signoff`` of 6a6f2c1, whose checks and RTL are those of 90823f7. Its stitched database (``build/flow/stitch``) and the database after the tree's repairs (``build/flow/cts``) were read in place. The timing checks used parasitics estimated from placement, at ``--jobs 2``. The rows' figures come from run 16's final layout, which these stages do not reproduce.

.. list-table::
   :header-rows: 1

   * - Step (key), database
     - Failing items
     - Step on 6a6f2c1
     - Step on 90823f7
   * - chains (``layout``), stitched
     - ``planned_cells`` (112,378 cells against 110,000)
     - open
     - open
   * - clocks (``clock_tree``), stitched
     - ``clk_core.insertion.SS``, ``clk_core.skew.SS`` (526.3 and 91.8 ps in gen4), ``clk_host.insertion.SS`` (355.4 ps in gen4 and gen3, 373.3 ps in shift)
     - open
     - FAIL
   * - clocks with ``late_clock_tree.tcl`` (``clock_tree``), stitched, gen4 SS
     - the above in gen4 and ``pclk.insertion.SS``, ``pclk.skew.SS`` (731.9 and 131.9 ps)
     - open
     - FAIL
   * - ports (``port_timing_partner``), after the repairs
     - ``dl_data.hold.SS``, ``dl_data.hold.FF``, ``tl_data.hold.FF`` and, unlisted, ``dl_valid``, ``cl_ready`` and ``tl_valid`` hold at SS and FF and ``tl_last`` hold at FF (worst ``dl_data[12]`` -46.6 ps at SS in gen3)
     - open
     - FAIL

The chain step was run on both commits. The planned size is its only failure, so it stays open, with the clk_core chains 4,572 to 4,595 flops long (0.50% apart) and a utilization of 67.5%. The timing checks were run on 90823f7 alone, and the 6a6f2c1 column follows from that commit's step, which needed only a non-zero exit and a listed key. The clock check's verdict line and the step's note read::

   check_clocks: FAIL items clk_core.insertion.SS clk_core.skew.SS clk_host.insertion.SS
   pending: not open: clk_host.insertion.SS not listed under clock_tree

The three AXI inputs meet setup against the partner (229.6 ps at ``axi_wready``), so their items no longer fail at this stage.

What was not run
----------------

- ``make signoff`` and a whole CI run on 90823f7. ``step`` of ``scripts/signoff.sh`` was called alone, with the key ``layout``, on the bad floorplan case (FAIL) and on run 20's stitched database (open). There is no final layout for ``make check_layout``, ``check_clocks`` or ``check_ports`` on extracted parasitics.
- The row ``line_limit_frames`` lists no items and ``make backlog_reset_limit`` prints no verdict line, so that step of ``make signoff`` now reads FAIL.
- The clk_host insertion and the hold misses at ``dl_valid``, ``cl_ready``, ``tl_valid`` and ``tl_last`` stand in no row. They are figures before routing, and a final layout decides whether they remain.

Run 2: placement after the store's timing rework
================================================

This run is the CI run of commit 0b16bb0 on a clean checkout (``make ci``, 8 passed and 0 failed, about 40 minutes in all). It has the RTL of run 1 with the searches over the 64 rings built as 8x8 find-first trees with registered results, per-ring updates fed by registered one-hot rings, a register on each side of the arrival-to-store line interface, duplicated stall flops, registered credit arrivals and drained-line counts, and ``OPEN_LINES`` at 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - ``OPEN_LINES``
     - 4
     - 2
   * - synthesized cells
     - 71,997
     - 75,098 (19,944 flops, 807 clock gates)
   * - placed standard cells, taps aside
     - 81,213
     - 82,117 (76,389 LVT, 5,728 RVT, no SLVT)
   * - core
     - 245.16 um x 183.87 um
     - 247.32 um x 185.49 um
   * - utilization at the floorplan, after placement
     - 56%, 61%
     - 56.0%, 61%
   * - gen4 WNS, TNS
     - -534.8 ps, -595.7 ns
     - -227.7 ps, -41.1 ns
   * - gen3 WNS
     - 0 ps
     - 0 ps
   * - placement stage
     -
     - 1,273 s on 8 threads

The picture (``runs/placed.png``, from ``make picture``) shows the line macros as four pairs along the north edge and the arrival logic, blue, spread through the channels between them. The placer pulled the open-line store up to the frame-buffer write registers rather than leaving it in the middle band of the floorplan. The store's per-ring state, green, fills the south-west, and the write crossing and AXI writer, orange, sit by the FIFO macros on the east edge. Global routing of this layout was not run. The earlier congestion run on the RTL between runs 1 and 2 routed with no overflow, with usage averaging 59% and peaking at 97% over the aligner and open-line cells.

The ten worst gen4 paths now all end at ``cl_data`` and start at one completion-unit register that synthesis left unnamed:

.. code-block:: text

   _125657_/QN (SDFHx1_ASAP7_75t_L)  cl_data[12]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  -227.68
   _125657_/QN (SDFHx1_ASAP7_75t_L)  cl_data[10]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  -227.47
   _125657_/QN (SDFHx1_ASAP7_75t_L)  cl_data[13]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  -226.56

The message send selects a record's ring 8 ways and then looks that ring up among 64 credit counters in the same cycle as the send decision. Behind it come the drain's issue decision into the frame-buffer and list macro enables and addresses (about -190 ps) and a few per-ring updates (-70 to -120 ps). The arrival side has no path worse than about -20 ps. The gen4 target at placement, about -50 ps, is not met. Clock trees, hold, routing and the shift mode after placement were not run.

=========================================
place-1: first placements at 1.0 GHz
=========================================

Runs A to D of the flow through detailed placement, commit 2fc743a, LANES = 8,
flow constraints (func timing with ``scan_en_i`` left free), setup at SS and
hold at FF with ideal clocks and placement wire estimates.

Run A used a clock-only stand-in before the constraints existed, and showed
only that the APB feedthroughs fail when timed as two 5 ns register budgets.
With hold delay cells of the HB family free, hold repair broke slew limits on
the write-data nets shared by two stacked message macros (474 violations), so
the flow bars them and repairs hold with buffers.

Run B, with the real constraints, read -79.8 ps WNS and -1,877 ps TNS. The
worst path was ``scan_en_i`` to ``scan_en_o`` through the 4,296-load scan
enable tree, and the APB feedthroughs missed by up to 52 ps because their wires
were estimated with mid-layer values over the full 233 um height.

Two fixes followed. The scan enable got a buffer of its own at the port, kept
by a dont-touch, so the feedthrough no longer passes the tree. The feedthrough
nets are given M7, as the specification plans, in the flow's timing set-up.

Run D (final scripts, repeated three times with identical results):

::

  setup WNS -30.0 ps TNS -38 ps | hold WNS -8.0 ps | 55% utilization
  cells 31584: LVT 25952, SLVT 0 (0.0%), taps 5632, macros 9
  worst logic path apb_prdata_i[10] -> apb_prdata_o[10] -4.5 ps (134.5 ps pin to pin)
  clk group +28.1 ps (scan_en_i -> index table ce_in)
  accumulator loop acc2 lane 0 acc_q[1] -> acc_q[62] +29.2 ps

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - worst path
   * - B
     - -79.8
     - -1,877
     - -8.0
     - scan_en_i to scan_en_o through the enable tree
   * - D
     - -30.0
     - -38
     - -8.0
     - apb_pclk_o output check (clock timed as data)

The remaining -30 ps setup and -8 ps hold are the output delay on the
forwarded clock port ``apb_pclk_o``, which makes the timer check the clock as
data and fail by exactly the uncertainty whatever the layout. The constraint
is wrong there, not the layout, and the constraints are being corrected. The
feedthrough bound was also about 20 ps short of 150 ps before the clock tree,
because the input delays start at the mean clock arrival while the bound added
back none. A trial global route (outside the flow) used 10.9% of the tracks,
with the tightest gcell at 102% at the north message macros' pin edge.

Unchecked at this point: routed timing, clock tree, IR drop and DRC.

=====================================
route-1: clock tree to GDS
=====================================

First pass from the placed database to GDS, commit 7534e86, LANES = 8. Each
line of the table is one make run of that stage on the layout of 19:53. Setup
is at SS in func, hold at FF, with the flow's own extraction from the clock
tree on.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - placement
     - -24.6
     - +5.1
     - 55% utilization, 32,742 cells with taps
   * - clock tree
     - -0.9
     - +7.1
     - clk 237 to 290 ps, skew 53 ps before repair
   * - global route
     - -7.9
     - +8.0
     - no gcell edge short of tracks (4 over the derated capacity)
   * - detailed route
     - -9.2
     - +8.0
     - 0 router violations, 0 antenna faults
   * - ECO
     - +16.7
     - +8.6
     - 300 feedthrough cells to SLVT (0.8% of cells), 428 nets rerouted
   * - final
     - +16.7
     - +8.6
     - 22,053 um^2 with macros, 56% utilization

What decided the settings:

The first tree swallowed the ``apb_pclk_o`` feedthrough into the pclk tree, 225
ps at the pin. The forwarded clock now leaves the port net before the tree is
built and is driven by one BUFx12 at the north pin and one at the south pin, on
M7.

The memories first hung on the register tree at their nearest leaf, which left
the late end 51 um from its leaf and 73 ps of skew. Each memory's clock is now
fed from the leaf whose arrival is the registers' mean less 15 ps (the memories
need 50 ps of input hold), with its buffer beside the feeding tree buffer.
Skew fell from 113 to 27 ps over registers, latches and macros.

The feedthrough bounds are now measured when the constraints are read, so the
flow reads them again after every netlist or parasitics change. Placement went
from -55.8 ps on stale bounds to -38.3 ps. The scan enable into the 91 APB
flops crossed into pclk through the 4,300-load enable tree (-80.7 ps); it got a
branch of its own at the port (+2.5 ps at placement).

The router's extraction reached the timer only through a written and re-read
SPEF. The first "extracted" figures (setup +80.5 ps, 112 ps insertion) had no
wires at all, and every stage now goes through the SPEF.

Two sign-off slack runs between layouts: the first found 53 ports without a
buffer (the flow now buffers ports at placement and keeps them), the second
``apb_paddr_i[4]`` to ``apb_paddr_o[4]`` 8.3 ps over the 150 ps bound (158 ps
from the first load). The ECO then got a 10 ps setup margin and moves the
feedthrough cells to SLVT, which gave 131.8 ps.

Unchecked in this pass: IR drop and DRC, which the whole sign-off runs judged
(see signoff-1).

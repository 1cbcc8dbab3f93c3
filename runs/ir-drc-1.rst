======================================
ir-drc-1: static IR drop and DRC
======================================

Layout of commit 3395094, rebuilt from the floorplan with a new power grid.
Sign-off runs with ``--only`` on that layout: power and ir, drc, slack,
electrical and routing, lvs, grid, macros and placement.

Before, on signoff-1's layout::

  FAIL  ir   fail drop/VDD: 2.7164 % (at most 2), 19 mV at clkbuf_0_clk (70.038, 123.93)
             fail drop/VSS: 4.378 % (at most 2), 30.6 mV at _27962_ (53.136, 212.76)
  FAIL  drc  fail rule/M4.S.2: 700 ... fail rule/V1.S.3: 9

The drop was in the 18 nm M1 rails, at about 70 ohm per um, and not in the
upper grid. With M5 straps every 10.8 um a rail ran up to 5.4 um to its strap,
or up to 8.7 um as a dead end beside a macro, where the nearest strap lies over
the halo. At the worst VSS point the rail also served a macro clock buffer, and
its last 8 um carried 57 uA. The upper grid accounted for about 5 mV.

Seven grids were estimated with OpenROAD's power-grid analysis, using
sign-off's resistances, instance powers and M9 feed. On the grid as built it
gave exactly sign-off's figures, so the ranking can be trusted.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD (%)
     - VSS (%)
   * - as built, M1 rails, M5 and M6 at 10.8 um
     - 2.72
     - 4.38
   * - M2 rails
     - 2.24
     - 2.20
   * - M5 at 5.4 um
     - 1.63
     - 1.78
   * - M2 rails and M5 at 5.4 um (taken)
     - 1.20
     - 1.70
   * - M2 rails, M5 and M6 at 5.4 um
     - 0.76
     - 1.14

M6 stays at 10.8 um because it carries the most signal wire (89 mm).

The nine V1.S.3 markers came from the grid's M1-to-M5 via stacks. Each
started with three V1 cuts on an M2 pad that ended 2 nm past the outer cuts,
so no 5 nm end cap, and a scan flop's own V1 cut sat 28.5 nm corner to corner
from the last one (30 nm needed). With M2 rails the grid's cuts sit under
continuous M2, as in the kit's own grid.

The 700 M4.S.2 markers lie in the fakeram abstract itself, whose signal pins
end 24 nm from a supply stripe at the same height (40 nm needed). Drawn from
their LEF, the memories had layout and were judged as cells. The GDS now writes
them as empty cells, which sign-off takes as black boxes drawn from their LEF
pins, judging the wires to those pins but leaving the abstract's own markers
out ("black boxes with no layout, taken as their LEF pins").

A first rebuild stopped at the flow's own feedthrough bound after global
route, ``apb_pslverr_o`` at 170.1 ps against 165 with LVT cells only. Global
route now gives the feedthrough cells SLVT before its repair, as the ECO did
already: 127.0 ps at the final stage.

After::

  ir   VDD 1.20%, 8.39 mV at u_msg_bank.g_bank[1].g_part[0].u_sram.u_macro
       VSS 1.70%, 11.9 mV at u_idx_table.u_sram.u_macro
  drc  0 judged markers, 37739 stock markers (30777 before)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - IR drop VDD, VSS
     - 2.72%, 4.38%
     - 1.20%, 1.70%
   * - DRC judged markers
     - 709
     - 0
   * - setup WNS at SS, hold WNS at FF
     - +8.1 ps, +8.5 ps
     - +18.4 ps, +8.6 ps
   * - global route overflow
     - 4 over derated capacity
     - 10 over derated capacity, none without free tracks
   * - power at TT
     - 65.4 mW
     - 65.3 mW

Not run here: gatesim, equivalence and the other function and logic checks on
this layout, which the release run covers. The DRC deck ran on 87 of the die's
432 windows, as sign-off samples them; other seeds were not tried.

=======================================================
release-14: release 1.5, spare cells at both levels
=======================================================

Release-14 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 6d9d880 with an empty build folder, on four threads. It built and
signed off ``raa_enc`` and then ``raa_enc_fast`` in 45 min 21 s, each with spare cells for
metal-only fixes and with the scan enable timed in the shift mode
(specification, sections Spare cells and Scan enable in shift). The final DEF
of each level is byte for byte that of trial spares-s5 (run record
spares-1).

.. code-block:: text

   SIGNOFF PASS raa_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=23258 ... cell_area_um2=3924.5 ... power_mw=65.508 period_ns=1 setup_slack_ns=0.004578 hold_slack_ns=0.004102 timed_endpoints=27211 exceptions=11 ...
   PASS  spare tiles                    8 x 12 tiles of 20.95 x 19.44 um, 64 hold logic, 66 groups: 0 tiles without a group
   PASS  spare reach                    27644 logic cells, largest 17.35 um (hold_macro_56), 99.9% 14.77 um, median 6.62 um, at most 20.95 um (tile pitch): 0 beyond
   PASS  clk insertion, SS              258.4 ps at u_acc1.g_lane[4].acc_q[14]$_DFF_P_/CLK (max 350 ps at SS); 4305 sinks, 9 macro pins at 203.2 to 231.3 ps, 250 tree cells
   PASS  clk skew, SS                   55.2 ps, earliest 203.2 ps at u_idx_table.u_sram.u_macro/clk (max 80 ps at SS)
   PASS  feedthroughs, SS               83 ports, worst 146.4 ps at apb_paddr_i[10] (max 150 ps)
   PASS  macro pin hold cells           2162 pins, at most 1 (limit 1)
   scan shift: 16 chains, 606 shift cycles, 0 failures
   PASS  model SS at 80 ps, 40 fF     3372 arcs, 0 outside the limit
   project checks: all passed
   (the final netlist's equivalence with the RTL: equivalent, exit 0)
   release checks: all passed
   signoff: raa_enc exit 0, project checks exit 0
   SIGNOFF PASS raa_enc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=25341 ... cell_area_um2=4062.2 ... power_mw=77.91 period_ns=0.833 setup_slack_ns=0.005553 hold_slack_ns=0.004405 ...
   PASS  utilization, synthesized       0.538 (21035.0 um2 over core 167.62 x 233.28 um, 25350 cells and macros; at most 0.540, cells 3383 um2)
   PASS  spare tiles                    8 x 12 tiles of 20.95 x 19.44 um, 64 hold logic, 65 groups: 0 tiles without a group
   PASS  spare reach                    29067 logic cells, largest 18.23 um (clkbuf_4_5__f_clk), 99.9% 13.89 um, median 6.37 um, at most 20.95 um (tile pitch): 0 beyond
   PASS  clk insertion, SS              256.5 ps at u_acc2.g_lane[7].acc_q[54]$_DFF_P_/CLK (max 350 ps at SS); 4305 sinks, 9 macro pins at 196.5 to 226.6 ps, 243 tree cells
   PASS  clk skew, SS                   60.0 ps, earliest 196.5 ps at u_mid_bank.g_bank[0].g_part[1].u_sram.u_macro/clk (max 80 ps at SS)
   PASS  feedthroughs, SS               83 ports, worst 143.9 ps at apb_paddr_i[4] (max 150 ps)
   scan shift: 16 chains, 606 shift cycles, 0 failures
   project checks: all passed
   release checks: all passed
   signoff: raa_enc exit 0, project checks exit 0
   signoff: raa_enc_fast exit 0, project checks exit 0

``make check-faults``, run afterwards in the same checkout on the run's
build, failed each of its 29 bad inputs for ``raa_enc`` with the line that
names it, the five of the spare check included, and each of its 29 for
``raa_enc_fast`` the same way.

Release 1.4 against release 1.5
===============================

Release 1.4's figures are those of release-13 (for ``raa_enc`` the same as
release-12's). Timing is sign-off's, and the clock, feedthrough and hold cell
figures are the project's checks at SS.

.. list-table:: raa_enc
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup at SS, hold at FF (sign-off)
     - +4.4 ps, +4.4 ps
     - +4.6 ps, +4.1 ps
   * - ``clk`` insertion and skew at SS, all sinks
     - 259.9 ps, 56.9 ps
     - 258.4 ps, 55.2 ps
   * - static IR drop, VSS and VDD
     - 1.71%, 1.20%
     - 1.71%, 1.31%
   * - power at TT: logic, total
     - 6.894 mW, 65.372 mW
     - 7.029 mW, 65.508 mW
   * - placed cells, of them spares (goal)
     - 27,588, none (28,600)
     - 28,436, 792 (29,392)
   * - cell area
     - 3,835.2 um\ :sup:`2`
     - 3,924.5 um\ :sup:`2`
   * - hold cells: macro input, APB input register, other
     - 513, 562, 810
     - 559, 598, 827
   * - macro pins with more than one planned cell
     - 0
     - 0
   * - bottom copy of a stack: select held after the top copy's edge, SS
       and FF (check-stack)
     - 13.8 ps, 76.7 ps
     - 1.9 ps, 65.2 ps

.. list-table:: raa_enc_fast
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup at SS, hold at FF (sign-off)
     - +4.8 ps, +4.7 ps
     - +5.6 ps, +4.4 ps
   * - ``clk`` insertion and skew at SS, all sinks
     - 261.8 ps, 63.3 ps
     - 256.5 ps, 60.0 ps
   * - static IR drop, VSS and VDD
     - 1.49%, 1.43%
     - 1.49%, 1.44%
   * - power at TT: logic, total
     - 7.733 mW, 77.632 mW
     - 8.010 mW, 77.910 mW
   * - placed cells, of them spares (goal)
     - 28,763, none (30,400)
     - 29,847, 780 (30,400)
   * - cell area
     - 3,957.9 um\ :sup:`2`
     - 4,062.2 um\ :sup:`2`
   * - hold cells: macro input, APB input register, other
     - 506, 550, 833
     - 663, 631, 907
   * - macro pins with more than one planned cell
     - 0
     - 0
   * - bottom copy of a stack: select held after the top copy's edge, SS
       and FF (check-stack)
     - 6.1 ps, 70.7 ps
     - -11.3 ps, 59.3 ps

The spares take 792 and 780 cells. The other placed cells grow by 56 at
raa_enc and by 304 at raa_enc_fast, nearly all of them hold cells. Logic
power rises by 0.135 mW and 0.277 mW, since the 66 and 65 spare flops are
clock sinks and the fast level has 312 more hold cells. The macro pins keep
at most one planned cell each, but which macros need them moves with each
macro's clock arrival against the registers that feed it, and the tree is new
at both levels. At raa_enc_fast the four message macros took 6, 78, 230 and
133 cells in release 1.4 and take 11, 223, 113 and 228 now (in the order
``g_bank[0].g_part[0]``, ``g_bank[0].g_part[1]``, ``g_bank[1].g_part[0]``,
``g_bank[1].g_part[1]``), 157 more in all. At SS the macros' clock pins lie
from 1 ps behind to 27 ps ahead of the registers' mean at raa_enc (230.3 ps)
and from level with it to 30 ps ahead at raa_enc_fast (226.5 ps). Release
1.4 had 4 to 26 ps and 2 to 28 ps. The fast level only reports its hold classes, and raa_enc's
stay within release 1.2's (APB 680, other 833).

Path classes
------------

The tables are ``make paths`` on each level's final layout with sign-off's
parasitics, worst endpoint by class, func mode. Release 1.4's come from the
same script on release-12's and release-13's layouts.

.. list-table:: raa_enc, worst slack by class (ps)
   :header-rows: 1

   * - class
     - setup at SS, 1.4
     - setup at SS, 1.5
     - hold at FF, 1.4
     - hold at FF, 1.5
   * - accumulator loop
     - 49.3
     - 52.0
     - 31.5
     - 32.2
   * - other
     - 41.6
     - 40.3
     - 14.8
     - 14.5
   * - intermediate read to acc2
     - 61.2
     - 63.0
     - 37.8
     - 49.6
   * - message read to acc1
     - 104.5
     - 207.1
     - 86.0
     - 91.9
   * - acc1 to intermediate write
     - 358.8
     - 375.2
     - 5.3
     - 5.0
   * - input to message macros
     - 386.8
     - 346.8
     - 5.7
     - 5.4
   * - index table
     - 444.9
     - 440.4
     - 5.1
     - 8.8
   * - index gather to message macros
     - 653.0
     - 661.0
     - 30.5
     - 37.8
   * - acc2 to output register
     - 804.6
     - 807.6
     - 13.3
     - 12.7
   * - crossings
     - 692.8
     - 670.3
     - (none)
     - (none)
   * - ports
     - 324.5
     - 312.7
     - 10.2
     - 13.8
   * - ports, feedthrough
     - 4.3
     - 4.6
     - 4.4
     - 4.1
   * - scan
     - 264.0
     - 253.9
     - 7.5
     - 6.4

.. list-table:: raa_enc_fast, worst slack by class (ps)
   :header-rows: 1

   * - class
     - setup at SS, 1.4
     - setup at SS, 1.5
     - hold at FF, 1.4
     - hold at FF, 1.5
   * - accumulator loop
     - 67.8
     - 63.4
     - 21.8
     - 26.8
   * - other
     - 131.9
     - 124.9
     - 12.3
     - 14.8
   * - intermediate read to acc2
     - 201.8
     - 194.1
     - 46.6
     - 26.5
   * - message read to acc1
     - 218.7
     - 138.6
     - 53.4
     - 54.0
   * - acc1 to intermediate write
     - 264.8
     - 275.4
     - 4.9
     - 5.1
   * - input to message macros
     - 374.8
     - 384.5
     - 5.3
     - 5.7
   * - index table
     - 347.4
     - 339.0
     - 14.1
     - 5.4
   * - index gather to message macros
     - 464.3
     - 455.1
     - 58.4
     - 46.0
   * - acc2 to output register
     - 628.3
     - 631.5
     - 14.6
     - 14.3
   * - crossings
     - 712.2
     - 672.8
     - (none)
     - (none)
   * - ports
     - 153.8
     - 166.5
     - 13.5
     - 17.0
   * - ports, feedthrough
     - 4.8
     - 5.5
     - 4.7
     - 4.6
   * - scan
     - 166.2
     - 156.0
     - 8.6
     - 6.6

Classes that lose more than 5 ps:

- Setup, raa_enc: input to message macros (-40.0 ps), crossings (-22.5), ports
  (-11.8) and scan (-10.1). Setup, raa_enc_fast: message read to acc1
  (-80.1), crossings (-39.4), scan (-10.2), index gather (-9.2), index table
  (-8.4), intermediate read to acc2 (-7.7) and other (-7.0). Each keeps more
  than 120 ps. The first ECO round gives setup slack over 50 ps back to
  power, so the worst endpoint of a class this far above 50 ps moves with any
  new placement. The fast level's message-read class is worst at the bank
  select from ``u_seq_ctrl.s1_msg_bank[3]`` through its buffer tree to the
  512 read registers' muxes, not at a macro read, and keeps +138.6 ps. The
  other classes were not traced path by path.
- Hold, raa_enc_fast: intermediate read to acc2 (-20.1 ps, +26.5 left), index
  gather (-12.4, +46.0 left) and index table (-8.7, +5.4 left). The index
  table's worst hold is at a macro input pin, whose planned cell is sized to
  keep the 5 ps allowance, so +5.4 ps is the plan's figure. The two read
  classes launch from the macros' clock pins, and their hold moves with each
  macro's arrival against the read registers' leaves in the new tree. They
  keep more than 25 ps. They were not traced path by path.

The shift mode times the scan enable for the first time. Its class ``scan
enable`` has +456.6 ps of setup at SS over raa_enc's 4,328 SE pins and
+58.9 ps of hold at FF over the 4,236 on ``clk``; raa_enc_fast's have
+494.3 ps and +85.5 ps. In shift the feedthrough to ``scan_en_o`` is held to
its 150 ps bound, and the class ``ports, feedthrough`` in shift (82 endpoints
against the func mode's 81) keeps the func mode's +4.6 and +5.5 ps.

.. image:: release-14_layout.png
   :width: 400
   :alt: routed layout of raa_enc, release-14, with each spare group marked by a box

The picture is raa_enc's routed layout with wires and fill hidden and each
of the 66 spare groups marked by a box 2 um around it: the groups of the
input strip along the west edge, of the central column, of the output strip
on the east, and of the port tiles on the north and south edges.

What was not checked
====================

The DRC deck ran on 87 of the die's 432 windows at each level, with the
memories as black boxes. Power and IR drop rest on the macros'
typical-only views and the specification's macro estimates. No metal-only
fix was made, so router pin access at a spare is untried. The stack check
times the scan enable down four copies against the 150 ps bound of each
copy, not against the shift mode's port budgets.

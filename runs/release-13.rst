==================================================================
release-13: release 1.4, raa_enc and its speed grade raa_enc_fast
==================================================================

Release-13 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit d6229e4 with an empty build folder, on four threads. It built and
signed off both levels in turn and took 50 min 28 s. ``raa_enc`` is release
1.3: its final DEF, netlist, SPEF, LEF, pin order, both SDCs and its SS, TT
and FF Liberty are byte for byte those of release-12, and its GDS differs
only in the date stamps of its records (762 bytes; KLayout's layout
comparison finds the two equal). ``raa_enc_fast`` is the layout of trial
fast-t3 (run record fast-1), stage for stage: its final DEF and netlist equal
the trial's.

.. code-block:: text

   SIGNOFF PASS raa_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   project checks: all passed
   release checks: all passed
   SIGNOFF PASS raa_enc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3957.9 power_mw=77.632 period_ns=0.833 setup_slack_ns=0.004799 hold_slack_ns=0.004693 ...
   PASS  utilization, synthesized       0.538 (21035.0 um2 over core 167.62 x 233.28 um, 25350 cells and macros; at most 0.540, cells 3383 um2)
   PASS  clk insertion, SS              261.8 ps at u_acc1.g_lane[4].data_q[54]$_DFF_P_/CLK (max 350 ps at SS); 4246 sinks, 9 macro pins at 198.5 to 224.8 ps, 239 tree cells
   PASS  clk skew, SS                   63.3 ps, earliest 198.5 ps at u_msg_bank.g_bank[0].g_part[0].u_sram.u_macro/clk (max 80 ps at SS)
   PASS  feedthroughs, SS               83 ports, worst 145.7 ps at apb_pwdata_i[0] (max 150 ps)
   PASS  SLVT share                     1.4% (402 of 28763 logic cells; 354495 physical cells not counted; max 25%)
   PASS  clk period: 833 ps for raa_enc_fast (constraints/func_fast.sdc) and in the views' constraints
   PASS  macro pin hold cells           2162 pins, at most 1 (limit 1)
   PASS  pin shapes                     845 signal pins, 845 shapes, all as in release 1.2
   scan shift: 16 chains, 606 shift cycles, 0 failures
   project checks: all passed
   (the final netlist's equivalence with the RTL: equivalent, exit 0)
   release checks: all passed
   signoff: raa_enc exit 0, project checks exit 0
   signoff: raa_enc_fast exit 0, project checks exit 0

``make check-faults``, run afterwards in the same checkout on the run's
build, failed each of its 24 bad inputs for ``raa_enc`` with the line that
names it, and the same for ``raa_enc_fast``.

raa_enc_fast against release 1.3
================================

Release 1.3's figures are release-12's, which release-13 repeats for
``raa_enc``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``raa_enc``, 1.0 GHz)
     - ``raa_enc_fast`` (0.833 ns)
   * - setup slack at SS, sign-off
     - +4.4 ps (feedthrough bound); registers +42.2 ps
     - +4.8 ps (feedthrough bound); registers +67.8 ps
   * - hold slack at FF, sign-off
     - +4.4 ps
     - +4.7 ps
   * - ``clk`` insertion and skew at SS, all sinks (check-timing)
     - 259.9 ps, 56.9 ps
     - 261.8 ps, 63.3 ps
   * - macro clock pins at SS, and the advance set
     - 203.0 to 225.5 ps against a mean register arrival of 229.5 ps; 30 ps
     - 198.5 to 224.8 ps against 226.4 ps; 30 ps
   * - SLVT share
     - 1.5% (422 of 27,588)
     - 1.4% (402 of 28,763)
   * - static IR drop, VSS and VDD (macro estimates 5, 3, 1 mW and 6.0,
       3.6, 1.2 mW)
     - 1.71%, 1.20% (11.96 and 8.42 mV)
     - 1.49%, 1.43% (10.41 and 10.04 mV)
   * - power at TT, total (estimate)
     - 65.372 mW
     - 77.632 mW
   * - of it the macros, by sign-off's split
     - 58.479 mW
     - 69.899 mW
   * - logic power (total less the macros)
     - 6.894 mW
     - 7.733 mW
   * - leakage
     - 1.218 mW
     - 1.219 mW
   * - placed cells (goal at most 28,600 and 30,400)
     - 27,588
     - 28,763
   * - cell area
     - 3,835.2 um\ :sup:`2`
     - 3,957.9 um\ :sup:`2`
   * - synthesized standard cells
     - 3,075.4 um\ :sup:`2`
     - 3,287.4 um\ :sup:`2` (budget 3,383)
   * - hold and delay cells: macro input, APB input register, other
     - 513, 562, 810
     - 506, 550, 833
   * - worst feedthrough at SS, forwarded clock through one copy
     - 146.1 ps, 88.5 ps
     - 145.7 ps, 88.4 ps
   * - bottom copy of a stack: select held after the top copy's edge, SS
       and FF (check-stack)
     - 13.8 ps, 76.7 ps
     - 6.1 ps, 70.7 ps

The power rises by 12.26 mW, of which 11.42 mW is the macros' estimate and
its Liberty clock energy at the faster clock, and 0.84 mW the logic, about
12% for a clock 20% faster. The leakage stays put, since the netlist is
LVT but for the feedthrough cells and their pads. Against release 1.3 the
fast level has 23 more hold cells behind other registers (833 against 810),
which it only reports, 4 more in all (1,889 against 1,885), and every macro
pin keeps at most one.

.. list-table:: Worst endpoint by path class, func, sign-off's parasitics (ps)
   :header-rows: 1

   * - class
     - setup at SS, release 1.3
     - setup at SS, ``raa_enc_fast``
     - hold at FF, release 1.3
     - hold at FF, ``raa_enc_fast``
   * - accumulator loop
     - 49.3
     - 67.8
     - 31.5
     - 21.8
   * - other (``apb_regs`` for the fast level)
     - 41.6
     - 131.9
     - 14.8
     - 12.3
   * - intermediate read to acc2
     - 61.2
     - 201.8
     - 37.8
     - 46.6
   * - message read to acc1
     - 104.5
     - 218.7
     - 86.0
     - 53.4
   * - acc1 to intermediate write
     - 358.8
     - 264.8
     - 5.3
     - 4.9
   * - input to message macros
     - 386.8
     - 374.8
     - 5.7
     - 5.3
   * - index table
     - 444.9
     - 347.4
     - 5.1
     - 14.1
   * - index gather to message macros
     - 653.0
     - 464.3
     - 30.5
     - 58.4
   * - ports, feedthrough
     - 4.3
     - 4.8
     - 4.4
     - 4.7
   * - scan
     - 264.0
     - 166.2
     - 7.5
     - 8.6

The loop's worst path at sign-off, from ``u_acc2.g_lane[3].first_q`` to
``acc_q[52]``: clock to Q 96.6 ps, mask 53.0 ps (one cell), adder 517.8 ps
(14 cells), select 24.3 ps, setup 30.4 ps, with the capture clock 19.4 ps
ahead of the launch, for +67.8 ps. The tree-stage tables and the loop at
both periods are in run record fast-1. The macro reads keep about 200 ps
at this level, where release 1.3 kept 61.2 and 104.5 ps after its power
recovery.

.. image:: release-13_layout_fast.png
   :width: 300
   :alt: routed layout of raa_enc_fast, release-13

What was not checked
====================

The DRC deck ran on 87 of the die's 432 windows at each level, as sign-off
does, with the memories as black boxes. Power and IR drop rest on the
macros' typical-only views and the specification's macro estimates, scaled
with the clock for the fast level. Equivalence holds ``scan_en_i`` at 0 and
does not look for glitches between the two clocks. No sign-off mode times
the scan enable's own paths at either level; the fast level's flow bounds
them at 1 ns after their input budget, which the integration notes pass to
the chip. The select figures are not judged by any check.

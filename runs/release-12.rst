=======================================================================
release-12: release 1.3, with the power recovered and the select padded
=======================================================================

Release-12 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 5626b34 with an empty build folder, on four threads. It took 19 min
44 s and 5.4 GB at most. It is release-10's flow with the changes of run
record hold-3: ``BUFx4`` ahead of each macro clock buffer, the first ECO
round giving setup slack over 50 ps back to power, 10 ps of setup margin in
the feedthrough window, and the APB select's paths padded in the flow as if
the select could change 60 ps before the edge. The layout is that of trial
hold-t24, stage for stage. Release 1.3 is this run. Release-11 (commit
8b32370) had the first three changes and passed as well, but left the chip
a longer select hold down a stack.

.. code-block:: text

   SIGNOFF PASS raa_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3835.2 power_mw=65.372 setup_slack_ns=0.00436 hold_slack_ns=0.004367 ...
   PASS  clk skew, SS                   56.9 ps, earliest 203.0 ps at u_msg_bank.g_bank[1].g_part[1].u_sram.u_macro/clk (max 80 ps at SS)
   PASS  feedthroughs, SS               83 ports, worst 146.1 ps at apb_pwdata_i[1] (max 150 ps)
   PASS  macro pin hold cells           2162 pins, at most 1 (limit 1)
   PASS  hold cells, APB input register 562 (reference 680)
   PASS  hold cells, other register     810 (reference 833)
   PASS  pin shapes                     845 signal pins, 845 shapes, all as in release 1.2
   project checks: all passed
   (the final netlist's equivalence with the RTL: equivalent, exit 0)
   release checks: all passed
   signoff: raa_enc exit 0, project checks exit 0

``make check-faults``, run afterwards in the same checkout on the run's
build, failed each of its 23 bad inputs with the line that names it.

Against release 1.2
===================

Release 1.2's figures are those of release-9 (commit 1c6ed63, the ECO's
layout), counted and timed as in run record release-10.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-9)
     - release 1.3 (release-12)
   * - hold and delay cells
     - 6,465
     - 1,885
   * - on macro inputs
     - 4,952
     - 513, one each (511 ``HB1xp67``, 2 ``HB2xp67``)
   * - behind the APB inputs
     - 680
     - 562
   * - on other registers
     - 833
     - 810
   * - macro pins with 0, 1, 2, 3, 4 or more cells
     - 722, 183, 471, 303, 483
     - 1,649, 513, 0, 0, 0
   * - placed cells (goal at most 28,600)
     - 31,851
     - 27,588
   * - cell area
     - 4,244.2 um\ :sup:`2`
     - 3,835.2 um\ :sup:`2`
   * - routed wire
     - 326.3 mm
     - 298.6 mm
   * - power at TT, total (estimate)
     - 65.436 mW
     - 65.372 mW
   * - of it the macros, by sign-off's split
     - 58.480 mW
     - 58.479 mW
   * - logic power (total less the macros)
     - 6.956 mW
     - 6.894 mW
   * - setup slack at SS
     - +5.8 ps (feedthrough bound); registers +37.1 ps
     - +4.4 ps (``apb_pwdata_i[24]`` bound); registers +42.2 ps
   * - hold slack at FF
     - +6.5 ps (output hold); registers +7.9 ps
     - +4.4 ps (``u_idx_table`` ``wd_in[9]``); output hold +4.4 ps
       (``apb_pwdata_i[6]``)
   * - ``clk`` insertion and skew at SS, all sinks (check-timing)
     - 263.8 ps, 48.9 ps
     - 259.9 ps, 56.9 ps
   * - macro clock pins at SS (check-timing)
     - earliest 12.2 ps ahead of the registers' mean
     - 203.0 to 225.5 ps, against sign-off's mean register arrival of
       229.5 ps
   * - worst feedthrough at SS (check-timing)
     - 144.4 ps
     - 146.1 ps (``apb_pwdata_i[1]``)
   * - forwarded clock through one copy at SS (check-stack)
     - 93.3 ps
     - 88.5 ps
   * - static IR drop, VSS and VDD
     - 1.70%, 1.20%
     - 1.71%, 1.20%
   * - SLVT share
     - 1.4% (456 of 31,851)
     - 1.5% (422 of 27,588)

.. list-table:: Power at TT by group (mW, sign-off's instance report)
   :header-rows: 1

   * - group
     - release 1.2
     - release 1.3
   * - hold and delay cells
     - 0.484
     - 0.242
   * - clock buffers
     - 1.587
     - 1.625
   * - flops
     - 3.556
     - 3.684
   * - other logic, repair and feedthrough buffers, clock gates
     - 1.329
     - 1.343

.. list-table:: Worst endpoint by path class, func, sign-off's parasitics (ps)
   :header-rows: 1

   * - class
     - setup at SS, release 1.2
     - setup at SS, release 1.3
     - hold at FF, release 1.2
     - hold at FF, release 1.3
   * - acc1 to intermediate write
     - 454.3
     - 358.8
     - 13.4
     - 5.3
   * - input to message macros
     - 509.0
     - 386.8
     - 17.6
     - 5.7
   * - index table
     - 459.4
     - 444.9
     - 16.9
     - 5.1
   * - index gather to message macros
     - 600.5
     - 653.0
     - (none timed)
     - 30.5
   * - intermediate read to acc2
     - 175.9
     - 61.2
     - 55.3
     - 37.8
   * - message read to acc1
     - 382.5
     - 104.5
     - 51.1
     - 86.0
   * - accumulator loop
     - 46.1
     - 49.3
     - 29.5
     - 31.5
   * - other
     - 37.0
     - 41.6
     - 14.5
     - 14.8
   * - ports, feedthrough
     - 5.8
     - 4.3
     - 6.5
     - 4.4
   * - scan
     - 262.1
     - 264.0
     - 8.0
     - 7.5

The macro classes sit near the 5 ps allowance at FF, where release 1.2's
chains left 13 to 18 ps. The power recovery spent setup slack down towards
its 50 ps margin on paths that had much more: the macro reads to the read
registers kept 61.2 and 104.5 ps, against 175.9 and 382.5 ps, and they rest
on the macros' typical-only views with a 10% derate.

Changed at the chip
===================

The die, pins, pin order, pin shapes and straps are release 1.2's, and the
scan chains are stitched again (270 or 271 flops each). Measured from the
top copy's ``pclk`` edge, the bottom copy needs its ``apb_psel`` held until
13.8 ps at SS and 76.7 ps at FF, under release 1.1's 36.0 and 87.7 ps, and
the top copy needs it valid by 8,872 ps at SS, against 8,990 ps (flat timing
of four copies in check-stack). Release-11 had needed the select held until
109.8 and 129.3 ps, which led to the select's padding in the flow (run
record hold-3).

What was not checked
====================

The DRC deck ran on 87 of the die's 432 windows, as sign-off does, with the
memories as black boxes. Power and IR drop rest on the macros' typical-only
views and the specification's macro estimates. Equivalence holds
``scan_en_i`` at 0 and does not look for glitches between the two clocks.
The select figures are not judged by any check, since the chip's decoder
sets them.

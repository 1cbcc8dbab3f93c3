=========================================================
release-11: release 1.3, with the logic power recovered
=========================================================

Release-11 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 8b32370 with an empty build folder, on four threads. It took 22 min
36 s and 6.3 GB at most. It is release-10's flow with the three changes of
run record hold-3: ``BUFx4`` ahead of each macro clock buffer, the first ECO
round giving setup slack over 50 ps back to power, and 10 ps of setup
margin in the feedthrough window. The layout is that of trial hold-t20,
stage for stage. It passed every check, but its stack check showed the chip
a longer select hold, and release-12 replaced it as release 1.3 (run record
hold-3).

.. code-block:: text

   SIGNOFF PASS raa_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3841.1 power_mw=65.363 setup_slack_ns=0.005134 hold_slack_ns=0.004355 ...
   PASS  clk skew, SS                   56.4 ps, earliest 204.9 ps at u_msg_bank.g_bank[1].g_part[1].u_sram.u_macro/clk (max 80 ps at SS)
   PASS  feedthroughs, SS               83 ports, worst 146.4 ps at apb_paddr_i[8] (max 150 ps)
   PASS  macro pin hold cells           2162 pins, at most 1 (limit 1)
   PASS  hold cells, APB input register 555 (reference 680)
   PASS  hold cells, other register     798 (reference 833)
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
     - release 1.3 (release-11)
   * - hold and delay cells
     - 6,465
     - 1,873
   * - on macro inputs
     - 4,952
     - 520, one each (518 ``HB1xp67``, 2 ``HB2xp67``)
   * - behind the APB inputs
     - 680
     - 555
   * - on other registers
     - 833
     - 798
   * - macro pins with 0, 1, 2, 3, 4 or more cells
     - 722, 183, 471, 303, 483
     - 1,642, 520, 0, 0, 0
   * - placed cells (goal at most 28,600)
     - 31,851
     - 27,596
   * - cell area
     - 4,244.2 um\ :sup:`2`
     - 3,841.1 um\ :sup:`2`
   * - routed wire
     - 326.3 mm
     - 299.0 mm
   * - power at TT, total (estimate)
     - 65.436 mW
     - 65.363 mW
   * - of it the macros, by sign-off's split
     - 58.480 mW
     - 58.479 mW
   * - logic power (total less the macros)
     - 6.956 mW
     - 6.884 mW
   * - setup slack at SS
     - +5.8 ps (feedthrough bound); registers +37.1 ps
     - +5.1 ps (``apb_paddr_i[10]`` bound); registers +42.7 ps
   * - hold slack at FF
     - +6.5 ps (output hold); registers +7.9 ps
     - +4.4 ps (``u_idx_table`` ``wd_in[12]``); output hold +4.4 ps
       (``apb_pwdata_i[6]``)
   * - ``clk`` insertion and skew at SS, all sinks (check-timing)
     - 263.8 ps, 48.9 ps
     - 261.3 ps, 56.4 ps
   * - macro clock pins at SS (check-timing)
     - earliest 12.2 ps ahead of the registers' mean
     - 204.9 to 227.3 ps, against sign-off's mean register arrival of
       230.9 ps
   * - worst feedthrough at SS (check-timing)
     - 144.4 ps
     - 146.4 ps (``apb_paddr_i[8]``)
   * - forwarded clock through one copy at SS (check-stack)
     - 93.3 ps
     - 88.5 ps
   * - static IR drop, VSS and VDD
     - 1.70%, 1.20%
     - 1.71%, 1.20%
   * - SLVT share
     - 1.4% (456 of 31,851)
     - 1.5% (424 of 27,596)

.. list-table:: Power at TT by group (mW, sign-off's instance report)
   :header-rows: 1

   * - group
     - release 1.2
     - release 1.3
   * - hold and delay cells
     - 0.484
     - 0.239
   * - clock buffers
     - 1.587
     - 1.624
   * - flops
     - 3.556
     - 3.678
   * - other logic, repair and feedthrough buffers, clock gates
     - 1.329
     - 1.342

.. list-table:: Worst endpoint by path class, func, sign-off's parasitics (ps)
   :header-rows: 1

   * - class
     - setup at SS, release 1.2
     - setup at SS, release 1.3
     - hold at FF, release 1.2
     - hold at FF, release 1.3
   * - acc1 to intermediate write
     - 454.3
     - 369.0
     - 13.4
     - 5.3
   * - input to message macros
     - 509.0
     - 398.2
     - 17.6
     - 6.0
   * - index table
     - 459.4
     - 449.1
     - 16.9
     - 5.1
   * - index gather to message macros
     - 600.5
     - 653.2
     - (none timed)
     - 28.5
   * - intermediate read to acc2
     - 175.9
     - 93.1
     - 55.3
     - 36.6
   * - message read to acc1
     - 382.5
     - 219.4
     - 51.1
     - 90.1
   * - accumulator loop
     - 46.1
     - 51.6
     - 29.5
     - 31.2
   * - other
     - 37.0
     - 42.1
     - 14.5
     - 15.0
   * - ports, feedthrough
     - 5.8
     - 5.1
     - 6.5
     - 4.4
   * - scan
     - 262.1
     - 273.6
     - 8.0
     - 5.7

The macro classes sit near the 5 ps allowance at FF, where release 1.2's
chains left 13 to 18 ps. The power recovery spent setup slack down towards
its 50 ps margin on paths that had much more: the macro reads to the read
registers kept 93.1 and 219.4 ps, against 175.9 and 382.5 ps, and they rest
on the macros' typical-only views with a 10% derate.

Changed at the chip
===================

The die, pins, pin order, pin shapes and straps are release 1.2's, and the
scan chains are stitched again (270 or 271 flops each). The chip's timing
of each copy's ``apb_psel`` changes. Measured from the top copy's ``pclk``
edge, the bottom copy now needs the select held until 109.8 ps at SS and
129.3 ps at FF, against 36.0 and 87.7 ps in release 1.1, and the top copy
needs it valid by 8,822 ps at SS instead of 8,990 ps (flat timing of four
copies in check-stack). Each copy meets its own hold at the pin, as sign-off
shows; the figures grew because the select's paths to the APB registers are
faster with 555 hold cells behind the APB inputs instead of 680
(*raa_enc integration notes*, section Clocks).

What was not checked
====================

The DRC deck ran on 87 of the die's 432 windows, as sign-off does, with the
memories as black boxes. Power and IR drop rest on the macros' typical-only
views and the specification's macro estimates. Equivalence holds
``scan_en_i`` at 0 and does not look for glitches between the two clocks.
The select figures are not judged by any check, since the chip's decoder
sets them.

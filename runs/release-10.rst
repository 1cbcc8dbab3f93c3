=====================================================
release-10: release 1.3, one planned cell a macro pin
=====================================================

Release-10 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit ce668ed with an empty build folder, on four threads. It took 20 min
43 s and 5.3 GB at most. It built release 1.2's design (change 1 now in the
main line) from RTL to GDS and views with the flow of run record hold-2,
ran the whole sign-off and then the project checks and the equivalence of
the final netlist. The layout is that of trial hold-t11, stage for stage.
Its one miss, the logic power, led to the trials of run record hold-3, and
release-11 replaced this run as release 1.3.

.. code-block:: text

   SIGNOFF PASS raa_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3890.4 wire_length_um=2.9625e+05 power_mw=65.494 period_ns=1
            setup_slack_ns=0.004846 hold_slack_ns=0.004457 ...
   PASS  macro pin hold cells           2162 pins, at most 1 (limit 1)
   PASS  hold cells, APB input register 535 (reference 680)
   PASS  hold cells, output port        0 (reference 0)
   PASS  hold cells, other register     821 (reference 833)
   PASS  pin shapes                     845 signal pins, 845 shapes, all as in release 1.2
   PASS  supply straps                  2 supply pins, 38 shapes, all as in release 1.2
   PASS  pin order                      847 pins in the order of release 1.2
   project checks: all passed
   (the final netlist's equivalence with the RTL: equivalent, exit 0)
   release checks: all passed
   signoff: raa_enc exit 0, project checks exit 0

Against release 1.2
===================

Release 1.2's figures are those of release-9 (commit 1c6ed63, the ECO's
layout, ``raa_enc_eco1``), its classes counted by the same script (run
record hold-1) and its path tables timed again with its own sign-off
parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-9)
     - release 1.3 (release-10)
   * - hold and delay cells
     - 6,465
     - 1,600
   * - on macro inputs
     - 4,952
     - 244 ``HB1xp67``, one each
   * - behind the APB inputs
     - 680
     - 535
   * - on other registers
     - 833
     - 821
   * - macro pins with 0, 1, 2, 3, 4 or more cells
     - 722, 183, 471, 303, 483
     - 1,918, 244, 0, 0, 0
   * - placed cells (goal at most 28,600)
     - 31,851
     - 27,328
   * - cell area
     - 4,244.2 um\ :sup:`2`
     - 3,890.4 um\ :sup:`2`
   * - routed wire
     - 326.3 mm
     - 296.3 mm
   * - power at TT, total (estimate)
     - 65.436 mW
     - 65.494 mW
   * - of it the macros, by sign-off's split
     - 58.480 mW
     - 58.478 mW
   * - logic power (total less the macros)
     - 6.956 mW
     - 7.016 mW
   * - setup slack at SS
     - +5.8 ps (feedthrough bound); registers +37.1 ps
     - +4.8 ps (``apb_pwdata_i[14]`` bound); registers +53.3 ps
   * - hold slack at FF
     - +6.5 ps (output hold); registers +7.9 ps
     - +4.5 ps (``u_mid_bank.g_bank[1].g_part[1]`` ``wd_in[193]``); output
       hold +6.6 ps
   * - ``clk`` insertion and skew at SS, all sinks (check-timing)
     - 263.8 ps, 48.9 ps
     - 264.8 ps, 58.7 ps
   * - macro clock pins at SS (check-timing)
     - earliest 12.2 ps ahead of the registers' mean
     - 206.2 to 220.0 ps, against a register mean of 232.2 ps (sign-off)
   * - worst feedthrough at SS (check-timing)
     - 144.4 ps
     - 149.1 ps (``apb_pwdata_i[2]``)
   * - forwarded clock through one copy at SS (check-stack)
     - 93.3 ps
     - 88.5 ps
   * - static IR drop, VSS and VDD
     - 1.70%, 1.20%
     - 1.71%, 1.24%
   * - SLVT share
     - 1.4% (456 of 31,851)
     - 1.5% (422 of 27,328)

.. list-table:: Worst endpoint by path class, func, sign-off's parasitics (ps)
   :header-rows: 1

   * - class
     - setup at SS, release 1.2
     - setup at SS, release 1.3
     - hold at FF, release 1.2
     - hold at FF, release 1.3
   * - acc1 to intermediate write
     - 454.3
     - 420.8
     - 13.4
     - 5.2
   * - input to message macros
     - 509.0
     - 434.9
     - 17.6
     - 5.8
   * - index table
     - 459.4
     - 452.2
     - 16.9
     - 5.7
   * - index gather to message macros
     - 600.5
     - 660.0
     - (none timed)
     - 25.5
   * - intermediate read to acc2
     - 175.9
     - 236.6
     - 55.3
     - 25.6
   * - message read to acc1
     - 382.5
     - 359.3
     - 51.1
     - 68.3
   * - accumulator loop
     - 46.1
     - 62.5
     - 29.5
     - 23.3
   * - other
     - 37.0
     - 52.6
     - 14.5
     - 13.7
   * - ports, feedthrough
     - 5.8
     - 4.8
     - 6.5
     - 6.6
   * - scan
     - 262.1
     - 266.8
     - 8.0
     - 8.2

The macro classes now sit near the 5 ps allowance at FF instead of 13 to
18 ps over it, which is what the chains were spending, and the
register-to-macro paths keep over 420 ps of setup with their cells.

Power
=====

The logic power missed its target: 7.016 mW against release 1.2's
6.956 mW, and the total 65.494 mW against 65.436 mW. Sign-off's power of
each instance, grouped, shows why:

.. list-table:: Power at TT by group (mW, sign-off's instance report)
   :header-rows: 1

   * - group
     - release 1.2
     - release 1.3
   * - hold and delay cells
     - 0.484 (6,465 cells)
     - 0.245 (1,600 cells)
   * - clock buffers
     - 1.587 (219 cells)
     - 1.682 (250 cells)
   * - flops
     - 3.556
     - 3.733
   * - other logic and repair buffers
     - 1.300
     - 1.327

The hold cells saved 0.24 mW, as planned. The flops gave 0.18 mW of it
back, nearly all in the input assembler: 61 of ``u_in_asm.data_q`` and 57 of
``u_in_asm.shift_q`` took ``SDFHx4`` where release 1.2 had ``SDFHx1`` or
``SDFHx2`` (151 uW), sized up by the repairs on paths that meet. The macro
clock chains' eleven ``BUFx16f`` ahead buffers cost 0.10 mW. The trials
that followed this run are in run record hold-3.

What was not checked
====================

``make check-faults`` is not part of ``make signoff``, and it has not been
run as a whole on this layout. The DRC deck ran on 87 of the die's 432
windows, as sign-off does, with the memories as black boxes. Power and IR
drop rest on the macros' typical-only views and the specification's macro
estimates. Equivalence holds ``scan_en_i`` at 0 and does not look for
glitches between the two clocks.

====================================================
hold-3: logic power after the planned hold cells
====================================================

Release-10 met every target but one: its logic power at TT, the total less
the macros' share, was 7.016 mW against release 1.2's 6.956 mW (run record
release-10). Its hold cells drew 0.24 mW less, but its flops drew 0.18 mW
more, nearly all in the input assembler, whose ``data_q`` and ``shift_q``
flops the setup repairs had sized up to ``SDFHx4`` on paths that meet, and
the eleven ``BUFx16f`` ahead buffers of the macro clock chains drew
0.10 mW. These trials went after both causes. Each ran the flow of commit
ce668ed with the changes named, from synthesis to GDS and views, then
sign-off's ``slack``, ``electrical`` and ``power`` checks and the project's
hold count and timing check on the final layout.

.. list-table:: Logic power at TT and what else moved (sign-off's figures
   unless named)
   :header-rows: 1

   * - trial
     - change from release-10's flow
     - logic power (mW)
     - total (mW)
     - setup, hold (ps)
     - check-timing feedthrough at SS (ps)
   * - release 1.2 (release-9)
     - (reference)
     - 6.9557
     - 65.4361
     - +5.8, +6.5
     - 144.4
   * - release-10
     - none
     - 7.0159
     - 65.4939
     - +4.8, +4.5
     - 149.1
   * - hold-t15
     - spare setup slack over 50 ps given back to power at global route
     - 7.0159
     - 65.4939
     - +6.5, +4.6
     - 146.8
   * - hold-t16
     - the chains' ahead buffers ``BUFx4`` instead of ``BUFx16f``
     - 6.9559
     - 65.4347
     - +4.5, +4.3
     - 145.4
   * - hold-t17
     - both of the above
     - 6.9524
     - 65.4311
     - +4.3, +4.5
     - 146.8
   * - hold-t18
     - spare setup slack over 50 ps given back to power in the first ECO
       round
     - 6.9557
     - 65.4337
     - +5.1, +4.2
     - 149.0
   * - hold-t19
     - ``BUFx4`` ahead buffers and the power recovery in the ECO
     - 6.8860
     - 65.3649
     - +3.6, +4.4
     - 151.6, over the 150 ps bound

The recovery at global route did nothing: the router takes back any
step that costs hold slack while hold misses remain, and before the ECO's
pads every APB output misses its hold by up to 44.7 ps. In the first ECO
round hold is met, and the same recovery resized 1,138 cells (1,099 down),
which took the flops from 3.733 to 3.685 mW, and rerouted 2,342 nets. The
smaller ahead buffers took the clock network from 1.694 to 1.640 mW. Alone
each only matched release 1.2, and together they went 0.07 mW below it,
but hold-t19's rerouting left ``apb_pwdata_i[1]`` at 151.6 ps from pin to
pin in the project's timing check, which the flow's own window table had at
141.9 ps. The timing check drives the input pin through the constraints'
``BUFx4`` and reads about 10 ps more than the window table on every bit
(149.1 against 138.7 ps on release-10's worst), so the window's setup
margin of 8 ps, set against sign-off, leaves the check almost nothing.

Two more trials kept both changes and went after the bound:

.. list-table::
   :header-rows: 1

   * - trial
     - change from hold-t19
     - logic power (mW)
     - total (mW)
     - setup, hold (ps)
     - check-timing feedthrough at SS (ps)
   * - hold-t20
     - the window keeps 10 ps of setup instead of 8
     - 6.8840
     - 65.3626
     - +5.1, +4.4
     - 146.4
   * - hold-t21
     - the recovery keeps 100 ps of setup instead of 50
     - 6.9198
     - 65.3985
     - +3.5, +4.3
     - 148.9

Hold-t20 met every target of the release with room on the power: 6.884 mW
of logic, 0.072 mW under release 1.2, and 65.363 mW in all. It kept at most
one cell on each macro pin (520 pins with one), 555 APB input register and
798 other register hold cells, 56.4 ps of skew and 261.3 ps of insertion at
SS, and 27,596 placed cells. Its output hold at FF fell to +4.4 ps
(``apb_pwdata_i[6]``), since the window now sits 2 ps further from the
setup bound. The larger recovery margin of hold-t21 recovered less and still
left a bit at 148.9 ps. The flow of commit 8b32370 takes hold-t20's
settings, and the release run release-11 builds it (run record release-11).

The select down a stack
=======================

Release-11 met every target, but its stack check showed that the chip
would have to hold each copy's ``apb_psel`` longer than before. Measured
from the top copy's ``pclk`` edge, the bottom copy needed it held until
109.8 ps at SS and 129.3 ps at FF, against 36.0 and 87.7 ps in release 1.1
(and release 1.2, which kept its paths). Each copy meets its own hold at the
pin, so no check fails, but a chip built on release 1.2 would. The select's
paths to the APB registers had become shorter with fewer hold cells behind
the APB inputs (555 against 680). The flow constraints now let the select
change before the edge at its own pin, so that repair pads its paths; sign-off
still times it from 0 ps.

.. list-table:: Select need of the bottom copy (check-stack, flat, after the top copy's edge)
   :header-rows: 1

   * - trial
     - select may change from (flow only)
     - SS (ps)
     - FF (ps)
     - sign-off setup, hold (ps)
     - logic power (mW)
   * - release-11
     - 0 ps
     - 109.8
     - 129.3
     - +5.1, +4.4
     - 6.884
   * - hold-t22
     - -45 ps
     - 43.2
     - 90.6
     - +4.9, +4.5
     - 6.886
   * - hold-t23
     - -55 ps
     - 6.8
     - 70.2
     - +2.4, +4.4
     - 6.896
   * - hold-t24
     - -60 ps
     - 13.8
     - 76.7
     - +4.4, +4.4
     - 6.894

At -45 ps the need stayed a few picoseconds over release 1.2's at both
corners. At -55 and -60 ps it fell well under it; the repair pads the
paths unevenly, so the two do not fall in order. Hold-t23 came out with
2.4 ps of setup at a feedthrough bound, a draw of its layout that the
select's padding does not reach, and the flow takes -60 ps, with 4.4 ps.
The APB input register class rose only to 546 to 562 hold cells in these
trials, against 680 in release 1.2. The flow of commit 5626b34 takes
hold-t24's constraint, and the release run release-12 builds it.

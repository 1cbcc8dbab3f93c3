=============================================================
release-15: release 1.6, a functional fix in metal only
=============================================================

Release-15 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit b7659de with an empty build folder, on four threads. It rebuilt
release 1.5 at both levels from the frozen design and signed each off again,
then made each level's metal-only fix on that database (specification,
section The fix of release 1.6) and signed it off as ``raa_enc_eco2`` and
``raa_enc_fast_eco2``, in 1 h 53 min 54 s. Both rebuilt release 1.5 DEFs equal
release-14's byte for byte, and both fixed DEFs equal those of trial fix-f5
(run record fix-1). The clone lay outside the project's folder, so
sign-off's lock check had nothing to compare there; ``signoff lock`` passes on
the same locked files in the project's checkout.

.. code-block:: text

   SIGNOFF PASS raa_enc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff: raa_enc exit 0, project checks exit 0
   SIGNOFF PASS raa_enc_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff: raa_enc_fast exit 0, project checks exit 0
   fix: inverted pwrite from net3859, 15 cells behind the pin
   fix: spare group spare_assembler, 9.8 um from the joined gates
   fix: 12 pins connected, 10 nets touched, spares spare_assembler_nand2_0 spare_assembler_nand2_1
   fix: the router reports 4266 violations, 0 of them on the fix's nets
   held nets equal to the start: 31796 of 31796
   fix layers: M1 M2 M3 M4; vias: VIA12 VIA23 VIA34
   SIGNOFF PASS raa_enc_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  spare cells in use             2 in use (spare_assembler_nand2_0, spare_assembler_nand2_1), 2 listed in build/eco2/flow/fix/fix_spares.txt: 0 faults
   PASS  flat select need, copy 3, SS   hold until 1.8 ps after the top port's pclk edge (at copy3/u_apb_regs.pslverr_own$_SDFF_PP0_/D), at most 1.9 ps
   PASS  flat select need, copy 3, FF   hold until 65.2 ps after the top port's pclk edge (at copy3/u_apb_regs.pslverr_own$_SDFF_PP0_/D), at most 65.2 ps
   Verdict: EQUIVALENT (exit 0) ... (build/eco2/equiv: the fixed netlist against the patched RTL)
   PASS  abstract equal to release 1.5's (build/flow/views/raa_enc.lef)
   fix checks: all passed
   signoff: raa_enc_eco2 exit 0, project checks exit 0
   fix: inverted pwrite from net2726, 11 cells behind the pin
   fix: spare group spare_x02y05, 2.8 um from the joined gates
   fix: the router reports 3149 violations, 0 of them on the fix's nets
   held nets equal to the start: 32471 of 32471
   SIGNOFF PASS raa_enc_fast_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  spare cells in use             2 in use (spare_x02y05_nand2_0, spare_x02y05_nand2_1), 2 listed in build/eco2/flow_fast/fix/fix_spares.txt: 0 faults
   PASS  flat select need, copy 3, SS   hold until -11.3 ps after the top port's pclk edge (at copy3/u_apb_regs.pready_own$_SDFF_PP0_/D), at most -11.3 ps
   PASS  flat select need, copy 3, FF   hold until 59.2 ps after the top port's pclk edge (at copy3/u_apb_regs.pready_own$_SDFF_PP0_/D), at most 59.3 ps
   PASS  abstract equal to release 1.5's (build/flow_fast/views/raa_enc.lef)
   fix checks: all passed
   signoff: raa_enc_fast_eco2 exit 0, project checks exit 0

.. figure:: release-15_fix.png
   :width: 100%

   raa_enc's fix in release-15's layout: the 10 rerouted nets keep their wires
   (green and red, on M1 to M4) while every other net is hidden, and the two
   spare NAND2 used are marked by a dark box (``make fix-layout``,
   ``raa_enc.fix.png``). The spares sit in the assembler's group at the left,
   the read data flops at the right. ``release-15_fix_fast.png`` is
   raa_enc_fast's.

Sign-off's frozen check of each fix found 0 changes in each of its 17 items:
ports, pins, pin order, outline, placement, clock tree, base layers, and the
layers V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9. Its goals read 0 cells
added, removed, moved and resized and 10 nets rerouted (at most 10), and its
equivalence and RTL checks proved 4,329 registers' next states and 597
outputs equal to the patched synthesis and RTL. The bench, coverage, gate
simulation (24 of 24 runs) and mutants (29 of 30 caught, 20 of 20 in the
control logic) ran on the patched design.

Afterwards, in the same checkout on the run's build, ``make check-faults``
failed each of its 31 bad inputs at each base level with the line that names
it, and ``make fix-check-faults`` failed each of its 7 at each fixed level:
the fix's spare list without its last spare, and the stack check's six, the
faster select against release 1.5's bound included.

DRC at the fix
==============

Sign-off's DRC draws 87 of the die's 432 windows. The windows that the fix's
wires and spares touch, and the draws on this run's fixed layouts that
checked them, are below (``make fix-drc-windows``). The default draw is the
run's own. Draws 6 (raa_enc) and 1 (raa_enc_fast) were run afterwards on the
same build with ``signoff run signoff/LEVEL_eco2.toml -D build=... --only drc
--seed N`` in folders of their own. Each draw that counts gave
``PASS  drc  3 of 3 items passed``, with no judged marker. The draws were
chosen by ``make fix-drc-draws`` on the development build, whose fixed DEFs
equal this run's: it stopped draws 2 to 5 at raa_enc and draw 2 at
raa_enc_fast once their windows were cut, since they held no window still
unchecked.

.. list-table::
   :header-rows: 1

   * - level
     - window (column, row)
     - touched by
     - checked by
   * - raa_enc
     - 5,9
     - ``_07638_``, ``_07664_``
     - default, 6
   * -
     - 5,10
     - the read-only decodes, both new nets' driver side, ``net3859``, the
       tie, ``spare_assembler_nand2_0``
     - default
   * -
     - 6,10
     - ``_07664_``, both new nets, ``net3859``, the tie, both spares
     - 6
   * -
     - 8,9
     - ``_00037_``
     - default
   * -
     - 8,10
     - the four read data nets
     - default
   * - raa_enc_fast
     - 5,11
     - the read-only decodes, both new nets, ``net2726``, the tie, both
       spares
     - 1
   * -
     - 7,11
     - ``_00037_``
     - 1
   * -
     - 8,11
     - the four read data nets
     - default, 1
   * -
     - 9,11
     - ``_00038_``
     - default, 1

Release 1.5 against release 1.6
===============================

``make fix-compare`` on this run's build compares each fixed layout with its
start. The path tables use sign-off's parasitics of each run.

.. list-table::
   :header-rows: 1

   * - figure
     - raa_enc 1.5
     - raa_enc 1.6
     - raa_enc_fast 1.5
     - raa_enc_fast 1.6
   * - masks changed
     - 
     - M1 to M4, V1 to V3
     - 
     - M1 to M4, V1 to V3
   * - nets rerouted, spares used
     - 
     - 10, 2 NAND2
     - 
     - 10, 2 NAND2
   * - setup at SS, hold at FF (sign-off)
     - +4.6, +4.1 ps
     - +4.6, +4.1 ps
     - +5.6, +4.4 ps
     - +5.6, +4.4 ps
   * - worst change of any path class, setup SS and hold FF, both modes
     - 
     - -0.2 ps (acc1 to intermediate write, index table, setup)
     - 
     - -0.1 ps (index gather to message macros, setup)
   * - select need, bottom copy, SS and FF
     - 1.9, 65.2 ps
     - 1.8, 65.2 ps
     - -11.3, 59.3 ps
     - -11.3, 59.2 ps
   * - power at TT, total
     - 65.508 mW
     - 65.508 mW
     - 77.910 mW
     - 77.910 mW
   * - static IR drop (worst rail)
     - 1.71%
     - 1.71%
     - 1.49%
     - 1.49%
   * - wire length
     - 299,658 um
     - 299,699 um
     - 298,310 um
     - 298,329 um

No class loses more than 5 ps at either level. The fix's nets add 42 um of
wire at raa_enc and 20 um at raa_enc_fast, and the total power at TT moves
by less than 0.1 uW.

Not checked: the APB reset ending at the third edge, which simulation never
takes; hold and setup at the macros rest on their typical-only views, as in
release 1.5 (estimates); DRC outside a fifth of the die was checked at the
default draw only, as in every release.

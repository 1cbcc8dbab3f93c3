==================================================================
release-17: release 1.8, the gated assembler at every level
==================================================================

Release-17 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 7fbf5df with an empty build folder, on four threads, beside the
project's own folder so that sign-off's lock check compared the locked files.
It built raa_enc, raa_enc_fast and raa_enc_lanes4 from the RTL to GDS and
views, signed each off, and ran its project checks, the final netlist's
equivalence, the window check and the power report against release 1.7, in
69 min 41 s. The RTL gates the input assembler's three wide registers
(commit 8bc0764), the flow pads the select against each level's early select
time (commit b24c06c), and the outlines, pins, straps and spare tile grid are
release 1.7's.

.. code-block:: text

   SIGNOFF PASS raa_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: raa_enc exit 0, project checks exit 0
   SIGNOFF PASS raa_enc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: raa_enc_fast exit 0, project checks exit 0
   SIGNOFF PASS raa_enc_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: raa_enc_lanes4 exit 0, project checks exit 0
   PASS  hold cells, other register     622 (reference 833)      (raa_enc)
   PASS  clk skew, SS                   72.1 ps, earliest 221.1 ps at u_mid_bank.g_bank[1].g_part[0].u_sram.u_macro/clk (max 80 ps at SS)   (raa_enc)
   PASS  flat select need, copy 3, FF   hold until 21.9 ps after the top port's pclk edge (at copy3/u_apb_regs.pready_own$_SDFF_PP0_/D), at most 76.2 ps   (raa_enc)
   full load               18.662        17.670     0.947  at most 0.97 PASS     (raa_enc, logic mW: release 1.7, this, ratio)
   quiet idle               3.857         1.822     0.472  at most 0.50 PASS
   quiet idle               2.401         1.393     0.580  at most 0.60 PASS     (raa_enc_lanes4)

Afterwards, on the run's build, ``make check-faults`` failed every one of its
32 bad inputs at each level with the line that names it, the window one
group late and the faster select among them. At raa_enc that select fault
is held to the layout's own need (-62.6 ps at SS) and fails by 2.9 ps, where
the set bound of 19.3 ps would have let it pass. ``make paths`` and ``make
compare-release`` then compared each level with release-16's layout.

.. figure:: release-17_layout.png
   :width: 45%

   raa_enc as routed in release-17 (``raa_enc.small.png``);
   ``release-17_layout_lanes4.png`` is raa_enc_lanes4's.

Against release 1.7
===================

Release 1.7's power and IR here are sign-off's power and ir run again on
release-16's layouts with the full-load window (run record power-1), and its
logic power at the three activities is run record power-1's table.

.. list-table:: Release 1.7 (release-16) against release 1.8 (release-17)
   :header-rows: 1

   * - figure
     - raa_enc 1.7
     - raa_enc 1.8
     - raa_enc_fast 1.7
     - raa_enc_fast 1.8
     - raa_enc_lanes4 1.7
     - raa_enc_lanes4 1.8
   * - setup slack at SS (ps)
     - +3.2
     - +6.0
     - +2.6
     - +6.2
     - +9.5
     - +7.9
   * - hold slack at FF (ps)
     - +4.5
     - +4.4
     - +3.6
     - +4.4
     - +4.6
     - +5.7
   * - ``clk`` insertion and skew at SS, macros included (ps)
     - 270.3, 71.7
     - 293.2, 72.1
     - 261.8, 64.3
     - 289.4, 73.4
     - 219.3, 48.6
     - 231.6, 62.0
   * - placed cells
     - 28,700
     - 26,906
     - 29,291
     - 28,915
     - 15,561
     - 15,102
   * - sign-off power at full load (mW)
     - 77.84
     - 76.85
     - 93.36
     - 92.39
     - 41.83
     - 41.34
   * - logic at full load, sign-off (mW)
     - 18.66
     - 17.66
     - 22.59
     - 21.63
     - 9.96
     - 9.47
   * - logic, power report: full load, busy idle, quiet idle (mW)
     - 18.66, 5.21, 3.86
     - 17.67, 2.17, 1.82
     - 22.60, 5.97, 4.51
     - 21.63, 2.56, 2.16
     - 9.96, 3.01, 2.40
     - 9.48, 1.57, 1.39
   * - ratios to release 1.7 (targets at most 0.97 and 0.50, 0.60 at four
       lanes)
     - 
     - 0.947, 0.417, 0.472
     - 
     - 0.957, 0.429, 0.479
     - 
     - 0.951, 0.522, 0.580
   * - static IR at full load, VSS and VDD
     - 1.77%, 1.24%
     - 1.76%, 1.24%
     - 1.54%, 1.52%
     - 1.53%, 1.74%
     - 1.83%, 1.36%
     - 1.83%, 1.38%
   * - bottom copy's select need at SS and FF (ps)
     - 19.3, 76.2
     - -62.6, 21.9
     - -9.5, 64.4
     - -99.7, 6.8
     - -0.6, 51.2
     - -73.3, 9.1
   * - hold cells: macro pins with one, APB inputs, other registers
     - 615, 584, 800
     - 472, 550, 622
     - 564, 508, 639
     - 660, 557, 768
     - 449, 439, 418
     - 181, 516, 283
   * - spare groups
     - 66
     - 66
     - 65
     - 66
     - 41
     - 40

The gates cut the assembler's logic power by a quarter at full load (2.31
against 3.10 mW at raa_enc) and by 96% at quiet idle (0.063 against
1.575 mW), and the clock tree's by a third at idle, since the buffers below
the gates stop. At quiet idle what remains at raa_enc is the tree's trunk and
the macros' feeds (1.00 mW), the APB block (0.37 mW, five 32-bit event
counters and the ``pclk`` side on free clocks) and the sequencer. At four
lanes that fixed part is a larger share, and the ratio is 0.580 against the
0.60 target. Sign-off's logic at full load agrees with the power report
within 0.01 mW at every level.

The IR drop moves little, since the macros' 33 mW of estimates dominate it.
At raa_enc_fast VDD rose from 1.52% to 1.74%, at a leaf clock buffer of the
tree (53.5, 59.7 um), though the level's power fell. The cause was not
analysed, and the rail stays under 2%.

The bottom copy's select need fell by 42 to 90 ps, since the flow now pads
the select's paths against -107.2, -118.9 and -102.6 ps instead of -60 ps
(commit b24c06c). The hold cells of the APB inputs stay under release 1.2's
680 at raa_enc. The macro input class fell at raa_enc and raa_enc_lanes4,
where the write register's clock now comes through its gate, later than the
macro clock pins, so fewer write pins need a planned cell. At raa_enc_fast it
rose from 564 to 660, and so did the other-register class (639 to 768); the
cause was not analysed, and every macro pin still has at most one cell. At
raa_enc and raa_enc_lanes4 the other-register class fell because the chains
keep each gate's flops together (see the trials below).

Spare groups keep the tile grid of release 1.7 (8 x 12 tiles of 20.95 x
19.44 um at raa_enc and raa_enc_fast, 6 x 9 of 19.80 x 18.93 um at
raa_enc_lanes4). Which tiles hold logic, and which units need a group of
their own, follow the placement: raa_enc gained tile x01y03 and lost the
stage 2 unit's own group (a tile group now lies inside that box),
raa_enc_fast gained a group of its own for the assembler, and
raa_enc_lanes4 lost the stage 2 unit's own group.

Classes that lost more than 5 ps
--------------------------------

``make compare-release`` lists 15 classes at raa_enc, 16 at raa_enc_fast and
17 at raa_enc_lanes4 (the shift mode repeats most of them):

.. list-table::
   :header-rows: 1

   * - level, class
     - release 1.7
     - release 1.8
     - cause
   * - raa_enc, accumulator loop (SS setup)
     - 42.3
     - 13.6
     - The worst path starts at ``u_acc2.g_lane[5].first_q``, whose 64-bit
       mask net now has weaker drive (clock to Q 123.1 against 68.7 ps,
       mask 70.3 against 31.0 ps). The first ECO round gives setup slack
       above its 10 ps margin back to power, and release 1.7's layout had
       not spent it here. The capture skew improved (-21.5 against
       -36.5 ps).
   * - raa_enc, intermediate read to acc2 and message read to acc1 (FF hold)
     - 44.5, 90.3
     - 32.5, 74.4
     - The register tree arrives about 10 ps later at FF (acc1's mean 158.4
       against 145.3 ps, acc2's 155.8 against 148.6 ps), since the gated
       assembler's branches hang one level lower, while the macros' clock
       pins keep their feeds. The read registers capture later against the
       same macro output.
   * - raa_enc_fast, intermediate read to acc2 (FF hold)
     - 76.0
     - 69.4
     - The same later register tree.
   * - every other class at every level (SS setup, both modes)
     - 101 to 9,809
     - 58.6 to 9,780
     - Classes with large margins (the smallest is raa_enc_fast's
       accumulator loop at 58.6 ps and its ports at 101.3 ps; most are
       hundreds of ps, and the shift mode has 10 ns) shed part of them to
       the first ECO round's power recovery, which sizes cells down to the
       10 ps margin. None comes near its bound.

Not checked in this run: the scan patterns of the new netlists (the chip
makes them), the macros' access power and timing beyond their typical-only
views, and glitch power.

Trials and the first release run
================================

Two trial layouts in the working build and one release run came before
release-17, and each changed the flow.

**release-17-t1** (the gated RTL as first written, before commit 8bc0764, and
the flow of commit b24c06c).
The gated assembler laid out and routed clean at raa_enc and raa_enc_lanes4
(raa_enc setup +9.4 ps, hold +3.5 ps by the flow), but raa_enc's
other-register hold class read 1,156 cells against release 1.2's 833. The
new cells sat on scan links between two gates' branches: 145 cells on the
155 links from the write register to the shift register and 185 on the 160
links the other way, where release 1.7 had 7 and 13. The chains were
stitched by location in vertical stripes, which run through the shift and
write registers of one lane band alternately, and every link from one
gated branch to another needed a cell at FF. The clock arrivals of the
three gated groups lay within the ungated registers' spread (148 to 161 ps
at FF), so the tree was not the cause. Fix: the stitching keeps each clock
branch's flops together within a stripe, each stretch run alternately south
and north (commit 74b6ba4).

**release-17-t2** (the same with the new stitching). The class fell to 749 at
raa_enc and to 283 at raa_enc_lanes4 (release 1.7: 800 and 418), and every
check of raa_enc_lanes4 passed. raa_enc's spare check then failed: a tile
(x01y06) held three logic cells on the final layout and no group. Global
placement had left them on a message macro, where the spares stage counted
them only for their unit's region, and legalisation put them just under
the macro's halo. Fix: such a cell also counts for the tile at the nearest
edge of the halo, half a micron out, unless that lands in another macro's
halo (commit 4648dd2). raa_enc's groups are then release 1.7's 64 tiles and
x01y03, at the same grid.

**release-17a** (commit cd404ab, stopped during raa_enc_fast). raa_enc
passed sign-off (SIGNOFF PASS, setup +2.9 ps, hold +4.2 ps) and every
project check but one: the spare check found no group inside the
assembler's region. The spares stage had counted the assembler's new clock
gates, which stand among the data registers, into the region's box at
global placement, while the spare check leaves cells of the clock tree out
of it, so the region's group (x01y05) lay outside the final box of its
control logic (53.4 to 70.6 um by 103.5 to 139.2 um). Fix: the region leaves
the gates out (commit 7fbf5df), and the stage then gives the assembler a
group of its own at its control logic's median.

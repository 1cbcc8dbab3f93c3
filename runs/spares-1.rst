===========================================
spares-1: spare cells and the tree at both levels
===========================================

Release 1.5 adds groups of spare cells after global placement (specification,
section Spare cells) and times the scan enable in the shift mode. Trials
spares-s1 to spares-s5 each ran the flow of both levels from global placement
to the final layout, in build folders of their own, on release 1.4's
synthesis, floorplan and global placement. The question was where the groups
go and how the spare flops get their clock without costing the tree.

Where the groups go
===================

Spares-s1 put a group at the cell nearest the mean of each tile's cells, with
every globally placed cell counted. That gave 84 groups (1,008 cells), but
global placement leaves cells on the macros, and one group's anchor lay on the
intermediate macro at (136.7, 86.4) um. Legalisation then split that group,
with three of its cells 20 um from the rest. The port buffers go in after the
spares stage, so the tiles at the south edge under the intermediate macros had
no group, and their buffers were 23 to 26 um from the nearest one.

From spares-s2 on, cells on a macro and its halo do not count for a tile, every
signal pin counts as a cell on its tile's edge, and a group sits at the tile's
cell nearest the middle of the box around the tile's cells. That gave 64 tiles
with logic and 66 groups at raa_enc (792 cells), with two unit groups for the
assembler and stage 2 regions, and 65 groups at raa_enc_fast. On the final
layout of spares-s5 every group lies within 1.8 um of its centre, and the
spare check reads:

::

  PASS  spare tiles                    8 x 12 tiles of 20.95 x 19.44 um, 64 hold logic, 66 groups: 0 tiles without a group
  PASS  spare unit regions             groups inside each unit's box: sequencer 9, apb 7, assembler 1, stage1 6, stage2 9; 0 faults
  PASS  spare reach                    27644 logic cells, largest 17.35 um (hold_macro_56), 99.9% 14.77 um, median 6.62 um, at most 20.95 um (tile pitch): 0 beyond
  PASS  spare flop clocks              66 flops, 59 from clk, 7 from apb_pclk_i, either allowed for 1 within 1.0 um of the apb box's edge: 0 faults

The plan's count of about 80 groups took the cells that global placement
leaves on the macros as logic. The reach stays within the rule without them.

The spare flops' clock
======================

Spares-s1 gave the spare flops to the tree builder, with its first grid. The
tree stage's clk insertion rose from release 1.4's 226.3 to 282.7 ps to 237.6
to 302.1 ps, and its skew from 56.4 to 64.5 ps. Spares-s2 therefore kept the
flops off the nets while the tree was built and then hung each on the nearest
leaf. That was worse. The groups at the south edge lie up to 86 um from any
leaf, and two of them on one leaf (``clkbuf_leaf_101_clk``) added 170 um of
wire to it, so those flops arrived at 300 ps and the leaf's own registers
6 ps later than before. The final skew at SS in the project's timing check was
72.0 ps against release 1.4's 56.9 ps, with 775 planned macro hold cells at
the tree stage against 474. Spares-s3 hung the flops before the macros' clock
buffers were placed, and gave the same figures to 0.1 ps, so the order was not
the cause.

Spares-s4 gave the flops to the tree builder again, now with the grid of
spares-s2, and the builder then clustered the edge flops with their own
branch. The tree came out better than release 1.4's at both levels.

.. list-table:: Clock tree at SS: tree stage, and final by the project's timing check (ps)
   :header-rows: 1

   * - trial
     - level
     - tree stage insertion, skew
     - planned macro cells at the tree stage
     - final insertion, skew
   * - release 1.4
     - raa_enc
     - 226.3 to 282.7, 56.4
     - 474
     - 203.0 to 259.9, 56.9
   * - spares-s1 (flops to the builder, first grid)
     - raa_enc
     - 237.6 to 302.1, 64.5
     - 568
     - not run
   * - spares-s2 (flops hung on the nearest leaf)
     - raa_enc
     - 221.0 to 300.5, 79.5
     - 775
     - 195.3 to 267.4, 72.0
   * - spares-s5 (flops to the builder)
     - raa_enc
     - 225.9 to 277.5, 51.6
     - 434
     - 203.2 to 258.4, 55.2
   * - release 1.4
     - raa_enc_fast
     - 224.5 to 287.8, 63.4
     - 492
     - 261.8 latest, 63.3
   * - spares-s2
     - raa_enc_fast
     - 224.7 to 292.2, 67.5
     - 586
     - 196.4 to 259.5, 63.1 (flow's figure)
   * - spares-s5
     - raa_enc_fast
     - 218.1 to 278.6, 60.6
     - 636
     - 192.1 to 252.5, 60.4 (flow's figure)

Spares-s5 is spares-s4 rebuilt from the commits (f22bc49 and fa9223e) with the
flow's own thread count of 4, where spares-s4 had 6. Every stage summary is
the same to the last digit, so the thread count does not change the result.

Sign-off on spares-s5
=====================

The whole sign-off run on spares-s5's raa_enc passed every check but four.
``gatesim``, ``size`` and ``equiv`` found no synthesized netlist in the trial
folder, which only ``make signoff`` copies there, and ``record`` compared the
figures with release 1.4's recorded ones. The shift mode now times the scan
enable, which added 4,338 timed endpoints and one exception, and the spares
added 89 um^2 of cells. The figures below are sign-off's.

.. list-table:: raa_enc, release 1.4 against spares-s5
   :header-rows: 1

   * - figure
     - release 1.4 (release-12)
     - spares-s5
   * - setup at SS, hold at FF (ps)
     - +4.4, +4.4
     - +4.6, +4.1
   * - placed cells
     - 27,588
     - 28,436 (792 spares)
   * - power at TT (mW)
     - 65.372
     - 65.508
   * - IR drop VSS, VDD
     - 1.71%, 1.20%
     - 1.71%, 1.31%
   * - timed endpoints
     - 22,873
     - 27,211

``structure`` and ``crossings`` passed with no entry for the spares and
without the lockup latches' shift-only entry. ``slack`` passed in shift at SS
and FF with the scan enable free. The project checks all passed on
spares-s5 at raa_enc, the spare check included.

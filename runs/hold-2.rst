=============================================================
hold-2: one planned cell per macro pin, and the clock advance
=============================================================

Release 1.3 lays release 1.2's design out again and meets the macros'
input hold with at most one delay cell on each macro input pin, counted as
in run record hold-1. These trials decided the flow. Each ran the flow from
synthesis or placement to global route on four threads (about three and a
half minutes), and the ones that looked worth it on to GDS. Counts are from
``make check-hold-cells`` on the layout named, skew and insertion at SS from
the tree stage's placement estimates unless a row says otherwise.

Before the flow changed
=======================

The main line first took change 1 as written (commit 81a40b0) and ran the
old flow, trial hold-t0a. It stopped at global route with register setup
at -47.7 ps, all of it on ``scan_en_i`` into the APB flops' scan enables.
The worst path, to ``u_apb_regs.pay_wdata_q[3]`` SE at SS:

.. list-table::
   :header-rows: 1

   * - point
     - time (ps)
   * - input delay of ``scan_en_i`` after the tree (500 ps plus the
       registers' mean arrival)
     - 786.3
   * - arrival at the SE pin, through the port buffer, three repair
       buffers, ``scan_en_apb_buf`` and five more
     - 994.1
   * - required: the 1,000 ps crossing bound less 53.6 ps of setup
     - 946.4
   * - slack
     - -47.7

The flow constraints time that path as a crossing to ``pclk`` with the
1,000 ps bound, and after the tree the input delay counts from the
registers' mean arrival (286 ps), so the path kept 160 ps. Release 1.1 had
passed it by 6 ps. No sign-off mode times it (both hold ``scan_en_i``
constant), so the flow constraints now give it the bound after its own
input delay, as ``rst_n`` has (commit f3e6211). Trial hold-t0, the old flow
with that fix, reached GDS: 6,107 hold cells (4,589 macro input, 633 APB
input register, 885 other register), 1,203 macro pins with more than one
and up to six, which is release 1.2's pattern.

Where the chains came from
==========================

.. list-table:: Hold cells at global route
   :header-rows: 1

   * - trial
     - change
     - planned cells at the tree
     - hold cells (macro, APB, other)
     - pins with more than one
   * - hold-t1
     - one planned cell per short pin at the tree, before repair
     - 491
     - 5,778 (4,274, 618, 886)
     - 1,183
   * - hold-t2
     - no hold repair at placement
     - 1,243
     - 4,732 (3,318, 553, 861)
     - 553
   * - hold-t3
     - planned cells after setup repair; hold repair with the macro pins'
       hold set aside
     - 871
     - 3,648 (2,078, 587, 983)
     - 316
   * - hold-t5
     - the macro pins' hold set aside around setup repair as well, at
       placement, tree, global route and ECO
     - 1,745
     - 3,049 (1,757, 543, 749)
     - 0

In hold-t1 the chains were already there at placement: placement repaired
hold on ideal clocks and inserted 2,025 hold buffers (86 in its setup
repair, 1,939 in its hold repair), most of them on macro inputs that the
built tree did not need. Placement now leaves hold to the tree stage.
In hold-t2 a pin with no planned cell still took chains at the tree, five
``BUFx2`` deep on ``u_msg_bank.g_bank[0].g_part[1]`` ``wd_in[0]``, driving
that pin alone. The router's setup repair inserts hold buffers where its
own moves cost hold (1,444 in hold-t3's tree stage, inside the setup
repair's log), so setting the pins aside for the hold repair
alone was not enough. From hold-t5 the flow sets the macro pins' hold
checks aside around both repairs and sizes the planned cells before and
after them (``flow/macro_hold.tcl``). Every macro pin then has at most one
cell, and the other classes fall below release 1.2.

Sign-off's slack on hold-t5's layout (``--only slack,electrical``) passed,
with setup +5.5 ps at the 150 ps bound of ``apb_paddr_i[10]`` and hold
+0.9 ps at ``u_mid_bank.g_bank[1].g_part[0]`` ``wd_in[199]``. The flow had
that pin at 5 ps or more. Timed with sign-off's FF parasitics, the 2,162
macro pins read 1.9 ps worse on the median than with the router's own
extraction, 5.6 ps worse at the first percentile and 7.8 ps at worst. The
ECO rounds now time on parasitics extracted from the layout as sign-off
extracts them (``flow/extract.tcl``), and hold-t5e, hold-t5 with that ECO,
read +4.1 ps of hold at sign-off (``wd_in[221]`` of the same macro).

The macro clock advance
=======================

Hold-t5's tree hung every macro behind its advance: the registers' mean was
265.5 ps, the advance 15 ps, and the macros came 2.7 ps ahead to 37.9 ps
behind it (``u_mid_bank.g_bank[1].g_part[1]`` at 303.4 ps, fed over
47.7 um). The tree's levels lie about 45 ps apart, and one buffer from the
nearest feed gave either the mean or about 35 ps ahead of it, with the
advance in between. Hold-t4 let a feed lie 80 um away instead of 40 um: skew
fell to 58.6 ps, but the late macro stayed late and the planned cells rose
to 1,215 at the tree, so it was not kept. The hang then took chains:

.. list-table:: Macro clock hang, advance 15 ps
   :header-rows: 1

   * - trial
     - hang
     - macros ahead of the mean (ps)
     - skew at the tree (ps)
   * - hold-t6
     - one or two buffers from the feed
     - -47.8 to 17.5
     - (not read)
   * - hold-t7
     - the second buffer at the macro's pin, three timed passes
     - -50.0 to 25.6
     - 75.4
   * - hold-t8
     - a chain may reach 90 um
     - -52.4 to 22.9
     - 75.2
   * - hold-t9
     - each macro kept on its best timed hang
     - 2.7 to 68.9
     - 89.7 (the stage stopped)
   * - hold-t10
     - chains of up to four buffers
     - 11.4 to 28.8
     - 49.3

``u_mid_bank.g_bank[1].g_part[1]`` sits among the accumulate stages' gated
branches, which a macro may not use, and its only ungated feed within 90 um
arrives 244.7 ps late. Only a chain of four from the tree's first level
(124.5 ps, 53 um away) brings it near its advance. Hold-t10 reached GDS with
1,217 planned cells, 28,307 placed cells and 47.6 ps of skew from the
flow's final extraction.

With the hang near its target, the advance was tried at 15, 20, 25, 30 and
40 ps, each from the same placement:

.. list-table:: Advance against planned cells
   :header-rows: 1

   * - trial
     - advance (ps)
     - macros ahead of the mean (ps)
     - planned cells at global route
     - hold cells at global route (macro, APB, other)
     - skew at the tree (ps)
   * - hold-t10
     - 15
     - 11.4 to 28.8
     - 1,046
     - 2,414 (1,046, 543, 825)
     - 49.3
   * - hold-t13
     - 20
     - 11.4 to 28.8
     - 1,014
     - 2,395 (1,014, 541, 840)
     - 45.4
   * - hold-t14
     - 25
     - 17.3 to 36.6
     - 643
     - 2,024 (643, 546, 835)
     - 53.2
   * - hold-t11
     - 30
     - 26.3 to 40.9
     - 201
     - 1,553 (201, 535, 817)
     - 59.9
   * - hold-t12
     - 40
     - 30.1 to 48.5
     - 338
     - 1,753 (338, 546, 869)
     - 65.4

The path tables of the tree stage (``make placed-paths``, func, placement
estimates) show what the advance costs. From 15 ps (hold-t10) to 30 ps
(hold-t11) the register-to-macro classes keep 369 to 378 ps (acc1 to
intermediate write), 415 to 403 ps (input to message macros), 635 to
656 ps (index gather) and 412 to 419 ps (index table) of setup, and the
macro reads gain (intermediate read to acc2, 206 to 223 ps). No class
within 20 ps of setup changed. At 40 ps the cells did not fall further,
because the message macros' pins cluster within a few ps of the
allowance and the hang lands within about 10 ps of its target, and the
skew rose. The advance is therefore 30 ps, the smallest at the floor. The
register tail needed no tightening: the registers span about 20 ps at the
tree, so skew stays under 70 ps with the macros 30 ps ahead.

Hold-t11 to GDS
===============

Hold-t11 (the flow of commit a864871) reached GDS with 1,600 hold cells
(244 macro input, one each, 535 APB input register, 821 other register)
and 27,328 placed cells. The project's timing check read 264.8 ps of
insertion and 58.7 ps of skew at SS over all 4,255 sinks, the nine macro
clock pins at 206.2 to 220.0 ps, the worst feedthrough at 149.1 ps
(``apb_pwdata_i[2]``) and 1.5% SLVT. Sign-off's slack and electrical checks
passed on it. The release run release-10 builds the same flow from a clean
checkout.

Left open: the macros' hang is judged on placement estimates, and the
message macros' pins sit close to the allowance, so a few picoseconds of
advance or of extraction move hundreds of them across it (hold-t11 and
hold-t12). The ``other register`` class sits close to its release 1.2
count of 833: 817 at global route and 821 at GDS in hold-t11, but 835 to
869 at global route in hold-t12 to hold-t14.

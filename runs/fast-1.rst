======================================================
fast-1: path tables and the flow of raa_enc_fast
======================================================

The speed grade ``raa_enc_fast`` is release 1.3's RTL closed at a 0.833 ns
``clk`` period. Before the flow changed for speed, trial fast-t0 ran release
1.3's flow with the 0.833 ns constraints (commit 4712c72, ``make
LEVEL=raa_enc_fast global-route``): synthesis at the new period, then
floorplan, grid, placement, the tree stage and global route, each with
release 1.3's settings. The class tables below come from ``flow/paths.tcl`` on
its tree-stage database, with sign-off's functional constraints
(``func_fast.sdc``) on placement parasitics, setup at SS and hold at FF.
Trials fast-t1 to fast-t3 then each ran the whole flow to GDS in a build
folder of their own, and the last three were timed by sign-off's ``slack``,
``electrical``, ``clocks``, ``power`` and ``ir`` checks.

Path tables
===========

Synthesis at 0.833 ns gave 24,139 cells and 3,181.6 um^2 of standard cells,
3.5% over release 1.3's 3,075.4 um^2 and inside the level's budget of
3,383 um^2. Its own estimate missed the clock by 88 ps, on the scan
enable's paths below. With those paths bounded (fast-t1 on) the estimate
met the clock, and synthesis gave 25,350 cells and
3,287.4 um^2 (a synthesized utilization of 0.538 against the budget's
0.540). The plan had taken release-10's class slacks less 167 ps, which
left the loop and the other register paths over 100 ps short. The tables
showed otherwise.

.. list-table:: Worst setup slack by class at SS, tree stage (ps)
   :header-rows: 1

   * - class
     - endpoints
     - plan (release-10 less 167 ps)
     - fast-t0
     - fast-t3
   * - accumulator loop
     - 1,052
     - -104
     - +13.2
     - +87.8
   * - other (``apb_regs`` / ``in_asm`` / ``seq_ctrl``)
     - 1,424
     - -114
     - +62.4 / +104.4 / +222.9
     - +121.6 / +149.8 / +260.2
   * - intermediate read to ``acc2``
     - 512
     - +70
     - +178.1
     - +265.7
   * - message read to ``acc1``
     - 512
     - +192
     - +266.0
     - +293.8
   * - input to message macros
     - 1,064
     - +254 to +493 (four classes)
     - +300.9
     - +369.7
   * - index table
     - 75
     -
     - +371.2
     - +329.1
   * - ``acc1`` to intermediate write
     - 1,104
     -
     - +406.1
     - +258.9
   * - index gather to message macros
     - 24
     -
     - +479.3
     - +453.9
   * - ``acc2`` to output register
     - 512
     - about +330 (``out_q`` to pins)
     - +627.2
     - +602.4
   * - stream ports
     - 767
     -
     - +175.9
     - +192.6
   * - feedthroughs, before the ECO's pads
     - 81
     - unchanged
     - +18.7
     - +19.0

The loop's worst path, from ``first_q`` (which selects the mask) to an
``acc_q`` bit, by part. The mask is the cells before the first one that
``data_q`` reaches, and the select is the cell into D.

.. list-table:: Loop by part at SS, tree stage (ps)
   :header-rows: 1

   * - part
     - release 1.3 (release-12's tree stage, 1.0 GHz)
     - fast-t0 (0.833 ns)
   * - clock to Q
     - 66.0
     - 73.0
   * - mask
     - 76.0 (2 cells)
     - 25.1 (1 cell)
   * - adder
     - 716.0 (20 cells)
     - 609.8 (16 cells)
   * - select
     - 27.0
     - 33.6
   * - setup
     - 23.6
     - 22.5
   * - skew, capture less launch
     - -41.4
     - -39.1
   * - slack
     - +27.5
     - +13.2

Synthesis at the shorter period took the adder from 716 to 610 ps, and the
whole loop from clock to D from 885 to 741 ps. So no class missed in
sign-off's terms, and the means that the plan listed for the loop (SLVT on
its critical cells, a tight placement per lane) were not needed to close it.

What bound the flow was none of these classes. At the tree stage the flow's
own worst path was -117.1 ps, and at global route -60.0 ps, from
``scan_en_i`` to the ``SE`` pins of the clock gates and scan flops::

  The worst path runs from scan_en_i to u_acc1.g_part\[1\].u_gate_acc.u_icg/SE,
  with slack -58.640. Beside port delays it has 50 % of the period of clk

The flow's constraints leave the scan enable free, so that the shift paths
get hold repair at the functional clock, and at 0.833 ns the tree to its
4,300 pins had under half the period after its 416.5 ps input budget. Both
sign-off modes hold ``scan_en_i`` constant, so no sign-off mode times these
paths. Global route stopped the flow at its -15 ps floor.

Trials
======

fast-t1
  ``flow_fast.sdc`` gives ``scan_en_i`` to ``clk`` the crossing bound after
  its input budget (416.5 + 1,000 ps, clock latency ignored), as the shared
  constraints already do for its path into ``pclk``; ``raa_enc`` keeps its
  constraints. The cells of every path short of 20 ps take SLVT at the tree
  stage and global route (59 cells at the tree stage). Global route came to
  +36.4 ps (register paths +47.1). The final layout missed hold by 137.7 ps
  at one endpoint, the APB reset's synchroniser.

fast-t2
  The SLVT swap keeps to register-to-register paths (the feedthroughs have
  their window), and the index table gets M5 straps of its own at a 1.08 um
  pitch (see IR below). Global route +36.4 ps with the register paths at
  +96.3. The same hold miss, -138.2 ps at SS in the flow (sign-off on
  fast-t1 read -137.6 ps at SS and -84.9 ps at FF).
  Synthesis at 0.833 ns had put an inverter, a buffer and an inverter on
  ``apb_presetn_i``, whose second inverter fed both the synchroniser and the
  feedthrough. The feedthrough builder took the buffer out but kept both
  inverters as fixed cells of the feedthrough, so the synchroniser's input was
  a do-not-touch net that hold repair could not pad::

    net net33 <- rebuffer33 (INVx8_ASAP7_75t_SL) sinks u_apb_regs.u_presetn_sync.stage1_q$_DFF_P_ feedthrough_repeater_21854

fast-t3
  The builder takes such a pair out whole, the buffers between its halves
  included, so the synchroniser hangs on its own branch buffer like the
  other APB registers. Release 1.3's layout did not have that chain:
  ``raa_enc`` rebuilt with the change gives the same DEFs from placement to
  fill as release-12. fast-t3 met everything that was timed.

.. list-table:: Trials to the final layout
   :header-rows: 1

   * - trial
     - global route setup / register paths / hold (ps)
     - final setup / hold, flow (ps)
     - sign-off setup / hold (ps)
     - ``clk`` insertion, skew at SS (ps)
     - SLVT
     - planned cells
   * - fast-t0
     - -60.0 / -60.0 / -44.7
     - (stopped at global route)
     -
     - 228.9 to 292.3, 63.4 (tree stage)
     - 0.9%
     - 824 at global route
   * - fast-t1
     - +36.4 / +47.1 / -155.6
     - +9.2 / -137.7
     - +3.6 / -137.6
     - 194.6 to 262.4, 67.8
     - 1.3%
     - 393
   * - fast-t2
     - +36.4 / +96.3 / -153.8
     - +10.1 / -138.2
     - (not run)
     - 190.8 to 250.9, 60.1
     - 1.2%
     - 393
   * - fast-t3
     - +36.4 / +90.9 / -44.7
     - +9.4 / +3.6
     - +4.8 / +4.7
     - 194.6 to 258.0, 63.5
     - 1.2%
     - 506

Global route left no edge without a free track in any trial. Over the
capacity derated by the 0.25 layer adjustment it counted 0, 0, 1 and 2
edges in fast-t0 to fast-t3 (release-12: 2), and detailed routing ended
with no violation each time.

The hold at global route (-44.7 ps) is the APB feedthroughs' output hold,
which the ECO pads as in release 1.3. Sign-off setup is bound by the
feedthroughs, as in release 1.3, and the register paths keep +58.4 ps after
the ECO gives spare slack over 50 ps back to power (fast-t3, final, sign-off
constraints and the flow's extraction). With almost no register path within
20 ps at the tree stage, the SLVT swap took no cell in fast-t2 and fast-t3,
and the share is the feedthroughs' SLVT cells.

The macro clock advance stayed at 30 ps. The tree stage of fast-t3 left 492
planned cells at the macro pins, against 474 in release-12's tree stage, and
every register-to-macro class kept over 250 ps of setup, so a larger
advance had nothing to remove at a cost the tables show. Skew over all sinks
stayed within the flow's 70 ps.

IR drop
=======

Release 1.3's worst drop was 11.96 mV on VSS (1.71%), at the index table's
supply pins; no other 20 um tile passed 7.3 mV. With the macro estimates
scaled to 1.2 GHz that point would reach about 14.4 mV (2.05%). The index
table is 8.4 um wide, so one or two M5 straps of each net cross it at the
core's 5.4 um pitch. fast-t2 gave it M5 straps of its own at 1.08 um, in a
grid of that macro alone joined to the core's M6, and sign-off's ``power``
and ``ir`` then read, with the workload at 0.833 ns::

  PASS  power        4 of 4 items passed, 128 s
  PASS  ir           2 of 2 items passed, 280 s
  figures: power_mw=77.632 ... ir_drop_pct=1.487 ir_drop_mv=10.41

VSS's worst is still the index table (10.41 mV, 1.49%), and VDD's is a
message macro (10.04 mV, 1.43%). M6 keeps its 10.8 um pitch, so the
intermediate macros' one horizontal signal layer keeps its tracks, and
M8 and M9 are unchanged. The first sign-off ``power`` run of fast-t1 had
failed because the workload ran the clock at 1 ns; the level's configuration
now passes the testbench ``+period_ns=0.833``.

Not checked here
================

A whole sign-off run on fast-t3's layout passed every check but four.
``size``, ``equiv`` and ``gatesim`` could not find the synthesized netlist,
which only ``make synth`` copies to where sign-off reads it; run again with
it, all three passed, and ``rtl`` with them. ``record`` failed because
``runs/signoff.csv`` had no row for the level yet, which the release run
writes. The project's own checks ran on a copy of fast-t3's build (and on
fast-t1's, where the stack check's flat step found the same hold miss). DRC,
LVS and the project checks were not run on fast-t0 to fast-t2, and
fast-t2's sign-off slack was not run. The placement-parasitic tables are
estimates, and every figure that touches a macro rests on typical-only SRAM
views.

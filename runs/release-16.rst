============================================================
release-16: release 1.7, three levels from the rolled-in RTL
============================================================

Release-16 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 6ecf03d with an empty build folder, on four threads, placed beside the
project's own folder so that sign-off's lock check compares the locked files
(3 of 3 items at each level). It built raa_enc, raa_enc_fast and
raa_enc_lanes4 from the RTL to GDS and views, signed each off and ran its
project checks and the final netlist's equivalence, in 52 min 34 s. The RTL
is release 1.6's function rolled in (commit 724cfb2), raa_enc and
raa_enc_fast keep release 1.5's floorplan, pins, straps, spare grid and
settings, and raa_enc_lanes4 is new (run record lanes4-1).

.. code-block:: text

   SIGNOFF PASS raa_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: raa_enc exit 0, project checks exit 0
   SIGNOFF PASS raa_enc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: raa_enc_fast exit 0, project checks exit 0
   SIGNOFF PASS raa_enc_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: raa_enc_lanes4 exit 0, project checks exit 0
   PASS  utilization, synthesized       0.530 (10729.4 um2 over core 118.80 x 170.37 um, 12577 cells and macros; 0.53 +- 0.01)
   PASS  outline aspect                 1.419 (123.12 x 174.69 um, height over width in 1.3 to 1.5)
   PASS  macro pin hold cells           1102 pins, at most 1 (limit 1)
   PASS  hold cells, other register     800 (reference 833)          (raa_enc)
   PASS  clk skew, SS                   71.7 ps, earliest 198.6 ps at u_mid_bank.g_bank[0].g_part[0].u_sram.u_macro/clk (max 80 ps at SS)   (raa_enc)

The record check does not apply in a run with ``--record``, which writes
``runs/signoff.csv`` instead; the run's file is committed. Afterwards, on the
run's build, ``make check-faults`` failed every one of its 31 bad inputs at
each of the three levels with the line that names it. The README gives the targets against the results of all three
levels.

.. figure:: release-16_layout_lanes4.png
   :width: 45%

   raa_enc_lanes4 as routed in release-16 (``raa_enc_lanes4.small.png``):
   the message pair and the index table in the west column, the channel,
   and the intermediate pair in the east column. ``release-16_layout.png``
   is raa_enc's.

Against release 1.6
===================

``make compare-release`` compared each relaid level with release-15's fixed
layout of the same level (release 1.6), from the two runs' reports, path
tables, spare lists and stack logs.

.. list-table:: Sign-off figures, release 1.6 (release-15) against release 1.7 (release-16)
   :header-rows: 1

   * - figure
     - raa_enc 1.6
     - raa_enc 1.7
     - raa_enc_fast 1.6
     - raa_enc_fast 1.7
   * - setup slack, SS (ps)
     - +4.6
     - +3.2
     - +5.6
     - +2.6
   * - hold slack, FF (ps)
     - +4.1
     - +4.5
     - +4.4
     - +3.6
   * - placed cells
     - 28,436
     - 28,700
     - 29,847
     - 29,291
   * - spare cells
     - 792
     - 792
     - 780
     - 780
   * - power at TT (mW)
     - 65.51
     - 65.50
     - 77.91
     - 77.78
   * - static IR, worst rail
     - 1.71%
     - 1.70%
     - 1.49%
     - 1.49%
   * - select need, bottom copy, SS (ps)
     - 1.8
     - 19.3
     - -11.3
     - -9.5
   * - select need, bottom copy, FF (ps)
     - 65.2
     - 76.2
     - 59.2
     - 64.4

The select need of the bottom copy is its own need plus three forwarded
``pclk`` lags, which are unchanged (59.4 ps a copy at FF). The own need is
set by the hold repair of the select's paths against a select 60 ps early
(*Timing constraints*, section Exceptions), which leaves each path some
delay above that bound. At raa_enc the select now reaches ``pready_own``
through 19 hold cells, where release 1.6's worst path reached
``pslverr_own`` through 20; its arrival at FF is 161.5 ps against 176.9 ps,
and its hold slack against the early select 42.2 ps against 53.3 ps, so the
copy's own need moved from -113.3 to -102.2 ps at FF. At raa_enc_fast the
worst select path now ends at ``pslverr_own``, whose next state holds the
rolled-in write-error term, and the own need moved from -119.1 to -113.9 ps.
No ECO hold cell came out on these paths: the recovery takes cells only
between registers.

Classes of the path tables that lost more than 5 ps (worst slack in ps,
release 1.6 to 1.7):

.. list-table::
   :header-rows: 1

   * - level, table
     - class
     - 1.6
     - 1.7
     - cause
   * - raa_enc, func SS setup
     - accumulator loop
     - +52.0
     - +42.3
     - resynthesis of the loop (a mask of one cell and an adder of 21,
       where 1.6 had two and 17) and 5 ps more launch-to-capture skew
   * - raa_enc, func SS setup
     - other
     - +40.2
     - +26.5
     - the event counters in ``apb_regs``, which the rolled-in change
       resynthesized with the rest of the unit
   * - raa_enc, func SS setup
     - ports
     - +312.7
     - +251.0
     - ``rst_n`` into its synchroniser, whose path carries more hold delay
       against its 0 ps minimum input delay after the re-layout
   * - raa_enc, shift SS setup
     - scan, scan enable
     - +901.6, +456.6
     - +892.3, +404.7
     - the scan enable tree that repair builds anew in each layout
   * - raa_enc, FF hold
     - intermediate read to acc2
     - +49.6
     - +44.5
     - re-placement
   * - raa_enc_fast, func SS setup
     - index table, ports
     - +339.0, +167.6
     - +323.8, +161.8
     - re-placement
   * - raa_enc_fast, shift SS setup
     - ports, scan
     - +684.0, +901.9
     - +653.3, +887.8
     - re-placement and the new scan enable tree
   * - raa_enc_fast, FF hold
     - index gather, ports, scan enable
     - +46.0, +17.2, +85.6
     - +32.0, +12.0, +73.2
     - the hold repair of a new layout

Every class keeps its margin, the tightest being the feedthrough bounds
(+3.1 ps at raa_enc, +2.6 ps at raa_enc_fast) as in every release since 1.1.

Earlier runs of this release
============================

Three release runs before this one stopped at raa_enc, each with a finding
that changed the ECO's hold cell recovery. Each was ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone beside the project's folder, like
this one, and each was stopped once raa_enc's result was read.

release-16a (0d94e54) signed raa_enc off, but its project checks failed the
hold cell count of registers outside the APB cone against release 1.2's::

  SIGNOFF PASS raa_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  FAIL  hold cells, other register     878 (reference 833)

The same settings had given 827 in release 1.5. The general hold repair at
the tree stage and at global route works on estimates, and once the wires
were extracted 948 of raa_enc's 1,468 repair cells kept over 30 ps of hold
slack at FF. The first ECO round now takes such cells out again where their
path keeps 15 ps without them.

release-16b (e78aabb) then passed the count (714) but failed sign-off's
slack at one APB feedthrough::

  fail output_setup/func/SS: -0.002093 ns (at least 0), apb_pwdata_i[24] to apb_pwdata_o[24]

The recovery had marked each removed cell's driver as touched, so the ECO
rerouted every net of the driver, its input too. One driver was the branch
buffer of the ``pwdata[24]`` feedthrough, and its input was the feedthrough's
long net, which the new route took from 40.5 to 53.4 ps on its first
segment. Only the driver's output net is now routed again, and no cell comes
out behind a feedthrough, a port or a fixed net, or behind a driver short of
setup.

release-16c (f381501) signed raa_enc off with every project check passing,
but the comparison with release 1.6 showed the bottom copy's select need
risen from 1.8 to 76.6 ps at SS and from 65.2 to 102.7 ps at FF. The flow
pads the select's paths as if the select changed 60 ps before the edge; the
recovery had taken that padding down to its 15 ps margin (``apb_psel`` to
``pslverr_own``: 15.7 ps of hold slack against the early select, after
ten buffers in a row). The project's stack check sets no bound on the need
at the base levels, so only the comparison caught it. The recovery now takes
cells only from paths between registers, whose fan-in holds no input port,
so the block's hold at its pins stays as the flow built it. On the
development build of raa_enc 80 cells then came out and the class read 800.

What went unchecked
===================

- Sign-off's DRC ran on 87 of the 432 windows of raa_enc's and raa_enc_fast's
  dies and on 47 of raa_enc_lanes4's 234, and found no judged marker; the
  other windows were not drawn.
- The macros have typical-only views, so timing at their pins, power and IR
  are estimates.
- The stack check sets no bound on the select need at the base levels; the
  comparison above reports it, and the integration notes give the new
  figures.
- The three-edge APB reset case is not simulated, and the four-lane
  survivor 9 is caught only by the APB reset testbench, which is outside
  sign-off's bench.

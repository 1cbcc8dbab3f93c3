=====================================================================
release-5: release 1.1, make signoff from a clean checkout, PASS
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 2243d06,
with an empty build folder, under the locked limits that time the APB ports
at the block's own pins in func and shift. The flow ran from RTL to GDS and
the hand-off views in about three minutes on four threads, then the whole
sign-off run (16 minutes at -j 4) and the project checks. The recorded
figures are in runs/signoff.csv, and the layout picture of the run is
release-5_layout.png. This is the release run of release 1.1. Its layout is
the same, bit for bit in the window tables, as trial-w7 of run record
window-1.

Sign-off's summary lines::

  PASS  lock         2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
  figures: ... cell_area_um2=4217.1 ... power_mw=65.377 period_ns=1
           setup_slack_ns=0.006263 hold_slack_ns=0.006479 ... max_delays_ns=668.58 ...
  SIGNOFF PASS raa_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the slack items of the APB outputs and the registers in func (shift
gives the same)::

  output_setup/func/SS 0.006263 ns (at least 0), apb_pwdata_i[14] to apb_pwdata_o[14]
  setup/func/SS 0.038384 ns (at least 0), u_apb_regs.evt_group_in_q$_DFF_P_/QN to u_apb_regs.g_count[0].value_q[31]$_DFF_P_/D
  output_hold/func/SS 0.011598 ns (at least 0), apb_paddr_i[9] to apb_paddr_o[9]
  output_hold/func/TT 0.008592 ns (at least 0), apb_paddr_i[9] to apb_paddr_o[9]
  output_hold/func/FF 0.006479 ns (at least 0), apb_prdata_i[26] to apb_prdata_o[26]
  hold/func/FF 0.007945 ns (at least 0), u_in_asm.write_data[505]$_DFFE_PP_/QN to u_in_asm.write_data[511]$_DFFE_PP_/SI

and the project checks::

  PASS  south pins under their twins   99 pairs, worst 0.000 um (0.5 um allowed)
  PASS  clk insertion, SS              263.0 ps (max 350 ps at SS); 4215 sinks, 9 macro pins at 214.2 to 261.1 ps
  PASS  clk skew, SS                   48.9 ps (max 80 ps at SS)
        apb_pclk_i -> apb_pclk_o       93.3 ps (clock latency)
  PASS  feedthroughs, SS               83 ports, worst 144.4 ps at apb_paddr_i[8] (max 150 ps)
  PASS  SLVT share                     1.3% (420 of 31590 logic cells; max 25%)
  PASS  model SS, TT, FF at 20 ps, 10 fF and 80 ps, 40 fF   3372 arcs, 0 outside the limit
  PASS  stack pin abutment             99 of 99 twin pairs meet at the same x, layer and width (M5)
  PASS  flat pin hold, copy 0, SS      +11.0 ps at apb_paddr_o[9]: data early 105.5 ps, forwarded pclk late 86.4 ps
  PASS  flat pin hold, copy 0, FF      +5.7 ps at apb_paddr_o[9]: data early 75.5 ps, forwarded pclk late 61.7 ps
  PASS  flat register setup, copy 3, SS +3629.6 ps at copy3/u_apb_regs.pay_wdata_q[28]$_DFFE_PP_/D from apb_paddr_i[8]
  stack check, flat: 0 failures
  project checks: all passed

CI (``.ci/run`` with an empty HOME, in a fresh clone of the same commit)
passed all nine steps in about eight minutes.

Release-4, the same command on commit 356de2d (the pads of trial-w5), also
gave SIGNOFF PASS with every project check, at +2.5 ps to the 150 ps bound
and +4.1 ps of output hold at FF. Release-5 replaces it, with the strong
buffer pads of trial-w7.

Stack of four copies, flat
==========================

``make check-stack`` times four copies of the final netlist flat, each with
its SPEF and 5% OCV, one corner to a session, with the bus changing 0 ps
after the top copy's ``pclk`` edge for hold and arriving 5 ns after it for
setup. Release-3 was timed by the same check with the new constraints, from
its own final netlist and SPEF.

.. list-table:: flat stack, worst slack per copy (ps), copy 0 at the top
   :header-rows: 1

   * - figure
     - release-3, SS
     - release-5, SS
     - release-3, FF
     - release-5, FF
   * - APB hold at the copy's south pins
     - -68.3, -113.6, -158.9, -202.2
     - +11.0, +30.9, +50.7, +70.4
     - -40.8, -68.3, -96.0, -123.4
     - +5.7, +19.7, +33.7, +47.5
   * - APB hold at the copy's registers
     - -101.7, -142.0, -181.3, -220.7
     - +172.8, +200.0, +225.0, +250.0
     - -64.7, -88.6, -112.2, -136.9
     - +80.2, +100.3, +117.6, +134.1
   * - setup at the copy's APB input registers
     - +4,286.2, +4,297.1, +4,307.3, +4,317.5
     - +3,819.2, +3,756.1, +3,692.8, +3,629.6
     - +4,623.8, +4,625.9, +4,627.7, +4,629.4
     - +4,391.6, +4,351.0, +4,310.2, +4,269.5
   * - forwarded ``pclk`` through the copy
     - 135.1, 115.7, 115.7, 116.3
     - 86.4, 81.0, 81.0, 83.9
     - 86.0, 79.2, 79.2, 79.7
     - 61.7, 59.5, 59.5, 60.8
   * - select held after the top copy's edge, bottom copy
     - 430.4
     - 36.0
     - 291.7
     - 87.7

Copy 0's figures include the BUFx4 that drives the stack's top ports. The
pin hold grows down the stack because each copy's data is slower than its
forwarded clock by the window. Setup at the registers shrinks by about 63 ps
a copy at SS for the same reason (review finding A5) and keeps 3.6 ns. The
views agree with flat timing within 0.2 ps on the forward arc and every
class of feedthrough, 2% of the narrowest class window (5.9 ps at FF). The
check's bad inputs, an abstract with a moved pin, models without an arc,
and a netlist whose ``apb_pclk_o`` driver is a weak delay cell (-21.9 ps of
pin hold at copy 0 on trial-w5), all fail it (``make check-stack-faults``).

Release-3 against release-5
===========================

.. list-table::
   :header-rows: 1

   * - figure
     - release-3
     - release-5
   * - APB port budgets
     - from the registers' mean arrival
     - from ``apb_pclk_i`` and ``apb_pclk_o``, func and shift
   * - forwarded ``pclk``, late, SS / FF (``flow/window.tcl``)
     - 136.9 / 87.7 ps
     - 91.2 / 64.8 ps
   * - feedthrough window, SS: late delay between
     - 160.1 and 150 ps (none)
     - 109.6 and 150 ps
   * - APB data bits, early at SS / early at FF / late at SS
     - 79.1 to 106.9 / 56.4 to 73.1 / up to 126.2 ps
     - 109.8 to 119.3 / 78.2 to 83.3 / up to 140.2 ps
   * - sign-off output hold, SS / TT / FF
     - -71.5 / -55.1 / -44.4 ps (new constraints)
     - +11.6 / +8.6 / +6.5 ps
   * - sign-off setup at SS: 150 ps bound, registers
     - +21.5 ps, +36.1 ps
     - +6.3 ps, +38.4 ps
   * - sign-off hold at FF, registers
     - +8.8 ps
     - +7.9 ps
   * - clk insertion and skew at SS, all sinks (check-timing)
     - 263.6 ps, 48.3 ps
     - 263.0 ps, 48.9 ps
   * - SLVT share
     - 1.0% (302)
     - 1.3% (420)
   * - placed cells, hold buffers, cell area
     - 31,208, 5,991, 4,142 um^2
     - 31,590, 6,302, 4,217 um^2
   * - static IR drop, VSS and VDD
     - 1.70%, 1.20%
     - 1.70%, 1.20%
   * - power at TT (estimate)
     - 65.4 mW
     - 65.4 mW
   * - DRC judged markers, LVS
     - 0, clean
     - 0, clean
   * - Liberty arcs within 10 ps or 3% of flat timing
     - 3,372 of 3,372
     - 3,372 of 3,372

The 382 added cells are the 116 pad buffers, the forwarded clock's two
buffers and tree branch, and 311 more hold buffers, which hold the APB input
registers against the pin-timed inputs. The 150 ps bound is now the tighter
side of every fast bit's window, so the setup slack at SS is the bound's.

The sign-off figure max_delays_ns
=================================

Sign-off's exceptions check reports ``max_delays_ns`` as the sum, in ns, of
the distinct values that the ``set_max_delay`` commands of both modes carry
at SS. A value counts once however many exceptions carry it, and values are
compared as the timer writes them. The crossing bounds (1,000 ps both ways,
one value) and the bound from ``rst_n`` into the ``pclk`` synchroniser
(1,500 ps in func, 6,000 ps in shift) give 8.5 ns in every run. The rest
comes from the 162 feedthrough bounds (81 bits, rise and fall), each measured
by ``bound_feedthroughs`` as the arrival at the input's first load plus
150 ps plus the 5,000 ps output delay, about 10.3 ns. So the figure is
8.5 ns plus about 10.3 ns for every bound whose value differs from all the
others: it counts distinct arrivals and says nothing about how loose the
bounds are.

.. list-table::
   :header-rows: 1

   * - at SS, both modes
     - release-2
     - closure-1
     - release-3
     - release-5
   * - distinct values among the 162 feedthrough bounds
     - 93
     - 155
     - 156
     - 65
   * - ``max_delays_ns``
     - 966.27
     - 1,604.19
     - 1,614.99
     - 668.58

In release-2 48 of the 81 inputs had the same BUFx3 port buffer on a stub of
0.22 to 0.25 fF, so many reached their buffer at the same femtosecond. The
rebuild of the feedthroughs in closure-1 put a BUFx12f 2 um inside the core
edge on a few microns of M7, with stubs of 0.47 to 2.72 fF, which spread the
arrivals, so 156 of the 162 bounds differ in release-3. The bounds
themselves moved by at most 20 ps. These were measured in eight sign-off runs
of the exceptions check on the release-2 and release-3 layouts, each of
which gave the figure predicted from the written constraints to the last
digit: the release-3 layout alone (1,614.994029), every bound fixed at
10,150 ps (18.650001), no feedthrough bounds (8.5), the bounds of
``apb_paddr_i`` and ``apb_pwdata_i`` alone (883.846223), arrivals rounded to
1 ps (70.297001), one crossing bound at 999 ps (1,615.993029), and the
release-2 layout as it was (966.272368) and with rounded arrivals (101.295).
In release-5 the 162 bounds take 65 distinct values, which with the
8.5 ns gives the reported 668.58 ns; the count was read from the
constraints as the run wrote them, not from an extra run, and why it fell
from release-3's 156 was not traced. The bounds no longer carry the pclk
latency at a reference register, since the APB inputs now count from the
pin. Why the figure is read at SS, and whether
the merging of equal values comes from single-precision storage, was not
established. The figure moves by about 10 ps whenever two port stubs happen
to coincide or separate, so a re-layout can fail sign-off's ``record`` check
with no change to the constraints, as closure-1 did.

Worst paths by class
====================

``make paths`` on the release-5 layout, with sign-off's own parasitics of
the run and the sign-off constraints (func; shift gives the same classes
with its own period).

.. list-table:: release-5, worst slack by class (ps) and endpoints within 20 ps of zero
   :header-rows: 1

   * - class
     - setup, SS
     - within 20 ps
     - hold, FF
     - within 20 ps
   * - APB feedthroughs (ports, feedthrough)
     - 6.3
     - 81
     - 6.5
     - 81
   * - accumulator loop
     - 46.1
     - 0
     - 29.5
     - 0
   * - other (APB counters and control)
     - 38.3
     - 0
     - 14.6
     - 37
   * - intermediate read to acc2
     - 176.0
     - 0
     - 55.1
     - 0
   * - ports (stream and APB registers)
     - 300.9
     - 0
     - 16.1
     - 29
   * - scan
     - 251.4
     - 0
     - 8.0
     - 2,423
   * - acc2 to output register
     - 799.4
     - 0
     - 12.8
     - 253

Every one of the 81 APB feedthroughs lies within 20 ps of both its bound
and its hold check, as the window leaves it. The register paths keep their
margin: the accumulator loop has +46.1 ps and the worst register path
+38.3 ps, against +36.1 ps in release-3.

What was not run
================

The DRC deck sampled 87 of 432 windows, as sign-off does, and no other seed
was run. Release 1.0 was rebuilt from commit 16c0acd to GDS and views in a
clean checkout (31,208 cells, as release-3); its sign-off was not rerun, and
its copy of the limits differs from the new locked file.

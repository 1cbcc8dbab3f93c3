======================================================================
window-1: the APB feedthrough window under pin timing of the APB ports
======================================================================

Release 1.0 timed the APB ports from the mean clock arrival at the
registers. Down a stack of four that does not compose, so the limits now
time them from the block's own pins: inputs from ``apb_pclk_i`` and outputs
from ``apb_pclk_o``, 0 to 5 ns, in func and shift. Every ``apb_X_i`` to
``apb_X_o`` feedthrough then has an output hold check against the
forwarded clock as well as its 150 ps bound, and the registers behind the
APB inputs have a hold check against the pin. This record gives the
window on the release-3 layout, its cause, the layout changes and the
trial runs that led to the flow of release 1.1.

Release-3 under the new constraints
===================================

Sign-off's slack check was run on the release-3 layout with the new
constraints (``signoff run --only slack,sdc,constrained``). The constraints
themselves pass ``sdc`` and ``constrained``; slack fails in both modes:

.. code-block:: text

   fail output_hold/func/SS: -0.071493 ns (at least 0), apb_paddr_i[2] to apb_paddr_o[2]; 81 of 611 endpoints miss
   fail output_hold/func/FF: -0.044415 ns (at least 0), apb_paddr_i[2] to apb_paddr_o[2]; 81 of 611 endpoints miss
   fail hold/func/SS: -0.1028 ns (at least 0), apb_presetn_i to u_apb_regs.u_presetn_sync.stage1_q$_DFF_P_/D; 53 of 10759 endpoints miss
   fail hold/func/FF: -0.065136 ns (at least 0), apb_presetn_i to u_apb_regs.u_presetn_sync.stage1_q$_DFF_P_/D; 58 of 10759 endpoints miss

Every APB output misses hold. The forwarded clock ran from the port's net,
which also fed the pclk tree's root 55 um away, through a BUFx12 at the
north edge and one unrepeated 230 um wire to a BUFx12 at ``apb_pclk_o``. It
was 136.9 ps late at SS (``flow/window.tcl`` on the release-3 layout and
SPEF), so a bit needed at least 144.9 ps of early delay, which is 160.1 ps
late, over the 150 ps bound: there was no window. The fastest bits, the
plain data bits, were 79 ps early. The registers missed because the
inputs now count from the pin, where the data arrives about 30 ps after
the edge and the register's clock about 140 ps after it.

Fixes
=====

1. The forward path takes the data bits' pattern (``build_clock_forward``
   in ``flow/feedthroughs.tcl``): a BUFx12f (SLVT) at ``apb_pclk_i``, one at
   mid-height clear of the index table and one at ``apb_pclk_o``, with both
   wires on M7 at twice the width and spacing. The pclk tree hangs behind
   the pin buffer on a branch buffer placed beside it, so the port drives
   one pin, like every data bit, and the forward path carries only a short
   stub. It is 91.2 ps late at SS and 64.8 ps at FF.
2. The window of every bit is timed one corner to a session
   (``flow/window.tcl``): with both corners loaded the generated clock
   ``pclk_out`` would take the slow corner's latency at the fast one too.
   The flow times it after the tree, on the filled layout, after the first
   ECO round and on the final layout.
3. The ECO gives each fast bit a chain of one or two strong SLVT buffers
   between its long wire and its output buffer. Of eleven chains in the
   settings, it takes the one with the largest least margin of hold at SS,
   hold at FF and the 150 ps bound, after biases of 4 ps on hold and 8 ps on
   setup, since sign-off's extraction reads these paths about 5 ps slower
   than ours. A second ECO round, timed after the first one's reroute,
   changes only bits that are then outside the biased window.
4. Every net of a feedthrough is kept from the two-corner repairs, and the
   read-data merge cells take SLVT when the feedthroughs are built. Hold
   repair had put two buffers between the merge's gates (trial-w3), which
   made 32 read-data bits 20 ps slower.
5. The APB registers get their hold from ordinary hold repair behind the
   branch buffer that the feedthroughs already had, never on a feedthrough.

Trials
======

Each trial ran the flow from an unchanged synthesis to the final layout
(four minutes) and timed the window with ``flow/window.tcl`` on our own
extraction. Two more attempts stopped early: a first ECO that removed
pads crashed on a held cell, and the first run of the wider forward path
of trial-f1, with pads still placed at the tree stage, failed the
global-route gate at 203 ps on a read-data bit. Figures are the worst over
the 81 bits.

.. list-table:: window trials (ps, own extraction, final layout)
   :header-rows: 1

   * - run
     - change
     - clock late SS / FF
     - hold SS
     - hold FF
     - bound SS
     - pads
   * - release-3
     - (constraints of release 1.1)
     - 136.9 / 87.7
     - -65.8
     - -39.3
     - +23.8
     - 0
   * - trial-w1
     - new forward path; LVT pads at the tree stage from placement estimates
     - 91.2 / 64.8
     - +17.7
     - +3.8
     - -17.6
     - 108
   * - trial-f1
     - forward path of BUFx16f on M7 at three times width and spacing
     - 97.6 / 70.3 (filled layout)
     - 
     - 
     - 
     - 
   * - trial-w2
     - pads at the ECO only, chains from the cells' own delays
     - 91.2 / 64.8
     - +11.7
     - +1.4
     - -2.6
     - 95
   * - trial-w3
     - chain effects read on trial-w2
     - 91.2 / 64.8
     - +6.8
     - +0.8
     - +0.1
     - 88
   * - trial-w4
     - read-data merge held, SLVT
     - 91.2 / 64.8
     - +5.0
     - +0.1
     - +8.5
     - 110
   * - trial-w5
     - chain effects as medians of trial-w2 and trial-w4; second ECO round
     - 91.2 / 64.8
     - +2.9
     - +2.6
     - +7.8
     - 105
   * - trial-w6
     - chains of strong SLVT buffers, effects read by swapping the pads of
       trial-w5
     - 91.2 / 64.8
     - +5.8
     - +2.6
     - +10.2
     - 116
   * - trial-w7
     - chain effects as medians of trial-w6; biases 4 ps (hold) and 8 ps
       (setup)
     - 91.2 / 64.8
     - +10.7
     - +5.4
     - +9.8
     - 116

Trial-w1 padded from placement estimates, which read the feedthroughs'
M7 wires as the mean of M2 to M5. Trial-f1 was slower than the plain
pattern: the wider wire and bigger cells added more capacitance than the
lower resistance saved. In trial-w2 each chain moved the path by less
than its cells' delay (the long wire then drives a smaller pin), and the
late path more than the early one, since the cells' rise and fall differ;
the settings hold each chain's measured effect since. A chain of delay
cells gains at FF only 44% of what it costs at SS, against 71% for the
wire-dominated clock, which is what makes the window narrow for the plain
bits (bare: -16 ps of hold at FF and +58 ps to the bound). Swapping the pads
of trial-w5's routed bits to other cells showed that strong SLVT buffers
(BUFx10 to BUFx16f, BUFx12 and BUFx4) gain 51 to 59%; trial-w6 and trial-w7
use them. In trial-w4 the reroute of a padded bit's long wire moved it by up
to 8 ps, which the second ECO round covers.

Window by class, before and after
=================================

.. list-table:: early and late delays through one copy (ps), ``flow/window.tcl``, own extraction
   :header-rows: 1

   * - class (bits)
     - release-3 SS early, late
     - release-3 FF early, late
     - release-5 SS early, late
     - release-5 FF early, late
   * - forwarded clock, late
     - 136.9
     - 87.7
     - 91.2
     - 64.8
   * - address (12)
     - 79.1 to 92.1, 105.8
     - 56.4 to 66.3, 77.4
     - 109.8 to 118.8, 140.2
     - 78.2 to 82.5, 95.5
   * - write data (32)
     - 79.8 to 100.6, 114.5
     - 56.6 to 73.1, 85.3
     - 113.5 to 117.2, 138.4
     - 79.7 to 83.3, 99.9
   * - read data with merge (32)
     - 97.6 to 106.9, 126.2
     - 66.9 to 72.2, 85.1
     - 114.5 to 119.3, 139.4
     - 79.0 to 81.9, 95.8
   * - ready and error with merge (2)
     - 104.0 to 106.9, 120.4
     - 70.6 to 71.5, 82.5
     - 114.6 to 117.7, 138.1
     - 79.8 to 80.6, 95.3
   * - reset, write, enable (3)
     - 80.3 to 98.4, 111.7
     - 57.0 to 71.5, 82.8
     - 112.2 to 117.2, 139.3
     - 80.1 to 81.1, 94.6

Late delays are the worst of the class, pin to pin. Release-5's tables are
those of trial-w7, which it equals.

A bit is inside the window when its early delay is at least the clock's
late delay plus 8 ps at SS and at FF (99.2 and 72.8 ps) and its late delay
at most 150 ps at SS.

Sign-off's slack check passed every item on trial-w5 and on trial-w7
(``--only slack,clocks,electrical``). Its worst APB output figures:

.. list-table:: sign-off, APB outputs (ps)
   :header-rows: 1

   * - item
     - trial-w5
     - trial-w7
   * - output setup (150 ps bound), SS
     - +2.5 (``apb_pwdata_o[13]``)
     - +6.3 (``apb_pwdata_o[14]``)
   * - output hold, SS
     - +5.0
     - +11.6
   * - output hold, TT
     - +5.2
     - +8.6
   * - output hold, FF
     - +4.1
     - +6.5
   * - register setup, SS
     - +38.2
     - +38.4
   * - hold, FF
     - +7.9
     - +7.9

Our window reads the bound about 4 to 5 ps looser than sign-off does, and
hold at FF 1 to 1.5 ps tighter. The flat stack check passed on both, with
+3.2 and +2.9 ps of pin hold at the first copy at SS and FF in trial-w5, and
+11.0 and +5.7 ps in trial-w7.

What is thin or unchecked
=========================

The plain bits sit in a window of about 20 ps, and sign-off's margin to
the 150 ps bound is 6.3 ps in trial-w7. The chain effects are medians over
one trial, or readings from swapped cells, and a bit can differ from them by
up to 3 ps after its reroute, so the biases are not a bound. The release
runs' figures are in their own records.

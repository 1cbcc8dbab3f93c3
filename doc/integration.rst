=========================
raa_enc integration notes
=========================

The chip places 16 copies of raa_enc in four north-south stacks of four, with
the row stager on the west of each stack and the column hasher on the east.
Copies in a stack abut directly, with no routing between them at the top level.
The ports and registers are given in *raa_enc interface*, and the floorplan and
pin plan in *raa_enc specification*, section Floorplan. The figures below come
from the release run release-3 (commit 16c0acd) unless another run is named.

Hand-off
========

``make views`` builds every view from the final routed database into
``build/flow/views/``. ``make signoff`` builds them too, on its way to the
sign-off run.

.. list-table:: Hand-off views
   :header-rows: 1

   * - file
     - corner or mode
     - contents
     - checked against
   * - ``raa_enc.gds``
     - all
     - the routed block with the kit's cells merged in. The memories are
       empty cells, because the kit has no layout for them, so the chip's
       merge must bring in their layout or treat them as black boxes as the
       block's DRC does
     - sign-off DRC and LVS (memories as black boxes)
   * - ``raa_enc.lef``
     - all
     - abstract: size, pins, and obstructions over every layer that the block
       uses
     - check-stack: every south pin at its north twin's x, layer and width
   * - ``raa_enc_ss.lib``, ``raa_enc_tt.lib``, ``raa_enc_ff.lib``
     - SS, TT, FF, func
     - timing models, each written in a session of its own from the routed
       parasitics and the functional constraints, without the block's
       derates and case analysis
     - check-models: every boundary arc against flat timing of the routed
       block, within 10 ps or 3%, at two table points a corner
   * - ``raa_enc.v``
     - all
     - gate-level netlist of the routed block, scan chains included
     - sign-off equivalence and gate-level simulation; check-scan-shift
   * - ``raa_enc.pins``
     - all
     - pin order: every pin with side, direction, layer and position, west
       and east from the south, north and south from the west
     - check-floorplan on the final layout (pin sides, lane bands, twins)
   * - ``raa_enc.sdc``
     - func
     - the functional constraints as the flow applies them, written out flat.
       It stands alone and sources no other file
     - sign-off timing reads the same constraints from ``constraints/``
   * - ``raa_enc.views.sdc``
     - func
     - the same without driving cells, derates and case analysis, from which
       the Liberty models were written
     - check-models
   * - ``raa_enc.shift.sdc``
     - shift
     - the scan shift constraints, written out flat
     - sign-off timing in shift mode reads them from ``constraints/``
   * - ``raa_enc.spef``
     - typical extraction
     - parasitics of the routed block from the flow's extraction
     - check-models reads it for the flat timing

The chip's timing must apply its own derates, because the models carry none of
the block's. In release-3 all 3,372 boundary arcs of the models agree with
flat timing at SS, TT and FF.

Clocks
======

``clk`` runs at 1.0 GHz and enters each copy on the west edge, next to
``rst_n`` and ``apb_psel``. The block's insertion delay is in its Liberty
views, and the chip's clock tree must balance it against the stager's and
hasher's registers. At SS it is 227.5 ps on average at the port
registers, with 15.7 ps of skew over them, and at most 263.6 ps
over all 4,215 sinks, the nine macro clock pins included, against a limit of
350 ps. The four copies of a stack are separate sinks of the chip's tree.

``pclk`` runs at 100 MHz, asynchronous to ``clk``, and enters the top copy of
a stack on ``apb_pclk_i``. Each copy forwards it on ``apb_pclk_o``, straight
below, through two strong buffers on M7 that stay off the block's own ``pclk``
tree, so a copy's ``pclk`` lags the one above by the forwarding delay (about
115 ps at SS inside a stack). The bottom copy's ``apb_pclk_i`` follows the top
copy's by 338.5 ps, and its ``apb_pclk_o`` by 449.0 ps. The APB
outputs of each copy are timed against its forwarded clock, as the copy below
samples them. Note that ``apb_psel`` of copy k is sampled on copy k's own
``pclk``, so the chip's select decoder must be timed against the forwarded
clock of that copy, up to 338.5 ps after the top copy's at SS.

The APB inputs of a copy need hold at its pins against its own ``pclk`` pin,
because the block's ``pclk`` tree has about 130 ps of insertion. Down a stack
the need grows, because each copy's forwarded clock is slower than its data
feedthroughs. With the bus changing 0 ps after the
``pclk`` edge at the top copy, the hold slack at the APB pins is -93.9 ps at
the top copy and -188.2 ps at the bottom one at SS (-60.6 and -116.4 ps at
FF). The chip must therefore keep the bus stable for about 190 ps after the
``pclk`` edge at the top of each stack, with hold buffers at the stack's input
if its master does not. The selects need the same against each copy's own
forwarded clock.

In scan shift both clocks run at 100 MHz.

Resets
======

Both reset inputs are asynchronous and are synchronised inside the block.
Each must be held low for at least four ``pclk`` periods (40 ns) with both
clocks running, and both must be asserted once after power-up. *raa_enc
interface*, section Resets, gives the outcome of each access in flight.

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - minimum length
     - clears
     - keeps
   * - core
     - ``rst_n``, west edge of each copy
     - four ``pclk`` periods, both clocks running
     - ``out_valid`` and ``out_start``, the groups in flight, the counters
       and ``STATUS.PROTO_ERR``. ``APB_STATUS.CORE_RESET`` reads 1 until
       two or three ``pclk`` edges after the pin rises
     - ``CTRL``, the index table, ``out_data``
   * - APB
     - ``apb_presetn_i``, down the stack from the top copy
     - four ``pclk`` periods, both clocks running
     - ``CTRL`` (so ``EN`` = 0) and the APB state, and ``apb_psel`` is
       ignored until two or three ``pclk`` edges after the pin rises
     - the streams, which keep running, and the index table

The four copies of a stack share one APB reset, which the APB master must
share too. Each copy has its own ``rst_n``, and the chip may reset copies
one by one.

Stacks and feedthroughs
=======================

Every APB port except ``apb_psel``, and ``scan_en``, enters on the north edge
and leaves on the south edge at the same x, so the south pins of one copy land
on the north pins of the copy below. The chip drives the APB bus and
``scan_en_i`` into the northernmost copy. It ties that copy's ``apb_prdata_i``,
``apb_pready_i`` and ``apb_pslverr_i`` to 0, and it takes the merged read data,
ready and error from the southernmost copy's ``_o`` pins back to the APB
master.

Each copy ORs its own answer into these three signals, and its answer is 0
unless its own ``apb_psel`` has selected it. The select rule follows from
that: the chip's decoder raises ``apb_psel`` of at most one copy of a stack in
any transfer, and keeps it high from the setup phase to the end of the access
phase, as APB requires. A transfer that selects no copy of the stack gets no
``pready`` from it, so the decoder must not start one.

Each copy adds at most 150 ps from an ``_i`` pin to its ``_o`` pin at SS
(138.5 ps worst, at ``apb_pclk_i``, in check-timing on the final
layout). Down a stack of four the bus and ``pclk`` reach the last copy up to
450 ps after the first, and the read path passes all four.

Stack timing
============

``make check-stack`` checks a stack of four from the hand-off views alone.
The abstract must place every south pin at the x of its north twin, on the
same layer and with the same width, with both shapes on the macro's edges.
The stack is then timed at SS and at FF, each corner in its own session with
only its own Liberty view, on a netlist of four copies with copy 0 at the top
and every ``_o`` pin driving the ``_i`` pin of the copy below. The stack's ports
are driven by BUFx4_ASAP7_75t_L and loaded with 10 fF as in the block's
constraints, and setup and hold use the block's uncertainty of 30 ps and 8 ps.
The models carry no derates and none are added.

The feedthroughs are timed pin to pin from the top copy's ``_i`` pins to the
bottom copy's ``_o`` pins, ``apb_pclk`` and the merged read data, ready and
error included. At SS the worst bit must stay within 600 ps, four times the
block's own limit. Each copy's own read data is launched at its ``apb_pclk_i``,
which below the top copy is the forwarded clock, and passes the copies below
it. The bottom copy's ``apb_prdata_o``, ``apb_pready_o`` and ``apb_pslverr_o``
are timed against a clock generated at its ``apb_pclk_o``, as the next device
samples them, with half the ``pclk`` period as maximum output delay and 0 as
minimum. The scan links from ``scan_out[c]`` of one copy to ``scan_in[c]`` of
the next are timed at 100 MHz on ``clk``. We assume that the chip's clock tree
brings ``clk`` to the four copies' pins at the same time, and each copy's own
insertion comes from its model. Setup is judged at SS and hold at FF.

.. list-table:: Stack of four copies, release-3 views (check-stack)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - worst feedthrough through four copies
     - 485.9 ps (``apb_pclk``), four single copies 491.8 ps
     - 333.1 ps (``scan_en``), four single copies 339.4 ps
   * - ``pclk`` from the top ``apb_pclk_i`` to each copy below
     - 115.7, 227.1, 338.5 ps; 449.0 ps to the bottom ``apb_pclk_o``
     - 83.0 ps a copy, 331.6 ps through four
   * - own read data of copy 0 at the bottom pins, after the top copy's
       ``pclk`` edge
     - 637.3 ps (``apb_pready_o``)
     - 413.5 ps
   * - own read data, worst setup and hold slack (copy 0)
     - +4,773.7 ps, +80.2 ps
     - +4,857.4 ps, +38.9 ps
   * - scan links, worst setup and hold slack over all 48
     - +9,649.9 ps, +170.5 ps
     - +9,799.3 ps, +84.7 ps
   * - APB bus inputs, hold slack with the bus held 0 ps after the top
       copy's ``pclk`` (copy 0 to copy 3; listed, not judged)
     - -93.9, -125.5, -156.4, -188.2 ps
     - -60.6, -78.7, -96.6, -116.4 ps
   * - ``apb_psel`` of each copy, the same (listed, not judged)
     - -74.1, -186.1, -297.5, -408.8 ps
     - -49.7, -126.3, -202.7, -279.1 ps

Inside the stack a copy drives only the next copy's input pin instead of
10 fF, so most bits are close to four single copies.
``make check-stack-faults`` shows the check failing on a copy of the abstract
with ``apb_pwrite_o`` moved by one M5 track, and on copies of the SS model
without the arcs of ``apb_pwdata[7]``, of a copy's own ``apb_pready_o`` or of
``scan_out[0]``. The hold of the APB inputs and selects is listed by the check
but not judged, since the chip sets it (see Clocks).

Scan chains
===========

In each copy the 4,296 flops form 16 chains of 268 or 269 flops, each a stripe
of the block from ``scan_in[c]`` on the north edge to ``scan_out[c]`` below
it. The 91 ``pclk`` flops sit together in the middle of chain 6, between two
lockup latches, and every other chain holds ``clk`` flops only. Every chain
starts and ends on ``clk`` flops, so no lockup latch is needed between
copies, and a stack forms 16 chains of at most 1,076 flops. The chains are
stitched from each flop's inverted output, so a bit is inverted once per flop
on its way through, as the netlist shows.

Shift runs with ``scan_en_i`` high and both ``clk`` and ``pclk`` at 100 MHz.
The macros are disabled during shift, but capture cycles can write the index
table (see Programming).

Streams and pins
================

The input stream comes from the stager on the west edge, ``in_data`` bit 0 at
the south. The output stream goes to the hasher on the east edge, lane 0 at
the south, over the same span as the input. The stager has 450 ps from the
``clk`` edge at the block's pin to deliver a beat to that pin. The block
presents each output word 400 ps before the next edge, which the hasher has for
its wire and setup. The pin order file gives every pin's position.

Power
=====

The block's supply pins are its straps on M8 and M9, 1.6 um wide at a 21.6 um
pitch, VDD and VSS alternating. On M9 each rail has eight vertical straps over
the whole height (VDD at x = 17.56, 39.16, 60.76, 82.36, 103.96, 125.56,
147.16 and 168.76 um, VSS at x = 6.76, 28.36, 49.96, 71.56, 93.16, 114.76,
136.36 and 157.96 um, each the left edge of a 1.6 um strap from y = 2.151 to
235.449 um), and M8 carries horizontal straps of both rails at the same
pitch. The abstract and the pin order give the shapes. The chip connects to every
M9 strap of both rails from its own grid above, with vias along the straps'
length, so that no strap is fed from one end.

The block's IR-drop analysis feeds each rail at all of its M9 strap shapes
with an ideal supply, that is, it assumes 0 mV of drop at the block's M9 pins.
It uses 1.70% of the 2% budget on VSS (11.9 mV) and
1.20% on VDD (8.4 mV), the worst point at the index-table macro (VSS). Since
the levels' drops add, the chip's grid may drop at most 0.30% (about
2.1 mV) from its bumps to the block's M9 straps to stay within 2%
overall.

One copy draws 65.4 mW at TT (0.7 V, 25 C) on the testbench's sustained
workload, one eight-row group every 256 cycles at 1.0 GHz with ``pclk`` at
100 MHz, of which 58.5 mW is in the memories. The figure is an
estimate, because the memories have typical-only views and the analysis adds
the specification's fixed memory powers on top of their Liberty power; 16
copies draw about 1.05 W.

Programming
===========

A typical bring-up runs as follows:

#. Apply both resets with both clocks running, at least 40 ns.
#. Wait until ``APB_STATUS.CORE_RESET`` reads 0.
#. Write ``INDEX[0]`` to ``INDEX[255]`` as given in *raa_enc specification*,
   section Second permutation and the index table, checking ``PSLVERR`` on
   every access.
#. Read back all 256 entries and compare.
#. Set ``CTRL.EN`` and wait until ``STATUS.EN_SYNC`` reads 1.
#. Let the stager send groups.

Groups whose start comes before ``EN_SYNC`` reads 1 are dropped and counted in
``DROPPED_BEATS``, so the stager may run freely during bring-up.

To reprogram the table, clear ``CTRL.EN`` and poll ``STATUS`` until one read
shows ``EN_SYNC`` = 0 and ``IDLE`` = 1. Groups that started with ``EN`` high
finish first, and beats that arrive meanwhile are dropped and counted. Then
write and read back the table and set ``EN`` again. An index access made while
the core is busy ends with ``PSLVERR`` and has no effect.

Scan capture cycles can write random entries into the index table, and
synchronous resets cannot act during capture. After a scan test, apply both
resets, rewrite all 256 entries, read them back, and only then set ``EN``.

Software can watch ``STATUS.PROTO_ERR`` and the counters to find stream faults.
``PROTO_ERRORS`` counts protocol violations by the stager, and ``NONCANON``
counts input elements at or above p, which the block reduces.

Sign-off
========

The block is signed off by the release run release-3, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit 16c0acd. Sign-off
gave SIGNOFF PASS, and every project check passed, the Liberty match at all
three corners and the stack check included. Setup slack is +21.5 ps at SS
and hold slack +8.8 ps at FF. DRC has no judged markers and LVS is clean,
both with the memories as black boxes. The hand-off views are those that run
built.

=========================
raa_enc integration notes
=========================

The chip places 16 copies of raa_enc in four north-south stacks of four, with
the row stager on the west of each stack and the column hasher on the east.
Copies in a stack abut directly, with no routing between them at the top level.
The ports and registers are given in *raa_enc interface*, and the floorplan and
pin plan in *raa_enc specification*, section Floorplan.

Stacks and feedthroughs
=======================

Every APB port except ``apb_psel``, and ``scan_en``, enters on the north edge
and leaves on the south edge at the same x, so the south pins of one copy land
on the north pins of the copy below. The chip drives the APB bus and
``scan_en_i`` into the northernmost copy. It ties that copy's ``apb_prdata_i``,
``apb_pready_i`` and ``apb_pslverr_i`` to 0, and it takes the merged read data,
ready and error from the southernmost copy's ``_o`` pins back to the APB
master. Each copy ORs its own answer into these three signals, and its answer
is 0 unless its own ``apb_psel`` (on the west edge) has selected it. The select
decoder must therefore select at most one copy of a stack at a time.

Each copy adds at most 150 ps from an ``_i`` pin to its ``_o`` pin at SS,
``apb_pclk_o`` included (146.2 ps worst, at ``apb_prdata_i[15]``, in
check-timing on the layout of release-2). Down a stack of four the bus and
``pclk`` reach the last copy up to 450 ps after the first, and the read path
passes all four. The chip times the whole stack from the Liberty views,
because the block's own 5 ns APB budgets hold only at its pins.

The scan chains run the same way. ``scan_out[c]`` of one copy sits under
``scan_in[c]`` of the next, so a stack forms 16 chains of four copies each.
Every chain starts and ends on ``clk`` flops, so no lockup latch is needed
between copies.

Scan chains
===========

In each copy the 4,296 flops form 16 chains of 268 or 269 flops, each a stripe
of the block from ``scan_in[c]`` on the north edge to ``scan_out[c]`` below
it. The 91 ``pclk`` flops sit together in the middle of chain 6, between two
lockup latches, and every other chain holds ``clk`` flops only. A chain of a
stack of four is therefore at most 1,076 flops long, and chain 6 changes clock
eight times, each time at a latch inside a copy. The chains are stitched from
each flop's inverted output, so a bit is inverted once per flop on its way
through, as the netlist shows.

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
its wire and setup. The pin order file of the hand-off gives every pin's
position.

Clocks, resets and power
========================

``clk`` runs at 1.0 GHz and enters each copy on the west edge. The block's
insertion delay is in its Liberty views, and the chip's clock tree must
balance it against the stager's and hasher's registers. At SS in release-2 it
is 224 ps on average at the registers, with 13.1 ps of skew over the port
registers, and at most 257.5 ps over all 4,215 sinks, the nine macro clock
pins included, against a limit of 350 ps.

``pclk`` runs at 100 MHz, asynchronous to ``clk``, and enters the top of each
stack. In scan shift both clocks run at 100 MHz.

``rst_n`` enters each copy on the west edge and ``apb_presetn_i`` runs down the
stack, so the four copies of a stack share one APB reset. The APB master must
be reset together with it. Both resets are asynchronous inputs, synchronised
inside the block, and each must stay low for the minimum length given in
*raa_enc interface*, section Resets, with both clocks running.

The block's supply pins are its M8 and M9 straps. Its static IR drop budget of
2% per rail is measured from those pins, and in release-2 the block uses 1.70%
on VSS and 1.25% on VDD of it. The drops of the chip's levels add, so the
chip-level grid must keep its own drop to these pins within what the chip's
total budget leaves after the block's 1.7%. The block draws 65.4 mW at TT,
58.5 mW of it in the memories. Both figures are estimates, because the
memories have typical-only views.

Programming
===========

A typical bring-up runs as follows:

#. Apply both resets with both clocks running.
#. Wait until ``APB_STATUS.CORE_RESET`` reads 0.
#. Write ``INDEX[0]`` to ``INDEX[255]`` as given in *raa_enc specification*,
   section Second permutation and the index table.
#. Read back all 256 entries and compare.
#. Set ``CTRL.EN`` and wait until ``STATUS.EN_SYNC`` reads 1.
#. Let the stager send groups.

Groups whose start comes before ``EN_SYNC`` reads 1 are dropped and counted in
``DROPPED_BEATS``, so the stager may run freely during bring-up.

To reprogram the table, clear ``CTRL.EN`` and poll ``STATUS`` until one read
shows ``EN_SYNC`` = 0 and ``IDLE`` = 1. Groups that started with ``EN`` high
finish first, and beats that arrive meanwhile are dropped and counted. Then
write and read back the table and set ``EN`` again. An index access made while
the core is busy ends with ``PSLVERR`` and has no effect, so software should
check the error on every index access.

Scan capture cycles can write random entries into the index table. After a
scan test, apply both resets and rewrite the table before the first group.

Software can watch ``STATUS.PROTO_ERR`` and the counters to find stream faults.
``PROTO_ERRORS`` counts protocol violations by the stager, and ``NONCANON``
counts input elements at or above p, which the block reduces.

Hand-off
========

``make views gds`` builds the hand-off from the final routed database.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block with the kit's cells merged in. The memories are
       empty cells, because the kit has no layout for them. The chip's GDS
       merge must bring in their layout, or treat them as black boxes as
       the block's DRC does.
   * - LEF
     - abstract with the pins and obstructions over every layer that the
       block uses
   * - Liberty
     - timing models at SS, TT and FF, written one corner per session from
       the routed parasitics and the functional constraints, without the
       block's derates and case analysis
   * - netlist
     - gate-level netlist of the routed block, scan chains included
   * - pin order
     - every pin with its side, direction, layer and position, the west and
       east edges listed from the south and the north and south edges from
       the west
   * - SDC
     - the functional constraints as the flow reads them, and the copy
       without driving cells from which the Liberty models were written
   * - SPEF
     - parasitics of the routed block from the flow's extraction

The boundary arcs of the Liberty models must agree with flat timing of the
routed block within 10 ps or 3% at each corner. The project check
check-models compares them at two table points (20 ps and 10 fF, 80 ps and
40 fF), and in release-2 all 3,372 arcs agree at SS, TT and FF. The chip's
timing must apply its own derates, because the models carry none of the
block's.

The block is signed off by the release run release-2, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit 6172a19. Sign-off gave
SIGNOFF PASS, and every project check passed, the Liberty match at all three
corners included. Setup slack is +4.2 ps at SS and hold slack +9.2 ps at FF.
DRC has no judged markers and LVS is clean, both with the memories as black
boxes. The hand-off views are those that run built.

=========================
raa_enc integration notes
=========================

The chip places 16 copies of raa_enc in four north-south stacks of four, with
the row stager on the west of each stack and the column hasher on the east.
Copies in a stack abut directly, with no routing between them at the top level.
The ports and registers are given in *raa_enc interface*, and the floorplan and
pin plan in *raa_enc specification*, section Floorplan. The figures below are
raa_enc's from the release run release-14 (release 1.5) unless another run is
named. Sections Release 1.7 to Release 1.9 give what each of those releases
changes, section Choosing a level the speed grade raa_enc_fast, and section
Four-lane derivative the level raa_enc_lanes4 for a smaller chip.

Hand-off
========

``make views`` builds every view from the final routed database into
``build/flow/views/``. ``make signoff`` builds them too, on its way to the
sign-off run.

Release 1.3 is a drop-in for release 1.2. Its die, pins, pin order and pin
shapes and its supply straps are release 1.2's, and the project's pin table
check holds the new abstract and pin order to a table generated from
release 1.2's (*Project checks*, section Pin table). The layout inside is new:
the cells and their placement, the clock tree and the scan chains differ, and
the hand-off views must replace release 1.2's as a set. The chains are
stitched again, so the chip's scan patterns must be generated again from the
new netlist. The select's timing down a stack is within release 1.2's
(section Clocks). ``CONFIG.REVISION`` stays 1, because the function is release
1.2's, so software can't tell the two releases apart and needn't. Release 1.2
had been made as an ECO on release 1.1's routed database and kept its
abstract, so a chip built on release 1.1 takes release 1.3 the same way.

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
     - sign-off equivalence and gate-level simulation; check-scan-shift;
       check-stack times four copies of it flat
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
   * - ``raa_enc.spares``
     - all
     - the spare cells: instance, cell, location of the cell's origin (um),
       orientation, for a spare flop its clock and clock net, and whether a
       metal-only fix uses it (``used``) or not (``free``)
     - check-spares on the final layout
   * - ``raa_enc.spef``
     - typical extraction
     - parasitics of the routed block from the flow's extraction
     - check-models and check-stack read it for their flat timing

The chip's timing must apply its own derates, because the models carry none of
the block's. In release-14 all 3,372 boundary arcs of the models agree with
flat timing at SS, TT and FF. On the arcs that set the APB window, the
forwarded clock and each class of feedthrough, the SS and FF models differ
from flat timing by at most 0.2 ps at SS and 0.1 ps at FF, 3% of the
narrowest class window (3.9 ps at FF), so a chip timed from the views sees
the window as it is.

Release 1.5 is a drop-in for release 1.4 at each level in the same way. Its
die, pins, pin order and shapes and the M8 and M9 straps are release 1.4's,
and only the layout below M8 changes: it gains spare cells for metal-only
fixes (section Spare cells), and the chains are stitched again, so the chip's
scan patterns must be generated again from release 1.5's netlist. Release
1.5's shift mode also times the scan enable (section Scan chains).

Spare cells
===========

Each copy carries groups of spare cells in its base layers, one group in
every tile of about 20 um that holds logic and one inside each control unit's
region. A group is two ``NAND2x1``, two ``NOR2x1``, two ``INVx2``, an
``AOI22xp5``, an ``XOR2xp5``, a ``BUFx4`` and an ``SDFHx1`` flop, with a
``TIELOx1`` and a ``TIEHIx1`` of its own for their inputs. raa_enc has 66
groups (792 cells) and raa_enc_fast 65 (780 cells), and every logic cell lies
within 17.4 um (raa_enc) or 18.2 um (raa_enc_fast) of a group's centre. Each spare flop is clocked from the nearest leaf of
the ungated ``clk`` tree, or of the ``pclk`` tree in the APB registers'
region, and is on no scan chain. ``raa_enc.spares`` lists every spare with
its cell, location and clock, and *raa_enc specification*, section Spare
cells, gives the rules.

A metal-only fix starts from the routed database of the release. The fix
takes its inputs off the group's tie net, wires them and the spare's output
into the logic, and routes only the touched nets again, in a scratch session
in which every other net is held as special wiring, so that no other wire
moves. The cells stay where they are. A spare flop keeps its clock, so a fix
needs no change to the clock tree. The fixed block then goes through sign-off
again against the released database's base layers. Release 1.6 was such a
fix; its scripts rebuild from its own commit, b7659de, and release 1.7 has
its change in the RTL (section Release 1.7).

At the chip a metal-only fix changes the block's GDS in metal and via
layers only, so the base masks of all 16 copies stay. The LEF, pin order, pin
shapes and supply straps are unchanged. The netlist, SPEF and Liberty views
change and must replace the old ones as a set, and the chip's timing and
equivalence must be run again with them. ``CONFIG.REVISION`` is constant
logic, so changing it with a fix is a metal edit of its own. A fix that
changes logic in a scan flop's cone, or puts a spare flop into use, changes
the scan patterns, which must then be generated again. A spare flop put into
use stays off the chains unless the fix stitches it in.

Release 1.7
===========

Release 1.7 makes the function of release 1.6 the function of every level.
A write to ``APB_STATUS`` or ``CONFIG`` has no effect and ends with
``PSLVERR``, and ``CONFIG.REVISION`` reads 2 (*raa_enc interface*, Register
map). Release 1.6 made that change in metal alone on release 1.5's layouts;
release 1.7 has it in the RTL, and raa_enc and raa_enc_fast are laid out
again from it with release 1.5's floorplan, pins, pin order and shapes, die,
M8 and M9 straps and spare grid. At the chip:

* **Views.** The LEF's pins, pin order, outline and supply straps are release
  1.6's, which the project's pin table check holds. Everything below M8 is
  new, and the GDS, netlist, SPEF, Liberty views, SDC and spare list replace
  release 1.6's as a set. Every spare is free again.
* **Software.** Nothing changes from release 1.6: ``REVISION`` stays 2.
* **Scan.** The chains are stitched again from the new netlists, so the
  chip's scan patterns must be made again at every level.
* **Timing.** The forwarded ``pclk`` lags by the same 59.4 ps a copy at FF.
  The select's need at the bottom copy changes as the table below gives
  (flat timing of four copies, from the top copy's ``pclk`` edge). Each
  copy's own need is set by the flow's padding of the select paths against a
  select 60 ps early, and the re-layout's hold repair left less delay above
  that bound than release 1.6's layouts had: at raa_enc the select reaches
  the ready register through 19 hold cells where release 1.6's path to the
  error response had 20, 15 ps faster at FF. A chip decoder built to release
  1.6's figures must hold the select 17.5 ps longer at SS and 11.0 ps longer
  at FF for raa_enc, and 1.8 and 5.2 ps longer for raa_enc_fast (run record
  release-16).

.. list-table:: Select held after the top copy's pclk edge, bottom copy of four (ps)
   :header-rows: 1

   * - level
     - release 1.6, SS
     - release 1.6, FF
     - release 1.7, SS
     - release 1.7, FF
   * - raa_enc
     - 1.8
     - 65.2
     - 19.3
     - 76.2
   * - raa_enc_fast
     - -11.3
     - 59.2
     - -9.5
     - 64.4
   * - raa_enc_lanes4
     - n/a
     - n/a
     - -0.6
     - 51.2

Release 1.8
===========

Release 1.8 clock-gates the input assembler's wide registers at every level
and measures the power at full load and at idle. The function, registers and
timing at the ports are release 1.7's, and each level is laid out again with
release 1.7's outline, pins, pin order and shapes, M8 and M9 straps and
spare tile grid. At the chip:

* **Views.** The LEF's pins, outline and supply straps are release 1.7's,
  which the project's pin table check holds. Everything below M8 is new, and
  the GDS, netlist, SPEF, Liberty views, SDC and spare list replace release
  1.7's as a set.
* **Software.** Nothing changes: ``CONFIG.REVISION`` stays 2.
* **Scan.** The chains are stitched again, now keeping each clock gate's
  flops together, so the chip's scan patterns must be made again at every
  level. Every flop still shifts, since ``scan_en_i`` opens every gate.
* **Timing.** The forwarded ``pclk`` lags by about 60 ps a copy at FF at
  raa_enc (241.6 ps at the bottom copy's output) and 51 ps at
  raa_enc_lanes4, as in release 1.7. The bottom copy's select
  need fell well under the figures that the decoder is built to, so a
  decoder built to release 1.7 serves release 1.8 as it is. From this
  release the stack check fails any layout whose need rises above release
  1.7's figures.
* **Power.** The logic's power at each activity is in the table below. The
  chip's power plan should take the macros' sign-off figure as an upper
  bound (*raa_enc specification*, section Clock gating).

.. list-table:: Select held after the top copy's pclk edge, bottom copy of four (ps)
   :header-rows: 1

   * - level
     - release 1.7, SS
     - release 1.7, FF
     - release 1.8, SS
     - release 1.8, FF
   * - raa_enc
     - 19.3
     - 76.2
     - -62.6
     - 21.9
   * - raa_enc_fast
     - -9.5
     - 64.4
     - -99.7
     - 6.8
   * - raa_enc_lanes4
     - -0.6
     - 51.2
     - -73.3
     - 9.1

.. list-table:: Power of one copy at TT (mW, run record release-17)
   :header-rows: 1

   * - level
     - logic, full load
     - logic, busy idle
     - logic, quiet idle
     - sign-off total at full load
   * - raa_enc
     - 17.67 (release 1.7: 18.66)
     - 2.17 (5.21)
     - 1.82 (3.86)
     - 76.85
   * - raa_enc_fast
     - 21.63 (22.60)
     - 2.56 (5.97)
     - 2.16 (4.51)
     - 92.39
   * - raa_enc_lanes4
     - 9.48 (9.96)
     - 1.57 (3.01)
     - 1.39 (2.40)
     - 41.34

Full load is the workload's eight groups back to back, busy idle the index
table's programming over APB with random data on the idle stream, and quiet
idle the block enabled with every input held. The sign-off total adds the
macros' Liberty power and the specification's fixed estimates for IR (33 mW
at raa_enc, 39.6 mW at raa_enc_fast, 17 mW at raa_enc_lanes4). The static
drop at full-load power is at most 1.76% at raa_enc, 1.74% at raa_enc_fast
and 1.83% at raa_enc_lanes4, so the chip's grid must leave room for these
on top of its own drop.

Release 1.9
===========

Release 1.9 mends the output at a core reset and the shift mode's timing at
every level. The ports, registers and function at the ports are release
1.8's, and each level is laid out again with release 1.8's outline, pins,
pin order and shapes, M8 and M9 straps and spare tile grid. At the chip:

* **Output at a core reset.** At the edge at which a core reset takes hold,
  ``out_data`` keeps the last word presented with ``out_valid`` high, as
  *raa_enc interface*, section Resets, states. Up to release 1.8 it loaded
  one more word of the cut group at that edge, with ``out_valid`` already
  low, so a hasher that takes ``out_data`` only with ``out_valid`` high saw
  no difference.
* **Shift clocks.** In shift the chip must give each copy ``clk`` and
  ``apb_pclk_i`` from one test clock, ``pclk`` within 2.5 ns of ``clk`` at
  the pins (section Clocks), and capture one clock domain at a time (section
  Scan chains). The lockup latches of chain 6 (chain 7 at raa_enc_lanes4)
  always needed this, and the block's shift mode now times it.
* **Views.** As for release 1.8, the LEF's pins, outline and straps are
  unchanged, everything below M8 is new, and the views replace release 1.8's
  as a set. The shift mode's SDC times ``clk`` and ``pclk`` as related
  clocks with the 2.5 ns offset.
* **Software.** Nothing changes: ``CONFIG.REVISION`` stays 2.
* **Scan.** The netlists are new, so the chip's scan patterns must be made
  again at every level.
* **Timing and power.** The bottom copy's select need stays under the
  figures that the decoder is built to, and the logic power moves by under
  3% from release 1.8's (tables below).

.. list-table:: Select held after the top copy's pclk edge, bottom copy of four (ps)
   :header-rows: 1

   * - level
     - decoder built to, SS
     - decoder built to, FF
     - release 1.9, SS
     - release 1.9, FF
   * - raa_enc
     - 19.3
     - 76.2
     - -66.9
     - 19.2
   * - raa_enc_fast
     - -9.5
     - 64.4
     - -95.6
     - 8.5
   * - raa_enc_lanes4
     - -0.6
     - 51.2
     - -76.9
     - 10.4

.. list-table:: Power of one copy at TT (mW, run record release-18)
   :header-rows: 1

   * - level
     - logic, full load
     - logic, busy idle
     - logic, quiet idle
     - sign-off total at full load
   * - raa_enc
     - 17.69
     - 2.11
     - 1.78
     - 76.87
   * - raa_enc_fast
     - 21.68
     - 2.58
     - 2.20
     - 92.44
   * - raa_enc_lanes4
     - 9.52
     - 1.55
     - 1.37
     - 41.38

The static drop at full-load power is at most 1.76% at raa_enc, 1.54% at
raa_enc_fast and 1.83% at raa_enc_lanes4.

Choosing a level
================

The block comes in two levels of the same RTL and function. raa_enc has
``clk`` at 1.0 GHz, and raa_enc_fast, first made in release 1.4, has
``clk`` at 1.2 GHz (0.833 ns), which *raa_enc specification*, section Speed
grade raa_enc_fast, describes. Both are drop-ins with the same LEF pins,
outline, pin order and M8 and M9 supply straps, so the chip's floorplan,
stacks and grid take either one. The stager keeps its 450 ps and the hasher
its 400 ps at both levels. The figures in the other sections of these notes
are raa_enc's, and the release 1.5 run gives the fast level's (run record
release-14).

``make views LEVEL=raa_enc_fast`` builds the fast level's views into
``build/flow_fast/views/``, while raa_enc's are in ``build/flow/views/``. The
files keep the names of the table above. The LEF macro and the GDS top cell
are named raa_enc at both levels, so a chip takes one level or the other.
The fast level's timing models are written at 0.833 ns, and its scan chains
are its own, so the chip's scan patterns must be generated from its netlist.
``CONFIG.REVISION`` is the same at both levels.

The scan enable must settle before the block captures. The fast level's flow
times ``scan_en_i`` to ``clk`` with its 416.5 ps input budget plus a bound of
1 ns, so the chip must not change ``scan_en_i`` closer than that to a
``clk`` edge at which the block captures. Shift at 100 MHz gives 10 ns.

Four-lane derivative
====================

raa_enc_lanes4 is the block at four lanes for a chip that needs half the
throughput: four rows per group on a 64-bit input stream, 256 bits out per
cycle, one group every 256 cycles at the same fixed latency of 522 cycles,
with five macros in its own outline. Its module and the LEF macro and GDS top
cell are named ``raa_enc_lanes4``. The chip arrays it as it arrays raa_enc, in
north-south stacks of abutted copies between the stager and the hasher, and
every rule of these notes on clocks, resets, stacks, feedthroughs, scan and
programming holds for it as written. ``make views LEVEL=raa_enc_lanes4``
builds its views into ``build/flow_lanes4/views/``, named as in the table of
section Hand-off with ``raa_enc_lanes4`` in place of ``raa_enc``.

.. list-table:: What differs from raa_enc
   :header-rows: 1

   * - item
     - raa_enc
     - raa_enc_lanes4
   * - die
     - 171.936 x 237.6 um
     - 123.12 x 174.69 um (21,508 um^2)
   * - streams
     - ``in_data[127:0]``, ``out_data[511:0]``
     - ``in_data[63:0]``, ``out_data[255:0]``
   * - west pins
     - 133
     - 69: ``clk``, ``rst_n``, ``apb_psel``, ``in_valid``, ``in_start`` and
       ``in_data``, bit 0 at the south, each lane's 16 bits over one of four
       spans, the control pins in a 6 um gap at the centre line
   * - east pins
     - 514
     - 258: ``out_valid``, ``out_start`` and ``out_data``, lane 0 at the
       south over the input lanes' spans
   * - north and south pins
     - 99 pairs over 18% to 82% of the width
     - the same 99 pairs, the APB and scan-enable pins over 36% to 64% of
       the width (x 44.9 to 78.2 um), ``apb_pclk_i`` and ``apb_pclk_o`` near
       the middle at x 66.78 um, the scan pins near each sixteenth
   * - ``CONFIG``
     - ``0x0100_4028``
     - ``0x0100_4024``
   * - macros
     - nine
     - five: two ``fakeram7_64x256``, two ``fakeram7_256x256``, one
       ``fakeram7_256x32``
   * - registers on the 16 scan chains
     - 4,328, chains of 270 or 271
     - 2,424, chains of 151 or 152, the 92 ``pclk`` flops in chain 7
   * - M9 supply straps (left edge, 1.6 um wide, y 2.151 to 172.539 um)
     - eight a rail
     - VDD at x = 17.56, 39.16, 60.76, 82.36 and 103.96 um, VSS at 6.76,
       28.36, 49.96, 71.56, 93.16 and 114.76 um; M8 as at raa_enc
   * - forwarded ``pclk``, a copy's lag inside a stack
     - 81.0 ps at SS, 59.5 ps at FF
     - about 70 ps at SS, 50 ps at FF (the bottom copy's ``apb_pclk_o``
       286.6 ps after the top copy's ``apb_pclk_i`` at SS)
   * - ``clk`` insertion and skew at SS
     - 279.7 and 65.4 ps (release-18)
     - 227.7 and 64.7 ps (release-18)

The APB feedthroughs run 175 um from pin to pin instead of 238 um, with the
same buffer pattern and the same window: each bit is slower than the
forwarded ``pclk`` by at least 8 ps and at most 150 ps from pin to pin at SS,
so a stack of raa_enc_lanes4 copies composes as one of raa_enc copies does.
The chip must not mix the two levels in one stack, since their pins do not
meet. The power pins are the M9 straps above, and the chip feeds every one
of them from its grid. The block draws 41.4 mW at TT at full load, of which
17 mW are the specification's estimates for the five macros, and its static
drop is 1.83% of the 2% budget on VSS (1.67% on VDD) with ideal supplies
at its M9 straps (release-18), so the chip's grid may drop at most 0.17%
(about 1.2 mV) to them. The
scan patterns are the level's own.

Clocks
======

``clk`` runs at 1.0 GHz and enters each copy on the west edge, next to
``rst_n`` and ``apb_psel``. The block's insertion delay is in its Liberty
views, and the chip's clock tree must balance it against the stager's and
hasher's registers. In release 1.9 (run release-18) it is 248.5 ps at SS on
average over the registers, with 18.8 ps of skew over the port registers, and
at most 279.7 ps over all 4,307 sinks, the nine macro clock pins and the
spare flops included, against a limit of 350 ps. The four copies of a stack
are separate sinks of the chip's tree.

``pclk`` runs at 100 MHz, asynchronous to ``clk``, and enters the top copy of
a stack on ``apb_pclk_i``. Each copy forwards it on ``apb_pclk_o``, straight
below, through a buffer at each pin and one at mid-height on wide M7 wires,
the same pattern as the APB data feedthroughs. The block's own ``pclk`` tree
hangs behind the pin buffer on a branch of its own. Inside a stack a copy's
``pclk`` lags the one above by 81.0 ps at SS (59.5 ps at FF), and the bottom
copy's ``apb_pclk_o`` follows the top copy's ``apb_pclk_i`` by 334.3 ps at SS
(flat timing of four copies).

The APB ports are timed at the block's own pins. Inputs may change from 0 ps
after the ``pclk`` edge at the copy's ``apb_pclk_i`` and must be valid 5 ns
after it; outputs change from 0 ps after the edge at ``apb_pclk_o`` and are
valid 5 ns before the next one. Each data feedthrough is slower than the
forwarded clock by at least the 8 ps hold margin, at SS and at FF, and at
most 150 ps pin to pin at SS, so what a copy gives at its ``_o`` pins is what
the copy below needs at its ``_i`` pins, and the chip adds nothing inside a
stack. At the top of each stack the chip must give the bus exactly what one
copy needs at its pins:

==================================== ======================================
at the top copy's pins               the chip must give
==================================== ======================================
``apb_pclk_i``                       100 MHz, the stack's reference edge
``apb_paddr_i`` to ``apb_pslverr_i`` no change before the edge at
                                     ``apb_pclk_i``, valid 5 ns after it
``apb_prdata_i``, ``apb_pready_i``,  as above (tie low where no other
``apb_pslverr_i``                    slave shares the bus)
==================================== ======================================

Each copy's ``apb_psel`` enters on the west edge from the chip's decoder and
is sampled on that copy's own ``pclk``. Measured from the ``pclk`` edge at the
top copy's ``apb_pclk_i``, raa_enc's release 1.5 needs it not to change
before 1.9 ps at SS and 65.2 ps at FF for the bottom copy (the other copies
need less), and valid by 8,875 ps for the top copy at SS. Release 1.3 needed
13.8 ps, 76.7 ps and 8,872 ps, and release 1.1 36.0 ps, 87.7 ps and
8,990 ps, so a decoder built for release 1.3 serves release 1.5 as it is,
and one built for release 1.1 or 1.2 holds the select long enough and must
make it valid 118 ps sooner. The flow pads the select's
paths for this (*Timing constraints*, section Exceptions). The check-stack run
of each release lists these figures for every copy.

In scan shift ``clk`` and ``apb_pclk_i`` run at 100 MHz from one test clock,
and at each copy's pins ``pclk`` must rise within 2.5 ns of ``clk``, early or
late, so that the lockup latches of the chain with the ``pclk`` flops (chain
6, or chain 7 at raa_enc_lanes4) pass the right bits between the two clocks
(*raa_enc specification*, section Scan).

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
(144.4 ps worst, at ``apb_paddr_i[8]``, in check-timing on the final layout)
and at least the forwarded clock's delay plus 8 ps, at SS and FF. Down a stack
of four the forwarded clock reaches the bottom copy's ``apb_pclk_o`` 334.2 ps
after the top copy's ``apb_pclk_i`` at SS, the slowest bit 544.8 ps after it
(flat timing), and the read path passes all four.

Stack timing
============

``make check-stack`` checks a stack of four in three steps. The abstract must
place every south pin at the x of its north twin, on the same layer and with
the same width, with both shapes on the macro's edges. The hand-off views
are then timed as a stack, and four copies of the final netlist are timed
flat. Each timing step runs at SS and at FF, each corner in a session of its
own, on a netlist of four copies with copy 0 at the top and every ``_o`` pin
driving the ``_i`` pin of the copy below. The stack's ports are driven by
BUFx4_ASAP7_75t_L and loaded with 10 fF as in the block's constraints, and
setup and hold use the block's uncertainty of 30 ps and 8 ps.

The views step reads only the LEF and one corner's Liberty, which carry no
derates, and none are added. It times the feedthroughs from the top copy's
``_i`` pins to the bottom copy's ``_o`` pins, each copy's own read data, which
is launched at its ``apb_pclk_i`` and passes the copies below it, and the
scan links from ``scan_out[c]`` of one copy to ``scan_in[c]`` of the next at
100 MHz on ``clk``. We assume that the chip's clock tree brings ``clk`` to the
four copies' pins at the same time. Setup is judged at SS and hold at FF.

The flat step reads the final netlist four times with the final SPEF under
each copy and the block's 5% derates, and joins the nets that cross the
copies' edges from their port nets. With the APB bus changing 0 ps after the
``pclk`` edge at the top copy's pins and arriving 5 ns after it, it judges
hold at every copy's south pins against the forwarded clock there, hold and
setup at every copy's APB registers, and lists the feedthroughs and each
select's window. It also compares the views with flat timing of one copy.

.. list-table:: Stack of four copies, raa_enc, release-14 (check-stack)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - APB hold at the south pins of copies 0 to 3, flat
     - +9.3, +27.5, +45.6, +63.6 ps
     - +3.8, +15.9, +27.9, +39.9 ps
   * - APB hold at the registers of copies 0 to 3, flat
     - +85.5, +114.6, +142.9, +171.3 ps
     - +30.4, +52.5, +73.0, +90.9 ps
   * - setup at the APB input registers of copies 0 to 3, flat
     - +3,830.3 to +3,641.0 ps
     - +4,394.0 to +4,272.8 ps
   * - forwarded ``pclk`` through copies 0 to 3, flat
     - 86.5, 81.0, 81.0, 83.9 ps
     - 61.7, 59.5, 59.5, 60.8 ps
   * - worst feedthrough through four copies, flat
     - 551.0 ps (``apb_paddr``), 4 x 150 ps allowed
     - 393.7 ps (``apb_pwdata``)
   * - worst feedthrough through four copies, views
     - 525.2 ps, four single copies 542.3 ps
     - 375.5 ps
   * - views against flat timing, forwarded clock and every class of
       feedthrough
     - within 0.2 ps
     - within 0.1 ps
   * - own read data, worst setup slack (copy 0) and hold slack
     - +4,378.1 ps
     - +130.6 ps (copy 3)
   * - scan links, worst setup and hold slack over all 48
     - +9,675.9 ps
     - +83.5 ps

Inside the stack a copy drives only the next copy's input pin instead of
10 fF, so most bits are a little faster than four single copies, and copy
0's figures include the BUFx4 that drives the stack's top ports. The pin
hold grows down the stack because every bit is slower than the forwarded
clock, and setup at the registers shrinks by about 60 ps a copy at SS for
the same reason. ``make check-stack-faults`` shows the check failing on a
copy of the abstract with ``apb_pwrite_o`` moved by one M5 track, on copies of
the SS model without the arcs of ``apb_pwdata[7]``, of a copy's own
``apb_pready_o`` or of ``scan_out[0]``, and on a copy of the netlist whose
``apb_pclk_o`` driver is a weak delay cell, so that the forwarded clock is
slower than a data bit.

Scan chains
===========

In each copy the 4,328 flops form 16 chains of 270 or 271 flops, each a stripe
of the block from ``scan_in[c]`` on the north edge to ``scan_out[c]`` below
it. The 92 ``pclk`` flops sit together in the middle of chain 6, between two
lockup latches, and every other chain holds ``clk`` flops only. Every chain
starts and ends on ``clk`` flops, so no lockup latch is needed between
copies, and a stack forms 16 chains of at most 1,084 flops. Release 1.3
stitched the chains again, so its patterns differ from release 1.2's, and
release 1.5 stitched them again around its spare cells, whose flops are on
no chain. The chains are
stitched from each flop's inverted output, so a bit is inverted once per flop
on its way through, as the netlist shows.

Shift runs with ``scan_en_i`` high and both clocks as section Clocks
requires. The macros are disabled during shift, but capture cycles can write
the index table (see Programming). The chip's patterns must capture one
clock domain at a time, or treat the synchronisers' first stages and the
handshake registers as unknown, since the crossings between ``clk`` and
``pclk`` are not timed for a capture that pulses both clocks.

From release 1.5 the block's shift mode times ``scan_en_i`` itself, with 5 ns
of input delay against ``clk`` at the pin, the feedthrough to ``scan_en_o``
held to 150 ps pin to pin, and the path into the ``pclk`` flops held to the
5 ns input delay plus 1 ns. The chip's scan enable must therefore reach each
copy's ``scan_en_i`` within 5 ns of the ``clk`` edge in shift and stay steady
through the shift, as it must for the capture cycles.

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
At full-load power it uses 1.76% of the 2% budget on VSS (12.3 mV) and
1.39% on VDD (9.7 mV) in release 1.9, the worst point at the index-table
macro (VSS). Since the levels' drops add, the chip's grid may drop at most
0.24% (about 1.7 mV) from its bumps to the block's M9 straps to stay within
2% overall.

One copy draws 76.9 mW at TT (0.7 V, 25 C) at full load, one eight-row group
every 256 cycles at 1.0 GHz with ``pclk`` at 100 MHz, of which 59.2 mW is in
the memories and 17.7 mW in the logic (release-18). The figure is an
estimate, because the memories have typical-only views and the analysis adds
the specification's fixed memory powers on top of their Liberty power; 16
copies draw about 1.23 W at full load. Section Release 1.9 gives the logic's
power at idle.

Programming
===========

A typical bring-up runs as follows:

#. Apply both resets with both clocks running, at least 40 ns, with
   ``apb_presetn_i`` falling no later than ``rst_n`` (*raa_enc interface*,
   section Resets).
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
counts input elements at or above p, which the block reduces. From release
1.2 (``CONFIG.REVISION`` = 1), ``ERR_INFO`` tells which rule the stager broke
first and at which beat. Bring-up reads it after ``PROTO_ERR`` is seen set,
then clears both by writing 1 to ``STATUS`` bit 1. On release 1.0 or 1.1
``REVISION`` reads 0 and ``0x028`` answers ``PSLVERR``. From release 1.6
(``REVISION`` = 2) a write to ``APB_STATUS`` or ``CONFIG`` ends with
``PSLVERR``, so a driver that checks ``PSLVERR`` on every access also catches
a write meant for ``CTRL`` or a core-side register that went to one of them.

Sign-off
========

Release 1.9 comes from the release run release-18, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit c369e63 beside the
project's folder, which signed off raa_enc, raa_enc_fast and raa_enc_lanes4
with SIGNOFF PASS and every project check passing at each, the power
report's targets against release 1.7 included (run record release-18).
raa_enc has setup slack of +3.2 ps at SS at a feedthrough bound and hold
slack of +4.8 ps at FF, raa_enc_fast +5.2 and +4.4 ps, and raa_enc_lanes4
+7.9 and +1.9 ps.

Release 1.8 comes from the release run release-17, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit 7fbf5df beside the
project's folder, which signed off raa_enc, raa_enc_fast and raa_enc_lanes4
with SIGNOFF PASS and every project check passing at each, the power
report's targets against release 1.7 included (run record release-17).
raa_enc has setup slack of +6.0 ps at SS at a feedthrough bound and hold
slack of +4.4 ps at FF, raa_enc_fast +6.2 and +4.4 ps, and raa_enc_lanes4
+7.9 and +5.7 ps.

Release 1.7 comes from the release run release-16, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit 6ecf03d beside the
project's folder, which signed off raa_enc, raa_enc_fast and raa_enc_lanes4
with SIGNOFF PASS and every project check passing at each (run record
release-16; the README gives the figures). raa_enc has setup slack of
+3.2 ps at SS at a feedthrough bound and hold slack of +4.5 ps at FF,
raa_enc_fast +2.6 and +3.6 ps, and raa_enc_lanes4 +9.5 and +4.6 ps.

Release 1.6 comes from the release run release-15, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit b7659de. It rebuilt
release 1.5 at both levels, byte for byte in the layouts, signed it off
again, and made and signed off each level's metal-only fix with SIGNOFF PASS
and every project check passing on the fixed layouts. The fixed layouts keep
release 1.5's setup and hold slack (+4.6 and +4.1 ps at raa_enc, +5.6 and
+4.4 ps at raa_enc_fast), and further DRC draws checked every window that a
fix touches (run record release-15).

Release 1.5 comes from the release run release-14, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit 6d9d880, which signed
off both levels with SIGNOFF PASS and every project check passing at each,
the spare check included. raa_enc has setup slack of +4.6 ps at SS, at a
feedthrough bound (register paths +40.3 ps), and hold slack of +4.1 ps at FF;
raa_enc_fast +5.6 ps (register paths +63.4 ps) and +4.4 ps (run record
release-14).

Release 1.4 comes from the release run release-13, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit d6229e4, which signed
off both levels with SIGNOFF PASS and every project check passing at each.
Its raa_enc is release 1.3's layout and views byte for byte, but for the
GDS's date stamps. raa_enc_fast has setup slack of +4.8 ps at SS, at a
feedthrough bound (register paths +67.8 ps), and hold slack of +4.7 ps at FF
(run record release-13).

Release 1.3 comes from the release run release-12, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit 5626b34. Sign-off gave
SIGNOFF PASS, and every project check passed, the Liberty match at all three
corners, the stack check, the hold cell count and the pin table included.
Setup slack is +4.4 ps at SS, at the 150 ps bound of an APB feedthrough
(register paths +42.2 ps), and hold slack +4.4 ps at FF, at a macro input
and at the output hold of a feedthrough. DRC has no judged markers and LVS is clean,
both with the memories as black boxes. The hand-off views are those that run
built.

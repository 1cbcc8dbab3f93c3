========
Releases
========

Each release of raa_enc, with what it closed and what it left open, as the
README gave it when the release was current. Files, commands and figures
named under a release are those of that release's own commit. The current
release is in the README.

Release 1.9
===========

Release 1.9 is made from commit c369e63 by the run release-18 (run record
release-18), which signed off raa_enc, raa_enc_fast and raa_enc_lanes4 with
SIGNOFF PASS and every project check passing at each, in 87 min 42 s on four
threads in a clean checkout beside the project's folder. Run release-18a
(commit e7f01e4) signed off all three levels but failed two project checks
at raa_enc_lanes4, its spare check and its quiet-idle power target (run
record release-18).

A core reset no longer changes ``out_data``: every clock gate enable that
comes from a valid pipeline is held low while the core reset acts, so the
output register keeps the last word presented with ``out_valid`` high. The
locked testbench now checks that hold, and the project's core reset gate
testbench resets at every phase of word assembly and in both stages. In the
shift mode ``clk`` and ``pclk`` are related clocks within 2.5 ns, so chain
6's lockup latch hops are timed for setup and hold, and the clock gates' SE
pins are timed from ``scan_en_i``; ``make check-shift-timing`` holds both,
and the scan shift simulation runs with ``pclk`` 2.5 ns early and late. The
integration notes state the shift clocks, the reset and handshake edges and
the power-up reset order. At raa_enc_lanes4 the stage spare regions leave
out their clock gates. Registers, ports, outlines, pins, straps and spare
tile grids are release 1.8's, ``CONFIG.REVISION`` stays 2, and the netlists
change, so the chip's scan patterns must be made again. Release 1.8 still
rebuilds from commit 7fbf5df.

Open at release 1.9: thin setup (+3.2 to +7.9 ps) at the
feedthrough bounds, where the flow's own extraction reads up to 7 ps faster
than sign-off's and a trial layout of raa_enc missed by 9.7 ps, and thin
hold (+1.9 ps) at raa_enc_lanes4's ``apb_prdata`` feedthrough; a
quiet-idle ratio of 0.570 at raa_enc_lanes4 against 0.60 that follows
the size of the ungated clock tree (0.607 on release-18a's layout); the
eight-lane levels' stage spare regions still counting their clock gates;
estimates that rest on the macros' typical-only views and DRC sampling; and
the four-lane survivor 9, caught only by the APB reset testbench outside
sign-off's bench.

Release 1.8
===========

Release 1.8 is made from commit 7fbf5df by the run release-17 (run record
release-17), which signed off raa_enc, raa_enc_fast and raa_enc_lanes4 with
SIGNOFF PASS and every project check passing at each, in 69 minutes on four
threads in a clean checkout beside the project's folder. Run release-17a
stopped at raa_enc on the spare check's assembler region (run record
release-17).

The input assembler's three wide registers (input, shift and message write,
1,152 flops at eight lanes) sit behind clock gates, proved equal at the
unit's ports to release 1.7's (``make in-asm-proof``, in CI). The function,
registers and ports are unchanged, and ``CONFIG.REVISION`` stays 2. Each
level is laid out again with release 1.7's outline, pins, straps and spare
tile grid; the netlists change, so the chip's scan patterns must be made
again. Sign-off's power and IR now take the workload's full-load window,
``make power-report`` gives the logic power at full load, busy and quiet
idle against release 1.7's layouts (run record power-1), and ``make
check-power-window`` checks the window. Logic power at full load fell by
4.3 to 5.3%, and at quiet idle to 0.472, 0.479 and 0.580 of release 1.7's.
The flow pads the select against each level's early select time, and the
stack check bounds the bottom copy's need at release 1.7's figures. The scan
chains keep each clock gate's flops together, and the spares stage counts
cells that global placement leaves on a macro for the tile where
legalisation puts them. The APB reset testbench now takes the reset ending
at the third ``pclk`` edge as well as the second. Release 1.7 still
rebuilds from commit 6ecf03d.

Open at release 1.8: ``clk`` skew of 72.1 ps at raa_enc and 73.4 ps at
raa_enc_fast, over the flow's own aim of 70 ps; thin setup (+6.0 to +7.9 ps)
and hold (+4.4 to +5.7 ps) margins and 1.83% of VSS drop at raa_enc_lanes4;
a quiet-idle ratio of 0.580 at raa_enc_lanes4 against 0.60; raa_enc_fast's
VDD drop (1.74%) and hold cells, which rose for causes not analysed;
estimates that rest on the macros' typical-only views and DRC sampling; and
the four-lane survivor 9, caught only by the APB reset testbench outside
sign-off's bench.

Release 1.7
===========

Release 1.7 is made from commit 6ecf03d by the run release-16 (run record
release-16), which signed off raa_enc, raa_enc_fast and raa_enc_lanes4 with
SIGNOFF PASS and every project check passing at each, in 52 minutes on four
threads in a clean checkout beside the project's folder, so that sign-off's
lock check applied. Three earlier release runs (release-16a to 16c) each
stopped at raa_enc on a finding that shaped the ECO's hold cell recovery. It
rolls release 1.6's patch into ``rtl/`` and ``tb/`` byte for byte (commit
724cfb2), so the function of release 1.6 is now the function of every level.
The reference model has no APB registers and does not change. raa_enc and
raa_enc_fast are laid out again from the rolled-in RTL with release 1.5's
floorplan, pins, straps, spare grid and settings, and ``CONFIG.REVISION``
stays 2. Their netlists change, so the chip's scan patterns must be made
again.

The release adds the level raa_enc_lanes4, a wrapper of that name in
``rtl/`` that instantiates raa_enc at ``LANES`` = 4 (``u_raa_enc``) and
passes every port through, with ``in_data[63:0]`` and ``out_data[255:0]``.
Its ``CONFIG`` reads ``0x0100_4024``, and its registers and APB behaviour are
raa_enc's. It takes four rows a group and gives 256 bits a cycle, one group
every 256 cycles at the same fixed latency of 522 cycles, with five macros
(two fakeram7_64x256, two fakeram7_256x256 and one fakeram7_256x32). Its
outline is derived from its first synthesis (12,577 cells with the five
macros, 2,424 registers, 1,680.1 um^2 of standard cells by outline and
1,513.7 um^2 by Liberty area): core 118.8 x 170.37 um, die 123.12 x
174.69 um, 53.0% utilization and an aspect of 1.43. Its bench is the locked
bench with ``LANES`` set to 4 and the wrapper as its instance, written by
``tb/make_lanes4_bench.py``, and CI checks that the committed copy equals
what the script writes (*Top-level testbench*, section Four-lane testbench).
``make signoff`` now runs all three levels.

The metal-only fix stage retires from the main line (commit 204721c), since
its patch is now in the RTL. The levels raa_enc_eco2 and raa_enc_fast_eco2,
``eco/`` (the patch, its make include and its DRC draw script),
``flow/fix.tcl``, ``flow/fix_splice.py`` and ``checks/fix_compare.py`` are
removed. What a later metal-only fix needs stays: the use column of the
views' spare list, the spare check's list of spares in use
(``SPARES_USED``), the picture's fix mode and ``checks/drc_windows.py``.
Release 1.6 still rebuilds from its own commit, b7659de.

Open at release 1.7: raa_enc's ``clk`` skew of 71.7 ps, over the flow's own
aim of 70 ps; the bottom copy's select need, which rose at both relaid
levels (19.3 and 76.2 ps at raa_enc, -9.5 and 64.4 ps at raa_enc_fast, at SS
and FF) and which no check bounds at the base levels; thin setup margins at
the feedthrough bounds (+2.6 to +9.5 ps) and hold margins of +3.6 to +4.6 ps;
estimates that rest on the macros' typical-only views and DRC sampling; the
four-lane survivor 9, caught only by the APB reset testbench outside
sign-off's bench; and the three-edge APB reset case, which no simulation
takes.

Release 1.6
===========

Release 1.6 is made from commit b7659de by the run release-15 (run record
release-15) and signed off at both levels. It is a fix made in metal alone
on release 1.5's routed databases: a write to ``APB_STATUS`` or ``CONFIG``
has no effect and ends with ``PSLVERR``, and ``CONFIG.REVISION`` reads 2.
The change to the RTL and bench is one patch, ``eco/change2.patch``, which
make applies to a copy, so ``rtl/`` stays release 1.5's. The fixed layouts
are the sign-off levels raa_enc_eco2 and raa_enc_fast_eco2. Each level's fix
takes two spare NAND2 and swaps two existing gates, reroutes 10 nets on M1
to M4, and keeps every cell, the clock tree, the LEF and M5 to M9. Sign-off's
own DRC draw left some of the fix's windows unchecked, so release-15 ran
further draws on the same build (draw 6 at raa_enc and draw 1 at
raa_enc_fast) until every window was checked. It rebuilds from that commit:
``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of b7659de with
an empty build folder (114 minutes on four threads), which also signs off
release 1.5 again. It left open the margins and estimates that release 1.5
left, and the three-edge case of the APB reset, which simulation never takes
(run records release-15 and fix-1). Release 1.7 rolls its patch into
``rtl/`` and ``tb/``.

Release 1.5
===========

Release 1.5 is made from commit 6d9d880 by the run release-14 (run record
release-14) and signed off at both levels. It lays both levels out again
with spare cells for metal-only fixes, a group of twelve cells in every 20 um
tile that holds logic (66 groups at raa_enc, 65 at raa_enc_fast), and its
shift mode times the scan enable's own paths. Die, pins, pin order and shapes
and the M8 and M9 straps are release 1.4's, but the scan chains are stitched
again. It left open setup margins of 4 to 6 ps at the feedthroughs and hold
margins of 4.1 to 4.4 ps, figures that rest on the macros' typical-only
views, and router pin access at the spares, which no fix had tried. Release
1.6 (release-15) rebuilt it byte for byte from the frozen design, signed it
off again, and made the first metal-only fix on it.

Release 1.4
===========

Release 1.4 is made from commit d6229e4 by the run release-13 (run record
release-13) and signed off at both levels. It adds the speed grade
raa_enc_fast, release 1.3's RTL, testbench and function closed at 0.833 ns
in release 1.3's die, pins and M8 and M9 straps, so that a chip can take
either level. Its raa_enc is release 1.3, rebuilt byte for byte but for the
GDS's date stamps. It left open setup margins of 4 to 5 ps at the
feedthroughs at both levels, figures that rest on the macros' typical-only
views, and the scan enable's own paths, which no sign-off mode timed (the
fast level's flow bounded them at 1 ns after their input budget). Release
1.5 times them in the shift mode.

Release 1.3
===========

Release 1.3 is made from commit 5626b34 by the run release-12 (run record
release-12) and signed off. It lays release 1.2's design out again and meets
the macros' input hold with at most one planned delay cell on each macro
pin: 1,885 hold and delay cells against 6,465, and 27,588 placed cells
against 31,851, with logic power at TT of 6.894 mW against 6.956 mW. It is a
drop-in for release 1.2, with the same die, pins and straps, but its scan
chains are stitched again. Two earlier cuts passed sign-off too: release-10
(commit ce668ed) missed the logic power target, and release-11 (commit
8b32370) asked the chip to hold each copy's select longer down a stack (run
records release-10, release-11 and hold-3). It left open thin margins of
4.4 ps of setup at a feedthrough and 4.4 ps of hold at a macro pin and at an
APB output, and the power recovery's use of the macro reads' setup (61 ps
left on the intermediate reads). Release 1.4 (release-13) rebuilt it byte
for byte as its level ``raa_enc``, but for the GDS's date stamps, and its
figures stand in the README's ``raa_enc`` column. At 5626b34 itself the lock
check now fails, since the lock has since added ``raa_enc_fast``'s limits.

Release 1.2
===========

Release 1.2 is made from commit 1c6ed63 by the run release-9 (run record
release-9). It repeats release-8 of commit 662546f, which first met every
limit, with a stronger bench of the change (the accesses pending at a core
reset), the four-state reset simulation of the ECO's netlist and a check that
each synchroniser's stages stay paired in the scan chains. Its layouts are
byte for byte those of release-8, and its GDS differs only in its date
stamps. Release-8 replaced release-7 of commit b774904, which met every limit
but the 5 ps one on release 1.1's register slack (worst losses 11.7 ps setup
and 13.4 ps hold), and release-6 before it. The commits after 1c6ed63 add the
run's records, these documents and the open item in ``signoff/pending``.
Release 1.2 adds ``ERR_INFO`` (the kind and beat of the first
protocol error) and ``CONFIG.REVISION`` = 1, specified in *raa_enc interface*,
sections First error and Changes from release 1.1. Release 1.1 is the frozen
design: its RTL, testbench and scripts are unchanged, and ``make`` rebuilds
its database bit for bit. The change to the RTL, the testbench and the mutant
proof's miter is one patch, ``eco/change1.patch``, which ``make eco-src``
applies to a copy in ``build/eco/src``. The hand-off views of release 1.2 are
built from the ECO's database into ``build/eco/flow/views``.

The gate-level change is derived by script from the patched RTL. ``flow/eco_patch.py``
compares a synthesis of the patched copy with release 1.1's routed netlist and
writes the cells, connections and removals that make it compute the new
next-state functions, each proved by SAT before it is written.
``flow/change.tcl`` applies that patch to the routed database: new cells go
into free sites with every old cell locked, new ``clk`` flops take ungated
register leaves (three at most on a leaf), the ``pclk`` flop the APB branch,
and the 32 new flops are shared over the 16 chains so that they hold 270 to
271 flops. A net of the layout that still feeds old logic
and takes new cells gets one small load buffer beside its driver (154 of
them), and each new flop joins its chain where a buffer feeds the next
flop's SI alone, so that the old logic's nets see as little new load as
possible. The nets it touches are routed again incrementally, with the
feedthroughs, every clock net, the untouched branch nets and the nets beside
the feedthroughs on M7 held as special wires, and the tracks beside the
feedthroughs' M7 runs blocked. No feedthrough branch net gets a new pin: new
inputs take the branch signal from a cell already on the net, since a branch
net laid anew beside its trunk moved that feedthrough by up to 10 ps
(run record eco-1). A touched net that runs over 10 um on the track beside a
clock wire is laid again at double spacing (two nets). Hold is then repaired
on the touched nets alone, and where a release 1.1 endpoint lost over 4 ps
of hold because the removed logic made a net lighter, a delay cell goes
before the first load pin of that path (nine cells).
``flow/restore.tcl`` then gives back the setup that release 1.1's endpoints
lost: on the worst path of each endpoint that lost over 4 ps, a cell takes
the SLVT master of the same footprint, unless that costs another endpoint
over 4.5 ps of hold (36 cells). It changes no wire, pin or placement, and it
judges the slack with parasitics extracted as sign-off extracts them
(``flow/extract.tcl``).
The bench adds two runs, ``err_info`` and ``err_info_sweep``, written from
the specification, and eight faults of the change to its fault run, all
caught (*Top-level testbench*, section Release 1.2 bench).

Open, and written down where they arise:

- The 5 ps limit is met with little room: 4.7 ps of setup at
  ``u_seq_ctrl.s1_msg_bank[3]`` SI, whose launch and capture registers
  could not take the faster flavour without costing another endpoint hold.
  The routes of the touched nets are chaotic, so a change of the patch can
  move these figures by a few picoseconds (run record eco-1).
- The flavour swaps reach cells that are not on a net the change touched
  (19 of the 36), so timing is not repaired on the touched nets alone
  (``signoff/pending``).
  Swaps limited to cells on those nets left 18 release 1.1 endpoints over
  the 5 ps limit, worst 6.0 ps, and with the new flops spread over more
  clock leaves as well, 14 or more (trials r52 to r54 in run record eco-1).
  The swaps change no net or placement, and sign-off counts them as resized.
- The delay cells and the swaps are judged on release 1.1's own slack per
  endpoint at two corners in one session. The clocks involved are ``clk``
  and ``pclk``, not generated ones, and the release run's project check
  judges the result one corner a session. The swaps' second pass, in shift,
  guards hold in shift only, so its two swaps are judged in func by the
  release run's comparison alone.
- The four-state check of the ECO's netlist leaves ``scan_out`` out, since
  each bit carries a chain's last data flop, and ``make check-faults`` and
  the bench's fault run are not part of ``make signoff`` (both were run on
  their own, *Project checks* and *Top-level testbench*).
- Sign-off's mutant draw put 2 of its 30 mutants in the change's logic, both
  caught; the bench's eight faults of the change stand beside it.
- 37 cells of the old logic stay on the feedthrough branch nets without load,
  so that those nets keep their wires; 24 more were rewired in place, and two
  have their other inputs tied so that they pass a branch signal to new
  logic.
- The load buffers are ``HB1xp67`` cells, which the flow bars from its own
  repair; sign-off's slew and load checks pass on them.
- The items carried from release 1.1 below stand as they were.


Release 1.1 is cut from commit 2243d06 and signed off by the run release-5
(run record release-5). The commits after it add the run's records, these
documents, release 1.2's patch and ECO scripts, and merge repeated code of
the project checks. Release 1.1's design, layout scripts and constraints are
those of 2243d06; the Makefile now takes sign-off's parasitics into the
layout ECO only when ``ECO_PARASITICS`` names them, as the release runs did
from an empty build folder, and release-6, release-7 and release-8 rebuilt
the release-5 layout bit for bit. The locked limits now time the APB ports against
``pclk`` at the block's own pins, ``apb_pclk_i`` for inputs and ``apb_pclk_o``
for outputs, in both modes, so that one copy's ``_o`` pins give exactly what
the next copy's ``_i`` pins need. Each APB feedthrough then must be slower
than the forwarded clock by the 8 ps hold margin at every corner, and still
within 150 ps at SS (*Timing constraints*, section APB pin timing).

Closed in this release (run record window-1):

- The forwarded clock is built like a data feedthrough, with the ``pclk``
  tree behind its pin buffer: 91.2 ps at SS instead of 136.9 ps, which opens
  a window from 109.6 to 150 ps for the bits.
- Every fast bit gets a chain of strong SLVT buffers from the ECO, chosen
  from one-corner timing at SS and at FF, because a session with both
  corners gives the forwarded clock the slow latency at the fast corner. No
  two-corner repair touches a feedthrough.
- The APB input registers get their hold on their own branch.
- ``make check-stack`` times four copies of the final netlist flat at SS and
  FF and judges hold at every copy's pins and registers and setup at its
  registers. The chip gives the top of a stack the bus from the ``pclk`` edge
  at its pins, and each select from 87.7 ps after it (*raa_enc integration
  notes*, section Clocks).
- The sign-off figure ``max_delays_ns`` is traced: it counts the distinct
  values of the feedthrough bounds (release-5 record).

Open, and written down where they arise:

- The window is narrow for the plain bits. Sign-off reads +6.3 ps to the
  150 ps bound at SS and +6.5 ps of output hold at FF; the flow's own
  window reads the bound about 4 ps looser. The pad chains' effects are
  medians of one trial, and a bit can miss them by up to 3 ps.
- The macro input hold, DRC sampling, typical-only SRAM power, the bank-age
  assertion and CI's equivalence check stand as in release 1.0 below.
- ``max_delays_ns`` moves by about 10 ns whenever two port stubs happen to
  coincide or separate, so a re-layout can fail sign-off's ``record`` check
  with no change to the constraints.
- Release 1.0 still builds from commit 16c0acd: ``make gds views`` in a clean
  checkout gave the layout and views of release-3 again (31,208 cells). Its
  sign-off was not rerun; its copy of the limits differs from the new locked
  file, so its ``lock`` check would fail.

Release 1.0
===========

Release 1.0 is cut from commit 16c0acd and signed off by the run release-3
(run record release-3). The commits after it add the run's records and these
documents, and list the APB input hold in the stack check (c09f3d2); the
design, its scripts and its constraints are those of 16c0acd. The hand-off is listed with what each view was checked
against in *raa_enc integration notes*, section Hand-off.

Closed in this release: the worst paths of the previous release are tabled by
class, and the margin that it lost is back (run record closure-1). The
feedthroughs are built to one pattern and the macro clock feeds are kept
short, which took setup from +4.2 ps to +21.5 ps and hold buffers from
6,682 to 5,991. The surviving mutant of the sign-off draw is proved invisible
at its unit's ports (``make mutant-proof``). The views are timed as a stack of
four copies, and the integration notes cover clocks, resets, programming,
supply straps, the IR-drop share and power.

Open, and written down where they arise:

- Setup slack is +21.5 ps at SS, and the feedthroughs are still the worst
  class. Register paths move by 10 to 30 ps between layouts that differ in a
  few cells (run record closure-1).
- Macro input hold uses hold buffers plus a 15 ps advance of the macro
  clocks, where review finding R12 asked for delay cells only.
- The DRC deck samples 87 of the die's 432 windows, as sign-off does, and
  treats the memories as black boxes; the GDS holds them as empty cells.
- Power and IR drop rest on typical-only SRAM views and the specification's
  memory estimates.
- The APB inputs need about 190 ps of hold at SS at the top
  of a stack, which the chip must provide (closed in release 1.1).
- The intermediate-bank age assertion runs only in the project's own bench
  runs (*Top-level testbench*, section Bank-age assertion).
- CI's equivalence check of the placed netlist does not cover glitches and
  crossings between the two clocks (*Tools*, in ``tools/``).

Release 1.2 targets and results
===============================

All figures are from release 1.2 in release-9, commit 1c6ed63 (the ECO's
layout, ``raa_enc_eco1``), unless the row says otherwise. Release-8 (commit
662546f) gave the same layouts and figures. Release 1.1's figures
are in the run record release-5.

.. list-table::
   :header-rows: 1

   * - target (specification)
     - result
     - measured by
   * - core clock 1.0 GHz at SS 0.63 V 100 C, 30 ps uncertainty, 5% OCV
     - setup slack +5.8 ps (func and shift), at the 150 ps bound of
       ``apb_pwdata_o[14]``; register paths +37.1 ps
     - sign-off slack
   * - hold met at FF, 8 ps uncertainty
     - hold slack +6.5 ps (output hold of ``apb_prdata_o[26]``); register
       paths +7.9 ps
     - sign-off slack
   * - latency fixed, at most 524 cycles
     - 522 cycles in every run
     - testbench, sign-off goals
   * - one group every 256 cycles, 512 bits out per cycle
     - 256 cycles, 512 bits per cycle
     - testbench workload
   * - clock insertion at most 350 ps, skew at most 80 ps, macros included
     - 263.8 ps, 48.9 ps at SS
     - project check check-timing
   * - APB feedthrough at most 150 ps pin to pin at SS
     - 144.4 ps worst (``apb_paddr_i[8]``), forwarded clock 93.3 ps
     - project check check-timing
   * - input 450 ps and output 400 ps budgets, APB 5 ns at the block's pins
       in func and shift
     - met, port skew 14.1 ps; the APB outputs hold at least 6.5 ps beyond
       the 8 ps margin after the forwarded clock, at every corner
     - sign-off slack and clocks
   * - SLVT at most 25% of cells
     - 1.4% (456 of 31,851)
     - project check check-timing
   * - utilization 53% at RTL freeze, outline about 1.4 tall, die area at most
       40,852 um^2
     - 53.3% with the synthesized netlist; die 171.936 x 237.6 um
       (40,852 um^2), as release 1.1
     - check-floorplan, sign-off placement and goals
   * - static IR drop at most 2% per rail
     - 1.70% (VSS), 1.20% (VDD)
     - sign-off ir
   * - DRC with no class of error beyond a stock block's, LVS
     - 0 judged markers, LVS clean
     - sign-off drc and lvs
   * - signals on M1 to M7, power on M8 and M9
     - met, 0 router violations
     - sign-off routing, check-floorplan
   * - at most 64,000 placed cells (twice the corrected plan of about
       32,000 at LANES = 8), nine macros
     - 31,851 placed cells (release 1.1: 31,590), nine macros
     - sign-off size and placement
   * - Liberty views within 10 ps or 3% of flat timing at SS, TT and FF
     - 3,372 arcs at two table points per corner, none outside
     - project check check-models
   * - four copies stacked with no routing between them
     - all 99 pin pairs abut; four copies timed flat: APB hold at every
       copy's pins at least +11.0 ps (SS) and +5.8 ps (FF), at its
       registers at least +83.1 ps, setup at least +3.6 ns
     - project check check-stack
   * - power (estimate, typical-only SRAM views)
     - 65.4 mW at TT, 58.5 mW of it in the macros
     - sign-off power
   * - release 1.2 as an ECO: ports, pins, pin order, outline and placement
       of release 1.1 kept, no cell moved
     - 356 cells added (19 of them registers renamed, 154 load buffers,
       15 repair, hold and delay cells), 95 removed, 0 moved, 743 nets rerouted,
       36 cells given the SLVT flavour in place, within the ECO's own count
     - sign-off frozen and goals of ``raa_enc_eco1``
   * - the ECO's netlist equal to the patched RTL
     - equivalent
     - sign-off equiv and rtl; the equivalence tool (``make eco-equivalence``)
   * - feedthroughs, forwarded clock and macro clock feeds untouched, window
       within 0.5 ps of release 1.1
     - 521 held nets and 432 cells unchanged; worst move 0.4 ps (SS), 0.3
       ps (FF)
     - project check check-eco-compare
   * - no register path of release 1.1 loses more than 5 ps
     - worst loss 4.7 ps of setup at SS (``u_seq_ctrl.s1_msg_bank[3]`` SI)
       and 4.3 ps of hold at FF (``u_apb_regs.g_count[4].value_q[0]`` SI),
       in func and shift. The 82 rebuilt endpoints timed in both layouts
       are held to non-negative slack instead: 48 lose over 5 ps of setup,
       worst ``u_apb_regs.resp_rdata_q[0]`` D with 194.6 ps lost and
       203.2 ps left, and 4 lose over 5 ps of hold, worst
       ``u_apb_regs.pready_own`` D, 98.2 to 86.5 ps
     - project check check-eco-compare

Figures that involve the SRAMs rest on their typical-only views and are
estimates. The RTL is frozen at commit 7534e86 (*raa_enc specification*,
section RTL freeze).

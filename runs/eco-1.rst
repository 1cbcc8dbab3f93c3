=========================================
eco-1: change 1 on release 1.1's layout
=========================================

Change 1 adds ``ERR_INFO`` and ``CONFIG.REVISION`` as a functional ECO on the
routed database of release 1.1 (release-5). The patched RTL synthesizes to
23,267 cells against 23,028, and ``flow/eco_patch.py`` compares that netlist
with the routed one: 63 registers have new next-state logic (all 49 ``pay_*``
registers, whose load enable now takes word address 10, ``resp_rdata_q[9:0]``,
``prdata_own[4]``, ``pready_own``, ``pslverr_own``, ``req_q``, ``waiting_q``)
and 32 are new (31 on ``clk``, ``pay_sel_q[6]`` on ``pclk``). The patch has
184 cells, 32 of them flops, and takes out 139 cells of the old logic; every
changed register is proved by SAT against the new synthesis before the patch
is written. Synthesis names 19 unchanged registers with another type suffix
(``$_DFF_P_`` against ``$_SDFF_PP0_``), and the layout takes its names, since
sign-off's equivalence otherwise leaves them and 600 registers behind them
unpaired.

The trials below ran ``flow/change.tcl`` on the same patch, each from
release 1.1's final database, with the flow's own extraction. The window
columns count the feedthroughs whose early or late delay moved by more than
0.5 ps against release 1.1 (88 rows at SS), and give the largest move.

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - hold WNS before repair (ps)
     - feedthroughs moved > 0.5 ps, worst (ps)
     - held wires changed
   * - t1
     - plain incremental route of the touched nets
     - -97.6
     - (not read)
     - (not read)
   * - t2
     - new cells take a signal where the cells that they replace took it
     - -23.1
     - (not counted), 7.5
     - 15
   * - t3
     - clock and held nets made special for the detailed route, fenced
       hold repair
     - -24.1
     - 69, (not read)
     - 1 (a clock branch net)
   * - t4
     - every clock tree net held, touched nets below M7
     - -26.6
     - 81, at least 7.8
     - 0
   * - t5
     - every untouched net held
     - (route failed: shorts)
     -
     -
   * - t6
     - touched nets keep their wires
     - -25.9
     - 18, 7.3
     - 0
   * - t7
     - blockages beside the feedthroughs' wires
     - -22.5
     - 26, 8.8 (faster)
     - 0
   * - r4
     - cells on feedthrough branch nets kept, with the buffers they feed
     - -24.7
     - 6, 6.3
     - 0
   * - r5
     - taps found through held nets too
     - +5.4
     - 1, 0.7
     - 0
   * - r7
     - kept cells keep their drivers (sign-off found their inputs undriven)
     - +5.2
     - 18, 9.9
     - 0
   * - r9
     - a new cell of the same master as a kept cell on a branch net is
       made by rewiring that cell in place
     - +5.4
     - 0, 0.5
     - 0
   * - r10
     - a buffer beside each driver takes the new loads off the layout's
       nets (worst loss of a release 1.1 endpoint 48.9 ps; 2 router
       violations)
     - -4.0
     - 5, 8.4
     - 0
   * - r11
     - r9, and no new flop on a leaf that also clocks a gate (the same
       layout as r9, bit for bit)
     - +5.4
     - 0, 0.5
     - 0
   * - r12
     - r11, and a buffer beside each scan predecessor more than 8 um away
       (217 endpoints over the 5 ps loss limit against 312)
     - +5.4
     - 9, 8.9
     - 0
   * - r15
     - r11, with a load buffer beside the driver of each net of the layout
       that new cells load, new flops on scan-only links, untouched branch
       nets and M7 neighbours of the feedthroughs held (2 router violations)
     - +3.0
     - 31 rows
     - 0
   * - r16
     - r15, neighbours held on M2 to M7, tracks beside held wires blocked
     - +5.2
     - 33 rows
     - 6
   * - r17
     - r11, and new flops on scan-only links only
     - +5.4
     - 3 rows, 0.7
     - 0
   * - r18
     - r15, and no new cell on the sites under held M1 and M2 wires
     - +5.4
     - 22 rows, 2.8
     - 0
   * - r19, r20
     - r18 and r17 with the incremental route held to M2 to M6 from its
       start
     - +5.4
     - 25 and 6 rows
     - 0
   * - r21
     - r18, and new inputs on a branch net take its signal from a cell
       already on it, so that no branch net is touched
     - +5.4
     - 0, 0.4
     - 0
   * - r22
     - r21, the patch's old logic kept without load instead of removed,
       and one new sink a clock leaf
     - +1.8
     - 20 rows
     - 0
   * - r23
     - r22, and every untouched net held (router: 265,648 violations,
       shorts in extraction)
     -
     -
     -
   * - r24
     - r21, the patch's old logic kept without load
     - +4.6
     - 11 rows, 0.7
     - 0
   * - r25, r26
     - r21, the old logic kept without load only where a net of the layout
       would lose three (r25) or two (r26) loads to the removals, with the
       cells that drive it: 67 and 68 of 76 cells kept
     - +2.6, +4.4
     - 4 rows each, 1.2
     - 0
   * - r27
     - r21, each load buffer beside the old cell of its net nearest to its
       new loads instead of beside the driver
     - +5.4
     - 10 rows, 0.9
     - 0

The cause of every large move was one kind of net. Each APB input that
reaches the core leaves its feedthrough through a branch buffer next to the
pin buffer, and the branch net runs about 90 um south beside the trunk to
the APB registers. Any change of its pins lets the router lay it again, and
laid beside the trunk it adds up to 12 fF to the trunk (net9 gained 8.8 fF
from ``feedthrough_branch_net_122287`` in t4), which moves that feedthrough
by up to 10 ps. Holding the feedthroughs and clock nets as special wires kept
their own wires exact (t4 on), but not their neighbours. The fix keeps the
branch nets' pins as they are: cells of the old logic on a branch net stay,
with the hold buffers that they feed, new cells take the signal at the end of
those buffers, and where a new cell has the master of a kept cell on the same
pin, that kept cell is rewired in place. Of 63 kept cells, 24 are rewired and
39 stay without load, each with its own inputs driven. Four new cells still
take a branch net, and sit at that net's old load.

Sign-off of t4's layout (the r5 stage without the last two fixes) showed what
the rest needed: the registers renamed above (equivalence), repair_design on
the new cells (51 pins over the slew limit where one new gate drove the new
``start_core`` to 49 cells), and driven inputs on the kept cells (structure).
Neither r10 nor r12 was kept, so the layout of r11 went into the release
run, release-6, where the limit of 5 ps on the slack lost by release 1.1's
register endpoints is missed (signoff/pending).

After release-6 the slack that release 1.1's endpoints lose was traced
stage by stage (sign-off parasitics, the 38 worst endpoints of each kind).
Every large loss came from new pins and wire on a weak driver of the
layout. A new flop's SI hung on ``u_apb_regs.cmd_sel_q[3]`` took its QN
from 1.3 to 10.3 fF and cost ``u_seq_ctrl.s1_last[3]`` 66 ps, and a flop
output gains about 6 ps per fF at SS. The hold losses came the other way,
from nets whose far scan load moved away. Trials r15 to r21 keep the new
loads off those nets. A net of the layout that still feeds old logic and
takes new cells gets one ``HB1xp67`` (0.31 fF) beside its driver, and the
new cells hang on that buffer. A new flop joins its chain where the last
buffer of a scan link feeds the successor's SI alone, so that its scan
input loads no functional net. Those buffers moved the feedthroughs in
r15 and r18, because the router laid the touched branch nets again beside
their trunks (``feedthrough_branch_net_732375`` added 3.2 fF to its
trunk) and ran a new net on M7 beside another trunk. Holding more nets or
blocking the tracks beside held wires (r16) changed held wires, and
holding the incremental route to M2 to M6 from its start (r19, r20) made
the loss worse. In r21 the last four new inputs on branch nets take their
signal from a cell already on the net: two kept cells of the old logic
have their other inputs tied so that they pass the branch signal, and two
live inverters get a new inverter behind them. No branch net is then
touched, and the untouched ones are held.

.. list-table:: Release 1.1 endpoints in the flow's own timing (flow parasitics, func at SS and FF)
   :header-rows: 1

   * - trial
     - setup: endpoints losing over 5 ps, worst loss
     - hold: endpoints losing over 5 ps, worst loss
     - window, worst move
   * - r11 (release-6's layout)
     - 312, 67.6 ps
     - 3, 12.9 ps
     - 0.5 ps
   * - r17 (scan-only links alone)
     - 241, 66.8 ps
     - 3, 12.9 ps
     - 0.7 ps
   * - r21
     - 165, 13.3 ps
     - 9, 13.4 ps
     - 0.4 ps
   * - r22
     - 1,057, 20.7 ps
     - 0, 3.8 ps
     - 1.1 ps
   * - r24
     - 359, 13.7 ps
     - 0, 2.6 ps
     - 0.7 ps
   * - r25
     - 745, 14.2 ps
     - 0, 2.6 ps
     - 1.2 ps
   * - r26
     - 443, 14.1 ps
     - 0, 3.2 ps
     - 1.2 ps
   * - r27
     - 93, 22.4 ps
     - 8, 13.4 ps
     - 0.9 ps

The hold losses of r21 come from nets that the patch makes lighter: it
removes ten loads of ``u_apb_regs.cmd_sel_q[5]``, whose output then reaches
``u_seq_ctrl.s1_mid_bank[3]`` 13.4 ps sooner. Keeping the old logic in place
without load (r24) kept every old net's load and met the limit at FF (worst
loss 2.6 ps), but the removed loads had been paying for the new ones, so
setup lost more (359 endpoints) and the routes changed enough to move a
feedthrough by 0.7 ps. One new sink a clock leaf (r22) spread the clock
shifts over three times as many leaves and was worse. Holding every
untouched net (r23) left the router no room, as in t5. Keeping the old
cells only where a net would lose several loads (r25, r26) kept nearly all
of them, since most removed cells share their inputs with two or more
others, and gave the same trade as r24 with a larger feedthrough move.
Moving each load buffer along its old net towards its new loads (r27)
shortened the new wires and cut the setup losses over the limit from 165 to
93, but a far scan link then lost 22.4 ps and a feedthrough moved by 0.9
ps.

The layout of r21 was the only one that kept the window, and it went into
the release run release-7. It still missed the 5 ps limit: the losses that
are left are a few ps on each of many stages (a load buffer's input, a clock
leaf with three new sinks, new wires beside old ones), and they add up along
a path. The largest, 13.3 ps at ``u_apb_regs.g_count[4].value_q[7]``, is
0.3 to 1.2 fF more on each of five stages of the core reset's buffer tree,
which the new registers' resets load, and a launch clock 2 ps later. A leaf
with new sinks moved the launch of ``u_acc2.g_lane[2].first_q`` by 5.3 ps.

Slack given back after the route
================================

Trials r29 to r51 went on from r21 against the same limit. Until r41 they
were judged with the router's own extraction, as above. From r42 on the
ECO's layout and release 1.1 are both extracted from their DEF with
OpenROAD's extractor and the kit's rules (``flow/extract.tcl``), which gives
sign-off's ``parasitics/SS.spef`` byte for byte on release 1.1. The router's
extraction reads the same wires with a median 12% more total capacitance
and fewer coupling capacitors (``_00070_``: 3.50 fF against 3.16 fF), so a
layout that met the limit on its numbers (r41: worst losses 4.3 ps setup,
4.5 ps hold) missed it on sign-off's (5.5 ps and 6.0 ps).

.. list-table:: Trials after release-7 (router's extraction up to r41, sign-off's from r42)
   :header-rows: 1

   * - trial
     - what changed
     - setup: worst loss of a release 1.1 endpoint
     - hold: worst loss
     - window, worst move
   * - r29, r32, r33
     - r21, the removed cells kept without load where a net would lose over
       half (r29, r32) or a third (r33) of its loads; r29 also puts each load
       buffer at the removed load's site; r33 ties the kept cells' undriven
       inputs instead of keeping their drivers. 56, 56 and 64 cells kept
     - 18.5, 13.1, 14.4 ps
     - 3.0, 2.7, 2.5 ps
     - 0.8, 0.7, 1.3 ps (fail)
   * - r30
     - r21, each load buffer at the removed load of its net nearest to the new loads
     - 21.9 ps
     - 12.8 ps
     - 0.9 ps (fail)
   * - r31
     - r21, and cells on losing paths given the SLVT flavour of the same
       footprint (flow/restore.tcl)
     - 6.3 ps (5 endpoints over 5 ps)
     - 13.4 ps (9 endpoints)
     - 0.4 ps
   * - r34
     - r21, and an ``HB1xp67`` delay cell before the first load pin of each
       path that lost over 3 ps of hold (11 cells)
     - 18.4 ps
     - 3.7 ps
     - 0.6 ps (fail: a touched net laid on M7 beside a trunk, 0.26 fF)
   * - r37, r38
     - r34, and the tracks beside the feedthroughs blocked on M7 (r37) or
       M5 to M7 (r38) for the touched nets
     - 18.7, 11.6 ps
     - 3.7, 3.9 ps
     - 0.3, 0.9 ps; 13 port nets laid anew at the north edge (fail)
   * - r39
     - r37 with the blockages 5 um clear of the die's edges
     - 18.6 ps
     - 3.9 ps
     - 0.4 ps
   * - r40, r41
     - r39 and the swaps, a swap refused where it costs another endpoint
       over 4.0 ps (r40) or 4.5 ps (r41) of hold
     - 5.6, 4.3 ps
     - 4.0, 4.5 ps
     - 0.4 ps
   * - r43
     - r41 judged with sign-off's extraction
     - 6.1 ps (2 endpoints, SI)
     - 4.5 ps
     - 0.4 ps
   * - r44, r45
     - r39, and the tracks beside every clock wire on M5 to M7 (r44) or M4
       to M7 (r45) blocked for the touched nets
     - 25.4 ps (a hold buffer on a scan link); r45's route failed
     - 3.8 ps
     - 0.4 ps
   * - r46, r47
     - r39, the new flops given to chains by a least-cost assignment
     - 23.7 ps
     - 3.6 ps
     - 0.6 ps (fail)
   * - r48
     - r43, and a clock buffer of the launching branch given the SLVT
       flavour where that leaves fewer endpoints over the limits
     - every trial left 5 to 358 endpoints over the limits against 7, so none was kept
     -
     -
   * - r49
     - r39, every touched net over 40 um laid at double spacing
     - 23.9 ps
     - 3.2 ps
     - 0.5 ps
   * - r50
     - r39, the touched nets that run over 10 um beside a clock wire laid
       again at double spacing after the hold repair
     - 21.9 ps (a delay cell on ``u_seq_ctrl.s2_valid[3]`` SI)
     - 3.9 ps
     - 0.4 ps
   * - r51
     - r50 with that re-lay before hold is judged, delay cells only past
       4 ps of lost hold, and the swaps judged with sign-off's extraction:
       the flow as it stands
     - 4.7 ps
     - 4.3 ps
     - 0.4 ps
   * - r52
     - release-8's changed layout, the swaps limited to cells with a pin
       on one of the 797 nets whose pins or wires the change altered (a
       trial copy of the stage, not committed)
     - 6.0 ps (18 endpoints over 5 ps)
     - within 4.5 ps
     - 0.4 ps (no wire changed)
   * - r53, r54
     - r52's limit on the swaps, and at most one (r53) or two (r54) new
       flops on a clock leaf instead of three (trial copies of the stages)
     - 19.5 ps (209 endpoints over 5 ps), 7.3 ps (14 over)
     - within 4.5 ps
     - (not read)

Three causes were left after r21, and r51 answers each where it arises.

Hold was lost where the removed logic took a far load off a register's
output: ``u_apb_regs.cmd_sel_q[5]`` lost ten loads (11.8 to 6.9 fF at FF),
``u_idx_table.idx_q[0]`` its read-mux load 40 um away (3.8 to 1.9 fF).
Keeping the removed cells restored those nets but moved the window every
time (r29, r32, r33), because the new cells then land elsewhere. In r51 the
change times the first route against release 1.1's own hold slack (the
router's extraction on both, the flow's constraints) and puts an
``HB1xp67`` before the first load pin of each path that lost over 4 ps, so
only that branch of the lighter net slows: nine cells, before
``s1_mid_bank[3]`` SI, the SI pins of three ``idx_q`` registers and of
``resp_rdata_q[9]``, and the feedback legs of three ``idx_q`` registers and
of ``cmd_sel_q[5]`` (r34, with 3 ps as the threshold, placed eleven).

Setup was lost a few ps at a time on many stages (load buffers, new clock
sinks, new wire beside old). ``flow/restore.tcl`` takes each release 1.1
endpoint that lost over 4 ps of setup, worst first, and gives the cell with
the largest stage delay on its worst path the SLVT master of the same
footprint (the pins and the LEF are the same, only the threshold layers
differ), until the loss is below 4 ps. A swap is kept only if no hold path
through that cell then loses over 4.5 ps, and no new or rebuilt endpoint
falls under 3 ps of hold. No wire, pin or placement changes, so the swap
needs no route, and its parasitics are those of the changed layout. Cells
on the feedthroughs, on dont_touch nets and those that drive a clock are
left alone. The first pass runs in func, the second in shift on top of it;
the second pass guards hold in shift only, so its swaps (two in r51) are
judged in func by the release run's comparison alone.
Limiting the swaps to cells with a pin on a touched net fixed only 178 of
763 endpoints on r31's layout. On release-8's changed layout (r52) the same
limit gave 21 swaps and left 18 endpoints over 5 ps, worst 6.0 ps at
``u_msg_bank.g_bank[0].g_part[1]`` ``addr_in[2]``, because 26 cells on
touched nets were refused for hold. Those endpoints launch from a leaf that
took new flops and run through cells that the change did not touch. For
example ``u_acc1.g_part[1].u_gate_acc`` ENA loses 5.8 ps from
``u_seq_ctrl.s1_valid[4]``: ``clkbuf_leaf_31_clk`` went from 25 to 28
sinks and launches 2.7 ps later, and the untouched inverter ``_27979_``
behind it lost 2.3 ps to 0.9 fF of coupling from new wires beside its net.
Spreading the new flops over more leaves, so that each leaf's launch moves
less, was worse (r53, r54). A new flop takes the leaf of the nearest old flop
whose leaf still has room, so with one new sink a leaf the 32 new flops took
32 leaves at a mean 16.3 um from their clock neighbour, and with two, 17
leaves at 4.5 um, against 14 leaves at 2.5 um with three. Before the swaps
997 and 542 endpoints were over 4 ps of setup loss, against 166. The same
trial copies with three sinks a leaf gave release-8's changed layout byte for
byte and r52's figures. So any other cell of release 1.1's logic may take
part. A clock buffer's SLVT master moved every sink below it by far
more than the loss (r48). In r51, 36 cells changed flavour, and SLVT is
1.4% of the logic cells.

The last two setup misses of r43 came from one net. A new flop's scan link,
93 um long since the east chains must take their share of new flops (E2),
was laid on M6 beside the clock branch ``clknet_5_1__f_clk`` for 30 um and
added 3.7 fF to it, which launched six registers 6.4 ps later. Blocking the
tracks beside every clock wire changed routes and hold repair all over the
block (r44, r45), and double spacing on every long touched net did too
(r49). In r51 the change measures, after the first route, how far each
touched net runs on the track beside an untouched clock wire, and lays a
net again at double spacing when that exceeds 10 um (``net23054``, 42.9 um,
and ``eco_load_net_144``, 10.5 um). Done after the hold repair (r50), the
delay cells had already been placed against a loss that the coupling caused.

The window moved in r34 because a touched net took an M7 track beside a
trunk. The change now blocks the tracks beside the feedthroughs' M7 runs
for the touched nets, stopping 5 um short of the north and south edges,
where the blockages had cut the port nets' pin access and made the router
lay 13 of them again (r37).

The stage of r51 went into the release run release-8, which met every limit
with the same figures (run record release-8).

====================================================================
release-18: release 1.9, the output at a core reset and shift timing
====================================================================

Release-18 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit c369e63 with an empty build folder, on four threads, beside the
project's own folder so that sign-off's lock check compared the locked files.
It built raa_enc, raa_enc_fast and raa_enc_lanes4 from the RTL to GDS and
views, signed each off, and ran its project checks, the final netlist's
equivalence, the window check and the power report against release 1.7, in
87 min 42 s. The outlines, pins, straps and spare tile grid are release 1.8's.
The RTL holds every clock gate enable fed by a valid pipeline low while the
core reset acts (commit 79818f8), the shift constraints time the lockup latch
hops and the clock gates' SE pins (commit a4488ca), and raa_enc_lanes4's
stage spare regions leave out their clock gates (commit c369e63). raa_enc's
and raa_enc_fast's layouts are byte for byte those of the first release run,
release-18a (see Trials below).

.. code-block:: text

   SIGNOFF PASS raa_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: raa_enc exit 0, project checks exit 0
   SIGNOFF PASS raa_enc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: raa_enc_fast exit 0, project checks exit 0
   SIGNOFF PASS raa_enc_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: raa_enc_lanes4 exit 0, project checks exit 0
   PASS  lockup hop setup               scan_lockup_6_0 (clk) to u_apb_regs.pay_wdata_q[1]$_DFFE_PP_/SI (pclk): 2256.0 ps at 2500 ps offset   (raa_enc, SS)
   PASS  lockup hop hold                scan_lockup_6_1 (pclk) to u_in_asm.shift_q[88]$_DFF_P_/SI (clk): 2456.1 ps at 2500 ps offset   (raa_enc, SS)
   PASS  clock gate SE hold             16 of 16 SE pins timed, worst 133.8 ps at u_acc2.g_part[1].u_gate_acc.u_icg/SE   (raa_enc, FF)
   scan shift: 16 chains, 606 shift cycles, pclk offsets -2.5, +2.5 ns, 0 failures   (raa_enc)
   full load               18.662        17.687     0.948  at most 0.97 PASS     (raa_enc, logic mW: release 1.7, this, ratio)
   quiet idle               3.857         1.783     0.462  at most 0.50 PASS

Sign-off's bench now holds ``out_data`` across a core reset, and its gate
simulation runs the same bench on each final netlist; both passed at every
level. Afterwards, on the run's build, ``make check-faults``
failed every one of its 35 bad inputs at each level with the line that names
it, the three shift timing faults among them.

.. figure:: release-18_layout.png
   :width: 45%

   raa_enc as routed in release-18 (``raa_enc.small.png``);
   ``release-18_layout_lanes4.png`` is raa_enc_lanes4's.

The output at a core reset
==========================

``rtl/seq_ctrl.sv`` drove the output register's gate enable as
``s2_valid[4]``. The core reset clears ``s2_valid`` at the same edge at which
``acc2`` clears ``out_valid``, and a clock gate latches its enable while
``clk`` is low, so in the cycle before that edge the enable was still high,
the gate opened once more and ``out_q`` loaded the next word of the cut group
while ``out_valid`` fell. The read and accumulate enables of both stages and
the assembler's shift and write enables had the same cause, with no effect at
a port. Each of the seven is now qualified by the core reset (commit 79818f8).

.. list-table:: The locked bench's run ``core_reset`` (seed 7)
   :header-rows: 1

   * - RTL
     - LANES 8
     - LANES 4
     - LANES 6
   * - release 1.8 (dfbda56)
     - fails: ``out_data changed while out_valid is low``, cycle 16872
     - the same
     - the same
   * - release 1.9 (79818f8)
     - passes, with the other eleven runs and the stack testbench
     - the same
     - the same

The project's bound check (``tb/gate_reset_check.sv``) stops a run when any
of the seven enables is high at an edge at which the core reset acts. Of the
three faults that undo one qualification each, the locked bench caught the
output and stage 1 read faults but not the write fault, because none of its
resets takes hold in the one cycle of four in which ``word_valid_q`` is high.
The core reset gate testbench (commit 94787a6) resets at every phase of word
assembly and in both stages, and must see each enable's pipeline bit high at
a reset edge at least once. ``tb/run_bench.sh 8 --faults`` then caught all
twenty faults (1689 s). The assembler's port proof against release 1.7 now
compares ``write_data`` in the cycle after each edge that requests a write,
since the message bank drops the write at a reset edge (commit e7f01e4);
prove and cover pass at LANES 8 and 4.

Shift timing
============

The shift constraints held the SE pin of every clock gate at 0, which was
needed only while shift also held ``scan_en_i`` at 1, and they applied the
crossing exceptions (no hold check, a 1 ns bound on data alone) to chain 6's
two lockup latch hops, whose clocks must in fact be in phase. From commit
a4488ca the gates' SE pins are free and timed, the clocks carry 2.5 ns of
uncertainty between them in shift, and the exceptions end on every data pin
of the receiving clock's registers but ``SI``. The project's shift timing
check reads each final layout at SS and FF:

.. list-table:: Shift timing on raa_enc_lanes4's layout of release-18-t1, release 1.8's constraints against release 1.9's
   :header-rows: 1

   * - item
     - release 1.8's ``shift.sdc``
     - release 1.9's ``shift.sdc``
   * - lockup hop setup, both hops
     - not a check between the two clocks (data-only bound)
     - +2,248.7 and +2,448.5 ps at SS
   * - lockup hop hold, both hops
     - no timed path
     - +2,628.4 and +2,429.2 ps at SS
   * - clock gate SE setup and hold
     - no SE pin of 8 gates timed
     - 8 of 8, worst +4,562.5 and +198.5 ps at SS
   * - registers clocked in shift
     - 2,471 of 2,471
     - 2,471 of 2,471

.. list-table:: Release-18, shift timing check, worst of both hops and all gates
   :header-rows: 1

   * - level
     - hop setup, SS / FF (ps)
     - hop hold, SS / FF (ps)
     - gate SE setup, SS (ps)
     - gate SE hold, SS / FF (ps)
   * - raa_enc
     - 2,256.0 / 2,356.4
     - 2,456.1 / 2,468.6
     - 4,506.3
     - 242.6 / 133.8
   * - raa_enc_fast
     - 2,210.6 / 2,330.0
     - 2,434.4 / 2,451.5
     - 4,232.8
     - 347.0 / 200.9
   * - raa_enc_lanes4
     - 2,264.2 / 2,358.0
     - 2,449.0 / 2,458.3
     - 4,561.2
     - 215.9 / 115.2

Each hop has half the 10 ns period less the 2.5 ns offset, so about 2.2 to
2.5 ns of slack is what the derivation in *raa_enc specification*, section
Shift clocks, leaves. Sign-off's own slack, crossings and exceptions checks
passed in shift with these constraints at every level. The scan shift
simulation ran each final netlist with ``pclk`` 2.5 ns early and 2.5 ns late,
and every chain shifted every bit right.

Against release 1.8
===================

.. list-table:: Release 1.8 (release-17) against release 1.9 (release-18)
   :header-rows: 1

   * - figure
     - raa_enc 1.8
     - raa_enc 1.9
     - raa_enc_fast 1.8
     - raa_enc_fast 1.9
     - raa_enc_lanes4 1.8
     - raa_enc_lanes4 1.9
   * - setup slack at SS, worst (ps)
     - +6.0
     - +3.2
     - +6.2
     - +5.2
     - +7.9
     - +7.9
   * - setup slack at SS, register paths (ps)
     - +14.4
     - +44.4
     - +59.0
     - +54.0
     - +50.5
     - +48.4
   * - hold slack at FF (ps)
     - +4.4
     - +4.8
     - +4.4
     - +4.4
     - +5.7
     - +1.9
   * - ``clk`` insertion and skew at SS, macros included (ps)
     - 293.2, 72.1
     - 279.7, 65.4
     - 289.4, 73.4
     - 301.2, 65.5
     - 231.6, 62.0
     - 227.7, 64.7
   * - placed cells
     - 26,906
     - 27,502
     - 28,915
     - 28,902
     - 15,102
     - 15,080
   * - sign-off power at full load (mW)
     - 76.85
     - 76.87
     - 92.39
     - 92.44
     - 41.34
     - 41.38
   * - logic, power report: full load, busy idle, quiet idle (mW)
     - 17.67, 2.17, 1.82
     - 17.69, 2.11, 1.78
     - 21.63, 2.56, 2.16
     - 21.68, 2.58, 2.20
     - 9.48, 1.57, 1.39
     - 9.52, 1.55, 1.37
   * - ratios to release 1.7 (targets at most 0.97 and 0.50, 0.60 at four
       lanes)
     - 0.947, 0.417, 0.472
     - 0.948, 0.405, 0.462
     - 0.957, 0.429, 0.479
     - 0.959, 0.432, 0.488
     - 0.951, 0.522, 0.580
     - 0.955, 0.516, 0.570
   * - static IR at full load, VSS and VDD
     - 1.76%, 1.24%
     - 1.76%, 1.39%
     - 1.53%, 1.74%
     - 1.54%, 1.48%
     - 1.83%, 1.38%
     - 1.83%, 1.67%
   * - bottom copy's select need at SS and FF (ps)
     - -62.6, 21.9
     - -66.9, 19.2
     - -99.7, 6.8
     - -95.6, 8.5
     - -73.3, 9.1
     - -76.9, 10.4
   * - hold cells: macro pins with one, APB inputs, other registers
     - 472, 550, 622
     - 293, 602, 612
     - 660, 557, 768
     - 373, 562, 721
     - 181, 516, 283
     - 320, 423, 321
   * - spare groups
     - 66
     - 65
     - 66
     - 64
     - 40
     - 41

The RTL change is seven AND gates, but placement, the tree and repair take
a different course from a changed netlist, so every level's figures moved as
they do between trials. At every level the worst setup is a feedthrough
against its 150 ps pin-to-pin bound (``apb_pwdata_i[12]``, ``apb_paddr_i[9]``
and ``apb_pwdata_i[2]``) and the worst hold the output hold of an
``apb_prdata`` feedthrough against the forwarded clock at FF. The register
paths keep +44.4, +54.0 and +48.4 ps of setup (raa_enc's worst is now an
APB event counter, its accumulator loop +58.9 ps) and +5.2, +5.2 and
+4.7 ps of hold. raa_enc_lanes4's output hold fell to +1.9 ps, where
release 1.8's worst hold was a register path at +5.7 ps. The skew fell
under the flow's 70 ps aim at raa_enc and raa_enc_fast and rose to 64.7 ps
at raa_enc_lanes4. raa_enc gained 596 placed cells while its hold cells
fell by 137; the difference lies in repair and the power-recovery round,
whose cell counts were not compared by class. The macro pins that need their
planned cell fell at raa_enc and raa_enc_fast and rose at raa_enc_lanes4
(181 to 320), and the VDD drop rose at raa_enc and raa_enc_lanes4 and fell at
raa_enc_fast; the causes were not analysed, and every pin still has at most
one cell and each rail stays under 2%. The spare groups follow the tiles
that hold logic: raa_enc and raa_enc_fast each have one group fewer than in
release-17, and raa_enc_lanes4 one more, stage 1's own.

At raa_enc_lanes4 the quiet-idle logic power is 1.369 mW against release
1.8's 1.393 mW, and its clock tree 0.656 against 0.681 mW, with 70 buffers
on the ungated tree against release 1.8's 73. Release-18a's layout of the
same RTL had 86 there and read 0.607 (see below), so the 0.60 target rests
on the tree builder's clustering of the ungated sinks.

Not checked in this run: the scan patterns of the new netlists (the chip
makes them), path classes against release 1.8's layouts (release-17's
databases were not kept, so the comparison rests on the recorded figures
above), the macros' access power and timing beyond their typical-only views,
and glitch power.

Trials and the first release run
================================

**release-18-t1** (the mended RTL of commit 79818f8 and the shift
constraints of commit a4488ca, in the working build). Each level was built
to GDS and views and given sign-off's slack, electrical and sdc checks, and
sign-off's lock, design, bench, coverage and mutant checks at raa_enc and
raa_enc_lanes4. Every item passed, with the same mutant survivors as
release 1.8 (28 at raa_enc; 9 and 107 at raa_enc_lanes4). The assembler's
port proof failed there in its base case, at the reset edge, which led to
the proof's change above (commit e7f01e4).

**release-18a** (commit e7f01e4, the same layouts as t1). SIGNOFF PASS at
all three levels, and every project check passing at raa_enc and
raa_enc_fast (``make check-faults`` 35 of 35 at each). At raa_enc_lanes4
two project checks failed:

.. code-block:: text

   FAIL  spare unit regions             groups inside each unit's box: sequencer 6, apb 2, assembler 1, stage1 0, stage2 7; 1 faults, first stage1 (55.5 56.6 68.7 104.9 um) holds no group
   quiet idle               2.401         1.458     0.607  at most 0.60 FAIL

Stage 1's spare region at four lanes is its four ``first_q`` flops and its
two clock gates. The check leaves the gates out, as cells of the clock tree,
and the tree stage moves them beside the flops they drive: at global
placement they stood at (49.8, 109.7) and (64.9, 108.5) um and set the box
6 um wider and 5 um taller than the flops alone, and the tile group x02y03,
2 um inside that box, ended 3 um west of the final one. The quiet-idle
logic power rose from release 1.8's 1.393 mW to 1.458 mW, all of it in the
clock tree (0.747 against 0.681 mW, with every unit as before). The
ungated part of the tree, which toggles at idle, had 86 buffers against
release 1.8's 73 for the same 514 sinks: eight more leaf buffers and six
more macro-feed buffers. The tree builder clusters the ungated sinks from
where placement left them, and nothing in the RTL change reaches them.

**release-18-t2** (an own group for every unit of fewer than eight cells,
not committed). Stage 1 at four lanes took its own group at the unit cell
nearest the median, which with the gates counted was a gate at (64.9,
108.5) um; the group ended above the final box.

**release-18-t3** (commit 15295ac without its anchor change: no stage
region counts its gates). Stage 1 at four lanes is then four flops that all
lie on the edges of its box, and its own group at the flop nearest the
median, on the box's west edge, was legalised out of it: the check found no
group inside the final box (55.4 to 68.7 by 56.6 to 104.9 um). The
quiet-idle ratio was 0.578.

**release-18-t4** (commit 15295ac: no stage region counts its gates, and a
unit's own group stands at its region's middle). raa_enc_lanes4 passed the
spare check, sign-off's slack and electrical checks (setup +7.9 ps, hold
+1.9 ps) and the power report (quiet idle 0.570, with 70 buffers on the
ungated tree). raa_enc's stage 2 box without its gates is a 5.4 um strip
along the east edge, which took a group of its own; its layout moved, and
sign-off's slack failed:

.. code-block:: text

   fail output_setup/func/SS: -0.009747 ns (at least 0), apb_pwdata_i[23] to apb_pwdata_o[23]; 1 of 611 endpoints miss, by 0.009747 ns in all

The flow's own extraction read +3.3 ps on that path. Timed with sign-off's
parasitics instead, the net from the input buffer to the mid-height
repeater, 1.7 kohm and 22 fF on M7 with a branch to the APB register, gives
25.1 ps of wire delay against 18.0 ps, with the same total resistance and
capacitance. The second ECO round had rebalanced the bit with two pads for an
expected +9.8 ps of setup, which left no room for that difference. Fix: the
eight-lane levels keep their gates in the stage regions, where each box
spans most of the block's height and has kept a tile group through every
release, and raa_enc_lanes4 alone leaves them out (commit c369e63). The
spares stage then gives raa_enc and raa_enc_fast release-18a's layouts byte
for byte and raa_enc_lanes4 t4's.

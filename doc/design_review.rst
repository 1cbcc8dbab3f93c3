=============
Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, and a later review of the changed design added S1 to S3. The
change of the APB port budgets from the registers' mean clock arrival to the
block's own pins was reviewed before release 1.1, from the requirements, the
plan, the limits and the change, and added A1 to A5. The last column gives
the tests and runs that cover each case, with their status in the release
run on the RTL frozen at commit 7534e86: release-3 (commit 16c0acd) for
R1 to S3, release-5 (commit 2243d06) for A1 to A5. Change 1 (``ERR_INFO``
and ``CONFIG.REVISION``, made as an ECO on release 1.1's routed layout) was
reviewed from the requirements, the plan, the limits and the released
interface specification, and added E1 to E3, covered in the release 1.2 run
(release-9). Change 2 (the macros' input hold met with one planned cell per
pin, in a new layout of release 1.2's design) was reviewed from the
requirements, the plan and release 1.2's measured clock, hold, setup and
power figures, with the kit's timing views of the macros and the delay
cells, and added H1 to H8, covered in the release 1.3 run (release-12).
Change 3 (the speed grade raa_enc_fast at 1.2 GHz, a drop-in for release
1.3) was reviewed from the requirements, the plan and the block's records,
with the class budgets recomputed at 0.833 ns, and added G1 to G3, covered
in the release 1.4 run (release-13). Change 4 (spare cells for metal-only
fixes at both levels, and the scan enable timed in the shift mode) was
reviewed from the requirements, the plan, the block's scripts and records and
sign-off's help, and added M1 to M5, covered in the release 1.5 run
(release-14). Change 5 (release 1.6: a write to ``APB_STATUS`` or
``CONFIG`` ends with ``PSLVERR`` and ``CONFIG.REVISION`` reads 2, made in
metal alone on release 1.5's routed databases of both levels with its spare
cells) was reviewed from the requirements, the plan, the block's RTL, scripts
and records and sign-off's help, and added N1 to N3, covered in the release
1.6 run (release-15).

Change 6 (release 1.7: release 1.6's patch rolled into the RTL and bench of
every level, both levels laid out again from it, and the four-lane derivative
raa_enc_lanes4) was reviewed from the requirements, the plan, the locked
limits, sign-off's help and the kit's macro views, and added D1 to D4,
covered in the release 1.7 run (release-16). The review found no serious
fault, and apart from these four minor ones it found the change sound.

Change 7 (release 1.8: power measured at full load and at idle, IR at
full-load power, the input assembler's wide registers clock-gated, and the
three levels laid out again in release 1.7's outlines) was reviewed from the
requirements, the plan, the block's RTL, bench, scripts and records, the
kit's Liberty and sign-off's help, and added P1 to P4, covered in the release
1.8 run (release-17). The review worked the gate enables through the group
protocol, the three-edge APB reset, the setup of ``in_valid`` into a gate at
0.833 ns and sign-off's port skew with gated sinks, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At ``LANES`` = 6 a word is 384 bits, but LANES / 4 macros per bank
       gives one 256-bit macro, and a 96-bit beat can't carry two whole rows.
       At ``LANES`` = 4 the old beat map names rows 4 to 7, which don't exist.
     - serious
     - ceil(LANES / 4) macros per bank. Each beat carries a 16-bit slice of
       every row, and elements are reduced after the word is assembled.
     - Testbench at LANES 4 and 6 against the model's vectors, in CI.
       Passing.
   * - R2
     - With two rows per beat, ``in_data[0]`` carries row 4 in beat 4w + 2, so
       every input bit has to cross into the other lane band.
     - minor
     - The sliced beat of R1 keeps each lane's input pins in its own band.
     - check-floorplan (pin order and lane bands), in CI. Passing.
   * - R3
     - Counting "stage 2 starts 256 cycles after stage 1" from the index read
       puts stage 2's reads at 511 + j, on top of stage 1's last writes to the
       same single-port bank.
     - minor
     - The 256 cycles are counted from stage 1's first intermediate write to
       stage 2's first intermediate read.
     - Assertions in the message and intermediate bank RTL (no read and
       write on one macro in a cycle), the age check of the intermediate SRAM
       model in the project's simulations, and the bench's bit-exact outputs.
       Passing.
   * - R4
     - With ``rst_n`` low a ``STATUS`` read waits forever for its acknowledge
       and blocks the bus of all four copies. An index write caught by
       ``rst_n`` can be committed and still end with ``PSLVERR``. Resetting
       one toggle alone flips its parity and replays a stale request.
     - serious
     - Core-side accesses fail at once while the APB side sees the core in
       reset. The core commits and acknowledges in one edge. A core in reset
       refuses what is pending. (The APB reset side was changed again by S1.)
     - Bench runs core_reset, apb_reset, reset_sweep_write and
       reset_sweep_read. Passing.
   * - R5
     - ``out_valid`` sat in the output register behind the stage-2 clock gate.
       A synchronous reset can't clear it there, so random valid words can
       appear after power-up or after scan shift.
     - serious
     - ``out_valid``, ``out_start`` and every flop that a reset clears are on
       the ungated clock. Only data registers are gated.
     - check-xprop (four-state simulation), and sign-off gatesim from random
       and all-ones starts. Passing.
   * - R6
     - A core reset ending in mid-traffic, or ``CTRL.EN`` rising mid-group,
       sees a beat without a start and sets a false sticky error. Dropped beats
       can't be counted while the counter is held in reset.
     - minor
     - After a core reset beats are ignored until the next start. Only beats
       dropped because ``EN`` was low at their start are counted.
     - Bench runs core_reset and protocol. Passing.
   * - R7
     - Reading index entry 0 at the end of cycle 255 starts stage 1 before
       beat 255 has been checked. A restart on beat 255 then collides with the
       new group's writes to the same message bank.
     - minor
     - Stage 1 starts only after the check of beat 255. With the message write
       register the fixed latency became 522 cycles.
     - Bench run protocol (start on beat 255). Passing.
   * - R8
     - An index table whose second field repeats an address leaves an
       intermediate address unwritten, and stage 2 reads stale data, possibly
       non-canonical.
     - minor
     - No hardware fix. The specification states that the later position
       wins, that an unwritten address reads what the bank last held, and
       that only a permutation gives the bit-exact result.
     - Specification and model. The bench programs permutations only.
   * - R9
     - Capture cycles of a scan test write random entries into the index
       table, and synchronous resets can't prevent it.
     - minor
     - No hardware fix. Software rewrites the table after a scan test.
     - Specification and integration notes. No test.
   * - R10
     - ``apb_prdata_i`` has 5 ns of input delay and ``apb_prdata_o`` 5 ns of
       output delay, which leaves 10 - 5 - 5 - 0.03 = -0.03 ns for the merged
       path, about 180 ps short once its gates are counted.
     - serious
     - Every ``_i`` to ``_o`` path gets a 150 ps pin-to-pin exception with a
       written reason. The 5 ns budgets apply to register paths only.
     - Sign-off timing in func and shift (setup +4.2 ps, hold +9.2 ps), and
       check-timing's feedthrough pin-to-pin check (146.2 ps worst, at
       ``apb_prdata_i[15]``). Passing.
   * - R11
     - The macros' Liberty puts 1.345 pJ on every clock edge, about 24 mW for
       the nine at 1 GHz, which the IR analysis adds to the stated macro
       powers. A budget of 33 mW for the macros understates the current by
       about 35%.
     - minor
     - IR is analysed with the stated powers on top of Liberty power, about
       110 mW in all. The grid has M2 rails beside the M1 rails and M5
       straps every 5.4 um to carry it.
     - Sign-off ir with the stated macro powers, 1.70% on VSS and 1.25% on
       VDD against 2%. Passing.
   * - R12
     - Meeting the macros' 50 ps input hold with an early macro clock needs it
       30 to 35 ps early at FF, which is 55 to 64 ps at SS, and leaves under
       25 ps of the 80 ps skew for everything else.
     - minor
     - Macro input hold is met with hold buffers. The macro clocks run ahead of
       the registers' mean by only 15 ps.
     - Sign-off hold at FF (+9.2 ps) and sign-off clocks (224 ps insertion,
       23.8 ps skew at SS over the registers), with check-timing's insertion
       and skew check on the same layout (257.5 ps, 34.5 ps over all 4,215
       sinks, the nine macro clock pins included). Passing.
   * - S1
     - An APB reset during a core-side access loads the request toggle from
       the acknowledge while the core keeps answering, so the core performs
       the access again on every round trip while the reset lasts.
     - serious
     - The APB reset clears the request toggle. The ``pclk``-synchronised APB
       reset passes through a second synchroniser into ``clk``, and while that
       copy is asserted the core loads its acknowledge from the synchronised
       request and performs no access. A copy from the raw pin could replay a
       stale request when the ``pclk`` synchroniser resolved one edge late.
     - Bench reset sweeps. Passing.
   * - S2
     - ``CTRL.EN`` falls at beat 100 of an enabled group. One rule finishes
       the group that has started, the other drops and counts beats 100 to
       255 as they arrive, and a beat can't be both.
     - minor
     - ``EN`` is sampled at each ``in_start``, and that value alone decides for
       every beat up to the next start.
     - Bench run protocol (``EN`` cleared and raised mid-group). Passing.
   * - S3
     - Where stacked copies abut, a chain that ends on a ``pclk`` flop can feed
       a ``clk`` flop at the next copy's scan input, a crossing between clocks
       without a lockup latch.
     - serious
     - In the scan plan every chain starts and ends with ``clk`` flops, and
       ``pclk`` flops sit only in the middle, between lockup latches.
     - check-floorplan's scan chain rules. Every chain starts and ends with
       ``clk`` flops, and the 91 APB flops sit in the middle of chain 6
       between two lockup latches. Passing.
   * - A1
     - With sign-off's BUFx4 driver and 10 fF load the forwarded ``pclk`` of
       release-3 is 136.9 ps late at SS. Hold at an ``_o`` pin then needs at
       least 144.9 ps of early delay, which is 160.1 ps late, over the 150 ps
       bound, so no bit has a window.
     - serious
     - The forward path is built like a data feedthrough, with the pclk tree
       on a branch behind its pin buffer: 91.2 ps late at SS and 64.8 ps at
       FF. The fast bits get chains of one or two strong SLVT buffers, chosen
       from their timing at SS and at FF. Delay cells were tried first, but
       keep only 44% of their SS cost as early delay at FF, against 51 to
       59% for these buffers.
     - Sign-off slack at SS, TT and FF (output hold on every ``_o`` pin and
       the 150 ps bound): +6.3 ps to the bound at SS, output hold +11.6 ps
       (SS), +8.6 ps (TT) and +6.5 ps (FF). The window per class is in run
       record window-1. Passing.
   * - A2
     - The flow repairs hold with SS and FF in one session, where the
       generated clock ``pclk_out`` gets the slow corner's latency at both.
       Repair would then pad the feedthroughs against a wrong clock.
     - serious
     - The forward path and the feedthroughs are built by script and timed
       one corner to a session (``flow/window.tcl``). Every net of a
       feedthrough is kept from the two-corner repairs, and the read-data
       merge cells too, after trial-w3 found hold buffers inside them.
     - The flow's one-corner window at FF against sign-off's output hold at
       FF on the same layout: +5.4 and +6.5 ps worst. Passing.
   * - A3
     - The ``apb_*`` entry of the limits named only func, so in shift the
       catch-all, counted from the mean, bound the APB ports while the
       constraints, shared by both modes, count from the pins.
     - serious
     - The locked entry names func and shift. 5 ns is half the pclk period
       in both, so nothing is eased.
     - Sign-off ``sdc`` and slack in shift, with the same APB figures as in
       func. Passing.
   * - A4
     - The views may differ from flat timing by 10 ps or 3% on every arc,
       which is wider than the window, while the stack check timed only the
       views.
     - serious
     - The stack check also times four copies flat, from the final netlist
       and SPEF with 5% OCV, at SS and FF, and compares the views with flat
       timing on the forward arc and each class of feedthrough.
     - check-stack, flat, at SS and FF. The views differ from flat timing by
       at most 0.2 ps on these arcs, 2% of the narrowest class window
       (5.9 ps at FF). Passing.
   * - A5
     - Setup no longer composes down a stack: each copy adds its data's late
       delay less its clock's early delay to the inputs' arrival, so the last
       copy sees the bus later than the 5 ns at which each copy was signed
       off.
     - minor
     - The stack check judges setup at every copy's APB input registers with
       the bus 5 ns after the top copy's edge.
     - check-stack, flat, at SS and FF: +3,629.6 ps at the last copy at SS.
       Passing.
   * - E1
     - "The nearest leaf of its own clock's tree" can be a leaf behind an
       accumulate stage's clock gate, which is off whenever no group is in
       flight. A stray beat then sets ``PROTO_ERR`` while ``ERR_INFO`` gets
       no edge and reads kind 0, a core reset leaves it stale, and
       equivalence sees an enable that the RTL lacks.
     - serious
     - New ``clk`` flops take a leaf of the ungated ``clk`` tree only, and
       new ``pclk`` flops the APB register branch. The layout step traces
       each new flop's clock back to its port and stops on a clock gate.
     - Sign-off ``equiv``, ``rtl`` and ``gatesim`` of ``raa_enc_eco1``, and
       the bench run ``err_info`` (a stray beat with both stages idle, kind 3
       captured). Passing in release-9.
   * - E2
     - "Chains within a few flops" lets the ten flops of the assembler join
       one chain (278 flops against 268), which the floorplan and scan check
       fails, and stitching by nearest place in the APB block can land
       between the two stages of a synchroniser.
     - serious
     - Each new flop joins the chain with the fewest flops among those that
       hold its clock, between two flops of its own clock, and never after a
       synchroniser's first stage.
     - check-floorplan (chains within one flop, no chain ending on a first
       stage, each first stage followed by its own second stage, bad input
       ``sync_split``) and the scan shift simulation on the ECO's layout.
       Passing in release-9: 270 to 271 flops a chain, 0 faults.
   * - E3
     - "Writes to ``ERR_INFO`` are ignored with OKAY" is false while
       ``CORE_RESET`` = 1, where a core-side address answers ``PSLVERR`` at
       once, and when a core reset refuses a pending write.
     - minor
     - Writes have no effect and end as any core-side write does.
     - Bench run ``err_info``: a write to ``0x028`` while ``CORE_RESET`` = 1
       (``PSLVERR``, no wait state), five reads and five writes of ``0x028``
       pending when ``rst_n`` falls, of which at least one write must be
       refused and one must end OKAY, each without effect, and a normal
       write (OKAY after the handshake, no effect). Passing in release-9's
       sign-off bench and at LANES 8, 4 and 6 (*Top-level testbench*,
       section Results of the release 1.2 bench), and the fault
       ``write_loads_err_info`` is caught.
   * - H1
     - The plan made the macro clock advance as large as the budget allows under
       a 70 ps cap. Release 1.2's skew of 48.9 ps is the macros' 12.2 ps advance
       plus a register tail of 36.7 ps above the mean, so the cap allows a
       advance of about 33 ps at SS, and 55 to 64 ps would give 92 to 101 ps of
       skew. The worst pin's relief depends on its own launching flop, not on
       the mean.
     - serious
     - Skew is the latest minus the earliest ``clk`` sink at SS with the late
       derate, macros included, and stays at or below 70 ps. Each pin's cell
       is sized by that pin's own slack at FF with the advance the tree gives;
       the advance grows only where the path tables show a gain.
     - check-timing's insertion and skew, sign-off hold at FF and the hold
       cell count on release-12's layout: 259.9 ps and 56.9 ps at SS, hold
       +4.4 ps, at most one cell on each macro pin. Passing.
   * - H2
     - Removing about 3,300 cells raises the SLVT share, which is a share of
       all cells.
     - minor, checked
     - None needed: release 1.2 has 1.4% SLVT, so the share rises to about
       1.6% against 25%.
     - check-timing's SLVT share on release-12's layout: 1.5% (422 of
       27,588). Passing.
   * - H3
     - A fixed total of 3,000 hold cells need not follow from release 1.2's
       mix, since its classes other than the macro chains were never counted.
     - minor
     - Release 1.2's hold cells are counted by class with the same script
       before the flow changes; the targets are one cell per macro pin and no
       more than release 1.2 in each other class.
     - check-hold-cells on release-9's layout (run record hold-1: 4,952 macro
       input, 680 APB input register, 833 other register) and on
       release-12's: 513 macro input, one a pin, 562 APB input register,
       810 other register. Passing.
   * - H4
     - General hold repair after the per-pin cells can add a second cell on
       a macro input net whose first cell falls short, and break the
       one-cell rule unseen.
     - minor
     - The repairs set the macro pins' hold aside (setup repair too, since it
       also buffers for hold), the planned cells are sized before and after
       them, and the count reports the cells on each macro pin.
     - check-hold-cells per pin, with the bad input ``macro_pin_second_cell``;
       trials hold-t1 to hold-t5 (run record hold-2). Release-12: 1,649 pins
       with no cell, 513 with one. Passing.
   * - H5
     - One cell sized exactly to a typical-only 50 ps hold has no allowance,
       where the buffer chains carried some.
     - minor
     - Each cell is sized for 5 ps of slack over the need at FF, judged in the
       ECO rounds on parasitics extracted as sign-off extracts them, since
       the router's own extraction read the macro pins up to 7.8 ps better.
     - Sign-off hold at FF on release-12: +4.4 ps at a macro input, with the
       macro classes 5.1 to 5.7 ps over the check in the path tables.
       Passing.
   * - H6
     - "As large as the budget allows" contradicts "the path tables decide",
       and an advance costs setup on every register-to-macro path, chip and
       write enables included.
     - minor
     - The advance is the smallest that the tables justify: 30 ps, where the
       planned cells reached their floor while the register-to-macro classes
       kept over 360 ps of setup.
     - Path tables by class at the tree stage for advances of 15, 20, 25, 30
       and 40 ps (trials hold-t10 to hold-t14, run record hold-2).
   * - H7
     - Power at TT is 65.4 mW, of which 58.5 mW is the macros' estimate, so
       the saving is hidden in the total.
     - minor
     - The target is set on logic power, the total less the macros' share.
     - Sign-off power of release-12 against release-9, split in the run
       record release-12: 6.894 mW of logic against 6.956 mW, 65.372 mW
       against 65.436 mW in all. Release-10 had missed it (7.016 mW, run
       record hold-3). Passing.
   * - H8
     - A drop-in whose chains are stitched again needs new scan patterns at
       the chip, and ``CONFIG.REVISION`` cannot tell release 1.3 from 1.2.
     - minor
     - The integration notes say both; the function is unchanged, so the
       revision field stays 1.
     - *raa_enc integration notes*, section Hand-off.
   * - G1
     - The floorplan derived the core from the synthesized cell area at 53%.
       Release 1.3 synthesized to 3,075 um^2 of cells, and about 2% more
       snaps the width one macro-grid step up, to a die of 172.368 x
       237.6 um (40,955 um^2). That is over the locked die area and moves
       every east, north and south pin.
     - serious
     - Both levels take release 1.3's die and core as fixed figures (die
       171.936 x 237.6 um, core 167.616 x 233.28 um). The floorplan check
       holds raa_enc's synthesized utilization to 53% within 1%, and
       raa_enc_fast's synthesized cell area to release 1.3's plus 10% (at
       most 3,383 um^2, a utilization of at most 0.540).
     - The pin table check on the fast level's LEF, sign-off's die area
       goal and the floorplan check's utilization line, in the release 1.4
       run (run record release-13): 845 pin shapes as in release 1.2, the
       die 171.936 x 237.6 um, synthesized utilization 0.538. Passing.
   * - G2
     - The plan's output row took the clock insertion off the output budget
       (803 - 400 - 260 - 60 = +80 ps) and proposed a shorter tree to the
       output strip. The port budgets count from the registers' mean
       arrival, so the insertion cancels and the row is about +330 ps. An
       earlier output strip would pull ``out_q`` away from the mean that
       sign-off's clock check holds and cut output hold at FF on 514 ports.
     - minor
     - The output strip gets no earlier clock. The specification's sentence
       that counted the insertion against the output budget is corrected.
     - Sign-off clocks and slack at SS and FF on ``out_*`` in the release
       1.4 run, and *raa_enc specification*, section Timing budgets.
       ``acc2`` to the output register keeps +628.3 ps of setup at SS, and
       the ports +13.5 ps of hold at FF. Passing.
   * - G3
     - Read registers at the macro pins need a register at each of the two
       macros of a bank, 512 more flops and an RTL change, and they move the
       bank mux and about 69 um of return wire onto ``data_q`` to ``acc_q``,
       the failing loop class. Release-10 gives the intermediate reads
       +237 ps, so about +70 ps at 0.833 ns with no move.
     - minor
     - Dropped as a means. The intermediate reads keep +178.1 ps at the
       tree stage in trial fast-t0.
     - Path tables by class at the tree stage (run record fast-1) and at
       sign-off in the release 1.4 run: the intermediate reads keep
       +201.8 ps at SS. Passing.
   * - M1
     - With ``scan_en_i`` free in shift, its feedthrough to ``scan_en_o`` is
       timed with 5 ns in and 5 ns out in a 10 ns period: 10,000 - 5,000 -
       5,000 - 30 - about 146 ps gives about -176 ps at SS at both levels.
       The 150 ps pin-to-pin bound stood only in the flow's constraints.
     - serious
     - The shift mode gives the feedthrough its 150 ps pin-to-pin bound, as
       the flow does.
     - Sign-off slack in shift at SS and FF, and the project's feedthrough
       check at SS, in the release 1.5 run (release-14): the feedthrough
       class keeps +4.6 ps (raa_enc) and +5.5 ps (raa_enc_fast) in shift,
       worst feedthrough 146.4 and 143.9 ps. Passing.
   * - M2
     - The path from ``scan_en_i`` into the 91 ``pclk`` flops falls under the
       plain 1 ns ``clk`` to ``pclk`` bound, which counts the port's 5 ns
       input delay: about 5,438 ps of arrival against 946 ps required, about
       -4.5 ns on all 91 pins.
     - serious
     - The shift mode bounds that path by the crossing bound after the scan
       input budget (5,000 + 1,000 ps), as the flow's constraints do.
     - Sign-off slack in shift at SS, and the path tables' class ``scan
       enable`` in shift, in release-14: +456.6 ps and +494.3 ps over all
       4,328 SE pins. Passing.
   * - M3
     - With the scan enable free, sign-off's crossing search takes the scan
       ports as 0 and no longer follows the chains, so the shift-only entry
       for the lockup latches matches no crossing and the crossings check
       fails at both levels.
     - serious
     - The shift-only lockup entry is removed; the latch allowance and the
       scan shift simulation cover the latches. The reset entry takes
       ``shift`` as well.
     - Sign-off crossings in both modes and the scan shift simulation
       (``check-scan-shift``), in release-14: 8 of 8 crossing items, and 16
       chains shifted with no failure, at both levels. Passing.
   * - M4
     - The plan listed the spares under one allowance for constant outputs
       and unread inputs. Those findings concern the block's ports, each
       allowance takes one kind, and a name that matches nothing fails, so
       sign-off's structure check would fail.
     - serious
     - No allowance for the spares. One is listed by name only if a check
       reports it, and none did.
     - Sign-off structure at both levels, in release-14: 7 of 7 items with
       no entry for the spares. Passing.
   * - M5
     - One group per 20 um tile with logic gives about 70 to 85 groups on
       release 1.4's floorplan, not 50, so about 1,000 spare cells.
       ``raa_enc`` placed 27,588 cells against its goal of 28,600, which
       leaves 4 to 148 cells of room.
     - serious
     - The plan counts about 80 groups and 1,000 cells. The placed-cell goal
       of ``raa_enc`` is raised by the spare count, 792 cells in trial
       spares-s4, to 29,392, before the first release run. The fast level's
       goal of 30,400 stands.
     - Sign-off's goal on placed cells and the spare check's group count, in
       release-14: 28,436 of 29,392 placed cells at raa_enc and 29,847 of
       30,400 at raa_enc_fast, with 66 and 65 groups. Passing.
   * - N1
     - Sign-off's DRC checks 87 of the die's 432 windows of 10 um, drawn
       without regard to what changed, so each window of the fix is checked
       with a chance of about one in five, and a fix over three windows is
       checked in full well under 1% of the time, at spare pin access that
       no run has tried. A DRC error there goes into the metal masks of all
       16 copies.
     - serious
     - The fix's windows are listed from its wires and spares
       (``drc_windows.tsv``: 5 at raa_enc, 4 at raa_enc_fast), and DRC is run
       again with further ``--seed`` draws, each in its own folder, until
       ``make fix-drc-windows`` finds every listed window checked by a
       passing draw. Until then the fix's DRC stands open.
     - Sign-off drc on each fixed layout at the default and further draws,
       in release-15: raa_enc's 5 windows checked by the default draw and
       draw 6, raa_enc_fast's 4 by draw 1, each with no judged marker.
       Passing.
   * - N2
     - Both changed terms contain ``serve``, so both add paths from
       ``apb_psel``. Sign-off times the select from 0 ps at each copy's pin,
       the flow's -60 ps lives only in its own constraints, and the stack
       check lists the select need only as information. A new select path
       with +10 ps of hold at its pin passes every check but raises the
       bottom copy's need from 65.2 ps to about 171 ps at FF.
     - serious
     - The fix's own timing times ``apb_psel`` from -60 ps. The stack check
       fails on a fixed layout when the bottom copy's select need exceeds
       release 1.5's (1.9 and 65.2 ps at raa_enc, -11.3 and 59.3 ps at
       raa_enc_fast), with a bad input that must fail. The mapping adds no
       select path to the error response, and bit 5 takes bit 4's gate with
       its path. Fix wires beside the error response's pclk leaf first raised
       the need by 0.1 ps, so the fix keeps them off clock wires.
     - check-stack on each fixed layout at SS and FF, its bad input
       ``fast_select``, and the fix's own timing, in release-15: 1.8 and
       65.2 ps at raa_enc, -11.3 and 59.2 ps at raa_enc_fast, and the
       faster select failing at both. Passing.
   * - N3
     - Destroying the touched nets' wires and rerouting incrementally also
       moves neighbouring nets and the clock trunks, since the router ignores
       FIXED wires and ``dont_touch`` there. ``nets_rerouted`` then exceeds
       the fix's own count, the kept upper layers differ, and the
       feedthrough window can move.
     - minor
     - The fix's nets are routed in a scratch session from the DEF with
       every other net held as special wiring, and spliced in. Every other
       net's routing, every component and every section outside the nets
       must equal release 1.5's DEF line for line, or the stage fails.
     - Sign-off frozen (base layers and M5 to M9) and goals (10 nets
       rerouted at most), and the splice's comparison, in release-15: 17 of
       17 frozen items with 0 changes, 10 nets rerouted, and 31,796 and
       32,471 other nets equal to release 1.5's. Passing.
   * - D1
     - The plan called the rolled-in patch "change 2", which in the plan is
       release 1.3's macro hold work, and said nothing of the reference
       model.
     - minor
     - The plan names the patch of change 5 (``eco/change2.patch`` in the
       project's numbering) and states that the model does not change, since
       it has no APB registers. The lock holds the rolled-in RTL and bench.
     - Sign-off lock, design and bench at every level, and the bench's APB
       cases for ``APB_STATUS`` and ``CONFIG``. In release-16 sign-off's lock, design and bench passed at all three levels (16 of 16 bench items each). Passing.
   * - D2
     - The plan let the core grow in width if the channel was congested. A
       10 um growth gives about 23,400 um^2 of core against about
       21,650 um^2 at 53%, which relaxes the utilization. It also gave the
       channel 15 um and the strips 32 um.
     - minor
     - The outline stands once it is derived. The strips are sized from their
       flops and the channel takes the rest, about 35 um (37.2 um as
       derived, with strips of 5.4 um). Under congestion the strips and the
       control rows give way, not the 53%.
     - check-floorplan on the level's placed design (utilization, aspect
       and keep-outs), and the global router's overflow and the layout
       picture in run record lanes4-1. In release-16 check-floorplan held raa_enc_lanes4 at 0.530 synthesized utilization and an aspect of 1.419 with no cell in a halo, and global routing overflowed by 2 edges, which detailed routing closed with 0 violations (2 to 7 edges at the message pins in the trials of run record lanes4-1). Passing.
   * - D3
     - The plan ran the derivative's mutants in CI only if time allowed.
     - minor
     - The derivative's mutants run in CI on every landing. The levels' steps
       run side by side to keep CI near 20 minutes.
     - CI on every landing. CI passed in 335 s at commit 9cfb5ab with the level's mutants (29 of 30 caught). Passing.
   * - D4
     - Halos were counted two ways. The message pair abutted (95.8 um) and
       the intermediate pair had a halo around each macro (172.3 um), which
       set the core 2 um too tall. The plan also did not say that the index
       table (10.5 x 44.2 um with its halo) fits only upright, on a side of
       the message pair with 44.2 um free.
     - minor
     - One rule: stacked macros meet on their short edges, which carry no
       pins, with one halo around the stack. The east column is then
       170.2 um and the core at least 631 rows (170.37 um). As built, the
       two macros of a stack stand 0.12 um (2.5 M4 pitches) apart, since the
       first route of an exact abutment left the corner pins beside the
       shared edge without spacing, and the east column is 170.28 um. The
       message pair is placed with 44.2 um free on the index table's side
       (46.7 um on the north side as built).
     - check-floorplan (macro orientation and keep-outs), and *raa_enc
       specification*, section Four-lane derivative raa_enc_lanes4.
       In release-16 check-floorplan passed the macro facing, the stacks 0.12 um apart and the index table north of the message pair. Passing.
   * - P1
     - Sign-off's power had no window, so it averaged the whole workload run:
       at least 12.8 us of table programming with no group in flight and
       random idle data, then eight groups in about 2.6 us. About 83% of the
       7.02 mW logic figure was idle, full load was never measured, and IR
       was analysed at that average. Gating the input register cuts the idle
       stream's toggling, so a 5% "full-load" target would be met by the
       idle saving alone, while true full load gains only the write
       register's skipped clocks (about 0.6 mW).
     - serious
     - Each level's ``[power]`` table takes the traffic window, from the
       first ``in_start`` to the last ``out_valid``, a project check
       confirms that it holds the eight groups, IR is analysed at that
       power, and the full-load target is 3%.
     - Sign-off power and ir at each level with the window, and
       check-power-window (with its fault, the window one group later) and
       the power report at full load. In release-17 sign-off's power and ir passed at every level on the window (IR at most 1.83%), check-power-window passed with all eight starts and 2,048 words inside, and its fault failed as it must. Passing.
   * - P2
     - A bound on the bottom copy's select need at release 1.7's own figures
       leaves no margin. At raa_enc FF it needs 42.0 ps of hold slack on the
       select's paths against the flow's early select, where the flow
       guaranteed only 0 and release 1.7 had 42.2 ps (an earlier trial had
       41.5 ps, which would fail); at raa_enc_fast 53.8 against 53.9 ps. The
       stack check's bad input can also pass where a layout lands under the
       bound by more than the fault's gain.
     - serious
     - Each level's flow pads the select's paths against an early select
       time of its bound less 5 ps, less three copies' pclk lag (-107.2,
       -118.9 and -102.6 ps). The bad input keeps its bound at the smaller
       of the set bound and the base layout's own need.
     - check-stack at SS and FF at each level, with the bounds, and
       check-faults. In release-17 the needs were -62.6 and 21.9 ps (raa_enc), -99.7 and 6.8 ps (raa_enc_fast) and -73.3 and 9.1 ps (raa_enc_lanes4) against their bounds, and the faster-select fault failed at each level, at raa_enc by 2.9 ps against the layout's own need where the set bound would have let it pass. Passing.
   * - P3
     - At four lanes the ungated ``clk`` flops fall from 1,052 to 476 with
       the assembler gated, and the fixed idle load that stays (five macro
       clock pins, their feed buffers, the gates, spare flops, the trunk and
       ``pclk``) puts the quiet-idle ratio at about 0.51 to 0.55 with
       ``in_data`` held, so a one-half target fails there, while with random
       ``in_data`` it passes easily. Neither the stimulus nor a per-level
       target was fixed.
     - serious
     - Quiet idle holds ``in_data``. Busy idle is the workload's table
       programming with random data, and is reported. The quiet-idle target
       is one half at raa_enc and raa_enc_fast and 60% at raa_enc_lanes4.
     - The power report on release 1.7's layouts (run record power-1) and
       release 1.8's, with the same windows and stimulus. In release-17 quiet idle was 0.472, 0.479 and 0.580 of release 1.7's, full load 0.947, 0.957 and 0.951, and busy idle 0.417, 0.429 and 0.522. Passing.
   * - P4
     - The plan called part of the macros' 58.5 mW access power. It is
       24.2 mW of Liberty clock energy, 1.16 mW of leakage and the 33 mW of
       fixed estimates added for IR, so a script with its own power report
       reads about 33 mW less than sign-off.
     - minor
     - The specification states the split, and only logic power (the total
       less the macros) is compared between reports.
     - The power report against sign-off's groups on the same layout: in
       run record power-1 its logic at full load agreed with sign-off's to
       0.03% at every level, and its macros to 0.02 mW once the estimates
       are taken off. Passing.

The change 3 review did not check whether a 5.4 um M6 pitch fits over the
intermediate macros, the scan enable tree timed at the functional period in
the flow's constraints, output hold on ``out_*``, the period of the power
check or the Liberty match. M6 was not made denser, and the index table got
M5 straps of its own instead. The scan enable was given the crossing bound
in the fast level's flow constraints. Output hold, the power check with
the workload at 0.833 ns and the Liberty match passed in the release 1.4
run (release-13).


The change 4 review did not check the tiles' real occupancy on a routed
layout, skew from spare flops in edge tiles, hold at FF in shift on the scan
enable's pins, whether tie fan-out repair runs after the spares go in,
router pin access for a metal-only fix, or the stack of four copies in
shift. The spare check counts the tiles on the final layout (64 hold logic
at each level, none without a group). Spare flops hung on the nearest leaf
after the tree raised raa_enc's skew from 56.9 to 72.0 ps, because the
groups at the south edge lie up to 86 um from any leaf, so the flops are
given to the tree builder instead (run record spares-1). Hold at FF on the
SE pins in shift is in the path tables' class ``scan enable``. Tie fan-out
repair runs after the spares go in and leaves their tie nets alone, which
are ``dont_touch``, and the spare check finds every spare input on its own
group's ties on the final layout. No metal-only fix was made, so router pin
access for one is untried. The stack check times the scan links between
copies in shift, and the scan enable's feedthrough down the stack only
against the 150 ps bound of each copy, not against the shift mode's port
budgets.

The change 5 review did not check any netlist (which gates exist to tap and
how many spares the mapping needs), how much hold delay the spare buffers and
inverters give at FF, pin access at the spares, coupling of the new wires onto
the feedthrough window, whether register names survive the patched synthesis,
the mutant draw on the patched RTL, or whether the rebuilt release 1.5
database equals the released one. The mapping needs two spare NAND2 and no
buffer, because inverted ``pwrite`` is taken behind the APB input hold cells,
and the fix's own hold at FF is at least +53 ps at its registers. The rebuilt
release 1.5 DEFs equal release-14's byte for byte, register names match
(sign-off's equivalence pairs them), and the patched RTL's draw leaves the
same one survivor, proved invisible again. The fix's wires first coupled
onto a pclk leaf (run record fix-1). The feedthrough window is measured on
each fixed layout by the project's timing check.

The change 6 review did not check the timing of any real path, congestion in
the channel, IR drop on the smaller grid, the exact register count at four
lanes, whether the bench toggles 85% of the wrapper's port bits, the pitch of
the north and south pins over the east column, which has no rows near the
pins, CI's run time with three levels, or the bottom copy's select need on
the levels laid out again. The level's first synthesis has 2,424 registers.
The flow places the APB and scan-enable pins over the channel, the only
stretch of the north and south edges with rows at mid-height for the
feedthrough repeaters. The other figures come from release-16.

The change 7 review did not check whether the tree keeps raa_enc's skew
within 80 ps once the write register's leaf is gated, the write register's
new clock arrival against the message macros' planned hold cells, ``in_data``
hold at a gated input register, the other-register hold class against its 33
cells of headroom, the macros' clock feeds, which the tree takes only from
ungated buffers, whether the assembler's port proof converges, and mutants,
coverage, IR and the cell count beyond the direction of change. Release-17 measured them: raa_enc's skew is 72.1 ps
(within 80 ps, over the flow's 70 ps aim), every macro pin has at most one
hold cell, the other-register class is 622, the assembler's proof converges
at both lane counts (k-induction, about 7 minutes in all), and mutants,
coverage, IR and the cell count pass at every level. The first trial's class
read 1,156 until the scan chains kept each gate's flops together (run
record release-17).

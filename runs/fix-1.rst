=============================================
fix-1: the metal-only fix of release 1.6
=============================================

Change 2 makes a write to ``APB_STATUS`` or ``CONFIG`` end with ``PSLVERR``
and sets ``CONFIG.REVISION`` to 2, in metal alone on release 1.5's routed
database of each level (*raa_enc specification*, section The fix of release
1.6). These trials ran the fix stage (``flow/fix.tcl``) on release 1.5's
databases rebuilt by make from the frozen design in the development build
folder, commits 18bfb1b to 6d1a66c. Both rebuilt final DEFs equal run
release-14's byte for byte, so the fix starts from the released layouts.

What the patched synthesis changes
==================================

The fixed netlists were proved equivalent to the patched RTL at both levels
(``make fix-equivalence``). As a control, release 1.5's final netlist of
raa_enc was compared with the patched RTL and failed, with the first
difference where the change puts it::

  Verdict: NOT-EQUIVALENT (exit 1)
  Found difference for PO: apb_prdata_o[4] (index 0)

The next state of ``pslverr_own`` and of read data bits 4 and 5 changes, and
no other register's. Both levels' netlists have the same gates there (an AND5
for the unmapped-address term, an OAI21 on bit 4 and a NOR2 on bit 5), so one
mapping serves both.

Trials
======

fix-f1 (18bfb1b) found the gates and routed 10 nets on raa_enc on M1 to M4
with no router violation, every one of the 31,796 other nets equal to the
start. At raa_enc_fast it stopped: ``no inverter on pwrite behind its hold
cells (net2774)``. The fast netlist inverts ``pwrite`` between its two hold
chains, not after the last one. The query now walks from the pin through
buffers and inverters and takes the inverted net that reaches logic behind
the most cells: ``net3859`` 15 cells from the pin at raa_enc and ``net2726``
11 cells at raa_enc_fast, both behind the hold cells.

fix-f2 made the final database by reading the spliced DEF into a new
session. Its abstract gained ``PIN VDD`` and ``PIN VSS`` on M8 and M9, which
release 1.5's abstract does not have, so the LEF would differ from release
1.5's. The database read from the DEF describes the supply pins differently
from the one that the flow saved. The final database is now the edited one,
taken from release 1.5's, with the routed wires encoded from the scratch
route, and its DEF is checked equal to the spliced DEF. The abstract then
equals release 1.5's at both levels.

fix-f3 was sign-off's first run of raa_enc_eco2, before the patch held the
bench. It passed frozen (17 of 17 items), goals (no cell added, removed,
moved or resized, 10 nets rerouted), timing, DRC and LVS. It failed the
bench, coverage, mutants and gate simulation, all on the old bench's
expectation, and the record, since ``runs/signoff.csv`` had no row for the
new level before a run with ``--record``::

  BENCH FAIL CONFIG reads 0x01004028, expected 0x01004018 (test apb, cycle 163, time 163300)

The project checks then failed the stack's select bound at raa_enc::

  FAIL  flat select need, copy 3, SS   hold until 2.0 ps after the top port's pclk edge (at copy3/u_apb_regs.pslverr_own$_SDFF_PP0_/D), at most 1.9 ps
  FAIL  flat select need, copy 3, FF   hold until 65.3 ps after the top port's pclk edge (at copy3/u_apb_regs.pslverr_own$_SDFF_PP0_/D), at most 65.2 ps

The select's own path to ``pslverr_own`` had not changed. Its data arrived
0.01 ps later, but the capture clock did too: the extracted capacitance of
``clknet_leaf_1_apb_pclk_i``, the pclk leaf of ``pslverr_own``, rose by
0.083 fF, since fix wires ran on M3 and M4 on the tracks beside it (M3 at
x = 55.989 um next to the leaf's M3 at 56.025 um, M4 two tracks from it).

fix-f4 kept the fix's wires 0.15 um from every clock wire on M3 to M7 with
obstructions in the scratch session. Over the whole die the router reported
44,292 violations between held wires and the obstructions, which no fix
wire causes and it could not mend. The obstructions were limited to 5 um
around the fix's cells, and the router's count to violations that name a fix
net, with the whole-die check of the final database kept. At raa_enc one
such violation stayed, a V1 cut short on ``_00038_`` beside the read data
flops, where an obstruction over the flops' clock pins left the pin no
clean access.

fix-f5 (6d1a66c) leaves the tracks over the fix's own cells free. Both levels
route with no violation on the fix's nets and none in the final database's
check, and the stack bounds pass:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - fix-f3
     - fix-f5
   * - raa_enc pclk leaf of ``pslverr_own``, added capacitance
     - 0
     - +0.083 fF
     - +0.005 fF
   * - raa_enc select need, bottom copy, SS and FF
     - 1.9, 65.2 ps
     - 2.0, 65.3 ps
     - 1.8, 65.2 ps
   * - raa_enc_fast select need, bottom copy, SS and FF
     - -11.3, 59.3 ps
     - not run
     - -11.3, 59.2 ps
   * - nets routed, layers
     - n/a
     - 10, M1 to M4
     - 10, M1 to M4 (V1 to V3) at both levels
   * - other nets equal to release 1.5's
     - n/a
     - all
     - 31,796 and 32,471 of as many
   * - fix's own hold at FF, ``pslverr_own``, ``prdata_own[4]``, ``[5]``
     - n/a
     - n/a
     - raa_enc +53.3, +85.9, +75.0 ps; fast +61.7, +68.8, +60.9 ps

The fix's own setup at SS at those registers is over 660 ps at both levels,
and the block's worst slack is that of release 1.5 (+8.3 ps at raa_enc and
+9.8 ps at raa_enc_fast with the flow's constraints).

The patched design
==================

With the patch's bench, sign-off's function checks of raa_enc_eco2 pass:
bench 16 of 16, coverage, gate simulation 24 of 24 and mutants, with the
same survivor as release 1.5 (``u_apb_regs.resp_rdata_q[25]`` stuck at 0 at
the core's APB reset). ``make eco-mutant-proof`` proves that mutant
invisible at the ports of the patched ``apb_regs`` as well::

  PASS: no port of apb_regs tells mutant.patch from the design (unbounded proof)

The patched bench passes at LANES = 8, 4 and 6 with the stack testbench, and
its fault run caught all 17 faults, three of them of the change (its notes
in the patch's ``tb/README.rst``). It found that a write whose setup phase
falls at the first ``pclk`` edge after ``apb_presetn_i`` rises ends after two
wait states, where *raa_enc interface*, section Resets, said "possibly with
one more wait state". Release 1.5 answers reads and ``CTRL`` writes the same
way, so the text was corrected, not the design.

DRC windows
===========

The fix's wires and spares touch 5 windows of sign-off's 10 um grid at
raa_enc and 4 at raa_enc_fast (``drc_windows.tsv``). On the fix-f3 layouts
the default draw and draws 1 to 4 checked 4 of raa_enc's 5 windows (not
window 6,10, which holds the spare group), and the default draw and draw 1
all 4 of raa_enc_fast's. Those layouts were then routed again, so those draws
no longer count, and the release run's record lists the draws on the final
layouts.

Not checked here: the three-edge case of the APB reset, which the simulated
synchroniser never takes, and hold and the select need with the macros'
typical-only views (estimates, as for release 1.5).

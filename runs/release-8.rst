=====================================================================
release-8: release 1.2 with release 1.1's register slack given back
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 662546f,
with an empty build folder. The change stage is the one of trial r51 in run
record eco-1: release-7's stage, plus M7 blockages beside the feedthroughs
clear of the die's edges, long touched nets beside clock wires laid again at
double spacing, delay cells where a lighter net cost an old endpoint hold,
and the flavour swaps of ``flow/restore.tcl``, judged with parasitics
extracted as sign-off extracts them. The run rebuilt release 1.1 and signed
it off, made the change, built the ECO's GDS and views, signed off
``raa_enc_eco1`` and ran the project checks on the ECO's layout and views.
It took 52 minutes on four threads (sign-off at -j 4), with other runs
beside it, and ended with make's exit status 0. The layout picture is
release-8_layout.png.

Release 1.1 came out bit for bit as in release-5 (the final DEF is the same
file), with the same sign-off figures in runs/signoff.csv. The ECO's layout is
that of trial r51, byte for byte.

Sign-off's summary lines::

  SIGNOFF PASS raa_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  frozen       6 of 6 items passed
  PASS  goals        9 of 9 items passed
  SIGNOFF PASS raa_enc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and from ``raa_enc_eco1`` (shift gives the same at SS and FF)::

  output_setup/func/SS 0.005792 ns (at least 0), apb_pwdata_i[14] to apb_pwdata_o[14]
  setup/func/SS 0.03707 ns (at least 0), u_apb_regs.evt_group_in_q$_SDFF_PP0_/QN to u_apb_regs.g_count[0].value_q[31]$_DFF_P_/D
  output_hold/func/FF 0.006495 ns (at least 0), apb_prdata_i[26] to apb_prdata_o[26]
  hold/func/FF 0.007945 ns (at least 0), u_in_asm.write_data[505]$_DFFE_PP_/QN to u_in_asm.write_data[511]$_DFFE_PP_/SI
  cells_added 356 (at most 356)
  cells_resized 36 (at most 36)
  nets_rerouted 743 (at most 791)
  drop/VSS 1.7014 % (at most 2), 11.9 mV at u_idx_table.u_sram.u_macro (64.228, 117.984)

The project checks on the ECO's layout and views::

  PASS  scan chains                    16 chains of 270 to 271 flops (spread 1 allowed), 4330 elements, 92 pclk flops, 2 lockup latches, 0 flops left out, 0 faults
  PASS  clk insertion, SS              263.8 ps at u_acc1.g_lane[4].data_q[43]$_DFF_P_/CLK (max 350 ps at SS); 4246 sinks, ...
  PASS  clk skew, SS                   48.9 ps, earliest 214.9 ps at u_mid_bank.g_bank[1].g_part[0].u_sram.u_macro/clk (max 80 ps at SS)
  PASS  feedthroughs, SS               83 ports, worst 144.4 ps at apb_paddr_i[8] (max 150 ps)
  PASS  SLVT share                     1.4% (456 of 31851 logic cells; 359313 physical cells not counted; max 25%)
  scan shift: 16 chains, 606 shift cycles, 0 failures
  xprop: PASS
  PASS  model SS at 20 ps, 10 fF     3372 arcs, 0 outside the limit
  PASS  flat pin hold, copy 0, FF      +5.8 ps at apb_paddr_o[9]: data early 75.5 ps, forwarded pclk late 61.7 ps after the top port's edge
  PASS  flat register setup, copy 3, SS +3617.1 ps at copy3/u_apb_regs.pay_wdata_q[21]$_DFFE_PP_/D from apb_paddr_i[4], 87 endpoints
  project checks: all passed
  Verdict: EQUIVALENT (exit 0) ... (the ECO's final netlist against the patched RTL)
  PASS  held nets and cells            521 nets (12723 wire segments) and 432 cells compared ..., 0 changed
  PASS  window ss                      88 rows, worst change 0.4 ps at bit apb_pwdata_o[14] setup slack 12.3 -> 11.9 (limit 0.5 ps)
  PASS  window ff                      88 rows, worst change 0.3 ps at bit apb_pwdata_o[14] hold slack 8.1 -> 8.4 (limit 0.5 ps)
  PASS  slack func ss setup            10766 release endpoints, worst loss 4.7 ps at u_seq_ctrl.s1_msg_bank[3]$_DFF_P_/SI (limit 5.0 ps), ...
  PASS  slack func ff hold             10759 release endpoints, worst loss 4.3 ps at u_apb_regs.g_count[4].value_q[0]$_DFF_P_/SI (limit 5.0 ps), ...
  PASS  slack shift ss setup           10757 release endpoints, worst loss 4.7 ps at u_seq_ctrl.s1_msg_bank[3]$_DFF_P_/SI (limit 5.0 ps), ...
  PASS  slack shift ff hold            10750 release endpoints, worst loss 4.3 ps at u_apb_regs.g_count[4].value_q[0]$_DFF_P_/SI (limit 5.0 ps), ...
  PASS  eco comparison                 held layout, windows and slack unchanged within limits
  eco checks: all passed
  signoff: raa_enc exit 0, raa_enc_eco1 exit 0

The change and the swaps, from the stage logs::

  change: eco_load_net_144 runs 10.5 um beside clock wires, laid again at double spacing
  change: net23054 runs 42.9 um beside clock wires, laid again at double spacing
  change: u_seq_ctrl.s1_mid_bank[3]$_DFF_P_/SI loses 13.7 ps of hold, delay cell before u_seq_ctrl.s1_mid_bank[3]$_DFF_P_/SI
  change: u_apb_regs.cmd_sel_q[5]$_DFFE_PP_/D loses 12.0 ps of hold, delay cell before _28262_/A
  change: 9 delay cells give back the hold that old endpoints lost
  restore: func, 0 swaps applied, 34 more; over the limits before: 166 setup, 0 hold; after: 7 setup, 0 hold; 13 cells refused for hold
  restore: shift, 34 swaps applied, 2 more; over the limits before: 7 setup, 0 hold; after: 3 setup, 0 hold; 7 cells refused for hold

The comparison holds the 95 endpoints that ``flow/change.tcl`` lists as
rebuilt (the D pins of the 63 registers whose next-state logic the patch
rebuilt, and the SI pins behind new flops) to non-negative slack instead of the
5 ps limit, because their paths are new. 82 of them are timed in both
layouts. At SS 48 lose more than 5 ps of setup, the worst
``u_apb_regs.resp_rdata_q[0]`` D, whose read multiplexer now takes
``ERR_INFO``, with 194.6 ps lost and 203.2 ps left. At FF 4 lose more than
5 ps of hold: ``pready_own`` D (98.2 to 86.5 ps), ``prdata_own[4]`` D (111.7
to 104.5 ps), and two SI pins behind new flops (6.1 and 6.0 ps lost, 23.5 and
22.7 ps left). The figures are read from the comparison's endpoint tables of
this run, func and shift alike.

The stage's own limits are tighter than the project's (4 ps of setup), so
three endpoints stay over them at 4.2 to 4.7 ps, under the 5 ps of the
specification's change. The comparison reads the same figures as the stage:
both time sign-off's parasitics with the same constraints.

.. list-table:: ECO against release 1.1 (sign-off figures unless named)
   :header-rows: 1

   * - figure
     - release 1.1 (release-5)
     - release-7
     - release-8
   * - cells added, removed, moved, resized (sign-off)
     -
     - 347, 95, 0, 0
     - 356 (337 new and 19 renamed), 95 (76 and 19), 0, 36
   * - nets rerouted (sign-off), nets with new pins or wires (own count)
     -
     - 717, 766
     - 743, 791
   * - placed logic cells
     - 31,590
     - 31,842
     - 31,851 (+160 from the patch, 154 load buffers, 6 ties, 2 inverters,
       5 hold buffers, 1 repair buffer, 9 delay cells; 76 out)
   * - SLVT cells
     - 420
     - 420
     - 456
   * - setup at SS: APB output, registers
     - +6.3 ps, +38.4 ps
     - +5.9 ps, +36.7 ps
     - +5.8 ps, +37.1 ps
   * - hold at FF: APB output, registers
     - +6.5 ps, +7.9 ps
     - +6.5 ps, +7.9 ps
     - +6.5 ps, +7.9 ps
   * - window, worst move of a feedthrough (check-eco-compare)
     -
     - 0.4 ps at SS and FF
     - 0.4 ps at SS, 0.3 ps at FF
   * - release 1.1 endpoints: worst setup loss at SS, worst hold loss at FF
       (func and shift)
     -
     - 11.7 ps (148 over 5 ps), 13.4 ps (8 over)
     - 4.7 ps, 4.3 ps (none over)
   * - clock insertion and skew at SS (check-timing)
     - 263.0 ps, 48.9 ps
     - 263.7 ps, 48.9 ps
     - 263.8 ps, 48.9 ps
   * - scan chains
     - 268 to 269 flops
     - 270 to 271 flops
     - 270 to 271 flops
   * - IR drop VSS, VDD
     - 1.70%, 1.20%
     - 1.70%, 1.20%
     - 1.70%, 1.20%
   * - power at TT (estimate)
     - 65.38 mW
     - 65.44 mW
     - 65.44 mW
   * - cell area
     - 4,217.1 um^2
     - 4,243.7 um^2
     - 4,244.2 um^2
   * - DRC stock markers (not judged), judged
     - 38,838, 0
     - 38,904, 0
     - 38,887, 0

Not checked in this run:

- The four-state check (``xprop: PASS`` above) simulated the patched RTL, not
  the ECO's netlist. The check has since been given a netlist mode, which
  ``make project-checks`` now runs as well. Run alone with ``make check-xprop
  XPROP_NETLIST=...`` on 2026-12-26, it passed on this run's ECO netlist and
  on release 1.1's final netlist, with ``scan_out`` left out (*Project
  checks*, section Simulations).
- The floorplan check then held a synchroniser's first stage only from ending
  a chain. It now also requires each first stage to be followed by its own
  second stage, and run alone on this run's ECO layout it passed.
- Sign-off's equivalence and RTL simulation of the netlist hold ``scan_en_i``
  at 0 and leave the scan ports out (the configuration's inserted-scan
  table). The chains are covered by the scan shift simulation. The
  equivalence tool's run has the clock-pulse rule off, because the block has
  two clocks, so glitches on a clock are not looked for.
- Sign-off's mutant draw set aside mutants 2, 13, 14 and 107 by its own rule,
  without proof (each changes only a memory's idle pins, unused reads or word
  order, or scan mode), and drew others in their place.
- The window tables hold the 81 APB data bits and the forwarded clock. The
  scan enable feedthrough is not timed against ``pclk``, so it has no row. Its
  nets and buffers are among the held names, unchanged, and check-timing reads
  it at 128.3 ps at SS in release-5 and here alike.
- The DRC deck still samples 87 of the die's 432 windows with the
  memories as black boxes, power and IR rest on typical-only SRAM views, and
  the 37 old cells kept without load on the feedthrough branch nets are judged
  by sign-off's structure check only (their inputs are driven).
- 19 of the 36 flavour swaps are on cells with no pin on a net that the change
  touched (trial r52 in run record eco-1).

The margins to the 5 ps limit are 0.3 ps of setup and 0.7 ps of hold, and the
stage reaches them on its own copy of sign-off's extraction, so a later change
of the patch or of the router can lose them. The sign-off mutant draw of
``raa_enc_eco1`` leaves the same survivor as release-6 (``resp_rdata_q[25]``,
*Top-level testbench*, section Mutants).

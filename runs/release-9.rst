===========================================================
release-9: release 1.2 with the stronger bench and checks
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 1c6ed63,
with an empty build folder. It took 38 minutes on four threads (sign-off at
-j 4) and ended with make's exit status 0. The layout picture is
release-9_layout.png.

The run repeats release-8 on a commit whose design, constraints and layout
scripts make the same layouts. What is new is in the checks around them:

- The patched bench holds each access pending at a core reset to OKAY with
  the held value or to PSLVERR without effect, and times two pairs so that
  reads and writes of ``ERR_INFO`` each end both ways (review finding E3).
- ``make project-checks`` runs the four-state reset simulation on the ECO's
  final netlist as well as on the patched RTL. In release-8 it ran on the RTL
  only.
- The floorplan check requires each synchroniser's first stage to be followed
  in its chain by its own second stage (review finding E2).
- The change stage and the patch tool had two small pieces of repeated code
  merged.

Release 1.1's final DEF is the same file as in release-5 and release-8, and
``runs/signoff.csv`` came out unchanged. The ECO's changed and final DEF are
byte for byte those of release-8. The ECO's GDS differs from release-8's only
in the date fields of its library header and of its 133 structure headers
(804 bytes), which the GDS writer stamps with the time of the run. Commit
3e7dcc3 says that the ECO's stages gave release-8's GDS byte for byte; in that
check make did not write the GDS again, so the claim rested on the old file,
and this run is the one that settles it.

Sign-off's summary lines::

  SIGNOFF PASS raa_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  frozen       6 of 6 items passed, 86 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS raa_enc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and from ``raa_enc_eco1``::

  run/test=err_info,seed=11 pass BENCH PASS
  lines pass 100 % (at least 90), 298 of 298 covered
  branches pass 100 % (at least 90), 123 of 123 covered
  all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 3 set aside)
  control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
  cells_added pass 356 (at most 356)
  cells_moved pass 0 (at most 0)
  nets_rerouted pass 743 (at most 791)
  cells_resized pass 36 (at most 36)
  output_setup/func/SS pass 0.005792 ns (at least 0), apb_pwdata_i[14] to apb_pwdata_o[14]
  setup/func/SS pass 0.03707 ns (at least 0), u_apb_regs.evt_group_in_q$_SDFF_PP0_/QN to u_apb_regs.g_count[0].value_q[31]$_DFF_P_/D
  drop/VSS pass 1.7014 % (at most 2), 11.9 mV at u_idx_table.u_sram.u_macro (64.228, 117.984)
  total pass 65.44 mW on the run test=workload,seed=1, mode func, corner TT

The project checks on the ECO's layout and views::

  PASS  scan chains                    16 chains of 270 to 271 flops (spread 1 allowed), 4330 elements, 92 pclk flops, 2 lockup latches, 0 flops left out, 0 faults
  PASS  clk insertion, SS              263.8 ps at u_acc1.g_lane[4].data_q[43]$_DFF_P_/CLK (max 350 ps at SS); ...
  PASS  clk skew, SS                   48.9 ps, earliest 214.9 ps at u_mid_bank.g_bank[1].g_part[0].u_sram.u_macro/clk (max 80 ps at SS)
  PASS  feedthroughs, SS               83 ports, worst 144.4 ps at apb_paddr_i[8] (max 150 ps)
  PASS  SLVT share                     1.4% (456 of 31851 logic cells; 359313 physical cells not counted; max 25%)
  xprop: 16439 samples of every output but out_data, 0 unknown bits, 256 output words, 1 starts
  xprop: netlist, 16439 samples of every output but out_data and scan_out, 0 unknown bits, 256 output words, 1 starts
  scan shift: 16 chains, 606 shift cycles, 0 failures
  PASS  model FF at 80 ps, 40 fF     3372 arcs, 0 outside the limit
  PASS  flat pin hold, copy 0, FF      +5.8 ps at apb_paddr_o[9]: data early 75.5 ps, forwarded pclk late 61.7 ps after the top port's edge
  PASS  flat register hold, copy 0, FF +83.1 ps at copy0/u_apb_regs.pay_wdata_q[19]$_DFFE_PP_/D from apb_pwdata_i[19], 87 endpoints
  project checks: all passed
  Verdict: EQUIVALENT (exit 0) ... (the ECO's final netlist against the patched RTL)
  PASS  held nets and cells            521 nets (12723 wire segments) and 432 cells compared ..., 0 changed
  PASS  window ss                      88 rows, worst change 0.4 ps at bit apb_pwdata_o[14] setup slack 12.3 -> 11.9 (limit 0.5 ps)
  PASS  window ff                      88 rows, worst change 0.3 ps at bit apb_pwdata_o[14] hold slack 8.1 -> 8.4 (limit 0.5 ps)
  PASS  slack func ss setup            10766 release endpoints, worst loss 4.7 ps at u_seq_ctrl.s1_msg_bank[3]$_DFF_P_/SI (limit 5.0 ps), ...
  PASS  slack func ff hold             10759 release endpoints, worst loss 4.3 ps at u_apb_regs.g_count[4].value_q[0]$_DFF_P_/SI (limit 5.0 ps), ...
  PASS  eco comparison                 held layout, windows and slack unchanged within limits
  eco checks: all passed
  signoff: raa_enc exit 0, raa_enc_eco1 exit 0

Every figure of release-8's record (run record release-8) came out the same,
the rebuilt endpoints' included, since the layouts and parasitics are the
same. The bench's figures changed only where the bench did:

.. list-table:: release-8 against release-9
   :header-rows: 1

   * - figure
     - release-8 (662546f)
     - release-9 (1c6ed63)
   * - bench runs of ``raa_enc_eco1``, all passing
     - 12
     - 12, ``err_info`` with the pending accesses checked
   * - coverage, lines and branches
     - 298 of 298, 123 of 123
     - 298 of 298, 123 of 123
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (the same survivor)
   * - four-state reset simulation
     - patched RTL
     - patched RTL and the ECO's final netlist
   * - synchroniser stages paired in the chains
     - not checked
     - checked, 0 faults
   * - ECO's final DEF, GDS
     - (reference)
     - same DEF, GDS the same but for its dates

Not checked in this run:

- ``make check-faults`` is not part of ``make signoff``. It was run on a copy
  of release-8's build folder (*Project checks*, section Targets), and the
  bench's fault run (``build/eco/src/tb/run_bench.sh 8 --faults``, fourteen
  faults) was run on its own (*Top-level testbench*, section Results of the
  release 1.2 bench).
- Sign-off's mutant draw put 2 of its 30 mutants in the change's logic (25 at
  ``u_in_asm.evt_err_beat[1]`` and 97 at ``u_in_asm.err_kind[0]``, both
  caught). It set aside 2, 13, 14 and 107 by its own rule, without proof.
- Sign-off's equivalence and RTL simulation of the netlist hold ``scan_en_i``
  at 0 and leave the scan ports out, and the equivalence tool's run has the
  clock-pulse rule off, as in release-8.
- The window tables have no row for the scan enable feedthrough, whose nets
  and buffers are held and unchanged (128.3 ps at SS in check-timing).
- The DRC deck samples 87 of the die's 432 windows with the memories as black
  boxes, power and IR rest on typical-only SRAM views, and the 37 old cells
  kept without load on the feedthrough branch nets are judged by sign-off's
  structure check only.
- 19 of the 36 flavour swaps are on cells with no pin on a net that the change
  touched. Three ways of giving the slack back on touched nets alone missed
  the 5 ps limit (trials r31 and r52 to r54 in run record eco-1). The item
  was put in ``signoff/pending`` after this run, under a key of the project's
  own.

The margins to the 5 ps limit are still 0.3 ps of setup and 0.7 ps of hold.

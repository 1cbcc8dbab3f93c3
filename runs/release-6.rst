=====================================================================
release-6: release 1.2, change 1 as an ECO, SIGNOFF PASS at both levels
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 2f5ea86,
with an empty build folder. It rebuilt release 1.1 from RTL to GDS and views,
signed it off, applied change 1 to a copy of the design, testbench and model,
synthesized the copy, derived the gate-level patch, made the change on
release 1.1's routed database, built the ECO's GDS and views, signed off
``raa_enc_eco1`` and ran the project checks on the ECO's layout and views.
The whole run took 55 minutes on four threads (sign-off at -j 4). The
recorded figures of both levels are in runs/signoff.csv, and the layout
picture is release-6_layout.png.

Release 1.1 came out bit for bit as release-5: the same sign-off figures to
the last digit (setup +6.263 ps, hold +6.479 ps, ``max_delays_ns`` 668.58,
power 65.377 mW) and no change to runs/signoff.csv. The ECO's layout is the
one of trial r9 in run record eco-1.

Sign-off's summary lines::

  SIGNOFF PASS raa_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        8 of 8 items passed
  SIGNOFF PASS raa_enc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the slack items of ``raa_enc_eco1`` in func (shift gives the same)::

  output_setup/func/SS 0.006073 ns (at least 0), apb_pwdata_i[14] to apb_pwdata_o[14]
  setup/func/SS 0.037258 ns (at least 0), u_apb_regs.evt_group_in_q$_SDFF_PP0_/QN to u_apb_regs.g_count[0].value_q[31]$_DFF_P_/D
  output_hold/func/FF 0.0065 ns (at least 0), apb_prdata_i[26] to apb_prdata_o[26]
  hold/func/FF 0.007945 ns (at least 0), u_in_asm.write_data[505]$_DFFE_PP_/QN to u_in_asm.write_data[511]$_DFFE_PP_/SI
  drop/VDD 1.217 % (at most 2), 8.52 mV at clkbuf_leaf_47_clk (53.352, 105.57)
  drop/VSS 1.7019 % (at most 2), 11.9 mV at u_idx_table.u_sram.u_macro (64.228, 117.984)

and the project checks on the ECO's layout and views::

  PASS  scan chains                    16 chains of 270 to 271 flops (spread 1 allowed), 4330 elements, 92 pclk flops, 2 lockup latches, 0 flops left out, 0 faults
  PASS  clk insertion, SS              263.6 ps at u_acc1.g_lane[4].data_q[43]$_DFF_P_/CLK (max 350 ps at SS); 4246 sinks
  PASS  clk skew, SS                   49.1 ps, earliest 214.5 ps at u_mid_bank.g_bank[1].g_part[0].u_sram.u_macro/clk (max 80 ps at SS)
  PASS  feedthroughs, SS               83 ports, worst 144.4 ps at apb_paddr_i[8] (max 150 ps)
  PASS  SLVT share                     1.3% (420 of 31678 logic cells; max 25%)
  xprop: PASS
  scan shift: 16 chains, 606 shift cycles, 0 failures
  PASS  model SS at 20 ps, 10 fF     3372 arcs, 0 outside the limit
  PASS  flat pin hold, copy 0, FF      +5.7 ps at apb_paddr_o[9]: data early 75.5 ps, forwarded pclk late 61.7 ps after the top port's edge
  PASS  flat register setup, copy 3, SS +3513.2 ps at copy3/u_apb_regs.pay_entry_q[6]$_DFFE_PP_/D from apb_paddr_i[8], 87 endpoints
  project checks: all passed
  Verdict: EQUIVALENT (exit 0) ... (the ECO's final netlist against the patched RTL)
  PASS  held nets and cells            521 nets (12723 wire segments) and 432 cells compared ..., 0 changed
  PASS  window ss                      88 rows, worst change 0.5 ps at bit apb_pwdata_o[16] setup slack 13.7 -> 13.2 (limit 0.5 ps)
  PASS  window ff                      88 rows, worst change 0.3 ps at bit apb_pwdata_o[16] setup slack 57.9 -> 57.6 (limit 0.5 ps)
  FAIL  slack func ss setup            10766 release endpoints, worst loss 66.2 ps at u_seq_ctrl.s1_last[3]$_DFF_P_/SI (limit 5.0 ps), ...
  FAIL  slack func ff hold             10759 release endpoints, worst loss 12.9 ps at u_seq_ctrl.s1_mid_bank[3]$_DFF_P_/SI (limit 5.0 ps), ...
  eco checks failed: check-eco-compare

The run therefore ended with make's error: every check passed except the
limit of 5 ps on the slack that a register endpoint of release 1.1 may lose,
which stands in signoff/pending. Of 10,766 endpoints timed with sign-off's
parasitics, 285 lose more than 5 ps of setup at SS in func (233 at D, 43 at
SI, 9 at macro pins), the least slack among them being 40.6 ps, and 3 lose
more than 5 ps of hold at FF, the least being 26.3 ps. In shift 254 lose
more than 5 ps of setup, all with over 700 ps left. The 95 endpoints whose
paths the change rebuilt (D of the 63 registers with new logic, SI after
each new flop) are held to zero slack instead, and the worst of them has
+325.2 ps of setup and +15.6 ps of hold.

The cause is the loads that the change puts on nets of the layout. The patch
takes 215 signals from existing nets, each new flop's SI hangs on the output
of its predecessor in the chain, which is up to 110 um away (the output of
``u_acc2.g_lane[4].acc_q[15]`` went from 4.1 fF to 14.6 fF, which cost
``out_q[15]`` 58 ps), and the router lays the touched nets, and some of their
neighbours, anew. In the flow's own timing, trial r10 (a buffer beside each
driver takes the new loads) still lost up to 48.9 ps, and trial r12 (a
buffer beside each far predecessor) cut the count of endpoints over the
limit from 312 to 217, but both moved feedthroughs by up to 9 ps, since the
router then laid branch nets beside their trunks again (run record eco-1).

.. list-table:: ECO against release 1.1 (release-6, sign-off figures unless named)
   :header-rows: 1

   * - figure
     - release 1.1 (release-5 and release-6)
     - release 1.2 (ECO)
   * - cells added, removed, moved (sign-off frozen)
     -
     - 183 (164 new and 19 renamed), 95 (76 and 19), 0
   * - nets rerouted (sign-off), nets with new pins or wires (own count)
     -
     - 569, 624
   * - placed logic cells
     - 31,590
     - 31,678 (+32 flops, 128 gates and buffers, 4 hold buffers; 76 out)
   * - setup at SS: APB output, registers
     - +6.3 ps, +38.4 ps
     - +6.1 ps, +37.3 ps
   * - hold at FF: APB output, registers
     - +6.5 ps, +7.9 ps
     - +6.5 ps, +7.9 ps
   * - window, worst move of a feedthrough (check-eco-compare)
     -
     - 0.5 ps at SS, 0.3 ps at FF
   * - clock insertion and skew at SS (check-timing)
     - 263.0 ps, 48.9 ps
     - 263.6 ps, 49.1 ps
   * - scan chains
     - 268 to 269 flops
     - 270 to 271 flops
   * - IR drop VSS, VDD
     - 1.70%, 1.20%
     - 1.70%, 1.22%
   * - power at TT (estimate)
     - 65.38 mW
     - 65.43 mW
   * - cell area
     - 4,217.1 um^2
     - 4,234.2 um^2
   * - DRC stock markers (not judged), judged
     - 38,838, 0
     - 39,008, 0
   * - flat stack: APB pin hold copy 0 at FF, register setup copy 3 at SS
     - +5.7 ps, +3,629.6 ps
     - +5.7 ps, +3,513.2 ps

Not checked: the DRC deck still samples 87 of the die's 432 windows with the
memories as black boxes, power and IR rest on typical-only SRAM views, and
the 39 old cells kept without load on the feedthrough branch nets are judged
by sign-off's structure check only (their inputs are driven). CI
(``.ci/run`` with an empty HOME, in a fresh clone of 2f5ea86) passed all 14
steps in 9 min 41 s.

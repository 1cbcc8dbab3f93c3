=====================================================================
release-7: release 1.2 again, the change's loads kept off old nets
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit b774904,
with an empty build folder. The change stage is the one of trial r21 in run
record eco-1: new cells that load a net of release 1.1's layout hang on a
load buffer beside its driver, new flops join their chains on scan-only
links, and no feedthrough branch net is touched. Everything else is as in
release-6. The run rebuilt release 1.1 and signed it off, made the change,
built the ECO's GDS and views, signed off ``raa_enc_eco1`` and ran the
project checks on the ECO's layout and views. It took 48 minutes on four
threads (sign-off at -j 4), with other runs beside it. The layout
picture is release-7_layout.png.

Release 1.1 came out bit for bit as in release-5 and release-6, with the
same sign-off figures in runs/signoff.csv. The ECO's layout is the one of
r21, byte for byte.

Sign-off's summary lines::

  SIGNOFF PASS raa_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  frozen       6 of 6 items passed
  PASS  goals        8 of 8 items passed
  SIGNOFF PASS raa_enc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and from ``raa_enc_eco1`` (shift gives the same at SS and FF)::

  output_setup/func/SS 0.005927 ns (at least 0), apb_pwdata_i[14] to apb_pwdata_o[14]
  setup/func/SS 0.036736 ns (at least 0), u_apb_regs.evt_group_in_q$_SDFF_PP0_/QN to u_apb_regs.g_count[0].value_q[31]$_DFF_P_/D
  output_hold/func/FF 0.006498 ns (at least 0), apb_prdata_i[26] to apb_prdata_o[26]
  hold/func/FF 0.007945 ns (at least 0), u_in_asm.write_data[505]$_DFFE_PP_/QN to u_in_asm.write_data[511]$_DFFE_PP_/SI
  cells_added 347 (at most 347)
  nets_rerouted 717 (at most 766)
  drop/VSS 1.7014 % (at most 2), 11.9 mV at u_idx_table.u_sram.u_macro (64.228, 117.984)

The project checks on the ECO's layout and views::

  PASS  scan chains                    16 chains of 270 to 271 flops (spread 1 allowed), 4330 elements, 92 pclk flops, 2 lockup latches, 0 flops left out, 0 faults
  PASS  clk insertion, SS              263.7 ps at u_acc1.g_lane[4].data_q[43]$_DFF_P_/CLK (max 350 ps at SS); 4246 sinks, ...
  PASS  clk skew, SS                   48.9 ps, earliest 214.8 ps at u_mid_bank.g_bank[1].g_part[0].u_sram.u_macro/clk (max 80 ps at SS)
  PASS  feedthroughs, SS               83 ports, worst 144.4 ps at apb_paddr_i[8] (max 150 ps)
  PASS  SLVT share                     1.3% (420 of 31842 logic cells; 359309 physical cells not counted; max 25%)
  scan shift: 16 chains, 606 shift cycles, 0 failures
  xprop: PASS
  PASS  model SS at 20 ps, 10 fF     3372 arcs, 0 outside the limit
  PASS  flat pin hold, copy 0, FF      +5.8 ps at apb_paddr_o[9]: data early 75.5 ps, forwarded pclk late 61.7 ps after the top port's edge
  PASS  flat register setup, copy 3, SS +3614.0 ps at copy3/u_apb_regs.pay_wdata_q[21]$_DFFE_PP_/D from apb_paddr_i[4], 87 endpoints
  project checks: all passed
  Verdict: EQUIVALENT (exit 0) ... (the ECO's final netlist against the patched RTL)
  PASS  held nets and cells            521 nets (12723 wire segments) and 432 cells compared ..., 0 changed
  PASS  window ss                      88 rows, worst change 0.4 ps at bit apb_pwdata_o[17] setup slack 14.9 -> 14.5 (limit 0.5 ps)
  PASS  window ff                      88 rows, worst change 0.4 ps at bit apb_pwdata_o[17] setup slack 56.9 -> 56.5 (limit 0.5 ps)
  FAIL  slack func ss setup            10766 release endpoints, worst loss 11.7 ps at u_apb_regs.g_count[4].value_q[7]$_DFF_P_/D (limit 5.0 ps), ...
  FAIL  slack func ff hold             10759 release endpoints, worst loss 13.4 ps at u_seq_ctrl.s1_mid_bank[3]$_DFF_P_/SI (limit 5.0 ps), ...
  eco checks failed: check-eco-compare

The run ended with make's error, as release-6 did, on the one limit that
stays open: the 5 ps of slack that a register endpoint of release 1.1 may
lose. Against release-6 the worst setup loss fell from 66.2 to 11.7 ps and
the endpoints over the limit from 285 to 148 (128 at D, 9 at SI, 8 at
clock-gate enables, 3 at macro pins), the least slack among them being
84.9 ps. In shift
124 lose more than 5 ps, all with over 9 ns left. Hold is a little worse: 8
endpoints lose more than 5 ps at FF against 3, the worst 13.4 ps, with
16.1 ps left at least. That one is ``u_seq_ctrl.s1_mid_bank[3]`` SI, whose
scan predecessor ``u_apb_regs.cmd_sel_q[5]`` lost ten loads of the replaced
decode logic. The causes and the trials behind this layout are in run record
eco-1.

The 148 setup losses were split after the run into clock and data, from
each endpoint's worst path in both layouts with sign-off's parasitics. The
median endpoint's launch clock arrives 1.8 ps later and its capture clock
1.5 ps later, while its data path takes 5.7 ps longer. In 111 of them the
data path adds more than the clock difference, and 66 would be within 5 ps
without any clock shift. The data path grows by a few tenths of a fF on
each of several stages: a load buffer's input and stub, and old nets that
the router laid anew beside the new wires (``net249`` of the core reset's
tree kept its 27 pins and went from 17.4 to 18.5 fF).

.. list-table:: ECO against release 1.1 (sign-off figures unless named)
   :header-rows: 1

   * - figure
     - release 1.1 (release-5)
     - release-6
     - release-7
   * - cells added, removed, moved (sign-off frozen)
     -
     - 183, 95, 0
     - 347 (328 new and 19 renamed), 95 (76 and 19), 0
   * - nets rerouted (sign-off), nets with new pins or wires (own count)
     -
     - 569, 624
     - 717, 766
   * - placed logic cells
     - 31,590
     - 31,678
     - 31,842 (+160 from the patch, 154 load buffers, 6 ties, 2 inverters,
       6 hold buffers; 76 out)
   * - setup at SS: APB output, registers
     - +6.3 ps, +38.4 ps
     - +6.1 ps, +37.3 ps
     - +5.9 ps, +36.7 ps
   * - hold at FF: APB output, registers
     - +6.5 ps, +7.9 ps
     - +6.5 ps, +7.9 ps
     - +6.5 ps, +7.9 ps
   * - window, worst move of a feedthrough (check-eco-compare)
     -
     - 0.5 ps at SS, 0.3 ps at FF
     - 0.4 ps at SS and FF
   * - release 1.1 endpoints losing over 5 ps: setup at SS (worst), hold at
       FF (worst)
     -
     - 285 (66.2 ps), 3 (12.9 ps)
     - 148 (11.7 ps), 8 (13.4 ps)
   * - clock insertion and skew at SS (check-timing)
     - 263.0 ps, 48.9 ps
     - 263.6 ps, 49.1 ps
     - 263.7 ps, 48.9 ps
   * - scan chains
     - 268 to 269 flops
     - 270 to 271 flops
     - 270 to 271 flops
   * - IR drop VSS, VDD
     - 1.70%, 1.20%
     - 1.70%, 1.22%
     - 1.70%, 1.20%
   * - power at TT (estimate)
     - 65.38 mW
     - 65.43 mW
     - 65.44 mW
   * - cell area
     - 4,217.1 um^2
     - 4,234.2 um^2
     - 4,243.7 um^2
   * - DRC stock markers (not judged), judged
     - 38,838, 0
     - 39,008, 0
     - 38,904, 0

The load buffers are ``HB1xp67``, which the flow otherwise bars from repair.
Sign-off judged their slew and load with the rest (electrical, 13 of 13
items passed).

Not checked: the DRC deck still samples 87 of the die's 432 windows with the
memories as black boxes, power and IR rest on typical-only SRAM views, and
the 37 old cells kept without load on the feedthrough branch nets are judged
by sign-off's structure check only (their inputs are driven). The sign-off
mutant draw of ``raa_enc_eco1`` leaves the same survivor as release-6
(``resp_rdata_q[25]``, *Top-level testbench*, section Mutants).

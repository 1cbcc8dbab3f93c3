=====================================================================
release-3: release 1.0, make signoff from a clean checkout, PASS
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 16c0acd,
with an empty build folder. The flow ran from RTL to GDS and the hand-off
views in about two minutes on four threads, then the whole sign-off run
(17 minutes at -j 4) and the project checks. The recorded figures are in
runs/signoff.csv, and the layout picture of the run is release-3_layout.png.
This is the release run of release 1.0.

Sign-off's summary lines::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  crossings    9 of 9 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
  figures: ... cell_area_um2=4142.1 ... power_mw=65.373 period_ns=1
           setup_slack_ns=0.021517 hold_slack_ns=0.008779 ...
  SIGNOFF PASS raa_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project checks::

  PASS  utilization setting            0.530 (0.53 +- 0.01)
  PASS  south pins under their twins   99 pairs, worst 0.000 um (0.5 um allowed)
  PASS  clk insertion, SS              263.6 ps (max 350 ps at SS); 4215 sinks, 9 macro pins at 215.3 to 262.1 ps
  PASS  clk skew, SS                   48.3 ps (max 80 ps at SS)
  PASS  feedthroughs, SS               83 ports, worst 138.5 ps at apb_pclk_i (max 150 ps)
  PASS  SLVT share                     1.0% (302 of 31208 logic cells; max 25%)
  PASS  model SS, TT, FF at 20 ps, 10 fF and 80 ps, 40 fF   3372 arcs, 0 outside the limit
  PASS  stack pin abutment             99 of 99 twin pairs meet at the same x, layer and width (M5)
  PASS  stack feedthroughs, SS         worst 485.9 ps at apb_pclk_i (fall), 83 of 83 bits timed; max 600 ps
  PASS  scan links hold, FF            worst +84.7 ps in chain 8, copy 0 to 1, 48 of 48 links timed
  project checks: all passed

The layout scripts are those of closure-1 with the M7 rule on the feedthroughs'
long nets (run record closure-1). The worst setup path is the feedthrough
``apb_prdata_i[0]`` at +21.5 ps, and the worst register path has +36.1 ps.
CI (``.ci/run`` with an empty HOME, in a fresh clone of the same commit)
passed all nine steps in about eight minutes, the proof of the surviving
mutant included.

.. list-table::
   :header-rows: 1

   * - figure
     - release-2
     - closure-1
     - release-3
   * - verdict
     - PASS
     - FAIL (record only)
     - PASS
   * - setup slack at SS, hold slack at FF
     - +4.2 ps, +9.2 ps
     - +19.1 ps, +8.4 ps
     - +21.5 ps, +8.8 ps
   * - worst APB feedthrough, pin to pin at SS
     - 145.8 ps
     - 130.9 ps
     - 128.5 ps
   * - static IR drop, VSS and VDD
     - 1.70%, 1.25%
     - 1.70%, 1.21%
     - 1.70%, 1.20%
   * - placed cells, cell area
     - 32,203, 4,226 um^2
     - 30,582, 4,103 um^2
     - 31,208, 4,142 um^2
   * - power at TT (estimate)
     - 65.4 mW
     - 65.3 mW
     - 65.4 mW
   * - DRC judged markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The check-stack figures of the docs (the APB input hold down the stack) come
from the stack check of commit c09f3d2, run on this run's views; the release
commit's own stack check ran without those listed items and passed. The DRC
deck sampled 87 of the die's 432 windows, as sign-off does, and no other seed
was run. ``clk`` skew over all sinks with the macros rose to 48.3 ps (limit
80 ps), the earliest sink being a macro clock pin.

Worst paths
===========

``make paths`` on the release-3 layout with sign-off's parasitics of the run
gives these classes (worst slack in ps, and endpoints within 20 ps of zero),
and the endpoint tables below.

.. list-table::
   :header-rows: 1

   * - class
     - setup, SS, func
     - within 20 ps
     - hold, FF, func
     - within 20 ps
   * - accumulator loop (acc1, acc2)
     - 34.5
     - 0
     - 30.3
     - 0
   * - index gather to the message macros
     - 594.7
     - 0
     - no endpoint in the class
     -
   * - message read to acc1
     - 393.7
     - 0
     - 50.4
     - 0
   * - acc1 to the intermediate write
     - 468.3
     - 0
     - 15.1
     - 8
   * - intermediate read to acc2
     - 170.9
     - 0
     - 59.2
     - 0
   * - acc2 to the output register
     - 791.4
     - 0
     - 14.2
     - 228
   * - ports, register paths
     - 308.1
     - 0
     - 9.2
     - 43
   * - ports, feedthroughs
     - **21.5**
     - 0
     - 29.8
     - 0
   * - crossings
     - 762.3
     - 0
     - n/a (no hold check)
     -
   * - scan
     - 249.7
     - 0
     - **8.8**
     - 2,410
   * - other
     - 36.1
     - 0
     - 14.2
     - 31

.. list-table:: release-3: 20 worst setup endpoints, SS, func
   :header-rows: 1

   * - slack (ps)
     - class
     - startpoint
     - endpoint
   * - +21.5
     - ports, feedthrough
     - ``apb_prdata_i[0]``
     - ``apb_prdata_o[0]``
   * - +26.9
     - ports, feedthrough
     - ``apb_prdata_i[6]``
     - ``apb_prdata_o[6]``
   * - +26.9
     - ports, feedthrough
     - ``apb_pready_i``
     - ``apb_pready_o``
   * - +27.3
     - ports, feedthrough
     - ``apb_prdata_i[31]``
     - ``apb_prdata_o[31]``
   * - +28.8
     - ports, feedthrough
     - ``apb_prdata_i[11]``
     - ``apb_prdata_o[11]``
   * - +29.1
     - ports, feedthrough
     - ``apb_prdata_i[5]``
     - ``apb_prdata_o[5]``
   * - +30.4
     - ports, feedthrough
     - ``apb_pwdata_i[0]``
     - ``apb_pwdata_o[0]``
   * - +30.6
     - ports, feedthrough
     - ``apb_prdata_i[10]``
     - ``apb_prdata_o[10]``
   * - +30.8
     - ports, feedthrough
     - ``apb_pslverr_i``
     - ``apb_pslverr_o``
   * - +30.8
     - ports, feedthrough
     - ``apb_pwdata_i[2]``
     - ``apb_pwdata_o[2]``
   * - +31.0
     - ports, feedthrough
     - ``apb_prdata_i[3]``
     - ``apb_prdata_o[3]``
   * - +31.1
     - ports, feedthrough
     - ``apb_prdata_i[1]``
     - ``apb_prdata_o[1]``
   * - +31.1
     - ports, feedthrough
     - ``apb_prdata_i[2]``
     - ``apb_prdata_o[2]``
   * - +31.5
     - ports, feedthrough
     - ``apb_prdata_i[12]``
     - ``apb_prdata_o[12]``
   * - +31.9
     - ports, feedthrough
     - ``apb_prdata_i[9]``
     - ``apb_prdata_o[9]``
   * - +32.0
     - ports, feedthrough
     - ``apb_prdata_i[8]``
     - ``apb_prdata_o[8]``
   * - +32.2
     - ports, feedthrough
     - ``apb_prdata_i[13]``
     - ``apb_prdata_o[13]``
   * - +32.9
     - ports, feedthrough
     - ``apb_prdata_i[30]``
     - ``apb_prdata_o[30]``
   * - +33.0
     - ports, feedthrough
     - ``apb_prdata_i[17]``
     - ``apb_prdata_o[17]``
   * - +33.1
     - ports, feedthrough
     - ``apb_penable_i``
     - ``apb_penable_o``

.. list-table:: release-3: worst setup endpoint, SS, shift
   :header-rows: 1

   * - slack (ps)
     - class
     - startpoint
     - endpoint
   * - +21.5
     - ports, feedthrough
     - ``apb_prdata_i[0]``
     - ``apb_prdata_o[0]``

.. list-table:: release-3: 20 worst hold endpoints, FF, func
   :header-rows: 1

   * - slack (ps)
     - class
     - startpoint
     - endpoint
   * - +8.8
     - scan
     - ``u_in_asm.write_data[508]$_DFFE_PP_/QN``
     - ``u_in_asm.write_data[510]$_DFFE_PP_/SI``
   * - +9.0
     - scan
     - ``u_in_asm.write_data[476]$_DFFE_PP_/QN``
     - ``u_in_asm.write_data[471]$_DFFE_PP_/SI``
   * - +9.0
     - scan
     - ``u_apb_regs.cmd_wdata_q[10]$_DFFE_PP_/QN``
     - ``u_apb_regs.g_count[3].value_q[5]$_DFF_P_/SI``
   * - +9.1
     - scan
     - ``u_in_asm.data_q[113]$_DFF_P_/QN``
     - ``u_in_asm.write_data[506]$_DFFE_PP_/SI``
   * - +9.2
     - ports
     - ``apb_presetn_i``
     - ``u_apb_regs.u_presetn_sync.stage1_q$_DFF_P_/D``
   * - +9.6
     - scan
     - ``u_in_asm.write_data[498]$_DFFE_PP_/QN``
     - ``u_in_asm.write_data[496]$_DFFE_PP_/SI``
   * - +9.6
     - scan
     - ``u_acc2.g_lane[3].out_q[32]$_DFF_P_/QN``
     - ``u_acc2.g_lane[3].out_q[31]$_DFF_P_/SI``
   * - +9.7
     - scan
     - ``u_in_asm.write_data[23]$_DFFE_PP_/QN``
     - ``u_in_asm.shift_q[1][9]$_DFF_P_/SI``
   * - +9.8
     - scan
     - ``u_seq_ctrl.s2_last[2]$_DFF_P_/QN``
     - ``u_apb_regs.g_count[2].value_q[24]$_DFF_P_/SI``
   * - +9.9
     - scan
     - ``u_apb_regs.g_count[3].value_q[10]$_DFF_P_/QN``
     - ``u_apb_regs.g_count[2].value_q[9]$_DFF_P_/SI``
   * - +10.0
     - scan
     - ``u_acc2.g_lane[3].out_q[5]$_DFF_P_/QN``
     - ``u_acc2.g_lane[3].out_q[4]$_DFF_P_/SI``
   * - +10.4
     - scan
     - ``u_in_asm.write_data[13]$_DFFE_PP_/QN``
     - ``u_in_asm.write_data[28]$_DFFE_PP_/SI``
   * - +10.4
     - scan
     - ``u_apb_regs.g_count[4].value_q[8]$_DFF_P_/QN``
     - ``u_apb_regs.g_count[2].value_q[7]$_DFF_P_/SI``
   * - +10.4
     - scan
     - ``u_in_asm.write_data[288]$_DFFE_PP_/QN``
     - ``u_in_asm.write_data[274]$_DFFE_PP_/SI``
   * - +10.4
     - scan
     - ``u_acc2.g_lane[7].data_q[2]$_DFF_P_/QN``
     - ``u_acc2.g_lane[7].data_q[8]$_DFF_P_/SI``
   * - +10.4
     - scan
     - ``u_in_asm.data_q[9]$_DFF_P_/QN``
     - ``u_in_asm.shift_q[3][14]$_DFF_P_/SI``
   * - +10.5
     - scan
     - ``u_in_asm.data_q[8]$_DFF_P_/QN``
     - ``u_in_asm.shift_q[3][10]$_DFF_P_/SI``
   * - +10.5
     - scan
     - ``u_acc2.g_lane[7].data_q[38]$_DFF_P_/QN``
     - ``u_acc2.g_lane[6].data_q[26]$_DFF_P_/SI``
   * - +10.6
     - scan
     - ``u_in_asm.write_data[26]$_DFFE_PP_/QN``
     - ``u_in_asm.write_data[27]$_DFFE_PP_/SI``
   * - +10.7
     - scan
     - ``u_in_asm.write_data[61]$_DFFE_PP_/QN``
     - ``u_acc1.g_lane[1].data_q[0]$_DFF_P_/SI``


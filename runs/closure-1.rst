=================================================================
closure-1: worst paths by class, and the margin lost in release-2
=================================================================

Release-2 signed off with +4.2 ps of setup slack at SS, 14 ps less than
release-1, and 1,683 more cells. This record gives the worst endpoints of the
release-2 layout by path class, traces the loss to its cause, and records the
layout-script fixes and the whole sign-off run that followed (closure-1).

Path table of release-2
=======================

``make paths`` (``flow/paths.tcl``) was run on the routed release-2 layout,
with sign-off's own extracted parasitics of that run and the sign-off
constraints of each mode. It lists every endpoint's worst path and sorts the
endpoints into classes by the register or macro that ends the path. The worst
setup slack it finds, +4.2 ps, is the one sign-off reported.

.. list-table:: release-2, worst slack by class (ps) and endpoints within 20 ps of zero
   :header-rows: 1

   * - class
     - setup, SS, func
     - within 20 ps
     - hold, FF, func
     - within 20 ps
   * - accumulator loop (acc1, acc2)
     - 41.7
     - 0
     - 26.5
     - 0
   * - index gather to the message macros
     - 617.1
     - 0
     - 47.9
     - 0
   * - message read to acc1
     - 356.9
     - 0
     - 66.1
     - 0
   * - acc1 to the intermediate write
     - 432.2
     - 0
     - 15.9
     - 10
   * - intermediate read to acc2
     - 226.7
     - 0
     - 33.1
     - 0
   * - acc2 to the output register
     - 795.4
     - 0
     - 13.4
     - 245
   * - ports, register paths
     - 310.2
     - 0
     - 9.8
     - 34
   * - ports, feedthroughs
     - **4.2**
     - 52
     - 38.0
     - 0
   * - crossings
     - 760.0
     - 0
     - n/a (no hold check)
     -
   * - scan
     - 270.2
     - 0
     - **9.2**
     - 2,355
   * - other (sequencer, assembler, APB block, input to the message macros)
     - 51.5
     - 0
     - 12.3
     - 66

All 20 worst setup endpoints at SS are APB feedthroughs, from +4.2 ps
(``apb_pwdata_i[15]``) to +11.6 ps (``apb_prdata_i[26]``), 14 of them read
data. In shift mode the worst setup endpoint is the same feedthrough, +4.2 ps,
since the 150 ps bound is the same in both modes, and the worst scan path has
+893.7 ps at 100 MHz. The 20 worst hold endpoints at FF are 18 scan links into
``SI`` pins, from +9.2 ps (``u_apb_regs.cmd_entry_q[3]`` to ``u_apb_regs.ack_q``)
up, and the stream inputs ``in_valid`` and ``in_start`` at +9.8 and +9.9 ps.
The endpoint tables below are the reports of ``make paths`` on that layout.

.. list-table:: release-2: 20 worst setup endpoints, SS, func
   :header-rows: 1

   * - slack (ps)
     - class
     - startpoint
     - endpoint
   * - +4.2
     - ports, feedthrough
     - ``apb_pwdata_i[15]``
     - ``apb_pwdata_o[15]``
   * - +5.9
     - ports, feedthrough
     - ``apb_pwdata_i[18]``
     - ``apb_pwdata_o[18]``
   * - +6.6
     - ports, feedthrough
     - ``apb_prdata_i[19]``
     - ``apb_prdata_o[19]``
   * - +6.9
     - ports, feedthrough
     - ``apb_prdata_i[15]``
     - ``apb_prdata_o[15]``
   * - +6.9
     - ports, feedthrough
     - ``apb_prdata_i[30]``
     - ``apb_prdata_o[30]``
   * - +7.0
     - ports, feedthrough
     - ``apb_prdata_i[12]``
     - ``apb_prdata_o[12]``
   * - +7.1
     - ports, feedthrough
     - ``apb_prdata_i[14]``
     - ``apb_prdata_o[14]``
   * - +7.2
     - ports, feedthrough
     - ``apb_prdata_i[21]``
     - ``apb_prdata_o[21]``
   * - +7.3
     - ports, feedthrough
     - ``apb_prdata_i[31]``
     - ``apb_prdata_o[31]``
   * - +7.3
     - ports, feedthrough
     - ``apb_prdata_i[18]``
     - ``apb_prdata_o[18]``
   * - +8.2
     - ports, feedthrough
     - ``apb_pwdata_i[27]``
     - ``apb_pwdata_o[27]``
   * - +8.3
     - ports, feedthrough
     - ``apb_prdata_i[3]``
     - ``apb_prdata_o[3]``
   * - +8.4
     - ports, feedthrough
     - ``apb_prdata_i[20]``
     - ``apb_prdata_o[20]``
   * - +9.7
     - ports, feedthrough
     - ``apb_prdata_i[29]``
     - ``apb_prdata_o[29]``
   * - +10.8
     - ports, feedthrough
     - ``apb_prdata_i[1]``
     - ``apb_prdata_o[1]``
   * - +10.9
     - ports, feedthrough
     - ``apb_pwdata_i[20]``
     - ``apb_pwdata_o[20]``
   * - +10.9
     - ports, feedthrough
     - ``apb_prdata_i[2]``
     - ``apb_prdata_o[2]``
   * - +11.0
     - ports, feedthrough
     - ``apb_pwdata_i[8]``
     - ``apb_pwdata_o[8]``
   * - +11.2
     - ports, feedthrough
     - ``apb_prdata_i[23]``
     - ``apb_prdata_o[23]``
   * - +11.6
     - ports, feedthrough
     - ``apb_prdata_i[26]``
     - ``apb_prdata_o[26]``

.. list-table:: release-2: worst setup endpoint, SS, shift
   :header-rows: 1

   * - slack (ps)
     - class
     - startpoint
     - endpoint
   * - +4.2
     - ports, feedthrough
     - ``apb_pwdata_i[15]``
     - ``apb_pwdata_o[15]``

.. list-table:: release-2: 20 worst hold endpoints, FF, func
   :header-rows: 1

   * - slack (ps)
     - class
     - startpoint
     - endpoint
   * - +9.2
     - scan
     - ``u_apb_regs.cmd_entry_q[3]$_DFFE_PP_/QN``
     - ``u_apb_regs.ack_q$_DFFE_PP_/SI``
   * - +9.2
     - scan
     - ``u_in_asm.shift_q[2][1]$_DFF_P_/QN``
     - ``u_acc1.g_lane[1].data_q[11]$_DFF_P_/SI``
   * - +9.7
     - scan
     - ``u_in_asm.data_q[11]$_DFF_P_/QN``
     - ``u_in_asm.data_q[10]$_DFF_P_/SI``
   * - +9.8
     - ports
     - ``in_valid``
     - ``u_in_asm.valid_q$_DFF_P_/D``
   * - +9.9
     - scan
     - ``u_in_asm.data_q[30]$_DFF_P_/QN``
     - ``u_in_asm.shift_q[3][19]$_DFF_P_/SI``
   * - +9.9
     - ports
     - ``in_start``
     - ``u_in_asm.start_q$_SDFF_PP0_/D``
   * - +10.0
     - scan
     - ``u_acc2.g_lane[5].out_q[32]$_DFF_P_/QN``
     - ``u_acc2.g_lane[5].out_q[31]$_DFF_P_/SI``
   * - +10.0
     - scan
     - ``u_in_asm.shift_q[2][0]$_DFF_P_/QN``
     - ``u_acc1.g_lane[1].data_q[3]$_DFF_P_/SI``
   * - +10.1
     - scan
     - ``u_in_asm.word_addr_q[1]$_DFF_P_/QN``
     - ``u_in_asm.word_addr_q[4]$_DFF_P_/SI``
   * - +10.2
     - scan
     - ``u_in_asm.evt_noncanon[1]$_DFF_P_/QN``
     - ``u_apb_regs.cmd_wdata_q[5]$_DFFE_PP_/SI``
   * - +10.2
     - scan
     - ``u_apb_regs.core_state_q[0]$_DFFE_PP_/QN``
     - ``u_apb_regs.cmd_sel_q[4]$_DFFE_PP_/SI``
   * - +10.3
     - scan
     - ``u_in_asm.write_data[123]$_DFFE_PP_/QN``
     - ``u_in_asm.write_data[120]$_DFFE_PP_/SI``
   * - +10.4
     - scan
     - ``u_acc1.g_lane[4].data_q[59]$_DFF_P_/QN``
     - ``u_acc1.g_lane[4].data_q[58]$_DFF_P_/SI``
   * - +10.5
     - scan
     - ``u_in_asm.word_addr_q[5]$_DFF_P_/QN``
     - ``u_in_asm.beat[6]$_DFFE_PP_/SI``
   * - +10.6
     - scan
     - ``u_in_asm.write_data[126]$_DFFE_PP_/QN``
     - ``u_in_asm.shift_q[2][27]$_DFF_P_/SI``
   * - +10.7
     - scan
     - ``u_acc2.g_lane[6].out_q[34]$_DFF_P_/QN``
     - ``u_acc2.g_lane[6].out_q[36]$_DFF_P_/SI``
   * - +10.7
     - scan
     - ``u_in_asm.write_data[478]$_DFFE_PP_/QN``
     - ``u_in_asm.write_data[475]$_DFFE_PP_/SI``
   * - +10.8
     - scan
     - ``u_in_asm.write_data[31]$_DFFE_PP_/QN``
     - ``u_in_asm.shift_q[1][6]$_DFF_P_/SI``
   * - +10.9
     - scan
     - ``u_acc2.g_lane[3].data_q[22]$_DFF_P_/QN``
     - ``u_acc2.g_lane[2].data_q[53]$_DFF_P_/SI``
   * - +11.0
     - scan
     - ``u_in_asm.shift_q[1][95]$_DFF_P_/QN``
     - ``u_in_asm.shift_q[1][94]$_DFF_P_/SI``


Cause of the loss
=================

Release-1 (commit 3395094) was rebuilt with the same tools and thread count
and compared with release-2 (6172a19), both on the flow's own extraction. The
only change between them is the scan order of commit 0a7a831, which moved 12
synchroniser flops in the chains. Global placement then came out differently,
and the clock tree and the repairs followed a different layout.

**The 1,683 cells were hold buffers on one macro's inputs.** Release-2 has
6,682 hold buffers against 4,840. Sorted by the pin at the end of each buffer
chain, the intermediate macros' inputs took 2,486 against 1,334, and the
message macros' 1,146 against 989; the other ends barely changed. The clock
tree script gives each macro a buffer fed from the tree net whose arrival
best matches the registers' mean less 15 ps. For
``u_mid_bank.g_bank[1].g_part[1]`` it chose a feed 113 um away (57 um in
release-1), whose long wire the placement estimates timed late, so hold repair
after the tree saw -51.9 ps (-29.7 ps in release-1) and gave that macro's
inputs about 1,100 buffers. On the extracted layout those inputs ended with
68.8 ps of hold slack, against 15 to 28 ps at every other macro::

  cts: u_mid_bank.g_bank\[1\].g_part\[1\].u_sram.u_macro/clk on clk_macro_4,
       buffer 74.4 ps, fed from clknet_leaf_1_clk (arrival 164.9 ps, 113.1 um away)

**The 14 ps were lost on the feedthroughs.** Repair left release-2's port
buffers at BUFx3 (40 ps against 19 ps for the BUFx12f of release-1) and
strung pairs of inverters along the wire where release-1 had one repeater.
``apb_pwdata_i[18]`` took 136.1 ps against 99.4 ps, both with six stages, and
the worst feedthrough went from 127.0 ps to 143.6 ps on the flow's extraction.
The structure that repair gives a feedthrough depends on where it meets
timing on each pass, so it changes from layout to layout. The register paths
also moved (the accumulator loop from +68.6 to +39.2 ps on the flow's
extraction), but they stayed well above the feedthroughs.

Fixes
=====

All three are in the layout scripts; constraints and RTL are unchanged.

#. Macro clock feeds lie within 40 um of the macro, or at the nearest tree
   buffer if none is that close (``macro_feed_max_um``, ``flow/cts.tcl``).
#. Every feedthrough is rebuilt to one pattern after the port buffers are
   inserted (``flow/feedthroughs.tcl``, called from placement). Buffers and
   inverter pairs between the port buffers are taken out, the port buffers
   become BUFx12f SLVT at their pins, and one repeater of the same cell stands
   at mid-height behind the read-data merge, moved clear of the index table
   where a pin lies over it. Registers that share the input hang on a buffer
   of their own, and the two long nets are fixed, so repair keeps the pattern.
#. The long nets run on M7 at twice the width and spacing (commit ccebb40).
   In closure-1 some of them had up to 21.5 fF against a median of 12.5 fF,
   from neighbours on the next tracks.

Runs
====

The trials ran the flow to the final layout, four minutes each. Closure-1 is
``make signoff`` at commit 2c9cbf5 (fixes 1 and 2) in an empty build folder.
Its sign-off gave every check PASS but ``record``, which compares the figures
with runs/signoff.csv, still release-2's: cell area 4,102.5 um^2 against
4,225.6, and ``max_delays_ns`` 1,604.2 against 966.27. The project checks all
passed. The new figures are recorded by the next release run.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup, SS, func (ps)
     - worst APB feedthrough (ps)
     - accumulator loop (ps)
     - hold, FF (ps)
     - cells
   * - release-1 rebuilt (3395094), own extraction
     - +23.0
     - 127.0
     - +68.6
     - +8.7
     - 30,520
   * - release-2 (6172a19), sign-off
     - +4.2
     - 145.8
     - +41.7
     - +9.2
     - 32,203
   * - trial, fix 1 only, own extraction
     - +10.6
     - 139.4
     - +31.3
     - +8.8
     - 30,586
   * - closure-1 (2c9cbf5), sign-off
     - **+19.1**
     - 130.9
     - +44.2
     - +8.4
     - 30,582
   * - trial, fixes 1 to 3, own extraction
     - +23.8
     - 126.2
     - +26.8
     - +8.6
     - 31,208

The feedthrough column is 150 ps less the worst APB feedthrough's slack in
func. ``scan_en_i`` is held by case analysis in both sign-off modes, so only
the project's check-timing times its feedthrough: 137.7 ps in closure-1.

Closure-1 is back above release-1's +18.4 ps, with 1,621 fewer cells than
release-2 and 62 more than release-1. Its 20 worst setup endpoints are still
feedthroughs, from +19.1 ps (``apb_pslverr_i``, through the read-data merge)
to +26.3 ps, and the accumulator loop follows at +44.2 ps. Hold at FF is
+8.4 ps on a scan link, with 2,452 scan endpoints within 20 ps, as the repair
margin of 3 to 5 ps leaves them.

What this does not settle: the register paths move by 10 to 30 ps between
layouts that differ only in a few cells (the accumulator loop ranged from
+26.8 to +68.6 ps over these runs), because placement, the clock tree and
repair all follow the netlist. No seed or setting was swept to find a better
one. The change of ``max_delays_ns``, a figure that sign-off derives for its
exceptions check, was not traced; the exceptions and their values in the
constraints are the same.

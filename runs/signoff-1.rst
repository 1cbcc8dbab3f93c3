=====================================
signoff-1: first whole sign-off runs
=====================================

Two whole runs of ``signoff run signoff/raa_enc.toml`` on the layout of route-1
(commit 7534e86 for the layout, -j 4, 11.7 minutes each).

The first run failed gatesim, structure, crossings, power, ir, drc and record,
and passed 22 checks::

  FAIL  gatesim      10 of 20 items passed
        fail final/test=workload,seed=1: fails from seed1, seed2, seed3, ones:
        BENCH FAIL own read data not zero while not selected
  FAIL  structure    fail latch: 2 latches not listed under [[allow]]: scan_lockup_6_0, scan_lockup_6_1
  FAIL  crossings    fail unlisted/shift: 2 crossings with no [[crossing]] entry
  FAIL  drc          fail rule/M4.S.2: 700 ... fail rule/V1.S.3: 9
  ERROR record       runs/signoff.csv has no row for raa_enc

Every final-netlist run failed right after its last figure, when the bench
raises scan enable to check its feedthrough. In the netlist with scan chains
that shifts every register, so the own read data moved. The synthesized
netlist, which has no chains, passed. The bench now stops its bus checks before
it raises scan enable. The two lockup latches of chain 6 were listed in the
configuration as allowed latches and as the shift-mode crossings.

The second run, with the corrected bench and configuration, failed only ir, drc
and record, with 26 checks passing::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      20 of 20 items passed
  FAIL  ir           fail drop/VDD: 2.7164 % (at most 2), 19 mV at clkbuf_0_clk (70.038, 123.93)
                     fail drop/VSS: 4.378 % (at most 2), 30.6 mV at _27962_ (53.136, 212.76)
  FAIL  drc          fail rule/M4.S.2: 700 of 'Min. horizontal spacing between M4 : 40nm'
                     fail rule/V1.S.3: 9 of 'Min. corner-to-corner spacing between two V1 instances'

.. list-table:: Main figures of the second run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +8.1 ps
   * - hold slack, FF
     - +8.5 ps
   * - clock latency and skew, SS
     - 225 ps, 21.7 ps
   * - power (TT, workload)
     - 65.4 mW, 58.5 mW of it in the macros
   * - placed cells, utilization
     - 31,381, 56.4%
   * - router violations
     - 0

The IR drop builds up beside the north message macros and at the clock root.
The macros draw most of the current and reach the grid only through their M4
pins and the M5 and M6 straps over them, while the supply enters at eight M9
straps. The M4.S.2 markers all sit at the memories' pin edges, which the GDS
draws from their LEF pins because the kit ships no layout for them. Both go to
the power grid and GDS stages. The record row is written by the release run.

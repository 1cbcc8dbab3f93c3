power-1: power at full load and at idle on release 1.7's layouts
===================================================================

Until release 1.7 sign-off's power, and the static IR drop that it feeds,
were averaged over the whole workload run. That run spends its first 15.3 us
programming the index table over APB, with no group in flight and random data
on the idle input stream, and streams its eight groups in the last 2.6 us. So
about 83% of the figure was idle, and full load had never been measured. This
run measured release 1.7's routed layouts (release-16, commit 6ecf03d) again
before any change, first with sign-off's power and IR at full load, then with
the project's power report at three activities. Its tables are the base that
release 1.8 is held to.

Sign-off at full load
---------------------

Each level's ``[power]`` table now takes the window from the workload's first
``in_start`` to its last ``out_valid``: 16,453 to 19,024 ns (2,571 cycles) at
raa_enc and raa_enc_lanes4, 16,448 to 18,592 ns at raa_enc_fast. We first set
the window one period later, at the edge where sign-off's simulator samples the
first start. The project's simulator takes the bench's first beat one period
earlier (a race between the test and the stimulus at a falling edge of the
locked bench), so the window check found 7 starts inside and 1 outside, and
both windows now open a period sooner. The check passes on both simulators'
traces.

Sign-off's ``power`` and ``ir`` alone, on release-16's layouts with that
window (the macros carry the 33 mW of fixed estimates for IR, 39.6 mW at
raa_enc_fast):

.. list-table:: Sign-off power and static IR at full load, release 1.7's layouts
   :header-rows: 1

   * - level
     - power, whole run
     - power, full load
     - logic, full load
     - IR drop VDD
     - IR drop VSS
   * - raa_enc
     - 65.50 mW
     - 77.85 mW
     - 18.66 mW
     - 1.24%
     - 1.77% (index table)
   * - raa_enc_fast
     - 77.78 mW
     - 93.36 mW
     - 22.60 mW
     - 1.52%
     - 1.54%
   * - raa_enc_lanes4
     - 35.14 mW
     - 41.84 mW
     - 9.96 mW
     - 1.36%
     - 1.83% (index table)

The logic figure at full load is 2.7 times the averaged one (18.66 against
7.02 mW at raa_enc), but every rail stays under the 2% limit, so the grid below
M8 is not strengthened. The worst point is still the index table's macro on
VSS. The first runs opened the window at 16,454 ns, as first set, and runs
with the final window gave the same figures to the precision above (77.84,
93.36 and 41.83 mW).

Where the logic power goes
--------------------------

``make power-report POWER_FINAL=...`` on the same layouts, at TT with typical
parasitics, logic power in mW (the total less the macros):

.. list-table:: raa_enc, release 1.7 (mW)
   :header-rows: 1

   * - figure
     - full load
     - busy idle
     - quiet idle
   * - logic
     - 18.662
     - 5.205
     - 3.857
   * - clock / sequential / combinational
     - 2.678 / 8.087 / 7.897
     - 1.521 / 3.066 / 0.618
     - 1.521 / 2.278 / 0.058
   * - in_asm
     - 3.095
     - 2.898
     - 1.575
   * - acc1 + acc2
     - 9.798
     - 0.064
     - 0.057
   * - mid_bank + msg_bank + idx_table
     - 1.575
     - 0.140
     - 0.136
   * - apb_regs + seq_ctrl
     - 0.493
     - 0.470
     - 0.462
   * - clock tree (buffers and gates)
     - 2.678
     - 1.521
     - 1.521
   * - other
     - 1.023
     - 0.114
     - 0.107

.. list-table:: All three levels, logic (mW)
   :header-rows: 1

   * - level
     - full load
     - busy idle
     - quiet idle
     - in_asm at quiet idle
   * - raa_enc
     - 18.662
     - 5.205
     - 3.857
     - 1.575
   * - raa_enc_fast
     - 22.598
     - 5.970
     - 4.507
     - 1.807
   * - raa_enc_lanes4
     - 9.962
     - 3.005
     - 2.400
     - 0.776

The full tables are ``runs/power-1/LEVEL/power.rpt`` and ``power.tsv``, which
the release checks read as the base. The report's logic figure at full load
agrees with sign-off's clock, sequential and combinational groups to 0.03% at
every level, and its macros to within 0.02 mW once sign-off's fixed estimates
are taken off.

Diagnosis
---------

The accumulate stages, which are gated, draw 0.06 mW at idle against 9.8 mW
at full load. The input assembler is not gated, and its 1,152 wide flops at
eight lanes (input register 128, shift register 512, message write register
512) clock in every cycle whether a group is in flight or not. At quiet idle
it is 41% of the logic (1.575 of 3.857 mW) and at busy idle 56%, and the tree
buffers that feed those flops are most of the rest. At full load the write
register holds its value three cycles in four through an enable, so its 512
flops draw clock power for nothing in those cycles. No other data register has
more than 49 flops: the five APB event counters (32 flops each, 0.37 mW with
the rest of ``apb_regs`` at idle) stay on the free clock.

Fix
---

Release 1.8 puts the assembler's three registers behind clock gates (the
specification's Clock gating section gives the enables and why they are
exact). The targets, held by ``make power-report POWER_BASE=runs/power-1/LEVEL``
in the release checks: full-load logic at least 3% lower at every level, and
quiet-idle logic at most 50% of these figures at raa_enc and raa_enc_fast and
at most 60% at raa_enc_lanes4.

Not checked here: glitch power (the activity is zero-delay), the macros'
access power (their views are typical-only and charge every clock edge), and
any corner but TT.

=====================================================
release-1: make signoff from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 3395094,
with an empty build folder: the flow from RTL to GDS and views (about ten
minutes), the whole sign-off run (16 minutes) and the project checks.

::

  ERROR gatesim      error synth/build: files.synth: there is no file build/flow/synth/raa_enc.v
  FAIL  crossings    fail synchroniser/u_apb_regs.ctrl_en_q*: in mode shift, u_apb_regs.req_q to
                     u_apb_regs.u_req_sync.stage1_q: stage 1 of 2 must feed one flip-flop of its
                     own clock and nothing else
  PASS  slack, clocks, electrical, ir, drc, lvs, routing, power, coverage, mutants, ...
  SIGNOFF FAIL raa_enc (not signed off): 24 passed; failed: gatesim, size, equiv, crossings, record
  project checks: all passed

Two faults of the project showed only from a clean checkout. The ``signoff``
target built GDS and views but not the copy of the synthesized netlist that
the configuration names, which earlier runs found left over from ``make
synth``; gatesim, size and equiv could not read it. The target now depends on
it.

In shift mode a scan flop's output feeds the next element of its chain, so a
synchroniser's first stage fed whatever flop the stitching put behind it. On
signoff-1's layout the next element happened to be the second stage, and the
check passed; on the new layout of ir-drc-1 it was not. The stitching now puts
every synchroniser's second stage right behind its first, with swaps that keep
the chain lengths, and the stage gate traces every chain and fails on a first
stage followed by anything else.

The record row was written (runs/signoff.csv). The project checks passed:
clock insertion 253.1 ps and skew 50.1 ps at SS with the macros, feedthroughs
137.9 ps worst, SLVT 1.1% of cells.

=========================================
eco-1: change 1 on release 1.1's layout
=========================================

Change 1 adds ``ERR_INFO`` and ``CONFIG.REVISION`` as a functional ECO on the
routed database of release 1.1 (release-5). The patched RTL synthesizes to
23,267 cells against 23,028, and ``flow/eco_patch.py`` compares that netlist
with the routed one: 63 registers have new next-state logic (all 49 ``pay_*``
registers, whose load enable now takes word address 10, ``resp_rdata_q[9:0]``,
``prdata_own[4]``, ``pready_own``, ``pslverr_own``, ``req_q``, ``waiting_q``)
and 32 are new (31 on ``clk``, ``pay_sel_q[6]`` on ``pclk``). The patch has
184 cells, 32 of them flops, and takes out 139 cells of the old logic; every
changed register is proved by SAT against the new synthesis before the patch
is written. Synthesis names 19 unchanged registers with another type suffix
(``$_DFF_P_`` against ``$_SDFF_PP0_``), and the layout takes its names, since
sign-off's equivalence otherwise leaves them and 600 registers behind them
unpaired.

The trials below ran ``flow/change.tcl`` on the same patch, each from
release 1.1's final database, with the flow's own extraction. The window
columns count the feedthroughs whose early or late delay moved by more than
0.5 ps against release 1.1 (88 rows at SS), and give the largest move.

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - hold WNS before repair (ps)
     - feedthroughs moved > 0.5 ps, worst (ps)
     - held wires changed
   * - t1
     - plain incremental route of the touched nets
     - -97.6
     - (not read)
     - (not read)
   * - t2
     - new cells take a signal where the cells that they replace took it
     - -23.1
     - (not counted), 7.5
     - 15
   * - t3
     - clock and held nets made special for the detailed route, fenced
       hold repair
     - -24.1
     - 69, (not read)
     - 1 (a clock branch net)
   * - t4
     - every clock tree net held, touched nets below M7
     - -26.6
     - 81, at least 7.8
     - 0
   * - t5
     - every untouched net held
     - (route failed: shorts)
     -
     -
   * - t6
     - touched nets keep their wires
     - -25.9
     - 18, 7.3
     - 0
   * - t7
     - blockages beside the feedthroughs' wires
     - -22.5
     - 26, 8.8 (faster)
     - 0
   * - r4
     - cells on feedthrough branch nets kept, with the buffers they feed
     - -24.7
     - 6, 6.3
     - 0
   * - r5
     - taps found through held nets too
     - +5.4
     - 1, 0.7
     - 0
   * - r7
     - kept cells keep their drivers (sign-off found their inputs undriven)
     - +5.2
     - 18, 9.9
     - 0
   * - r9
     - a new cell of the same master as a kept cell on a branch net is
       made by rewiring that cell in place
     - +5.4
     - 0, 0.5
     - 0
   * - r10
     - a buffer beside each driver takes the new loads off the layout's
       nets (worst loss of a release 1.1 endpoint 48.9 ps; 2 router
       violations)
     - -4.0
     - 5, 8.4
     - 0
   * - r11
     - r9, and no new flop on a leaf that also clocks a gate (the same
       layout as r9, bit for bit)
     - +5.4
     - 0, 0.5
     - 0
   * - r12
     - r11, and a buffer beside each scan predecessor more than 8 um away
       (217 endpoints over the 5 ps loss limit against 312)
     - +5.4
     - 9, 8.9
     - 0

The cause of every large move was one kind of net. Each APB input that
reaches the core leaves its feedthrough through a branch buffer next to the
pin buffer, and the branch net runs about 90 um south beside the trunk to
the APB registers. Any change of its pins lets the router lay it again, and
laid beside the trunk it adds up to 12 fF to the trunk (net9 gained 8.8 fF
from ``feedthrough_branch_net_122287`` in t4), which moves that feedthrough
by up to 10 ps. Holding the feedthroughs and clock nets as special wires kept
their own wires exact (t4 on), but not their neighbours. The fix keeps the
branch nets' pins as they are: cells of the old logic on a branch net stay,
with the hold buffers that they feed, new cells take the signal at the end of
those buffers, and where a new cell has the master of a kept cell on the same
pin, that kept cell is rewired in place. Of 63 kept cells, 24 are rewired and
39 stay without load, each with its own inputs driven. Four new cells still
take a branch net, and sit at that net's old load.

Sign-off of t4's layout (the r5 stage without the last two fixes) showed what
the rest needed: the registers renamed above (equivalence), repair_design on
the new cells (51 pins over the slew limit where one new gate drove the new
``start_core`` to 49 cells), and driven inputs on the kept cells (structure).
Neither r10 nor r12 was kept, so the layout of r11 went into the release
run, release-6, where the limit of 5 ps on the slack lost by release 1.1's
register endpoints is missed (signoff/pending).

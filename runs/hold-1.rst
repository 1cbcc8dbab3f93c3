=====================================================
hold-1: the hold cells of release 1.2, counted first
=====================================================

Release 1.2 met the macros' 50 ps input hold with chains of repair buffers.
Before the flow changed, ``make hold-cells-reference`` ran the project's
count (``checks/hold_cells.tcl``) on release 1.2's routed layout, the ECO's
final DEF of run release-9 (commit 1c6ed63), and wrote the table below to
``checks/hold_cells.reference.tsv``. A hold or delay cell is any instance of
the kit's ``HB*`` delay cells or any instance named ``hold*`` (the repair's
hold buffers and, from release 1.3 on, the planned cells). Each takes the
class of the endpoints that its output reaches through combinational logic,
in the order macro input, APB input register, output port, other register.

.. list-table:: Hold and delay cells of release 1.2 by class (release-9)
   :header-rows: 1

   * - class
     - cells
   * - macro input
     - 4,952
   * - APB input register (87 registers behind the APB input ports)
     - 680
   * - output port
     - 0
   * - other register
     - 833
   * - no endpoint
     - 0
   * - all
     - 6,465 (BUFx2 4,055, BUFx4 2,247 of which 2 SLVT, HB1xp67 163)

The cells on a macro input pin are those met on the walk back from the pin
through buffers and delay cells, so a cell ahead of a branch counts for
every pin behind it.

.. list-table:: Cells on each of the 2,162 macro input pins (release-9)
   :header-rows: 1

   * - cells on the pin
     - pins
   * - 0
     - 722 (670 ``wd_in``, 40 ``addr_in``, 7 ``ce_in``, 5 ``we_in``)
   * - 1
     - 183
   * - 2
     - 471
   * - 3
     - 303
   * - 4 or more
     - 483, up to 8 (``wd_in`` of ``u_mid_bank.g_bank[0].g_part[1]``: two
       cells, then a chain of six)

The pins are 42 on the index table, 266 on each intermediate macro and 264
on each message macro. The 163 ``HB1xp67`` cells are change 1's load buffers
(61 count as APB input register and 102 as other register).

The targets of release 1.3 follow from these counts: at most one cell on
each macro input pin, and in each other class no more cells than here (680
APB input register, 0 output port, 833 other register). The count takes
about 1.4 s on two threads, and it fails on two bad inputs (*Project
checks*, section Hold cells).

=================
raa_enc interface
=================

The block has an input stream on its west edge and an output stream on its
east edge, both on ``clk``, and an APB slave on ``pclk``. This document
describes release 1.9, which has the same ports and registers as release 1.8
and every release from 1.2. Releases 1.6 to 1.9 differ from releases 1.2 to 1.5
only in the answer to a write to ``APB_STATUS`` or ``CONFIG`` and in
``CONFIG.REVISION``, and releases 1.2 to 1.5 differ from releases 1.0 and 1.1
only in the register ``ERR_INFO`` and in ``CONFIG.REVISION`` (see Changes from
release 1.1). From release 1.7 the answer of release 1.6 is part of the RTL,
so every level gives it. Up to release 1.8 a core reset also loaded one more
word of the cut group into ``out_data`` at the edge at which it took hold,
with ``out_valid`` already low. The APB bus runs through the block from north to
south, so that four stacked copies form one bus and each copy answers only
when its own ``apb_psel`` is high.

Widths follow the parameter ``LANES`` (4 to 8). raa_enc and raa_enc_fast are
hardened at 8, and the figures in parentheses are for that value. The level
raa_enc_lanes4 is a wrapper of that name around raa_enc at ``LANES`` = 4,
which passes every port through in the same order. Its ``in_data`` is
``[63:0]`` and its ``out_data`` is ``[255:0]``, and every other port, every
register and the APB behaviour are raa_enc's. The arithmetic and the index
table's meaning are given in *raa_enc specification*, sections Function and
Second permutation and the index table.

Ports
=====

The ports appear in the module header in the order of this table.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - west
     -
     - core clock, 1.0 GHz (1.2 GHz in raa_enc_fast)
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low
   * - ``apb_psel``
     - in
     - 1
     - west
     - ``pclk``
     - this instance's APB select
   * - ``in_valid``
     - in
     - 1
     - west
     - ``clk``
     - input beat valid
   * - ``in_start``
     - in
     - 1
     - west
     - ``clk``
     - first beat of a group
   * - ``in_data``
     - in
     - 16 x LANES (128, or 64 in raa_enc_lanes4)
     - west, bit 0 at the south
     - ``clk``
     - input beat
   * - ``out_valid``
     - out
     - 1
     - east
     - ``clk``
     - output word valid
   * - ``out_start``
     - out
     - 1
     - east
     - ``clk``
     - first word of a group
   * - ``out_data``
     - out
     - 64 x LANES (512, or 256 in raa_enc_lanes4)
     - east, lane 0 at the south
     - ``clk``
     - output word
   * - ``apb_pclk_i``, ``apb_pclk_o``
     - in, out
     - 1
     - north, south
     -
     - APB clock ``pclk``, 100 MHz, asynchronous to ``clk`` outside scan shift
   * - ``apb_presetn_i``, ``apb_presetn_o``
     - in, out
     - 1
     - north, south
     - async
     - APB reset, active low
   * - ``apb_paddr_i``, ``apb_paddr_o``
     - in, out
     - 12
     - north, south
     - ``pclk``
     - byte address
   * - ``apb_pwrite_i``, ``apb_pwrite_o``
     - in, out
     - 1
     - north, south
     - ``pclk``
     - write
   * - ``apb_penable_i``, ``apb_penable_o``
     - in, out
     - 1
     - north, south
     - ``pclk``
     - access phase
   * - ``apb_pwdata_i``, ``apb_pwdata_o``
     - in, out
     - 32
     - north, south
     - ``pclk``
     - write data
   * - ``apb_prdata_i``, ``apb_prdata_o``
     - in, out
     - 32
     - north, south
     - ``pclk``
     - read data, ``_o`` = ``_i`` OR this instance's read data
   * - ``apb_pready_i``, ``apb_pready_o``
     - in, out
     - 1
     - north, south
     - ``pclk``
     - ready, ``_o`` = ``_i`` OR this instance's ready
   * - ``apb_pslverr_i``, ``apb_pslverr_o``
     - in, out
     - 1
     - north, south
     - ``pclk``
     - error, ``_o`` = ``_i`` OR this instance's error
   * - ``scan_en_i``, ``scan_en_o``
     - in, out
     - 1
     - north, south
     -
     - scan enable
   * - ``scan_in``
     - in
     - 16
     - north
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     -
     - scan chain outputs, at the x of ``scan_in``

Every APB and scan-enable ``_o`` port except the three merged ones is a
buffered copy of its ``_i`` twin. Each ``_o`` sits at the x of its ``_i`` twin,
so copies abut directly.

Input stream
============

A group is 256 beats on 256 consecutive cycles with ``in_valid`` high, the
first one with ``in_start`` high. There is no backpressure. Gaps with
``in_valid`` low are allowed between groups, of any length including none, and
``in_start`` counts only in a cycle with ``in_valid`` high.

Beat 4w + k (k = 0 to 3) carries bits 16k + 15 : 16k of element w (0 to 63) of
every row, with row r on ``in_data[16r + 15 : 16r]``. For example, if element
5 of row 2 is ``0x0123_4567_89AB_CDEF``, then ``in_data[47:32]`` carries
``0xCDEF``, ``0x89AB``, ``0x4567`` and ``0x0123`` in beats 20 to 23.

Group protocol
--------------

``CTRL.EN`` reaches the core through a synchroniser (``STATUS.EN_SYNC``) and is
sampled only at each beat with ``in_start``. That value alone decides for every
beat from that start up to the next start. With ``EN_SYNC`` = 1 the beats form
a group, which is checked and, if complete, processed. With ``EN_SYNC`` = 0
every valid beat from the start up to the next start, the start beat included,
is counted in ``DROPPED_BEATS`` and discarded, and no protocol checks are made.
A change of ``CTRL.EN`` after a start never affects beats before the next
start.

A group is committed once its beat 255 has been checked (valid, no start). Only
committed groups are processed, output and counted in ``GROUPS_IN``. A
protocol error sets ``STATUS.PROTO_ERR`` and adds one to ``PROTO_ERRORS``.

.. list-table:: Assembler cases
   :header-rows: 1

   * - case
     - outcome
   * - beat after a core reset, before the first start
     - ignored, no error, not counted
   * - start (any state)
     - ``EN_SYNC`` sampled, and a group or a dropping period begins
   * - ``in_valid`` low at beat k = 1 to 255 of an enabled group
     - protocol error, partial group discarded, assembler outside a group
   * - start at beat k = 1 to 255 of an enabled group, beat 255 included
     - protocol error, partial group discarded, and the start begins a new
       group (``EN_SYNC`` sampled again) that comes out at the fixed latency
   * - valid beat without start outside a group (after a committed or
       discarded group)
     - protocol error for each such beat, beat ignored
   * - valid beat during a dropping period
     - counted in ``DROPPED_BEATS``, discarded
   * - input element at or above p in an enabled group
     - reduced to x - p when its word is assembled, and counted in
       ``NONCANON``, even if the group is discarded later. Elements of a word
       that is never completed, and elements in a dropping period, are not
       counted.

Output stream
=============

Word j (0 to 255) of a group carries c_r[j], codeword element j of row r, on
``out_data[64r + 63 : 64r]``. ``out_valid`` is high for the 256 consecutive
cycles of a group's output, and ``out_start`` is high with word 0 only. Groups
come out in the order in which they were committed. At full load
(back-to-back groups) ``out_valid`` stays high and the block delivers
64 x LANES bits per cycle. ``out_data`` holds its last word while ``out_valid``
is low, and it is unknown after power-up until the first word, so it must be
qualified by ``out_valid``.

The latency is fixed at 522 cycles. Counting from the cycle in which beat 0 of
a committed group is presented at the input ports, word 0 is presented at the
output ports in cycle 522 and word j in cycle 522 + j. Equivalently, 522 rising
edges separate the edge that samples ``in_start`` with beat 0 from the edge at
which the downstream samples ``out_start``. The limit is 524.

APB
===

The slave follows APB3 and APB4 without ``pprot`` and ``pstrb``. Each access
has a setup phase (``psel`` = 1, ``penable`` = 0) and then an access phase
(``penable`` = 1) that lasts until ``pready`` = 1. Data is 32 bits, the byte
address is ``paddr[11:0]`` and ``paddr[1:0]`` is ignored.

This instance drives its own read data, ready and error from ``pclk``
registers. All three are 0 except in the cycle in which it answers an access
that selected it with ``apb_psel``, so ORing them into the bus leaves the other
copies' answers untouched.

The block takes up a transfer at the ``pclk`` edge that ends its first
selected cycle, which is normally the setup phase. APB-side registers and
unmapped addresses answer without a wait state, with ``pready`` in the first
access-phase cycle. A core-side access sends its request into ``clk`` at the
edge that takes it up, and the core commits it at the fourth ``clk`` edge after
that ``pclk`` edge, or at the fifth when the request's synchroniser resolves
late. At the specified clocks (``clk`` at 1.0 GHz, or 1.2 GHz in
raa_enc_fast, and ``pclk`` at 100 MHz) an access answered by the core has two
to six wait states, because the request crosses exactly once and the
acknowledge must cross back. The core answers well within one ``pclk``
period, so in practice the round trip takes three wait states, index reads
included. A transfer whose setup phase falls in the last cycles of an APB
reset is taken up in its access phase and takes one wait state more for each
edge that it waited (see Resets).

Read data is 0 on every write and with every ``PSLVERR``, and it is 0 in wait
states.

Register map
============

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - side
     - access
     - reset value
   * - ``0x000``
     - ``CTRL``
     - APB
     - RW
     - ``0x0000_0000`` (APB reset)
   * - ``0x004``
     - ``APB_STATUS``
     - APB
     - RO, a write ends with ``PSLVERR``
     - follows ``rst_n``
   * - ``0x008``
     - ``CONFIG``
     - APB
     - RO, a write ends with ``PSLVERR``
     - constant, ``0x0100_4020`` + LANES (``0x0100_4028`` at LANES = 8,
       ``0x0100_4024`` in raa_enc_lanes4)
   * - ``0x010``
     - ``STATUS``
     - core
     - RO, bit 1 write 1 to clear
     - ``IDLE`` = 1, ``PROTO_ERR`` = 0 (core reset)
   * - ``0x014``
     - ``GROUPS_IN``
     - core
     - RO, any write clears
     - 0 (core reset)
   * - ``0x018``
     - ``GROUPS_OUT``
     - core
     - RO, any write clears
     - 0 (core reset)
   * - ``0x01C``
     - ``DROPPED_BEATS``
     - core
     - RO, any write clears
     - 0 (core reset)
   * - ``0x020``
     - ``NONCANON``
     - core
     - RO, any write clears
     - 0 (core reset)
   * - ``0x024``
     - ``PROTO_ERRORS``
     - core
     - RO, any write clears
     - 0 (core reset)
   * - ``0x028``
     - ``ERR_INFO``
     - core
     - RO, writes have no effect
     - 0 (core reset)
   * - ``0x400 + 4i`` (i = 0 to 255)
     - ``INDEX[i]``
     - core
     - RW (see Conflicts)
     - not reset
   * - any other
     -
     -
     - ``PSLVERR``, no effect
     -

.. list-table:: Fields
   :header-rows: 1

   * - register
     - bits
     - field
     - meaning
   * - ``CTRL``
     - 0
     - ``EN``
     - group enable, sampled by the core at each start
   * - ``APB_STATUS``
     - 0
     - ``CORE_RESET``
     - 1 while the core is in reset, as seen on ``pclk``
   * - ``CONFIG``
     - 3:0
     - ``LANES``
     - the parameter ``LANES``
   * - ``CONFIG``
     - 7:4
     - ``REVISION``
     - 2 from release 1.6, 1 in releases 1.2 to 1.5, 0 in releases 1.0 and
       1.1
   * - ``CONFIG``
     - 15:8
     -
     - ``0x40``, message elements per row
   * - ``CONFIG``
     - 31:16
     -
     - ``0x0100``, codeword length
   * - ``STATUS``
     - 0
     - ``IDLE``
     - 1 when no enabled group is in the assembler, stage 1 or stage 2 (a
       dropping period leaves it at 1). With beat 0 of an enabled group in
       cycle 0, ``IDLE`` falls at the end of cycle 2, so a read committed at
       the end of cycle 2 sees 1 and one at the end of cycle 3 sees 0, as for
       an index access. It returns to 1 at the end of cycle 778 of a
       committed group, the edge that counts it in ``GROUPS_OUT``, and at the
       end of cycle b + 2 when the error on the beat of cycle b discards a
       group, if no other enabled group is in flight
   * - ``STATUS``
     - 1
     - ``PROTO_ERR``
     - set by a protocol error, sticky, cleared by writing 1
   * - ``STATUS``
     - 2
     - ``EN_SYNC``
     - ``CTRL.EN`` as seen by the core
   * - counters
     - 31:0
     -
     - events since the last clear, wrapping at 2^32
   * - ``ERR_INFO``
     - 7:0
     - ``BEAT``
     - beat number k (1 to 255) of the group position at which the first
       protocol error was seen, 0 for a beat without a start outside a group
   * - ``ERR_INFO``
     - 9:8
     - ``KIND``
     - 0 no error held, 1 ``in_valid`` low inside a group, 2 start inside a
       group, 3 beat without a start outside a group
   * - ``INDEX[i]``
     - 31:0
     -
     - index entry i, read back exactly as written

All bits not listed read 0. A write to ``APB_STATUS`` or ``CONFIG`` has no
effect and ends with ``PSLVERR``, without a wait state, in the cycle in which a
write to ``CTRL`` ends with OKAY, so a driver that meant another register hears
of it. Writes to the read-only bits of ``STATUS`` are ignored and end as any
core-side write does, and a write to ``STATUS`` with bit 1 at 0 has no effect.

.. list-table:: APB-side registers (releases 1.6 to 1.9)
   :header-rows: 1

   * - access
     - outcome
   * - read of ``CTRL``, ``APB_STATUS`` or ``CONFIG``
     - OKAY without a wait state, with the register's value
   * - write to ``CTRL``
     - OKAY without a wait state, ``EN`` = ``pwdata[0]`` from the edge that
       takes the write up, which is the edge that ends the setup phase unless
       the write waited for the end of an APB reset
   * - write to ``APB_STATUS`` or ``CONFIG``
     - ``PSLVERR`` without a wait state, read data 0, no effect
   * - any of these at byte offsets 1 to 3
     - as at offset 0
   * - any of these with this copy's ``apb_psel`` low
     - no answer from this copy, which passes the bus through
   * - any of these taken up in its access phase after an APB reset
     - the same outcome, one wait state later for each edge that it
       waited (see Resets)

.. list-table:: ``CONFIG`` by release
   :header-rows: 1

   * - LANES
     - releases 1.0 and 1.1
     - releases 1.2 to 1.5
     - releases 1.6 to 1.9
   * - 4
     - ``0x0100_4004``
     - ``0x0100_4014``
     - ``0x0100_4024``
   * - 6
     - ``0x0100_4006``
     - ``0x0100_4016``
     - ``0x0100_4026``
   * - 8
     - ``0x0100_4008``
     - ``0x0100_4018``
     - ``0x0100_4028``

raa_enc and raa_enc_fast read the word for 8 lanes. raa_enc_lanes4, which
release 1.7 adds, reads the word for 4 lanes, ``0x0100_4024``.

``GROUPS_IN`` counts commits, ``GROUPS_OUT`` counts groups whose last word has
been presented, ``DROPPED_BEATS`` counts valid beats dropped because
``EN_SYNC`` was 0 at their start, ``NONCANON`` counts reduced input elements
(up to ``LANES`` in one cycle) and ``PROTO_ERRORS`` counts protocol error
events.

The table gives the edge at which each event is counted, with beat 0 of a
group presented in cycle 0 and a single beat presented in cycle b. A core-side
read returns the value held in the cycle that its commit edge ends, so it
includes every event counted by the edge before.

.. list-table:: When events are counted
   :header-rows: 1

   * - register
     - event
     - counted at the end of cycle
   * - ``GROUPS_IN``
     - commit (beat 255 checked)
     - 258
   * - ``GROUPS_OUT``
     - last word presented (cycle 777)
     - 778
   * - ``NONCANON``
     - elements of word w (beats 4w to 4w + 3)
     - 4w + 8
   * - ``DROPPED_BEATS``
     - beat dropped
     - b + 3
   * - ``PROTO_ERRORS`` and ``STATUS.PROTO_ERR``
     - protocol error on the beat of cycle b (or on a missing beat)
     - b + 3
   * - ``ERR_INFO``
     - the protocol error of cycle b that sets ``PROTO_ERR`` (see First error)
     - b + 3

First error
-----------

``ERR_INFO`` tells which rule of the group protocol was broken first and
where. It is loaded with the kind and position of an error at the edge that
counts it, when that edge finds ``STATUS.PROTO_ERR`` at 0 or clears it (the
error wins over the clear, see the table below). It then holds while
``PROTO_ERR`` stays 1, and later errors add to ``PROTO_ERRORS`` only. A write
of 1 to ``STATUS`` bit 1 clears ``PROTO_ERR`` and ``ERR_INFO`` together, and a
core reset clears both. ``KIND`` = 0 with ``BEAT`` = 0 means that no error is
held.

The position is the beat number k that the group expected next, counted from 0
at the start beat. For example, if beat 0 of a group is presented in cycle 0
and ``in_valid`` is low in cycle 37, the error is counted at the end of cycle
40 and ``ERR_INFO`` reads ``0x125`` (``KIND`` = 1, ``BEAT`` = 37). A start in
cycle 200 of the same group reads ``0x2C8`` (``KIND`` = 2, ``BEAT`` = 200). A
valid beat without a start after a committed or discarded group reads
``0x300``.

.. list-table:: First-error cases
   :header-rows: 1

   * - case
     - outcome
   * - error while ``PROTO_ERR`` = 0
     - ``PROTO_ERR`` = 1 and ``ERR_INFO`` holds this error, both from the end
       of cycle b + 3
   * - error while ``PROTO_ERR`` = 1
     - ``PROTO_ERRORS`` counts it, ``ERR_INFO`` is unchanged
   * - errors in consecutive cycles (for example ``in_valid`` low at beat k
       and a valid beat without a start in the next cycle)
     - ``ERR_INFO`` holds the first, ``PROTO_ERRORS`` counts both
   * - clear (write of 1 to ``STATUS`` bit 1) committed at an edge that
       counts no error
     - ``PROTO_ERR`` = 0 and ``ERR_INFO`` = 0 from that edge
   * - clear committed at the edge that counts an error
     - the error wins: ``PROTO_ERR`` stays 1 and ``ERR_INFO`` holds that
       error, whatever it held before
   * - write to ``STATUS`` with bit 1 at 0
     - no effect on ``PROTO_ERR`` or ``ERR_INFO``
   * - read of ``ERR_INFO`` committed at its loading edge
     - returns the value from before that edge (0 if ``PROTO_ERR`` was 0),
       as for every core-side read
   * - valid beat without a start while no group is in flight and both
       accumulate stages are idle
     - error of kind 3, ``ERR_INFO`` = ``0x300`` from the end of cycle b + 3
   * - beats during a dropping period (``EN_SYNC`` = 0 at the start)
     - no error, ``ERR_INFO`` unchanged
   * - beats after a core reset, before the first start
     - no error, ``ERR_INFO`` stays 0
   * - write to ``ERR_INFO``
     - no effect. It ends as any core-side write does: OKAY after the
       handshake's wait states, or ``PSLVERR`` (see Conflicts and Resets)

Conflicts
=========

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - index access while ``STATUS.IDLE`` = 0
     - ``PSLVERR``, no effect, decided by the core when it commits
   * - any core-side access while ``APB_STATUS.CORE_RESET`` = 1
     - ``PSLVERR`` at once, with no wait state and no effect
   * - index access and an enabled group start close together
     - ordered by the edge at which the core commits the access, with the
       start beat presented in cycle 0. An access committed at the end of
       cycle 0, 1 or 2 is performed, and that group uses the entry as written.
       One committed at the end of cycle 3 or later is refused with
       ``PSLVERR`` until ``IDLE`` returns. Stage 1 reads the table no earlier
       than 257 cycles after the start.
   * - ``CTRL.EN`` written close to a start
     - the start takes ``EN_SYNC`` as it stands in the cycle after it is
       presented, when the start is checked. ``EN_SYNC`` follows ``CTRL.EN``
       two or three ``clk`` edges after the ``pclk`` edge that takes the
       write up.
   * - counter written at the edge that counts an event
     - the counter restarts from that edge's events, so none is lost
   * - ``PROTO_ERR`` cleared at the edge that sets it
     - stays set, and ``ERR_INFO`` holds the error of that edge
   * - write to ``ERR_INFO`` (``0x028``) while ``APB_STATUS.CORE_RESET`` = 1
     - ``PSLVERR`` at once, no effect, as for every core-side address
   * - read or write of ``ERR_INFO`` pending when ``rst_n`` falls
     - ``PSLVERR`` and no effect if the core's reset refuses it, otherwise
       OKAY (a read then returns the value held at its commit edge)
   * - two positions with the same intermediate address (bits 15:8)
     - the later position (higher i) wins, and an address that no position
       names reads whatever that bank last held. Which bank a group uses after
       a core reset is free. Only a permutation gives the bit-exact result.

Resets
======

Each reset input (``rst_n``, ``apb_presetn_i``) must be held low for at least
four ``pclk`` periods (40 ns) with both clocks running. Both must be asserted
once after power-up, ``apb_presetn_i`` falling no later than ``rst_n``, since
``CTRL.EN`` is unknown until the APB reset clears it. The two may be asserted
together and released in either order, and each then acts as it does alone.
The lengths are derived in *raa_enc specification*, section Resets.

.. list-table:: Effect of each reset at the ports and registers
   :header-rows: 1

   * - reset
     - effect
   * - core (``rst_n``)
     - At the edge at which the reset takes hold, ``out_valid`` and
       ``out_start`` fall and ``out_data`` keeps its value, the last word
       presented with ``out_valid`` high. A group whose output has begun but
       not ended is cut at that edge, so the downstream sees ``out_start``
       and fewer than 256 words. Groups in the assembler or in either stage
       that have not reached the output are lost and never output. Counters,
       ``STATUS.PROTO_ERR`` and ``ERR_INFO`` are cleared, and
       ``STATUS.EN_SYNC`` keeps following ``CTRL.EN``.
       ``APB_STATUS.CORE_RESET`` reads 1. ``CTRL`` and the index table keep
       their contents.
   * - APB (``apb_presetn_i``)
     - ``CTRL`` is cleared, so ``EN`` = 0, and ``apb_psel`` is ignored while
       the block's APB reset lasts (no answer). The streams keep running, and
       groups already started complete. ``ERR_INFO`` and the counters are
       core-side and keep their values.

An access in flight when ``rst_n`` falls ends either with its effect and OKAY
or with ``PSLVERR`` and no effect. An access in flight when ``apb_presetn_i``
falls either completes before the block's APB reset takes hold or is abandoned
without an answer. A write that the core
committed before it saw the APB reset stands. No access is ever performed
twice.

The block's APB reset takes hold at the third or fourth ``pclk`` edge after
``apb_presetn_i`` falls, clearing ``CTRL`` there, and until then the APB side
works as normal. It ends two or three ``pclk`` edges after ``apb_presetn_i``
rises. An access whose setup phase falls in that window is taken up at the
first edge after the reset ends and completes normally, one wait state later
for each edge that it waited. With the reset ending at the
second edge, a write to an APB-side register whose setup phase is sampled at
the first rising ``pclk`` edge after the rise ends after two wait states, at
the second edge after one, and from the third edge on without one. With the
reset ending at the third edge, the write takes three wait states when its
setup phase is sampled at the first edge, two at the second, one at the
third and none from the fourth edge on.

In the first cycle after the core leaves reset, ``ERR_INFO`` reads 0, and an
access taken up in the first ``pclk`` cycle after either reset ends is served
as any other, so a read of ``ERR_INFO`` then returns 0 after a core reset and
the held value after an APB reset alone.

The core reset takes hold at the third or fourth ``clk`` edge after ``rst_n``
falls, and up to that edge the block works as normal. The core leaves reset
two or three ``clk`` edges after ``rst_n`` rises, while
``APB_STATUS.CORE_RESET`` clears two or three ``pclk`` edges after it, so
software waits for ``CORE_RESET`` = 0 before its first core-side access. A
start presented in the fourth cycle after ``rst_n`` rises (the cycle that ends
at the fourth rising ``clk`` edge after it), or later, is taken. An earlier
start may be ignored, and a group whose start is ignored is ignored in full,
without an error or a count.

Scan
====

``scan_en_i`` high selects shift on all 16 chains, from ``scan_in[c]`` to
``scan_out[c]``, at 100 MHz on ``clk`` and ``pclk``. In shift, ``clk`` and
``apb_pclk_i`` come from one test clock, and at each copy's pins ``pclk``
rises within 2.5 ns of ``clk``, early or late. The macros are disabled during
shift. A scan test leaves every flop, both banks and the index table with
random contents, because capture cycles can write the table. After a scan
test both resets must be applied and the index table rewritten before the
first group.

Changes from release 1.1
========================

Release 1.2 keeps the ports, pins and every other register of release 1.1.
Release 1.3 is the design of release 1.2 laid out again, with the same ports
and registers and ``REVISION`` = 1. Release 1.4 has two levels of that
design, raa_enc (release 1.3's layout) and raa_enc_fast at 1.2 GHz, both with
those ports and registers and ``REVISION`` = 1. Release 1.5 lays both
levels out again with spare cells, which hold constants and are read by no
register, so its ports, registers and ``REVISION`` are release 1.4's.
Software therefore tells releases 1.2 to 1.5 from the earlier ones by
``CONFIG.REVISION``, but not from each other. Release 1.6 is release 1.5 with
a fix made in metal alone at both levels: a write to ``APB_STATUS`` or
``CONFIG`` ends with ``PSLVERR``, and ``REVISION`` = 2 tells it apart.
Release 1.7 has that function in the RTL of every level and keeps
``REVISION`` = 2, so software can't tell it from release 1.6. It lays out
raa_enc and raa_enc_fast again from that RTL, with release 1.5's floorplan
and pins, and it adds the level raa_enc_lanes4.

.. list-table::
   :header-rows: 1

   * - address or field
     - releases 1.0 and 1.1
     - releases 1.2 to 1.5
     - releases 1.6 to 1.9
   * - ``CONFIG`` (``0x008``), read
     - ``0x0100_4000`` + LANES, ``REVISION`` = 0
     - ``0x0100_4010`` + LANES, ``REVISION`` = 1
     - ``0x0100_4020`` + LANES, ``REVISION`` = 2
   * - write to ``APB_STATUS`` (``0x004``) or ``CONFIG`` (``0x008``)
     - no effect, OKAY without a wait state
     - no effect, OKAY without a wait state
     - no effect, ``PSLVERR`` without a wait state
   * - ``0x028`` to ``0x02B``
     - unmapped: ``PSLVERR`` at once, without a wait state, no effect
     - ``ERR_INFO``, a core-side register: reached through the request and
       acknowledge handshake with its wait states, OKAY, or ``PSLVERR`` at
       once while ``APB_STATUS.CORE_RESET`` = 1
     - as in releases 1.2 to 1.5
   * - every other address
     - as in this document
     - as in this document
     - as in this document

=====================
raa_enc specification
=====================

raa_enc is the repeat-accumulate-accumulate row encoder of the prover, hardened
as one flat ASAP7 macro that runs at 1.0 GHz at SS (0.63 V, 100 C). The chip
places 16 copies in four north-south stacks of four, and each stack sits
between the row stager on the west and the column hasher on the east. A group
of eight rows, each of 64 Goldilocks elements, comes in on a 128-bit stream.
The block returns the 256-element codeword of every row on a 512-bit stream,
one group every 256 cycles, at a fixed latency. Control, status and the index
table are reached over APB on a separate 100 MHz clock. A second level,
raa_enc_fast, builds the same RTL to run at 1.2 GHz as a drop-in for the first
(section Speed grade raa_enc_fast), and a third, raa_enc_lanes4, builds it at
four lanes in its own outline (section Four-lane derivative raa_enc_lanes4).

Everything that can be seen at the ports and registers is given in *raa_enc
interface*.

Sizing parameter
================

The parameter ``LANES`` (4 to 8) sets the number of rows in a group. Lane r
holds row r all the way through the block, and the two permutations move whole
words, so the lanes never interact. raa_enc and raa_enc_fast are hardened at
``LANES = 8`` and raa_enc_lanes4 at ``LANES = 4``. The value 6 is built in
simulation only, to check that the RTL follows the parameter everywhere.

.. list-table:: Sizes that scale with LANES
   :header-rows: 1

   * - item
     - size
     - at LANES = 8
   * - input beat (``in_data``)
     - 16 x LANES bits
     - 128
   * - memory word and output word (``out_data``)
     - 64 x LANES bits
     - 512
   * - macros per bank
     - ceil(LANES / 4)
     - 2
   * - macros in all (four banks and the index table)
     - 4 x ceil(LANES / 4) + 1
     - 9 (5 at LANES = 4)
   * - output bandwidth at full load
     - 64 x LANES bits per cycle
     - 512
   * - pins on the west and east edges
     - 16 x LANES + 5 and 64 x LANES + 2
     - 133 and 514

Function
========

All arithmetic is in the Goldilocks field, p = 2^64 - 2^32 + 1
(``0xFFFF_FFFF_0000_0001``), on canonical 64-bit residues. For each row with
message m[0..63] the block computes the codeword c[0..255] as follows, where
pi1 and pi2 are two fixed permutations of 0..255 that software loads into the
index table::

    u[k] = m[k >> 2]                        k = 0..255 (each symbol four times)
    y[i] = u[pi1(i)]      a[i] = sum of y[0..i] mod p
    z[j] = a[pi2(j)]      c[j] = sum of z[0..j] mod p

Each accumulator computes acc = x on the first position and acc = (acc + x) mod
p after it, in one cycle. We form s = acc + x and s' = acc + x + (2^32 - 1)
side by side and take s' (mod 2^64) when s or s' carries out of 64 bits, else
s. With canonical inputs this is exact. For example, acc = p - 1 and x = 2 give
s = ``0xFFFF_FFFF_0000_0002`` with no carry, while s' carries and leaves 1,
which is the right result. The adder sits in the ``gf_add`` wrapper and is used
by both accumulate stages.

An input element x at or above p is reduced to x - p when its word is
assembled. The block computes this as x + 2^32 - 1 mod 2^64, so p + 5 becomes
5, and it counts the element in ``NONCANON``.

Worked example
--------------

Take one row with m[k] = k + 1, pi1 the identity and pi2 the reversal
(pi2(j) = 255 - j). Then u = y = 1, 1, 1, 1, 2, 2, 2, 2, ..., the first prefix
sum ends at a[255] = 4 x (1 + 2 + ... + 64) = 8320, and the reversal feeds that
sum back first.

.. list-table:: Worked example, one row
   :header-rows: 1

   * - position
     - y
     - a
     - z
     - c
   * - 0
     - 1
     - 1
     - 8320
     - 8320
   * - 1
     - 1
     - 2
     - 8256
     - 16576
   * - 2
     - 1
     - 3
     - 8192
     - 24768
   * - 3
     - 1
     - 4
     - 8128
     - 32896
   * - 4
     - 2
     - 6
     - 8064
     - 40960
   * - 5
     - 2
     - 8
     - 8001
     - 48961
   * - 255
     - 64
     - 8320
     - 1
     - 719680

The reference model prints the same example with its ``--example`` option.
Its index table, built as described in the next section, starts with entries
``0x0000FF00``, ``0x0000FE00``, ``0x0000FD00`` and ``0x0000FC00`` and ends
with ``0x0000003F``.

Second permutation and the index table
======================================

We apply the second permutation as a scatter on the write side. Stage 1 writes
a[i] to intermediate address t(i), and stage 2 reads addresses 0 to 255 in
order, so it sees v[j] = a[t^-1(j)]. With t = pi2^-1 this is a[pi2(j)] = z[j].
The scatter keeps stage 2 free of any table, so only stage 1 reads the
single-port index table, once per position, and the table never has two
readers even when groups arrive back to back.

Because u[k] = m[k >> 2], stage 1 needs only the message word pi1(i) >> 2 for
position i. Entry i of the table (256 entries of 32 bits) therefore holds:

.. list-table:: Index table entry i
   :header-rows: 1

   * - bits
     - content
   * - 5:0
     - pi1(i) >> 2, the message word read for position i
   * - 15:8
     - pi2^-1(i), the intermediate address at which a[i] is stored
   * - all others
     - stored and read back as written, ignored by the datapath

So software programs entry i as (pi2^-1(i) << 8) | (pi1(i) >> 2). Bits 15:8
must form a permutation for the bit-exact result. What happens when they don't
is given in *raa_enc interface*, section Conflicts.

Formats
=======

A memory word holds one element of every row. Message word w holds element w of
row r in bits 64r + 63 : 64r, and intermediate word t holds a[i] of every row
in the same lane order. The input beat and the output word follow the same lane
order, with row r on ``in_data[16r + 15 : 16r]`` and on ``out_data[64r + 63 :
64r]`` (see *raa_enc interface*, section Input stream). A 16-bit slice per
lane, rather than whole elements per beat, keeps every lane's pins inside its
own band of the floorplan and works for any ``LANES``.

Units and data flow
===================

.. list-table:: Units
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_in_asm``
     - ``in_asm``
     - Registers the input port, checks the group protocol, collects four beats
       into a word, reduces elements at or above p and writes the message bank
   * - ``u_msg_bank``
     - ``msg_bank``
     - Message ping-pong, two banks of ``fakeram7_64x256``
   * - ``u_idx_table``
     - ``idx_table``
     - Index table, one ``fakeram7_256x32``, with the APB port muxed in while
       the core is idle
   * - ``u_acc1``
     - ``acc1``
     - Stage 1: reads the message word that entry i names, accumulates each
       lane and writes a[i] to the intermediate bank at address t(i)
   * - ``u_mid_bank``
     - ``mid_bank``
     - Intermediate ping-pong, two banks of ``fakeram7_256x256``
   * - ``u_acc2``
     - ``acc2``
     - Stage 2: reads the intermediate bank in address order, accumulates each
       lane and drives the output register
   * - ``u_seq_ctrl``
     - ``seq_ctrl``
     - Starts stage 1 when a group commits, runs both position counters and
       bank selects on the fixed schedule, and drives the clock-gate enables
   * - ``u_apb_regs``
     - ``apb_regs``
     - Registers on ``pclk``, the crossing to the core, status and counters
   * - ``u_rst_sync``
     - ``sync2``
     - Core reset synchroniser

The wrappers are ``sram_64x256``, ``sram_256x256`` and ``sram_256x32`` (one per
macro type), ``clk_gate`` (integrated clock gate), ``sync2`` (two-flop
synchroniser) and ``gf_add`` (modular adder).

Data flows west to east. Beats enter ``in_q`` at the west edge and four of them
fill the assembly register. The reduced word goes through the message write
register into the fill bank. Once the group commits, stage 1 walks positions 0
to 255: the index entry gives the message word to read and the address at
which to store the sum. Stage 2 then reads the intermediate bank in order and
the output register drives ``out_data`` at the east edge.

The assembler has four states. After a core reset it waits for a start and
ignores everything else. A start taken with ``CTRL.EN`` high opens a group,
which either commits after beat 255 or is discarded on a protocol error. A
start taken with ``CTRL.EN`` low opens a dropping period in which every valid
beat is counted and discarded until the next start. After a completed or
discarded group the assembler is outside a group, where a beat without a start
is an error. The rules and their outcomes are given in *raa_enc interface*,
section Group protocol.

Schedule
========

Beat 0 of a group is presented in cycle 0, and "end of n" is the rising edge
that closes cycle n. Every step from the commit on is a fixed number of cycles
after it, so the latency doesn't depend on traffic.

.. list-table:: Schedule of one group (word w, position i, address j)
   :header-rows: 1

   * - step
     - edge
   * - ``in_q`` captures beat b
     - end of b
   * - assembly register holds beats 4w to 4w + 3
     - end of 4w + 4
   * - reduced word w in the message write register
     - end of 4w + 5
   * - message bank write of word w
     - end of 4w + 6 (last at 258)
   * - check of beat 255 registered as commit
     - end of 256
   * - index read of entry i
     - end of 257 + i
   * - index read register ``idx_q``
     - end of 258 + i
   * - message bank read at word ``idx_q[5:0]``
     - end of 259 + i
   * - message read register (gated)
     - end of 260 + i
   * - accumulator 1 holds a[i] (gated)
     - end of 261 + i
   * - intermediate bank write of a[i] at t(i)
     - end of 262 + i (last at 517)
   * - intermediate bank read of address j
     - end of 518 + j
   * - stage 2 read register (gated)
     - end of 519 + j
   * - accumulator 2 (gated)
     - end of 520 + j
   * - output register ``out_q``
     - end of 521 + j
   * - word j at the output ports
     - cycle 522 + j

The latency is 257 cycles to receive and check the group, 5 from the first
index read to the first intermediate write, 256 until stage 1 has written every
address, and 4 from the first intermediate read to the port, which is 257 + 5 +
256 + 4 = 522 cycles. The limit is 524, so two stages can still be added for
timing closure. Stage 2 reads the first intermediate address exactly 256 cycles
after stage 1 writes the first one, and an added stage must move a bank's write
and read windows together.

At full load group g starts in cycle 256g. The message fill bank toggles at
each commit, so a discarded group is overwritten by the next one in the same
bank. A message bank is written from 6 to 258 and read from 259 to 514
(relative to its group), and the next write into it comes at 518, which leaves
three spare cycles. Stage 1 of successive committed groups alternates between
the intermediate banks. An intermediate bank is written from 262 to 517 and
read from 518 to 773, and the group after next writes it again from 774, with
no spare cycle. The index table is read from 257 to 512 by each group in turn.
No macro ever sees a read and a write in one cycle, and for a permutation every
intermediate address that stage 2 reads was written by its own group.

Memories
========

The macros are the kit's ``fakeram7`` memories behind the project's wrappers.
Each has one port (``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``,
``rd_out``) and returns read data in the cycle after the edge that captured the
address. A write replaces the whole word.

.. list-table:: Macros at LANES = 8
   :header-rows: 1

   * - use
     - macro
     - words x bits
     - count
     - size (um)
     - area (um^2)
   * - message banks
     - ``fakeram7_64x256``
     - 64 x 256
     - 2 banks x 2
     - 33.25 x 46.8
     - 4 x 1,556.1 = 6,224.4
   * - intermediate banks
     - ``fakeram7_256x256``
     - 256 x 256
     - 2 banks x 2
     - 33.25 x 84
     - 4 x 2,793 = 11,172
   * - index table
     - ``fakeram7_256x32``
     - 256 x 32
     - 1
     - 8.36 x 42
     - 351.1

Each bank is split into ceil(LANES / 4) macros of four lanes. Macro m of a bank
holds lanes 4m to 4m + 3, with lane 4m + q in bits 64q + 63 : 64q. When
``LANES`` is not a multiple of four, the spare bits of the upper macro are tied
to 0. The instances are ``g_bank[b].g_part[m].u_sram.u_macro`` in ``msg_bank``
and ``mid_bank`` (bank b, part m) and ``u_sram.u_macro`` in ``idx_table``.

Every ``ce_in`` is asserted only in a cycle with an access, to save power, and
is forced to 0 while ``scan_en_i`` is high. Simulation uses the project's own
behavioural models of the three macros, because the kit's model ORs a write
into the old word and the 64x256 macro has no model.

Clock gating
============

Every data register of more than 64 flops sits behind a clock gate
(``clk_gate`` around an ``ICGx2_ASAP7_75t_L`` cell), one gate per register and
lane band of four lanes, so that the placer can put each gate beside the flops
that it drives. A gate opens only in the cycles in which its register takes a
value that is used, so the units draw no clock power in gaps and between
groups.

.. list-table:: Gated registers (flops at LANES = 8)
   :header-rows: 1

   * - unit
     - register
     - flops
     - enable
     - open at full load
   * - ``in_asm``
     - input register ``data_q``
     - 16 x LANES (128)
     - ``in_valid``
     - every cycle
   * - ``in_asm``
     - assembly shift register ``shift_q``
     - 64 x LANES (512)
     - ``valid_q``
     - every cycle
   * - ``in_asm``
     - message write register ``write_data``
     - 64 x LANES (512)
     - ``word_valid_q``
     - one cycle in four
   * - ``acc1``
     - message read register, accumulator 1
     - 2 x 64 x LANES (1,024)
     - ``read1_en``, ``acc1_en``
     - every cycle
   * - ``acc2``
     - read register, accumulator 2, ``out_data``
     - 3 x 64 x LANES (1,536)
     - ``read2_en``, ``acc2_en``, ``out_en``
     - every cycle

That makes 16 gates over 3,712 flops at LANES = 8, and 8 over 1,856 at
LANES = 4. The assembler's gates are new in release 1.8. Up to release 1.7 its
input and shift registers were clocked in every cycle, idle or not, and the
write register was an enable flop on the free clock.

Every control flop is on the ungated clock, because a synchronous reset can't
clear a flop whose clock is stopped. In the assembler these are ``valid_q``,
``start_q``, the state, the beat counter, ``word_valid_q``, ``word_addr_q``,
the event and error registers, ``commit_q`` and ``fill_bank``. The sequencer
drives the enables of the accumulate stages, and the assembler's own control
flops drive its gates. Every enable but the input register's comes from a
valid pipeline that the core reset clears, and each is held low while the
core reset acts (``s2_valid[4] & ~core_rst`` for ``out_en``). A gate latches
its enable while ``clk`` is low, so without that term it would open once more
at the edge at which the reset clears the pipeline, and ``out_data`` would
load a word of the cut group while ``out_valid`` falls. Every gate's test
enable is ``scan_en_i``. The data
registers of the other units are 49 flops or fewer each (the APB payload and
command registers, the five 32-bit event counters, the index read register),
so they stay on the free clock.

Why the assembler's enables are exact
-------------------------------------

The shift register is the one that needs an argument. In release 1.7 it moved
in every cycle, so it always held the input register's last four values. Now
it moves only in cycles with ``valid_q`` high, so it holds the last four valid
beats. The two agree whenever the last four cycles all had ``valid_q`` high.
A word is written only after the group checker has seen beat 4w + 3 of an
enabled group, and the checker stays in a group only while every cycle since
the start has had ``valid_q`` high. So the shift register's last four loads
before each write are beats 4w to 4w + 3 on consecutive cycles, which the
free-running register held as well, and the word is the same. The input
register is read only by the shift register, in the cycle after ``in_valid``
was high, and the reduced word is used only in a cycle with ``word_valid_q``
(by the write register and the non-canonical count), so neither needs a value
in any other cycle.

Take a group with beat 0 in cycle 0, as in Schedule. The input register's
gate is open in cycles 0 to 255 and takes beat b at the end of cycle b. The
shift register's gate is open in cycles 1 to 256 and takes beat b at the end
of b + 1, so at the end of 4w + 4 it holds beats 4w to 4w + 3. The checker
sees beat 4w + 3 in cycle 4w + 4, ``word_valid_q`` is high in cycle 4w + 5,
and the write register's gate opens in that cycle alone, for cycles 5, 9 and
so on up to 257. In the gap after the group ``in_valid`` is low, so the input
gate closes, and one cycle later the shift gate closes too. At full load the
next group starts in cycle 256, and the input and shift gates never close.

The other cases:

- A start inside a group with ``CTRL.EN`` high is a protocol error, and it
  begins a new group with the beat counter at 1. The new group's word 0 is
  written only after its beats 0 to 3, which have refilled all four stages of
  the shift register.
- A start inside a group with ``CTRL.EN`` low is an error as well, and it
  begins a dropping period. The input and shift registers still load with
  every valid beat, but no word is written, so their contents are never used.
- With ``in_valid`` low inside a group, the checker leaves the group and the
  shift register stops while release 1.7's moved on. No word is written until
  the next start and four valid beats, which refill it. When ``in_valid``
  falls straight after beat 4w + 3, word w is still written in cycle 4w + 5,
  and it is right, because ``valid_q`` was still high in cycle 4w + 4 when
  beat 4w + 3 went in.
- A core reset in mid-group clears ``valid_q``, ``word_valid_q`` and the
  state at the first edge of the reset, and the shift and write gates stay
  closed at that edge and from then on, so the assembler waits for a start.
  Release 1.7's write register loaded at that edge, but the message bank
  clears its write enable there, so that word was never written. The input register
  may still load during the reset, which nothing reads. The gated registers
  need no reset, since none of them is read before it has been loaded from a
  valid beat, and ``write_data`` is unknown after power-up until the first
  word, as it was before.
- In scan shift ``scan_en_i`` is high, which holds every gate open, so every
  flop shifts on every edge of ``clk``. In capture the gates follow their
  enables, which come from the shifted-in state and ``in_valid``.

The formal check *Formal check of the clock-gated input assembler* proves the
new ``in_asm`` equal at every port to release 1.7's, at LANES = 8 and 4, with
``scan_en`` held at 0 because the old unit had no such input. ``write_data``
is compared in the cycle after each edge that requests a write, the only
cycle in which the message bank takes it. It is unbounded
(k-induction with lemmas) and runs with ``make in-asm-proof``, and ``make
in-asm-proof-fault`` shows it failing when the shift register's gate opens on
``in_valid`` instead of ``valid_q``.

Macro clocks and threshold voltage
----------------------------------

The macros' clock pins stay on the free clock. A compiled SRAM stops its own
internal clock while its enable is low, so a gate in front of the macro clock
pins would save power only in the kit's model, which charges every edge. It
would also move the macro clock advance and the planned hold cells on the
2,162 macro input pins.

No threshold-voltage recovery is made either. The standard cells of a copy
leak about 60 uW (an LVT inverter leaks 0.49 nW at TT), so moving cells back
to RVT would save under 0.1% of the block's power, and it would cost setup
slack at SS.

The macros' figure in sign-off's power is therefore an upper bound and not
their access power. It is their Liberty clock energy of 1.345 pJ on each edge,
enabled or not (about 24.2 mW for the nine at raa_enc), their leakage
(1.16 mW) and the 33 mW of fixed estimates added for IR.

Clocks, resets and crossings
============================

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``clk``
     - port ``clk``
     - 1.0 ns (10 ns in scan shift)
   * - ``pclk``
     - port ``apb_pclk_i``, asynchronous to ``clk``
     - 10 ns
   * - ``pclk_out``
     - generated on ``apb_pclk_o`` from ``pclk``
     - 10 ns

No flop has an asynchronous reset, because the ASAP7 scan flop has none. Each
reset input passes through a ``sync2`` and acts synchronously, and each side
also keeps a synchronised copy of the other side's reset.

.. list-table:: Synchronisers
   :header-rows: 1

   * - signal
     - into
     - use
   * - ``rst_n``
     - ``clk``
     - core reset (``u_rst_sync``)
   * - ``rst_n``
     - ``pclk``
     - ``APB_STATUS.CORE_RESET``, and core-side accesses fail at once
   * - ``apb_presetn_i``
     - ``pclk``
     - APB reset
   * - APB reset (output of the ``pclk`` synchroniser above)
     - ``clk``
     - APB reset as seen by the core
   * - ``CTRL.EN``
     - ``clk``
     - ``STATUS.EN_SYNC``, sampled at each group start
   * - request toggle
     - ``clk``
     - a new APB access for the core
   * - acknowledge toggle
     - ``pclk``
     - the core has committed and answered

Every core-side register and the index table are reached through one request
and acknowledge handshake in ``apb_regs``. The APB side takes up a transfer in
its first selected cycle, which is normally the setup phase. For a core-side
address it registers the payload (write, address, write data) and flips the
request toggle, and it holds the payload stable until the acknowledge comes
back. The core decides the outcome, commits the access and flips the
acknowledge toggle in the same edge, with the response (read data, error)
registered in that edge and held until the next request. An index read is the
one exception in timing, because its entry reaches ``idx_q`` two cycles after
the macro read, and the acknowledge flips then. Multi-bit payload and response
are sampled only after their qualifying toggle has passed a synchroniser. The
constraints bound each of these paths with a data-path-only maximum delay of
one ``clk`` period (1 ns) in both directions, which the two-flop delay of the
toggle covers with room to spare.

The event pulses of the core units (commit, group out, dropped beat, protocol
error, reduced elements) are registered once in ``apb_regs`` before they reach
the counters and ``STATUS.PROTO_ERR``, to keep the counter adders off the
units' own paths. Each count therefore appears one cycle after the unit's
pulse. A write to a counter loads it with the increment of that same edge, so
no event is lost to a clear, and a new protocol error wins over a write-1 clear
of ``PROTO_ERR`` in the same cycle.

From release 1.2 the assembler also registers the kind and beat of each
cycle's protocol check beside the error pulse (``evt_err_kind``,
``evt_err_beat``), and ``apb_regs`` registers them again beside its copy of the
pulse, so they reach ``ERR_INFO`` at the edge that counts the error (b + 3).
``ERR_INFO`` loads where ``PROTO_ERR`` is 0 or is being cleared, clears with a
write-1 clear that meets no error, and resets with the core. The two
pipeline stages load every cycle and are read only with the pulse. The
APB-side decode sends ``0x028`` through the handshake as the seventh core
register select. These 32 flops (31 on ``clk``, the payload select bit on
``pclk``) and their logic were added to release 1.1's routed layout as an
ECO in release 1.2 (run record eco-1), and are laid out with the rest of
the block from release 1.3 on.

The core side drives the index table for one cycle (``idx_apb_ce``,
``idx_apb_we``, ``idx_apb_addr``, ``idx_apb_wdata``), and read data comes back
through ``idx_q`` two cycles later. ``idx_table`` lets the APB port onto the
macro only while the core is idle, when stage 1 never reads.

Resets
------

.. list-table:: Reach of each reset
   :header-rows: 1

   * - reset
     - units it clears
     - left alone
   * - core (``rst_n``)
     - ``in_asm`` (back to waiting for a start), ``seq_ctrl``, the valid and
       start pipelines of both stages with ``out_valid`` and ``out_start``, and
       the core side of ``apb_regs`` (counters, flags, acknowledge)
     - the macros, the gated data registers and the APB side
   * - APB (``apb_presetn_i``)
     - the ``pclk`` side of ``apb_regs`` (``CTRL``, state machine, request
       toggle, own response registers)
     - every core unit, which keeps running

While the core is in reset its acknowledge loads the synchronised request, and
a request that was still pending gets the response "refused". The core also
keeps a copy of the APB reset. While that copy is asserted, the acknowledge
loads the synchronised request as well and the core performs no access, so the
request toggle, which the APB reset clears, can never look like a new request.
No reset creates or loses a toggle.

The core's copy is taken from the APB side's synchronised reset, through a
second synchroniser into ``clk``, and not from the pin. It is therefore
asserted two or three ``clk`` edges after the APB side enters reset, which is
about a ``pclk`` period before the cleared toggle can reach ``clk``. It is
released two or three ``clk`` edges after the APB side leaves reset, long
before the first new request, which comes a ``pclk`` period later at the
earliest. So the core stays in its APB reset state until the APB side has left
reset. A copy taken from the pin was released two or three ``clk`` edges after
the pin rose, whatever the ``pclk`` synchroniser did. When that synchroniser
resolved the falling pin one edge late, the cleared toggle could reach ``clk``
just after the release and replay the stale request.

Both resets must be low for at least four ``pclk`` periods (40 ns, which is 40
``clk`` cycles), with both clocks running. A pin held low that long is sampled
low by at least three ``pclk`` edges, because only the edges at its two ends
can resolve either way, so each ``pclk`` copy is asserted for at least three
cycles.

* The APB side clears ``CTRL``, its state machine and the request toggle at its
  first edge in reset. The cleared toggle reaches ``clk`` two or three ``clk``
  edges after that edge, and the core's copy is released two or three ``clk``
  edges after the APB side leaves reset. Two ``pclk`` cycles in reset put a
  whole ``pclk`` period between the two. With one cycle the two crossings would
  race through identical synchronisers. Three periods at the pin just give the
  two cycles, and the fourth period is margin.
* The core needs only one ``clk`` edge in reset, because every unit clears in
  one edge. The length serves the ``pclk`` copy, so that every core reset
  shows in ``APB_STATUS.CORE_RESET`` for at least three ``pclk`` cycles.

The argument relies on ``clk`` being much the faster clock (ten times at the
specified clocks), so that a crossing into ``clk`` takes a small part of a
``pclk`` period. Both resets must be asserted once after power-up, because the
toggles and synchronisers start in unknown states. The outcome at the ports of
each reset, alone and together, is given in *raa_enc interface*, section
Resets.

Scan
====

The block has full scan in 16 chains, from ``scan_in[c]`` on the north edge to
``scan_out[c]`` on the south edge. The flops are swapped for scan flops after
the floorplan and stitched by location after a first placement, so the RTL ties
``scan_out`` to 0. Shift runs at 100 MHz on ``clk`` and ``pclk``.

Every chain starts and ends with ``clk`` flops. ``pclk`` flops sit only in the
middle of a chain, with a lockup latch at each change of clock. Where stacked
instances abut, one instance's ``scan_out`` therefore always meets a ``clk``
flop at the next one's ``scan_in``, and no crossing between clocks is left
without a latch. No chain ends on the first stage of a synchroniser.

As built in release 1.3, the 4,328 flops are cut by x into 16 stripes of 270
or 271 flops, each stitched from north to south under its own ``scan_in`` pin.
From release 1.8 the flops of one clock branch (one clock gate's, or the
ungated clock's) run as one stretch within the stripe, the stretches in turn
north to south and south to north. A link from one gate's branch to
another's needed a hold cell at FF almost every time, since each branch is
balanced on its own, and with the assembler's shift and write registers
interleaved in each stripe raa_enc's other-register hold cells rose to 1,156
(run record release-17).
The 92 ``pclk`` flops form one segment in the middle of chain 6, the chain
nearest to them, between two lockup latches (inserted as ``DLLx1``, which
repair may size up, each clocked like the flop before it). Chain 6 takes correspondingly fewer ``clk`` flops, 89 before
the segment and 90 after it. Each synchroniser's second stage follows its first stage
directly in its chain, because the crossing check of sign-off needs a first
stage to feed its second stage alone, in shift mode as well. The macros are not
scanned, and their ``ce_in`` is forced off while ``scan_en_i`` is high.
Capture cycles can still write random entries into the index table, because the
synchronous resets can't act then, so software rewrites the table after a scan
test.

Shift clocks
------------

In shift both clocks come from one test clock, and chain 6 (chain 7 at
raa_enc_lanes4) carries its bits from ``clk`` to ``pclk`` and back through its
two lockup latches. Each latch is transparent while its own clock is low. The
first, on ``clk``, opens at the falling edge of ``clk``, half a period (5 ns) after the ``clk``
edge that launched the bit, and holds the bit until the next falling edge.
The ``pclk`` flop after it therefore takes the right bit if ``pclk`` rises
after the latch has opened and passed the bit, which costs the latch's delay
and the flop's setup, and before the latch opens again, less the flop's hold.
The second latch, on ``pclk``, works the same way with the clocks swapped.
Each hop thus has about half a period either way, 5 ns less the latch delay,
the setup and the uncertainty, which together stay well under 0.5 ns at SS.

The block asks that ``pclk`` rise within 2.5 ns of ``clk`` at each copy's
pins, early or late. That is a quarter of the shift period and about half of
each hop's window, and it must cover the stack's differences between copies
and the chip's test clock tree. The shift constraints time ``clk`` and
``pclk`` as related clocks offset by up to 2.5 ns, given as uncertainty
between the two on top of the 30 ps setup and 8 ps hold uncertainty, so both
latch hops are timed for setup and hold at that offset, at SS and FF. The
scan shift simulation runs with ``pclk`` 2.5 ns early and 2.5 ns late.

The functional crossings between the two clocks keep their 1 ns bound on data
alone and no hold check in shift as well, because a capture cycle that pulsed
both clocks would sample a synchroniser's first stage or a handshake word at
an unrelated time. The chip's patterns must therefore capture the two clock
domains in separate capture cycles, or mask the crossing flops.

Scan enable in shift
--------------------

Up to release 1.4 both sign-off modes held ``scan_en_i`` constant (0 in
func, 1 in shift), so the path from the pin through its tree to the 4,300 SE
pins was bounded only by the flow's constraints. From release 1.5 the shift
mode leaves ``scan_en_i`` free and times it at 100 MHz against the scan port
budget, 5 ns in and 5 ns out against ``clk``. The functional paths are then
timed in shift at 100 MHz as well, which they meet with room to spare.

Two bounds of the flow's constraints join the shift mode, since ``func``
holds the pin constant and a bound on a pin with no timed path is an error
there. The feedthrough to ``scan_en_o`` keeps its 150 ps pin-to-pin bound.
Under the port budgets alone it would have 10,000 - 5,000 - 5,000 - 30 ps,
and the 146 ps wire would miss by about 176 ps. The path into the 91 ``pclk``
flops gets the crossing bound after its input budget (5,000 + 1,000 ps with
the clock latency ignored), as ``rst_n`` does. Under the plain 1 ns ``clk``
to ``pclk`` bound, which counts the 5 ns input delay, it would miss by about
4.5 ns. The clock gates' SE pins are timed from ``scan_en_i`` as the flops'
SE pins are, at 100 MHz against the 5 ns budget, and the gated clocks still
propagate, since SE is left free.

With the scan enable free, sign-off's crossing search takes the scan ports
as 0 and no longer follows the chains, so the shift-only crossing entry for
the lockup latches is gone. The latch allowance still covers the latches,
and their hops are timed and simulated as section Shift clocks gives. The
reset entry names ``shift`` beside ``func``, since the reset pins' paths now
appear there. The scan enable's setup at SS and hold at FF on every SE pin
are read in the path tables' class ``scan enable`` (``make paths``). In
release-14, raa_enc's 4,328 SE pins have at least +456.6 ps of setup at SS,
and the 4,236 of them on ``clk`` at least +58.9 ps of hold at FF (the 92 on
``pclk`` have no hold check across the crossing). raa_enc_fast's have
+494.3 ps and +85.5 ps.

Spare cells
===========

The chip arrays 16 copies, so a fault found after tape-out must be fixable
with new metal and via masks alone. From release 1.5 each level carries
spare cells in its base layers for such a fix. They are placed and tied but
do nothing until a metal fix connects them.

Spares come in groups of 12 cells, each placed as a small cluster of its own,
every cell within about 2 um of the group's centre:

.. list-table:: One spare group
   :header-rows: 1

   * - kind
     - cell
     - count
     - inputs tied to
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - high
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - low
   * - ``inv_0``, ``inv_1``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - low
   * - ``aoi22``
     - ``AOI22xp5_ASAP7_75t_L``
     - 1
     - high
   * - ``xor2``
     - ``XOR2xp5_ASAP7_75t_L``
     - 1
     - low
   * - ``buf``
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - low
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - D, SI and SE low; CLK on the clock tree
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 2
     - (the group's own tie cells)

A group takes 1.24 um^2. Every spare instance is named ``spare_`` followed
by its group and kind, for example ``spare_x03y05_nand2_1``, and the tie nets
are ``spare_GROUP_low`` and ``spare_GROUP_high``. Every spare input is on one
of its own group's ties and every output is left open, so each gate has a
fixed output and no spare loads the logic. The NAND and AOI inputs go high
and the rest low, which gives the two tie cells a use each.

Grid and reach
--------------

The core is cut into 8 x 12 tiles of 20.95 x 19.44 um, and every tile that
holds logic gets one group. A tile holds logic if a standard cell's centre
lies in it off the macros and their halos after global placement, or a
signal pin lies on its edge, since the port buffers go in later beside their
pins. A cell that global placement leaves on a macro counts for the tile at
the nearest edge of the macro's halo, half a micron out, because legalisation
puts it there; where that point lies in another macro's halo, between the
two macros of a stack, it counts for no tile. Up to release 1.7 such cells
were not counted, and in release 1.8's second trial three of them under a
message macro left a tile with logic and no group (run record release-17).
The group sits at the tile's cell nearest
the middle of the box around the tile's cells, which keeps the farthest cell
of the tile near and lands the group among the logic rather than on a macro.

Each unit with control logic also has a group inside its placed region, the
box around its cells by name. These are the sequencer (``u_seq_ctrl``), the
APB registers (``u_apb_regs``), the assembler's control registers
(``u_in_asm`` without its data, shift and write-data registers) and the
control of both accumulate stages (their clock gates and each lane's
``first_q``, and ``out_valid`` and ``out_start`` of stage 2). The gates join
the clock tree, which places them beside the flops that they drive, and the
spare check leaves them out. At raa_enc_lanes4 the stage regions leave them
out too, since stage 1's two gates there set its box at global placement
well beyond its four control flops; at eight lanes each stage box spans most
of the block's height and keeps them. A tile's group that lies inside the region by 2 um serves; otherwise
the unit gets a group of its own, named after it, at the middle of the
region (or, where that lies on a macro, at the unit cell nearest the
median of its cells), since each of a small unit's cells can lie on an edge
of its box.

The plan counted about 80 tiles with logic on release 1.4's floorplan. The
layout shows 64 at each level once the cells that global placement leaves on
the macros are set aside. At raa_enc the assembler and stage 2 regions take a
group of their own, and at raa_enc_fast stage 1, so raa_enc has 66 groups
(792 cells, 82 um^2) and raa_enc_fast 65 (780 cells). The
measure of the grid is its reach, the distance from every logic cell to the
centre of its nearest group. The spare check holds it to one tile pitch
(20.95 um).

.. list-table:: Spare groups and reach on the final layout (release-14)
   :header-rows: 1

   * - figure
     - raa_enc
     - raa_enc_fast
   * - groups, cells
     - 66, 792
     - 65, 780
   * - spare flops on ``clk``, on ``pclk``
     - 59, 7
     - 59, 6
   * - largest reach
     - 17.4 um (a macro pin's hold cell)
     - 18.2 um (a clock buffer)
   * - reach of 99.9% of the logic cells, median
     - 14.8 um, 6.6 um
     - 13.9 um, 6.4 um
   * - widest group, cell to the group's centre
     - 1.8 um
     - 1.8 um

The stage
---------

The spares stage (``flow/spares.tcl``) runs on the globally placed database
and writes ``4_1_spares``. Repair and detailed placement then run with the
spares in, so they take legal sites without moving the logic far. Timing-driven
global placement, which takes out buffers and rebuilds nets, is then past,
and the spare gates and tie cells are set ``dont_touch`` as they go in. Repair
leaves them and their tie nets alone, tie fan-out repair included. The spare
flops are left free, because the tree builder stops on a ``dont_touch`` sink.

Each spare flop's CLK goes onto the ``clk`` port's net, or onto
``apb_pclk_i``'s for groups in the APB registers' region, before the clock
tree is built. The tree builder then clusters it with its neighbours, so it
is clocked from the nearest leaf of the ungated tree, and a fix needs no
change to a signed-off tree. The flops are left out of the registers' mean
arrival that the macros' clock advance counts from. Hanging them on the
nearest leaf after the tree was tried as well (trial spares-s2): groups at
the core's south edge are up to 86 um from any leaf, and the final clk skew
at SS rose from 56.9 to 72.0 ps in the project's timing check. With the
flops given to the tree builder it is 55.2 ps (release-14, run record
spares-1 for the trials).

The flops hold a constant, so they stay off the 16 chains, which are stitched
before the spares go in. The scan chain checks know them by name.

A metal-only fix
----------------

A fix disconnects the inputs it needs from their tie net, wires them and the
outputs to the logic, and reroutes the touched nets, with every layer below
the routing kept and the cells' own M1 shapes untouched. The spare list of the
views (``raa_enc.spares``) gives each spare's instance, cell, location and,
for a flop, its clock and clock net. At the chip such a fix changes only the
block's GDS and its metal masks. The LEF, pin order, pin shapes and power
straps stay, and the new netlist, SPEF and Liberty views come with it. The
*raa_enc integration notes*, section Spare cells, say what the chip must do.

The fix of release 1.6
----------------------

Release 1.6 made a write to ``APB_STATUS`` or ``CONFIG`` end with ``PSLVERR``
and set ``CONFIG.REVISION`` to 2 (*raa_enc interface*, section Register map),
in metal alone on release 1.5's routed database of each level. Two spare NAND2
of one group and a swap of two read data gates made the change, and 10 nets
were rerouted on M1 to M4 at each level (run records fix-1 and release-15).
From release 1.7 the change is in ``rtl/`` and ``tb/`` themselves, byte for
byte the patched copy, and every level is laid out from that RTL. The fix's
own scripts and sign-off configurations left the main line with it, and
release 1.6 rebuilds from its own commit, b7659de (*Releases*). What serves a
later metal-only fix stays: the spare list's use column, the spare check's
list of spares in use, the picture's fix mode and the DRC window script
(``checks/drc_windows.py``).

Floorplan
=========

The floorplan is for ``LANES = 8``. Utilization is standard-cell area plus
macro area over core area. The specification sets it at 53% at RTL freeze,
with an outline about 1.4 times as tall as wide.

The core was sized from that definition with the netlist's own area. The nine
macros take 6,224.4 + 11,172 + 351.1 = 17,747.5 um^2, and the standard cells
of the flow's synthesized netlist 3,049 um^2 by their outlines. The core
therefore needed (3,049 + 17,747.5) / 0.53 = 39,240 um^2. The width is
sqrt(39,240 / 1.4) = 167.4 um, which snaps to 167.616 um on the macro grid
(0.432 um). The height is 1.4 x 167.616 = 234.7 um, which snaps to 233.28 um
on pairs of macro-grid rows (4.32 um). A margin of 2.16 um on each side gives
the die. The outline was set so at RTL freeze (release-5, commit 2243d06,
3,049 um^2 of synthesized cells), and later releases keep it.

Up to release 1.3 the floorplan script derived the core from the synthesized
cell area at 53% in every run. Release 1.3 synthesized to 3,075 um^2 of cells, and
about 2% more would have snapped the width one macro-grid step up, to a die
of 172.368 x 237.6 um (40,955 um^2). That is over the locked die area, and it
would move every pin on the east, north and south edges. Both levels
therefore take release 1.3's die and core as fixed figures (die 171.936 x
237.6 um, core 167.616 x 233.28 um), and the floorplan check holds the
synthesized area to them instead. For raa_enc the synthesized utilization
must stay between 52% and 54%, as before. For raa_enc_fast the synthesized
cell area may be at most release 1.3's plus 10%, which is 3,383 um^2 and a
utilization of at most 0.540 on the same core with the 17,748 um^2 of
macros. The fast level synthesized to 3,287.4 um^2 (0.538) in the release
run of release 1.4 (release-13). raa_enc rebuilt
with the fixed outline gave release-12's final DEF, netlist, SPEF, LEF, pin
order and SS, TT and FF Liberty byte for byte, and a GDS that differs only in
its date stamps (KLayout's layout comparison finds the two equal).

The table holds the figures of release 1.3's run (release-12, commit
5626b34), with the synthesized utilization from check-floorplan on the same
layout.

.. list-table:: Floorplan and sizes as built (release-12, commit 5626b34)
   :header-rows: 1

   * - figure
     - value
   * - die
     - 171.936 x 237.6 um (40,852 um^2)
   * - core
     - 167.616 x 233.28 um (39,101 um^2), aspect 1.39
   * - utilization with the synthesized netlist
     - 53.3%
   * - synthesis (sign-off's own)
     - 23,258 cells, 4,328 of them registers
   * - macros
     - nine, 17,747.5 um^2
   * - placed cells after routing (taps, end caps and fill apart)
     - 27,588
   * - cell area after routing (taps, end caps and fill apart)
     - 3,835 um^2
   * - placed utilization (taps and end caps included)
     - 55.6%
   * - routed signal wire
     - 299 mm

The first plan estimated about 47,000 placed cells in about 6,000 um^2 of
logic, which would have made the core about 179 x 250 um. Both figures were
estimates, and the plan is now corrected to about 32,000 placed cells, with a
ceiling of 64,000 in the limits. Release 1.3 places 27,588, since the macros'
hold takes one cell a pin instead of chains. ``LANES`` can only go from 4 to 8 and every part of the datapath
scales with it, so ``LANES = 8``, the top of the range, is the setting nearest
the estimate. The design is neither padded nor cut to reach it. Placement ends
above 53% because the clock tree, hold buffers and timing repair add cells
after synthesis.

The core is cut into two lane bands of 116.64 um, lanes 0 to 3 in the south
half and lanes 4 to 7 in the north half, in the order of the pins. In each band
the data runs west to east:

* input registers in a 16.2 um strip along the west edge
* the band's two message macros, stacked and centred in the band (95.8 um of
  the 116.6 um with their halos), mirrored so that their pins face east
* a central column of about 33 um with both accumulate stages of the band's
  four lanes
* the band's two intermediate macros back to back, the inner one's pins facing
  west into the central column and the outer one mirrored so that its pins face
  east
* output registers in a 16.2 um strip along the east edge

The outer intermediate macro is mirrored to face the output strip. Its pins
then open into that strip and need no pin channel between the two macros, so
the pair sits back to back with only their halos (2.16 um) between them. The
index table sits on the centre line between the bands, 8.64 um east of the
message macros, with its pins facing the central column, where stage 1 reaches
both bands' message macros. Every macro has a 1.08 um halo free of rows and
cells. The macros block M1 to M4 only, and their pins are on M4 along one long
edge.

.. list-table:: Pin plan at LANES = 8
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``clk``, ``rst_n``, ``apb_psel``, ``in_valid``, ``in_start``,
       ``in_data[127:0]`` (bit 0 at the south)
     - 133
   * - east
     - ``out_valid``, ``out_start``, ``out_data[511:0]`` (lane 0 at the south,
       over the same span as the input)
     - 514
   * - north
     - APB inputs ``apb_*_i`` (82 pins), ``scan_en_i``, ``scan_in[15:0]``
     - 99
   * - south
     - APB outputs ``apb_*_o``, each at the x of its ``_i`` twin,
       ``scan_en_o``, and ``scan_out[15:0]`` at the x of ``scan_in``
     - 99

The block has 845 signal pins in all. Pins are on M4 on the west and east
edges and on M5 on the north and south edges. Each lane has a span of 28.4 um
in its band, with its 16 input pins at 1.78 um and its 64 output pins at
0.44 um, about nine M4 tracks (48 nm) apart. The control pins sit at the centre
line, in a gap of 6 um between the bands. The 83 APB and scan-enable inputs are
spread evenly over the middle 64% of the north edge (1.29 um apart), with their
twins at the same x on the south edge, and ``scan_in[c]`` sits near the c-th
sixteenth of the width, over the stripe of its chain.

The APB and scan-enable feedthroughs run north to south on M7, at twice its
width and spacing, and their cells are SLVT, which the 150 ps from pin to pin
needs at SS. Each has a strong buffer at both pins and one repeater at
mid-height, moved clear of the index table where a pin lies over it, and the
merged read data is ORed just ahead of that repeater. The forwarded ``pclk``
takes the same pattern, with the block's own ``pclk`` tree on a branch buffer
beside its pin buffer, so it is the fastest path through the block. Each APB
data bit that would otherwise be faster than the clock allows has one or two
pad buffers just above its output buffer (see Timing budgets). Signals use M1 to M7.
Power comes from the top on M8 and M9 straps, which are the block's supply
pins, with straps on M5 and M6 over the macros to reach their M4 power pins.

Timing budgets
==============

The core clock has 1,000 ps less 30 ps of setup uncertainty, so 970 ps per
cycle at SS. Hold has 8 ps of uncertainty and is met at FF as well as at SS.
Every corner carries 5% OCV. The macros have a typical-only timing view, so
their access time gets a further 10% derate. The budgets below were planned
before synthesis, and the measured figures follow them.

.. list-table:: Main budgets at SS (plan)
   :header-rows: 1

   * - path
     - time available
     - planned use
   * - accumulator loop (clock to Q, first mask, 64-bit add with correction,
       setup, 5% derate)
     - 970 ps
     - 550 to 590 ps
   * - index register to macro input (50 ps macro setup)
     - 970 ps
     - about 800 ps for wire after clock to Q and setup
   * - macro read to the read register (218 ps access, 240 ps with derate)
     - 970 ps
     - about 700 ps for wire and setup after the access
   * - input port to ``in_q`` (450 ps outside)
     - 1,000 - 450 - 30 = 520 ps
     - about 470 ps for pin to flop after setup
   * - ``out_q`` to output port (400 ps outside)
     - 1,000 - 400 - 30 = 570 ps
     - clock to Q and wire, since the clock insertion cancels (see below)
   * - APB register paths, inputs against ``pclk`` at ``apb_pclk_i`` and
       outputs against ``pclk_out`` at ``apb_pclk_o``
     - 5 ns in and out
     - a few gates, and hold buffers behind the inputs for the ``pclk``
       tree's insertion
   * - APB and scan-enable feedthrough, pin to pin
     - 150 ps
     - about 140 ps over the height on M7

The external delays of the ``clk`` ports count from the registers' mean clock
arrival, not from the ``clk`` pin, so the port budgets follow the tree and the
clock insertion cancels. It counts neither against the output budget nor
against input hold, where the minimum external delay is 0. What a port pays
is its own register's distance from that mean. At 0.833 ns, for example, the
output budget is about 803 - 400 - 60 (clock to Q and wire) - 13 (``out_q``
behind the mean) = +330 ps. The output strip sits at the east edge to keep
the wire short, and it gets no earlier clock, because that would pull
``out_q`` away from the mean that sign-off's clock check holds and cut output
hold at FF. The feedthroughs get a
port-to-port exception of 150 ps because the two 5 ns APB budgets of the
register paths already fill the whole 10 ns period, so a pin-to-pin path would
have no time at all. The flow gives the feedthrough cells SLVT to meet the
bound.

The APB budgets count from the block's own pins, so that they compose down a
stack: a copy's ``_o`` pins, timed against its forwarded clock, are the next
copy's ``_i`` pins. Each feedthrough bit then also has an output hold check.
Its early delay through the copy must be at least the forwarded clock's late
delay plus 8 ps, at SS and at FF, while its late delay stays within 150 ps at
SS. With the derates a path's late delay is 1.105 times its early one, so with
the clock at 91.2 ps (SS) a bit's late delay must lie between 109.6 and
150 ps, and its early delay at FF must reach 72.8 ps. The plain bits, built
like the clock, are about 20 ps too fast and get pad buffers from the ECO
(*Timing constraints*, section APB pin timing, derives the window).

The ``clk`` tree has at most 350 ps insertion at SS and at most 80 ps skew over
all ``clk`` sinks, macros included. Skew here is always the latest minus the
earliest ``clk`` sink at SS with the 5% late derate, the nine macro clock pins
included, as the project's timing check measures it. The flow aims to keep
it at or below 70 ps, which leaves 10 ps of the limit, and the macros' input
hold is met as the next section derives. raa_enc's re-layout of release 1.7
came out at 71.7 ps with the same settings as release 1.5 (55.2 ps), set by
one leaf at the input assembler's write register (270.3 ps at SS, release-16);
the limit holds, and the 10 ps of margin is then 8.3 ps. Release 1.9 reads
65.4 ps at raa_enc, 65.5 ps at raa_enc_fast and 64.7 ps at raa_enc_lanes4
(release-18), within the flow's aim; release 1.8 had read 72.1 and 73.4 ps at
the two eight-lane levels with the same settings, so the figure moves by
several ps from one placement to the next.

Macro input hold
----------------

Every macro input has a 50 ps hold time at every corner, from the macros'
typical-only view. At FF the check at a macro pin reads::

  launch clock (early) + clock to Q + logic and wire + planned cell
  >= capture clock (late) - reconvergence credit + 8 ps + 50 ps

and the flow aims at 5 ps of slack over it, an allowance for the typical-only
view. Both clock branches carry the 5% derate in opposite directions, less
the credit for their common part. The macro clocks are hung 30 ps ahead of
the registers' mean arrival at SS, which is about 18 ps at FF, but the worst
pin's relief depends on its own launching flop, not on the mean. A pin of the
intermediate macros, with its numbers from the release run, shows the need:

.. list-table:: Hold need at ``u_mid_bank.g_bank[1].g_part[0]`` ``addr_in[2]`` at FF (release-12, sign-off's extraction)
   :header-rows: 1

   * - item
     - ps
   * - macro hold time
     - 50.0
   * - hold uncertainty
     - 8.0
   * - allowance for the typical-only view
     - 5.0
   * - capture clock, late (130.0), less the launch clock, early (119.8),
       less the reconvergence credit (9.8)
     - 0.4
   * - clock to QN of the launching ``SDFHx1``, early
     - -28.8
   * - logic and wire to the pin (one inverter)
     - -7.6
   * - left for the planned cell
     - 27.0

An ``HB1xp67`` gives about 25 ps into this pin, short of the need, so the
pin has an ``HB2xp67``, which gives 32.9 ps and leaves 10.8 ps of slack.
Without an advance, the clock term alone would grow by about 18 ps.

Each macro input pin gets at most one delay or buffer cell, placed at the pin
after the last branch of its net, so a write-data net shared by two stacked
message macros gets one cell on each branch and no branch carries the
other's load. The flow places a cell only where the pin's own hold slack at
FF is under the 5 ps allowance, and takes the smallest of ``HB1xp67`` to
``HB4xp67`` that covers the shortfall, judged by timing after each cell is
placed (``flow/macro_hold.tcl``). It does so at the clock tree, at global
route and in each ECO round, before and after the general repair, and the
repair sets the macro pins' hold aside, so it neither adds a second cell nor
buffers a macro net. The ECO rounds time on parasitics extracted as sign-off
extracts them. In the release run 511 pins have an ``HB1xp67`` and 2 an
``HB2xp67`` (25.7 to 33.3 ps at FF, median 30.6 ps, into one macro pin with
the early derate). Write data takes 504 of the 513, 447 of them on the
message macros and 10 on the index table, the addresses 8 and a write
enable 1. Each costs 54 to 75 ps at SS (median 67 ps) on a register-to-macro
path, which keeps over 350 ps of setup at SS (run record release-12). The
choice weighs the delay at FF alone, and the slew at SS is then read rather
than chosen: the cells' outputs switch in 101 ps on the median and 106 ps
at worst at SS, against the macros' 227 ps input limit, which sign-off's
slew check judges with the rest.

The advance is the smallest that the path tables justified. Advances of 15, 20,
25, 30 and 40 ps left 1,046, 1,014, 643, 201 and 338 planned cells at global
route, and the register-to-macro classes kept 369 to 656 ps of setup at
every advance, while the macro reads gained (run record hold-2). At 30 ps the
skew is the advance plus the registers' tail above their mean, about 20 ps,
with some 10 ps for the hang's aim, so the register tail needs no
tightening. The hang takes each macro's clock from an ungated tree buffer
through one to four ``BUFx16f``: the tree's levels lie about 45 ps apart,
and one buffer alone gave either the mean or 35 ps ahead of it. The macros
land 19 to 40 ps ahead at the tree stage in the release run. The buffers
ahead of the macro buffer are ``BUFx4``, since each drives one buffer's
input.

.. list-table:: Measured timing (release-12, commit 5626b34)
   :header-rows: 1

   * - figure
     - value
     - from
   * - setup slack at SS, func and shift
     - +4.4 ps (the 150 ps bound of ``apb_pwdata_i[24]``), register paths
       +42.2 ps
     - sign-off timing
   * - hold slack at FF
     - +4.4 ps (``wd_in[9]`` of ``u_idx_table``), output hold of the
       feedthroughs +4.4 ps
     - sign-off timing
   * - ``clk`` insertion (mean) and skew at SS over the registers
     - 229.5 ps, 22.8 ps
     - sign-off clocks
   * - ``clk`` skew at SS over the port registers
     - 13.2 ps
     - sign-off clocks
   * - ``clk`` slew at the registers at TT
     - 23.0 ps
     - sign-off clocks
   * - ``clk`` insertion and skew at SS over all 4,255 sinks, the nine macro
       clock pins included, with the 5% late derate
     - 259.9 ps, 56.9 ps; the macro clock pins at 203.0 to 225.5 ps
     - check-timing on the same layout
   * - worst feedthrough at SS, pin to pin
     - 146.1 ps (``apb_pwdata_i[1]``), forwarded clock 88.5 ps
     - check-timing and check-stack on the same layout
   * - SLVT share
     - 1.5% (422 of 27,588 cells)
     - check-timing on the same layout
   * - Liberty views against flat timing of the routed block at SS, TT and
       FF, two table points
     - 3,372 arcs, all within 10 ps or 3%
     - check-models on the same layout

The worst setup and hold paths are the APB feedthroughs, each between the
150 ps bound and the forwarded clock. Each is built to one pattern by the
placement script (strong port buffers, one repeater at mid-height, the long
nets on M7 at twice the width and spacing), because the repairs alone left
them 20 to 45 ps slower from one layout to the next (run record closure-1),
and the ECO pads the fast ones into the window (run record window-1). The Liberty views are written without the block's derates
and case analysis, so the chip's timing applies its own.

Select hold down a stack
------------------------

The chip's decoder drives every copy's ``apb_psel`` from the top copy's
``pclk`` edge, and each copy samples it on its own ``pclk``, which lags the
copy above by the forwarded clock's delay. The bottom copy of four therefore
needs the select held longest: its need is its own hold requirement at its
pin plus three copies' lag. The integration notes of release 1.7 gave the
chip that need, and the decoder is built to it, so from release 1.8 the
stack check fails where a level's bottom-copy need at SS or FF rises above
it (``STACK_SELECT_NEED`` in the stack check).

The flow meets this by padding the select's paths in each copy as if the
select could change before the copy's own edge. The early time is the bound
at FF less 5 ps of margin less three copies' lag at FF, as flat timing of
release 1.7's four-copy stacks measured it:

.. list-table:: Early select time of the flow (ps, FF)
   :header-rows: 1

   * - level
     - bound at the bottom copy
     - three copies' lag
     - early select
   * - raa_enc
     - 76.2
     - 178.4
     - 76.2 - 5 - 178.4 = -107.2
   * - raa_enc_fast
     - 64.4
     - 178.3
     - 64.4 - 5 - 178.3 = -118.9
   * - raa_enc_lanes4
     - 51.2
     - 148.8
     - 51.2 - 5 - 148.8 = -102.6

The lag is the difference between the bottom copy's need and the top copy's
(for example -102.2 ps and 76.2 ps at raa_enc), so it holds the forwarded
clock and the copies' small differences in the select's path. Until release
1.7 the flow padded against -60 ps, which allowed a need of up to 118 ps, and
release 1.7 met its own figure at raa_enc by only 0.2 ps of chance. The SS
bound (19.3, -9.5 and -0.6 ps) needs no padding of its own, since the hold
cells added at FF slow the select further at SS. The stack check's bad input,
a faster buffer on the select, is held to the smaller of the set bound and
the unchanged layout's own need, so that it fails however far under its
bound a layout lands.

Power and IR drop
=================

Static IR drop is at most 2% per rail, which is 14 mV at TT (0.7 V). For the
analysis each macro gets a fixed power on top of its Liberty power: 5 mW per
256x256 macro, 3 mW per 64x256 and 1 mW for the 256x32, 33 mW in all. The
macros' Liberty puts 1.345 pJ on each clock edge, which is about 24 mW for the
nine at 1 GHz. Adding both counts the macros twice, which errs on the safe
side, and gives about 57 mW in the macros. With 30 to 50 mW estimated in the
logic, the plan put the block at 90 to 110 mW at TT, about 160 mA from each
rail.

Power at full load and at idle
------------------------------

Sign-off's power, and the IR drop that it feeds, are taken over a window of
the workload run from its first ``in_start`` to its last ``out_valid``
(``from_ns`` and ``to_ns`` of each level's ``[power]`` table): 16,453 to
19,024 ns at raa_enc and raa_enc_lanes4, and 16,448 to 18,592 ns at
raa_enc_fast, whose period moves the groups. Before release 1.8 the whole
run was averaged, and about 83% of it is the index table's programming with
no group in flight. The window opens one period before sign-off's simulator
samples the first start, because the project's simulator takes the locked
bench's first beat a period earlier (a race at a falling edge of the bench).
``make check-power-window`` confirms on the final netlist's run that the
window holds all eight starts and all 2,048 output words and nothing else.

The chip's power plan also needs each copy's logic power at idle, since a
prover spends long stretches between batches with its encoders clocked. The
project's power report (``make power-report``) gives the logic power, the
total less the macros, at TT on the final netlist with typical parasitics,
by the timer's groups and by unit, for three activities:

* full load, sign-off's window above;
* busy idle, the same run's table programming (89 to 15,428 ns), with APB
  writing every entry and random data on the idle stream;
* quiet idle, a testbench of its own (``tb/power_idle_tb.sv``) that releases
  both resets, sets ``CTRL.EN`` and then holds every input, ``in_data``
  included, for 2,000 ns.

Only the logic is compared between reports. The macros' figure in sign-off
adds 33 mW of fixed estimates for IR (39.6 mW at raa_enc_fast, 17 mW at
raa_enc_lanes4) to their Liberty power, which the power report leaves out,
and it is an upper bound in any case (section Clock gating). Release 1.7's
layouts drew 18.66, 22.60 and 9.96 mW of logic at full load, 5.21, 5.97 and
3.01 mW at busy idle and 3.86, 4.51 and 2.40 mW at quiet idle (raa_enc,
raa_enc_fast, raa_enc_lanes4; run record power-1). Release 1.8 must draw at
least 3% less at full load, and at most half of it at quiet idle (60% at
raa_enc_lanes4, where the five macro clock pins, their feed buffers, the APB
block and the trunk are a larger share of what remains). The release checks
hold each level to these figures.

Release 1.9 (release-18) draws 17.69, 21.68 and 9.52 mW of logic at full
load (0.948, 0.959 and 0.955 of release 1.7's), 2.11, 2.58 and 1.55 mW at
busy idle, and 1.78, 2.20 and 1.37 mW at quiet idle (0.462, 0.488 and
0.570). At quiet idle the assembler draws 0.06 mW where it drew 1.58 mW, and
what remains at raa_enc is mostly the clock trunk and the macros' feeds
(0.96 mW) and the APB block (0.37 mW), whose five 32-bit event counters and
``pclk`` side stay on free clocks. At raa_enc_lanes4 the ungated part of the
clock tree sets the margin: the same RTL placed once more (release-18a) had
16 more buffers there and read 0.607 against the 0.60 target.

The general hold repair runs at the clock tree and at global route on
estimates, and on raa_enc's re-layout of release 1.7 948 of its 1,468 cells
kept over 30 ps of hold slack at FF once the wires were extracted, which took
the hold cells of registers outside the APB cone to 878, over release 1.2's
833 (release-16a). From release 1.7 each ECO round takes such cells out
again, one at a time, the one with the most slack first, wherever the path
through it keeps 15 ps of hold slack at FF without its delay
(``hold_recovery_margin``). Only cells between registers come out: a cell
with an input port in its fan-in stays, and so do the macro pins' planned
cells, the feedthrough pads, and cells behind a fixed net or behind a driver
with less than 30 ps of setup slack. Only the driver's output net is routed
again. Two earlier versions failed on raa_enc. Taking cells from every path
padded the select less, and the bottom copy's select need rose from 1.8 to
76.6 ps at SS (release-16c); rerouting the driver's input nets laid an APB
feedthrough's long net again with a detour, 2.1 ps over its 150 ps bound
(release-16b). In release-16 the two rounds took out 90 cells at raa_enc, 92
at raa_enc_fast and 71 at raa_enc_lanes4, and raa_enc's other-register class
read 800.

The release run (release-12) measured 65.37 mW at TT on the testbench
workload, 58.48 mW of it in the macros, so 6.89 mW in the logic, against
65.44 mW and 6.96 mW in release 1.2. The hold cells draw 0.24 mW less. The
first cut of release 1.3 (release-10) gave most of that back in input flops
that the repairs had sized up and in the macro clock chains, so the flow now
gives spare setup slack back to power in its first ECO round and builds the
chains from small buffers (run record hold-3). All these rest on the
macros' typical-only views and are estimates.

Static IR drop was over the limit in the first whole sign-off run
(signoff-1), at 2.72% on VDD and 4.38% on VSS. The drop built up in the 18 nm
M1 rails (about 70 ohm per um), which ran up to 5.4 um to an M5 strap, or up
to 8.7 um as a dead end beside a macro. The grid now has M2 rails beside the
M1 rails and M5 straps every 5.4 um instead of 10.8 um. M6 stays at a 10.8 um
pitch because it is the busiest signal layer. With this grid the drop in
release-12 is 1.71% on VSS (12.0 mV) and 1.20% on VDD, against 2%. The worst
point is the index-table macro, with 0.29% to spare. Since the levels of a chip
add their drops, the chip's own grid must leave room for this 1.71%.

At full-load power the drop is higher. On release 1.7's layouts it was
1.77% on VSS at raa_enc, 1.54% at raa_enc_fast and 1.83% at raa_enc_lanes4
(run record power-1), under the limit, so the grid below M8 stays as it is.
Release 1.9 reads 1.76% (VSS), 1.54% (VSS) and 1.83% (VSS), the last with
0.17% to spare at the index table's macro (run record release-18).

Speed grade raa_enc_fast
========================

raa_enc_fast is the same block at 1.2 GHz. It has the same RTL, testbench and
function as raa_enc, and the same latency of 522 cycles, which is 435 ns at
this clock. A copy delivers 512 bits a cycle, so 614 Gb/s. The level is
closed with a functional ``clk`` period of 0.833 ns at SS (0.63 V, 100 C) and
is released as release 1.4, while raa_enc stays release 1.3. At the chip it
is a drop-in for release 1.3. The die, the signal pins with their order and
shapes, and the M8 and M9 supply straps are the same, and everything below
M8 may differ.

Its limits are raa_enc's with the ``clk`` period at 0.833 ns. Every other
limit stays as the sections above give it. This includes the 450 ps input and
400 ps output delays of the stream ports, because they are the stager's and
the hasher's own clock to output and wire, which do not shrink with the
period.

Both levels build from one checkout, with ``make LEVEL=raa_enc`` or ``make
LEVEL=raa_enc_fast``. Each level's functional and flow constraints set its
period and source the shared ``func.sdc`` or ``flow.sdc``, and
``flow/levels/raa_enc.tcl`` and ``flow/levels/raa_enc_fast.tcl`` hold the
flow settings that differ.

.. list-table:: What differs between the levels
   :header-rows: 1

   * - item
     - raa_enc
     - raa_enc_fast
   * - release
     - 1.3
     - 1.4
   * - ``clk`` period
     - 1.0 ns
     - 0.833 ns
   * - build folder
     - ``build/flow``
     - ``build/flow_fast``
   * - functional and flow constraints
     - ``func.sdc``, ``flow.sdc``
     - ``func_fast.sdc``, ``flow_fast.sdc``
   * - ``scan_en_i`` to ``clk`` in the flow's constraints
     - timed at the functional period
     - bounded at 416.5 + 1,000 ps (see Scan enable below)
   * - synthesized area held by the floorplan check
     - utilization of 52% to 54%
     - at most 3,383 um^2 of cells
   * - SLVT share held by the flow
     - 25%
     - 20%, with the cells of near-critical register paths swapped to SLVT
   * - M5 straps over the index table
     - the core's, at 5.4 um
     - its own, at 1.08 um
   * - fixed macro power for IR (256x256, 64x256 and 256x32)
     - 5, 3 and 1 mW
     - 6.0, 3.6 and 1.2 mW
   * - power workload
     - the testbench
     - the testbench at 0.833 ns (``+period_ns=0.833``)

The tree-stage tables below come from the trials of run record fast-1, and
the release figures from the release run of release 1.4 (run record
release-13), which signed off both levels. Release 1.5 added the spare cells
and laid the level out again; its figures are in the README and in run
record release-14 (insertion 256.5 ps and skew 60.0 ps at SS, 663 planned
macro cells, VSS drop 1.49%).

Class budgets
-------------

At 0.833 ns a cycle leaves 833 - 30 = 803 ps at SS, which is 167 ps less than
at 1.0 GHz. The plan took release-10's worst setup slack per class and
subtracted 167 ps, which left the accumulator loop and the other register
paths over 100 ps short. Trial fast-t0 then ran release 1.3's flow with the
0.833 ns constraints, synthesized at 0.833 ns, through the tree stage and
global route. The last column gives its worst setup slack per class at SS,
on placement parasitics at the tree stage and with sign-off's functional
constraints.

.. list-table:: Worst setup slack per class at SS (ps)
   :header-rows: 1

   * - class
     - release-10 at 1.0 GHz (the plan's start)
     - plan, less 167 ps
     - trial fast-t0, tree stage, 0.833 ns
   * - accumulator loop (16 copies)
     - +62
     - -104
     - +13.2
   * - other register paths
     - +53
     - -114
     - +62.4 (the ``apb_regs`` counters), ``in_asm`` +104.4, ``seq_ctrl``
       +222.9
   * - intermediate read to ``acc2``
     - +237
     - +70
     - +178.1
   * - message read to ``acc1``
     - +359
     - +192
     - +266.0
   * - register to macro inputs (four classes)
     - +421 to +660
     - +254 to +493
     - +300.9 (input to message macros), +371.2 (index table), +406.1
       (``acc1`` to intermediate write), +479.3 (index gather)
   * - ``out_q`` to the output pins
     - not tabled
     - about +330
     - +627.2 (``acc2`` to the output register)
   * - feedthroughs
     - unchanged
     - unchanged
     - +18.7 before the window's pads
   * - stream ports
     -
     -
     - +175.9

The loop did not lose the planned 104 ps, because synthesis at 0.833 ns
picked a faster adder. Its worst path starts at ``first_q``, the flop that
selects the mask, and the mask stage is the cells before the first one that
``data_q`` reaches.

.. list-table:: Worst loop path by part, tree stage, SS, placement parasitics (ps)
   :header-rows: 1

   * - part
     - raa_enc, release 1.3 (release-12 flow), 1.0 GHz
     - raa_enc_fast (trial fast-t0), 0.833 ns
   * - clock to Q (``first_q``)
     - 66.0
     - 73.0
   * - mask
     - 76.0 (2 cells)
     - 25.1 (1 cell)
   * - adder
     - 716.0 (20 cells)
     - 609.8 (16 cells)
   * - select into D
     - 27.0
     - 33.6
   * - setup
     - 23.6
     - 22.5
   * - clock skew, capture less launch
     - -41.4
     - -39.1
   * - slack
     - +27.5
     - +13.2

The skew is negative at both periods because the gated branch of ``acc_q``
is earlier than the ungated ``first_q``. From clock to D the loop takes about
885 ps at 1.0 GHz and about 741 ps at 0.833 ns, 16% less, and most of the gain
is in the adder.

Scan enable
-----------

In trial fast-t0 none of these classes bound the flow, but the scan enable
did. The flow's own constraints leave ``scan_en_i`` free, so that the shift
paths get hold repair at the functional clock. At 0.833 ns the tree from
``scan_en_i`` to the 4,300 SE pins, those of the clock gates included, had
under half the period after its 416.5 ps input budget, and it was at
-58.6 ps at global route. Both sign-off modes hold ``scan_en_i`` constant (0
in func, 1 in shift), so no sign-off mode times that path, and the scan
enable changes only in scan test, between shifts at 100 MHz.

The fast level's flow constraints therefore bound ``scan_en_i`` to ``clk``
by the crossing bound after its input budget, 416.5 + 1,000 ps with the clock
latency ignored, as the shared constraints already do for its path into
``pclk``. This asks the tree to settle within 1 ns. With the bound, global
route showed +36.4 ps of setup slack, and +47.1 ps on the register paths
(trial fast-t1). raa_enc keeps its constraints unchanged. What the bound asks
of the chip is given in *raa_enc integration notes*, section Choosing a
level.

SLVT cells
----------

The limit is 25% of all cells, and the fast level's flow holds the share at
or below 20%. Repair keeps to LVT. At the tree stage and at global route the
flow swaps every LVT cell on the worst path of each register-to-register
endpoint short of 20 ps for its SLVT twin, which has the same footprint and
pins. Paths from or to a port are left to their own budgets, and the
feedthroughs to their window. In trial fast-t1 this swapped 59 cells. With
the netlist synthesized at 0.833 ns almost no register path comes within
20 ps, and in release-13 the swap took no cell. The share is 1.4% (402 of
28,763 cells), the feedthrough cells and their pads, which are SLVT at both
levels.

Clock tree and macro input hold
-------------------------------

The tree is built as for raa_enc. The macro clock advance stays 30 ps, and
the register tail is left as built. Over all ``clk`` sinks at SS, the macros
included, skew must stay at or below 70 ps and insertion at or below 350 ps.
In release-13 the latest sink is at 261.8 ps and the skew is 63.3 ps, with
the macro clock pins at 198.5 to 224.8 ps against a mean register arrival
of 226.4 ps (release 1.3: 259.9 and 56.9 ps).

Every macro input pin keeps at most one planned cell. The faster netlist
needed 506 planned cells in release-13, against release 1.3's 513.

APB reset feedthrough
---------------------

Synthesis at 0.833 ns left an inverter, a buffer and an inverter on
``apb_presetn_i``, and the second inverter fed both the synchroniser and the
feedthrough. The feedthrough builder kept both inverters on the fixed
feedthrough, which repairs may not touch, so hold repair could not pad the
synchroniser's input (-138 ps of hold slack at SS in trials fast-t1 and
fast-t2). The builder now takes such a pair out whole, the buffers between
its halves included, so the synchroniser hangs on its own branch buffer as
the other APB registers do.

IR drop
-------

The fixed macro powers and the power workload follow the clock, as the
table above gives them. Release 1.3's worst drops were 11.96 mV on VSS
(1.71%) at the index table's supply pins, the only hot spot (at most 7.3 mV
elsewhere), and 8.42 mV on VDD (1.20%) at a message macro. Scaled by 1.2 for
the clock, VSS would reach about 14.4 mV (2.05%), over the limit.

The index table is 8.4 um wide, so only one or two M5 straps of each net
cross it at the core's 5.4 um pitch. The fast level gives it M5 straps of its
own at a 1.08 um pitch, joined to the core's M6, as a macro grid for
``fakeram7_256x32`` alone. This makes the grid denser exactly where the drop
lies and keeps the M6 pitch, so the intermediate macros keep the tracks of
their only horizontal signal layer. The M8 and M9 straps are unchanged.
In release-13 the worst drops are 10.41 mV (1.49%) on VSS, still at the
index table, and 10.04 mV (1.43%) on VDD, at a message macro.

Means not used
--------------

The plan's third means, a placement fence around each lane's loop, is not
used, because the tables showed the loop met at the tree stage without one.
Read registers at the macro pins were dropped as well. They would take 512
more flops and an RTL change, and the intermediate reads keep +178.1 ps at the
tree stage without them (trial fast-t0). The denser M6 that run record
ir-drc-1 tried (5.4 um, 1.14% on VSS at 1.0 GHz) is not used either, because
the index table's own straps act where the drop lies.

Four-lane derivative raa_enc_lanes4
===================================

raa_enc_lanes4 is the encoder at ``LANES = 4`` for a smaller prover chip. It
takes four rows per group on a 64-bit input stream and returns 256 bits a
cycle, one group every 256 cycles, with the same fixed latency of 522 cycles,
since the schedule does not depend on the lanes. It has five macros: one
``fakeram7_64x256`` in each message bank, one ``fakeram7_256x256`` in each
intermediate bank, and the index table. The chip arrays it as it arrays
raa_enc, in north-south stacks of abutted copies between the stager and the
hasher, so the pin sides, the stack rules, the feedthroughs and their window
stay as the sections above give them.

The level's top is the module ``raa_enc_lanes4`` (``rtl/raa_enc_lanes4.sv``),
which instantiates ``raa_enc`` with ``LANES = 4`` as ``u_raa_enc`` and passes
every port through. Its ports are raa_enc's at four lanes (``in_data[63:0]``,
``out_data[255:0]``), and its registers and APB behaviour are raa_enc's, with
``CONFIG`` reading ``0x0100_4024``. Flat synthesis puts ``u_raa_enc.`` in
front of every cell name, so the flow, the checks and the level's crossing
entries take that prefix from the level's settings (``instance_prefix`` in
``flow/levels/raa_enc_lanes4.tcl``). The level's limits are raa_enc's with
the size and throughput at four lanes, and its own testbench is the locked
testbench with ``LANES`` set to 4 and the wrapper instantiated, written by
``tb/make_lanes4_bench.py``.

Size
----

The plan estimated 13,000 to 15,000 cells and 1,750 to 2,000 um^2 as
synthesized, and about 16,000 placed. The first synthesis (the level's flow
synthesis, with the five macros as boxes) gave fewer cells and less area,
and the plan is corrected to it.

.. list-table:: Size of raa_enc_lanes4 (first synthesis, and release-16 for the placed cells)
   :header-rows: 1

   * - figure
     - value
   * - cells as synthesized, macros apart
     - 12,572
   * - registers
     - 2,424 (4,328 at eight lanes)
   * - standard-cell area as synthesized
     - 1,513.7 um^2 by the Liberty areas, 1,680.1 um^2 by the cells' outlines
   * - macros
     - five, 9,049.3 um^2
   * - placed cells after routing (taps, end caps and fill apart)
     - 15,561 (release-16)

Utilization counts the cells by their outlines, as for raa_enc, so the
synthesized cells and macros take 10,729.4 um^2.

Outline
-------

The outline was derived once, from that synthesis, and stands. At 53%
utilization the core needs 10,729.4 / 0.53 = 20,244 um^2. The east column sets
the height. It holds the two intermediate macros stacked, 84 um each, 0.12 um
apart (below), with a 1.08 um halo around the stack, which is 170.28 um, so the
core has at least 631 rows of 0.27 um (170.37 um). The width follows from the
area: 20,244 / 170.37 = 118.82 um, which snaps to 118.8 um on the macro grid
(0.432 um). The core is then 118.8 x 170.37 um (20,240 um^2), a utilization of
53.0% with the synthesized netlist and an aspect of 1.43. A margin of 2.16 um
on each side gives a die of 123.12 x 174.69 um (21,507 um^2).

Floorplan
---------

The four-lane band of raa_enc, laid out as it is, would be about 172 um wide
and 117 um tall. It is folded into two columns of macros instead, with the
data running west to east as before:

* an input strip of 5.4 um along the west edge for the 66 input registers and
  the pin buffers
* the west column (35.4 um with its halo): the message pair stacked, pins
  facing east, 27.9 um above the core's south edge, and the index table
  upright above it, its pins in line with the message pins
* the channel between the columns, 37.2 um, with both accumulate stages, the
  assembler, the sequencer and the APB registers
* the east column (35.4 um with its halo): the intermediate pair stacked over
  the full height, pins facing west into the channel
* an output strip of 5.4 um along the east edge

Stacked macros meet on their short edges, which carry no pins, with one halo
around the stack. The first pin of a long edge lies 0.048 um from a short
edge, though, and the first route of an exact abutment left the router no
room for it beside the other macro's obstruction (6 violations, run record
lanes4-1). The two macros of a stack therefore stand 0.12 um apart.

A macro's clock pin lies at the top of its pin edge. The upper macro of each
pair and the index table are flipped north to south, so that the clock pins
of each stack meet at its middle, next to the tree in the channel. With every
clock pin at the top, the upper intermediate macro's lay at the north edge,
44 um from the nearest tree buffer, and the macros' arrivals spread over 47 ps,
which took the ``clk`` skew to 78.2 ps. Flipped, the five arrive within 14 ps
of each other. A flipped macro stands 0.024 um above a grid point, since its
mirrored pin edge would otherwise put its pins between M4 tracks, and the gap
of 0.12 um (2.5 M4 pitches) keeps the upper macro of a stack there.
The message pair sits 46.7 um below the core's north edge, which leaves room
for the index table with its halo (44.2 um).

The rows above and below the message pair (74.6 um in all) were planned for
the assembler, the sequencer and the APB registers. Placement puts those units
in the channel instead, next to the message pins and the APB pins, and leaves
the rows west of the channel nearly empty apart from the input registers and
spares. The intermediate pair faces west, into the channel, where stage 1
writes and stage 2 reads, and the placer puts the output register ``out_q``
in the east strip, next to its pins. The 258 output nets then cross the east
column on M6, and the adders' results cross it once, with the output
register's setup and the output ports' 400 ps budget both met with room (run
record lanes4-1 gives the classes).

Pins
----

The west edge takes ``clk``, ``rst_n``, ``apb_psel``, ``in_valid``,
``in_start`` and ``in_data[63:0]``, and the east edge ``out_valid``,
``out_start`` and ``out_data[255:0]``. The core height less a 6 um gap at the
centre line is cut into four lane spans, lanes 0 and 1 below the gap and 2 and
3 above it. Each lane's 16 input bits and 64 output bits are spread evenly
over its span, bit 0 and lane 0 at the south, and the control pins sit in the
gap. The 99 north pins and their south twins are raa_enc's. The APB and
scan-enable pins lie over the channel, from 36% to 64% of the core width
(44.9 to 78.2 um, a pitch of 0.40 um), because it is the only stretch of the
north and south edges with rows at mid-height for the feedthrough repeaters.
The feedthroughs run 175 um on M7 with raa_enc's buffer pattern and window.
The scan inputs and outputs stand near each sixteenth of the width, as at
raa_enc.

Power, clock, scan and spares
-----------------------------

The grid is raa_enc's: M1 and M2 rails, M5 straps at 5.4 um, M6 at 10.8 um,
M7 at 21.6 um, and M8 and M9 straps at 21.6 um as the supply pins. The static
drop is analysed with the specification's macro estimates, 17 mW for the five
macros. The ``clk`` tree is built as at raa_enc, with the macros' clock
advanced 25 ps over the registers' mean instead of 30. With the clock pins at
the stacks' middles the macros are the earliest sinks, and at 30 ps the skew
was 70.1 ps, at the flow's own bound of 70 ps. There are 16 scan chains with
lockup latches and clock gates on both stages, as at raa_enc. The spare
groups follow raa_enc's grid of 20 um tiles, with one difference: a unit's own
group stands at the unit cell nearest the median of its cells, since stage 1's
control is only six cells at four lanes, and one of them lay 10 um from the
rest after global placement.

Sign-off
========

Release 1.7 is signed off by one release run of the three levels,
release-16, with ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout
with an empty build folder; run record release-16 gives its verdicts.

Release 1.6 is signed off by the release run release-15. It ran ``make
signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit b7659de, which
rebuilt release 1.5 at both levels from the frozen design, signed each off
again with its project checks, and then made each level's metal-only fix on
that database and signed it off as ``raa_enc_eco2`` and
``raa_enc_fast_eco2``, with every project check on the fixed layouts. All
four gave SIGNOFF PASS. The fixes passed frozen (ports, pins, pin order,
outline, placement, clock tree, base layers and M5 to M9 unchanged) and
their goals (no cell added, removed, moved or resized, 10 nets rerouted), and
their netlists were proved equal to the patched RTL. Further DRC draws on the
run's fixed layouts checked every window that each fix touches (run record
release-15). The run clone lay outside the project's own folder, so
sign-off's lock check did not apply there, and ``signoff lock`` passed on the
same commit in the project's checkout.

Release 1.5 is signed off by the release run release-14. It ran ``make
signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 6d9d880, which
builds each level in turn from RTL to GDS and views and then runs the whole
sign-off, the project checks and the equivalence of the final netlist. Both
levels gave SIGNOFF PASS with 28 checks passed, and the checks frozen,
antenna, rebuilt, levels, faults and record did not apply. Every project
check passed at both levels, the spare check included. The timing, size and
power figures are in the README and in run record release-14, and the others
follow. The earlier releases and their runs are in *Releases*.

.. list-table:: Further results (release-14, commit 6d9d880)
   :header-rows: 1

   * - check
     - raa_enc
     - raa_enc_fast
   * - DRC
     - 0 judged markers; 39,046 markers in 13 rules that stock blocks also
       break are not judged
     - 0 judged markers; 38,480 markers in 14 such rules
   * - router violations
     - 0
     - 0
   * - LVS
     - clean, with the memories as black boxes
     - clean, with the memories as black boxes
   * - mutants caught
     - 96.7% overall, 100% in the control logic
     - 96.7% overall, 100% in the control logic
   * - code coverage
     - 100% of lines (298) and branches (123)
     - the same, from the same RTL and testbench
   * - equivalence of the final netlist with the RTL
     - equivalent, with ``scan_en_i`` held at 0 and the spares in
     - equivalent, with ``scan_en_i`` held at 0 and the spares in

The DRC deck ran on 87 of the die's 432 windows at each level. The kit has
no LVS deck, so the GDS wiring was traced to the cells' pins and no devices
were extracted.

RTL freeze
==========

The RTL was frozen at commit 7534e86 for releases 1.0 and 1.1, with the
outline at freeze the die of section Floorplan (171.936 x 237.6 um). Change 1
(``ERR_INFO`` and ``CONFIG.REVISION``, *raa_enc interface*) then changed it,
first as a patch applied by the ECO of release 1.2 and, from commit 81a40b0,
in ``rtl/`` itself, byte for byte the patched copy. Release 1.3 signs off
that RTL with the same outline, release 1.4 signs it off again at both
levels, the speed grade included, and release 1.5 signs off both levels
again with spare cells in their layouts. Change 5 (release 1.6) was a patch,
``eco/change2.patch``, applied by make to a copy, so that make rebuilt release
1.5's databases for the metal-only fix. From commit 724cfb2 (release 1.7) that
patch is in ``rtl/`` and ``tb/`` byte for byte, and the four-lane level's
outline joined the frozen design once derived from its first synthesis
(section Four-lane derivative raa_enc_lanes4).
A later change to the RTL needs a reason from a run record, a review or a
failing test.

======================
Daejeon-ATTN interface
======================

The engine takes Q, K and V rows on a 64-bit AXI4-Stream from the projection
engine and returns one FP32 output row for every Q row on a 256-bit
AXI4-Stream to the vector unit. Software controls it through APB registers on
a clock of their own. Both streams and all of the engine's logic run on
``clk``. This document gives everything that can be seen at the ports and
registers of the top, and the ports and latencies of the tile, so that each
level can be verified from it. The number formats, the arithmetic and the
sequencing rules are in *Daejeon-ATTN specification*.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - south
     - main clock, 667 ps at the 1.5 GHz grade and 709 ps at the 1.41 GHz
       grade
   * - ``rst_n``
     - in
     - 1
     - south
     - ``clk`` domain reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - south
     - APB clock, 5 ns, asynchronous to ``clk``. The minimum reset lengths
       hold for periods of 0.79 to 5.00 ns.
   * - ``presetn``
     - in
     - 1
     - south
     - ``pclk`` domain reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, opens every clock gate, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - south
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs (not read in the RTL)
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs (0 in the RTL, chains are stitched in layout);
       read only in the shift mode, unknown after reset in the layout
   * - ``in_tdata``
     - in
     - 64
     - west
     - four BF16 elements of a row
   * - ``in_tuser``
     - in
     - 21
     - west
     - row header, read on beat 0
   * - ``in_tlast``
     - in
     - 1
     - west
     - last beat of a row
   * - ``in_tvalid``
     - in
     - 1
     - west
     - beat valid
   * - ``in_tready``
     - out
     - 1
     - west
     - beat accepted, from a flop
   * - ``out_tdata``
     - out
     - 256
     - east
     - eight FP32 columns of an output row, from flops
   * - ``out_tuser``
     - out
     - 83
     - east
     - row header, the same on all eight beats, from flops
   * - ``out_tlast``
     - out
     - 1
     - east
     - last beat of a row, from a flop
   * - ``out_tvalid``
     - out
     - 1
     - east
     - beat valid, from a flop
   * - ``out_tready``
     - in
     - 1
     - east
     - beat taken, drives the output and skid register enables directly
   * - ``apb_paddr``
     - in
     - 12
     - south
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - south
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - south
     - access end and error

The ``in_`` and ``out_`` ports belong to ``clk`` and the ``apb_`` ports to
``pclk``. Their budgets outside the block count from the mean clock arrival
at the port registers, and those on ``clk`` scale with the grade's period
(*Daejeon-ATTN specification*, section "Speed grades").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - 1.5 GHz grade (667 ps)
     - 1.41 GHz grade (709 ps)
   * - ``in_`` ports, ingress (65%)
     - 434 ps
     - 461 ps
   * - ``out_`` ports, egress (40%)
     - 267 ps
     - 284 ps
   * - ``apb_`` ports
     - 2.5 ns
     - 2.5 ns

Ingress stream
==============

A beat moves on a rising edge of ``clk`` where ``in_tvalid`` and
``in_tready`` are both high. The source must hold ``in_tdata``, ``in_tuser``
and ``in_tlast`` steady while ``in_tvalid`` is high and the beat has not
moved, as AXI4-Stream requires, and it may raise ``in_tvalid`` without
waiting for ``in_tready``. ``in_tready`` comes from a flop and does not depend
on ``in_tvalid`` in the same cycle. The stream has no ``tkeep``, ``tstrb``,
``tid`` or ``tdest``, and every beat is full.

A row is 16 beats, with ``in_tlast`` on beat 15. Beat b carries elements 4b
to 4b+3 of the row's 64, element 4b+e in bits 16e+15:16e of ``in_tdata``, each
in BF16. The header is read from ``in_tuser`` on beat 0, and ``in_tuser`` is
ignored on the other beats.

.. list-table::
   :header-rows: 1
   :widths: 15 17 68

   * - ``in_tuser``
     - field
     - meaning
   * - 20
     - pass_end
     - on a Q row, closes the block after this row
   * - 19:4
     - position
     - the row's position, unsigned
   * - 3:2
     - head
     - on a Q row, the query head (0 to 3)
   * - 1:0
     - kind
     - 0 Q, 1 K, 2 V, 3 reserved

Head and pass_end are ignored on K and V rows.

What the source must send
-------------------------

These rules make the output correct. Breaking one of them never hangs the
engine for good, and the outcome is given in the next section or under
concurrent requests.

* The K and V rows of a chunk are sent in position order, so that the row in
  slot j has position CHUNK_BASE + j. K and V rows may be interleaved.
* On each of the Q and K streams, a row has the position of the previous row
  on that stream, or that position plus one, or a multiple of 64 whose seed
  lies in the window (positions WINDOW_BASE to WINDOW_BASE + 511).
* Q rows of a block are sent position-major, heads 0 to 3 at one position,
  then the next position. The block closes after ``RESIDENT_ROWS`` rows or
  after a row with pass_end.
* The K and V rows that block b needs (up to its last position) are sent
  before the Q rows of block b+2.
* No more than CHUNK_LEN K rows and CHUNK_LEN V rows are sent before
  ``CTRL.chunk_start`` is written again. A row that comes early waits at the
  limit (see concurrent requests).
* The Q rows of a pass, through its pass_end row, are sent before a K or V
  row that finds the chunk full. Such a row waits at the limit with every row
  behind it. A block that has taken some of its Q rows then never closes,
  and ``chunk_start`` and CHUNK_LEN writes are refused until ``CTRL.abort``.

Framing and errors
------------------

The ingress counts 16 beats to a row. A row with an error is still consumed,
so that nothing hangs. A bad Q row is loaded as usual and its output row
carries the error bit. A bad K or V row fills its slot, which is marked bad,
and every output row that uses the slot without masking it carries the error
bit.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``in_tlast`` high on a beat before beat 15
     - The row is bad and STATUS.frame is set. The row still takes 16 beats,
       so the beats after the early ``in_tlast`` belong to it.
   * - ``in_tlast`` low on beat 15
     - The row is bad and STATUS.frame is set. The ingress then discards
       beats up to and including the next beat with ``in_tlast`` high, and
       the next row starts on the beat after it.
   * - kind 3 (reserved)
     - All 16 beats are consumed and dropped before conversion, and the
       ``in_tlast`` rules above apply. STATUS.frame is the only error bit
       that the row sets, even if it holds a NaN element.
   * - Q or K position that fits no RoPE rule
     - The row is rotated with the current state (zeros if it is invalid),
       the state is unchanged, the row is bad and STATUS.rope_sequence is
       set.
   * - K or V position other than CHUNK_BASE + slot
     - The row fills its slot, which is marked bad, and STATUS.kv_position
       is set. A row that an abort cuts short fills no slot, but sets
       STATUS.kv_position once its first beat has reached the K/V store.
   * - NaN element
     - Taken as +448, and STATUS.nan is set. The row is not marked bad. In a
       row that an abort cuts short, STATUS.nan is set once the beat with the
       NaN has been in the RoPE for five cycles in which the RoPE advances.
       With fewer such cycles before the abort, either outcome is allowed.
   * - infinite element
     - Taken as ±448, with no error.
   * - a reseed outside the seed window
     - The row is held in WINDOW_WAIT (see concurrent requests).

The RoPE decides a row's rule, and with it WINDOW_WAIT and
STATUS.rope_sequence, on beat 0. Every error bit of a row is set by the time
the row has reached the K/V store or its Q set, and the cycle within that is
not specified. A row discarded while the ingress is flushing sets no error
bit.

When ``in_tready`` is low
-------------------------

``in_tready`` is low in these cases:

* From the third rising edge of ``clk`` after ``rst_n`` falls, through the
  reset, and after it until CTRL.enable is written 1.
* While CTRL.enable is 0, unless the ingress is flushing after an abort. While
  it flushes, ``in_tready`` is high.
* While a Q row waits for a free Q set (block b−2 has not issued its last
  row).
* While a K or V row waits because its count is at or above CHUNK_LEN.
* While a row is held in WINDOW_WAIT.
* During a reseed stall (18 cycles in which the RoPE pipeline advances).
* While the K/V store has a write pending behind a read.
* Whenever the credit count of the ingress buffer runs out.

A source must therefore accept any pattern of ``in_tready``. Clearing
CTRL.enable in the middle of a row stops the row where it stands, and it
continues when enable is set again.

Egress stream
=============

A beat moves on a rising edge of ``clk`` where ``out_tvalid`` and
``out_tready`` are both high. Once ``out_tvalid`` is high it stays high, with
``out_tdata``, ``out_tuser`` and ``out_tlast`` steady, until the beat moves.
``out_tready`` may change in any cycle, and the engine does not wait for it
before raising ``out_tvalid``. ``out_tvalid`` may be low between any two
beats, inside a row or between rows.

An output row is 8 beats, with ``out_tlast`` on beat 7. Beat x carries head
columns 8x to 8x+7, column 8x+j in bits 32j+31:32j of ``out_tdata``, each an
FP32 value of the unnormalized output O. ``out_tuser`` is the same on all
eight beats of a row. ``out_tdata`` and ``out_tuser`` are read only while
``out_tvalid`` is high. They have no reset and are unknown after power-up
until the first beat, whereas ``out_tlast`` is 0 from the reset on.

.. list-table::
   :header-rows: 1
   :widths: 15 17 68

   * - ``out_tuser``
     - field
     - meaning
   * - 82
     - error
     - the Q row was bad, or a visited slot that is not masked for this row
       is bad in K or V
   * - 81:66
     - position
     - the Q row's position
   * - 65:64
     - head
     - the Q row's head
   * - 63:32
     - l
     - row sum, FP32
   * - 31:0
     - m
     - running max, int32

A row with no visible key gives O = 0 in every column, l = 0 and
m = −2^31 (0x80000000). Output rows leave in the order in which their Q rows
arrived. Each block drains as soon as its last update has retired, so a row's
output does not wait for later Q rows.

Backpressure
------------

The sink may hold ``out_tready`` low for any time. No data is lost. The
output and skid registers at the east pins hold two beats, because the stall
into the drain chain is registered twice, at the east end and again beside
each tile column. A stall (a period in which ``out_tvalid`` is high and
``out_tready`` low) leaves at most one cycle without a beat in the stream
after it ends. While the drain is stopped, the block two
blocks later cannot start (it needs the O set that is draining), and the
ingress then stalls through its own interlocks.

APB
===

The slave follows APB3 with ``pready`` and ``pslverr``. An access starts with
a setup cycle (``psel`` high, ``penable`` low) and continues with access
cycles (``penable`` high) until ``pready`` is high. Every register lives in
the ``clk`` domain, so every access crosses by a four-phase handshake and
takes several ``pclk`` cycles. The number of wait states is not fixed, and a
master must accept any number. ``pslverr`` is valid in the cycle in which
``pready`` is high. ``prdata`` is valid only in the last cycle of a read that
ends without an error.

A write that ends without an error has taken effect in the ``clk`` domain by
the cycle in which ``pready`` rises, so a read that follows it returns the
new value. A write that ends with PSLVERR has no effect at all, except one
cut off by a reset of the ``clk`` domain (see resets).

Addresses are byte addresses of 32-bit words. ``paddr[1:0]`` must be 0, and
there are no byte strobes. An access ends with PSLVERR in these cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - access
     - condition for PSLVERR
   * - any
     - the address is not in the map (including addresses with
       ``paddr[1:0]`` not 0)
   * - any
     - the ``clk`` domain is in reset as seen from the APB side, or was
       when the access was pending (see resets)
   * - CTRL write with chunk_start set
     - STATUS.idle is 0, unless a K or V row is held at the CHUNK_LEN limit
       while no Q row is loaded and no block is loaded, running or draining
       (the ``chunk_start`` rule)
   * - CHUNK_BASE, CHUNK_LEN or SPAN write
     - the same condition as for chunk_start
   * - CHUNK_LEN write
     - the written value (``pwdata`` as a 32-bit unsigned number) is 0 or
       above 512
   * - step word write, WINDOW_BASE write, seed word read or write
     - the RoPE is not open

The RoPE is open in two cases. In the first it is empty: no beat of any row
is in it, waits at its input or waits at its output, no row has entered it
only in part and no reseed is running. In the second it holds a row in
WINDOW_WAIT, the row before it has left the stage that reads the state, and
no WINDOW_BASE write is still waiting to re-evaluate the held row. A row held
at a Q set or at the CHUNK_LEN limit keeps the RoPE closed, and so does
every row from the cycle in which its first beat reaches the RoPE's input
until about 13 cycles after its last beat has entered. A reseed therefore
never starts in the cycle in which one of these accesses is accepted. Reads
of CTRL, STATUS, WINDOW_BASE, CHUNK_BASE, CHUNK_LEN, SPAN and the step words
never end with PSLVERR except in the first two cases.

Register map
============

Reserved bits read 0 and ignore writes. "W1" bits act when written 1 and read
0. "W1C" bits are cleared by writing 1.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 15 8 8 37

   * - address
     - register
     - bits
     - field
     - access
     - reset
     - use
   * - 0x000
     - CTRL
     - 0
     - enable
     - RW
     - 0
     - the ingress accepts rows while 1
   * -
     -
     - 1
     - abort
     - W1
     - 0
     - stops both streams at a row boundary and drops every block (see
       concurrent requests)
   * -
     -
     - 2
     - chunk_start
     - W1
     - 0
     - sets the K and V counts to 0 and clears every bad mark, accepted
       while idle or to release a row held at CHUNK_LEN
   * - 0x004
     - STATUS
     - 0
     - busy
     - RO
     - 0
     - the inverse of idle
   * -
     -
     - 1
     - idle
     - RO
     - 1
     - the ingress at a row boundary with no beat buffered, the RoPE
       empty, no Q row loaded or waiting, no block loaded, running or
       draining, no K or V row half received and no SRAM write pending,
       and the egress empty. Registered, so it follows these one cycle
       late. It can read 1 while the ingress is flushing.
   * -
     -
     - 2
     - window_wait
     - RO
     - 0
     - the RoPE holds a row whose seed lies outside the window
   * -
     -
     - 3
     - flushing
     - RO
     - 0
     - the ingress discards beats after an abort
   * -
     -
     - 8
     - nan
     - W1C
     - 0
     - a NaN element was taken as +448
   * -
     -
     - 9
     - rope_sequence
     - W1C
     - 0
     - a Q or K row fit no RoPE rule
   * -
     -
     - 10
     - frame
     - W1C
     - 0
     - a framing error or a reserved kind
   * -
     -
     - 11
     - kv_position
     - W1C
     - 0
     - a K or V row's position differed from CHUNK_BASE + slot
   * - 0x008
     - WINDOW_BASE
     - 15:6
     - base
     - RW
     - 0
     - first position of the seed window, a multiple of 64 (bits 5:0 read 0)
   * - 0x00C
     - CHUNK_BASE
     - 15:0
     - base
     - RW
     - 0
     - position of key slot 0, written only under the ``chunk_start`` rule
   * - 0x010
     - CHUNK_LEN
     - 9:0
     - length
     - RW
     - 512
     - slots in the chunk, 1 to 512, written only under the ``chunk_start`` rule
   * - 0x014
     - SPAN
     - 15:0
     - span
     - RW
     - 0
     - keys that a row sees, counted back from its own position, 0 for no
       limit, written only under the ``chunk_start`` rule
   * - 0x100 + 8i
     - STEP_C[i]
     - 17:0
     - C
     - RW
     - none
     - cos of pair i's angle step, Q2.16, reads sign-extended
   * - 0x104 + 8i
     - STEP_S[i]
     - 17:0
     - S
     - RW
     - none
     - sin of pair i's angle step, Q2.16, reads sign-extended
   * - 0x800 + 8e
     - SEED_COS[e]
     - 17:0
     - cos
     - RW
     - none
     - bits 17:0 of seed entry e, reads sign-extended
   * - 0x804 + 8e
     - SEED_SIN[e]
     - 17:0
     - sin
     - RW
     - none
     - bits 49:32 of seed entry e, reads sign-extended

Pair i runs from 0 to 31, so the step words fill 0x100 to 0x1FC. Seed entry
e = idx·32 + i holds pair i of seed index idx (0 to 7), which serves
position WINDOW_BASE + 64·idx, so the seed words fill 0x800 to 0xFFC. For
example, the sine of pair 5 at seed index 1 is at 0x800 + 8·37 + 4 = 0x92C.
A seed word write is a read-modify-write of the 64-bit entry and leaves the
other half as it was.

The step words and the seed table have no reset. They keep their contents
through both resets and are unknown after power-up, so software writes them
before the first row.

A CTRL write with abort set clears enable, whatever its bit 0. If it also
has chunk_start set, the chunk start is checked against the state before the
abort and, when accepted, acts together with it. A CTRL write whose
chunk_start is refused ends with PSLVERR and changes nothing, neither enable
nor abort. When a sticky
STATUS bit is cleared in the same cycle as a new error of its kind occurs,
the bit stays set.

SPAN takes bits 15:0 of a write, and bits 31:16 are reserved as in every
register. A write of 0x0001_0001 therefore sets SPAN to 1, and one of
0x0001_0000 sets it to 0, which means no limit. The mask that SPAN sets is
specified in *Daejeon-ATTN specification*, section "Key range and masking".

Changing SPAN
-------------

A block uses the SPAN value that holds while it is loaded and run, and SPAN
can change only when no block is in the engine. Between two passes with
different spans the host and the source keep this order:

1. The source stops after the pass_end row of the pass, and the host waits
   until STATUS.idle reads 1.
2. For a new chunk, the host writes CHUNK_BASE, CHUNK_LEN and SPAN, and then
   CTRL.chunk_start. For the same chunk it writes SPAN alone.
3. The source sends the next pass.

A write that ends with PSLVERR has changed nothing, and the host writes it
again once STATUS.idle reads 1. A source that sends passes back to back
without stopping keeps the engine busy, and every SPAN write is then
refused.

Concurrent requests
===================

These are the cases where two requests can meet on one address or resource,
with the outcome or the statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - APB step, seed or WINDOW_BASE access against a Q or K row on the
       ingress
     - The RoPE takes them in order of arrival. A write or seed read that
       arrives while the RoPE is not open ends with PSLVERR and has no
       effect. One that is accepted takes effect before
       any row that enters the RoPE after it. Since the crossing latency is
       not fixed, which of the two comes first is free when the host writes
       while the source is sending. Each word is written whole, so a row
       never sees half a word.
   * - APB seed access against a reseed
     - They share the seed SRAM port. A seed access is accepted only while
       the RoPE is open, so it never meets a running reseed or one decided
       in the same cycle. Once it is accepted, no reseed starts until it
       has finished, and a later reseed reads the new entry. An access that
       reaches the ``clk`` side in the cycle in which a row's first beat
       reaches the RoPE ends with PSLVERR and has no effect. An accepted
       seed access raises its acknowledge 6 ``clk`` cycles after it is
       accepted, whatever the streams do (*Daejeon-ATTN specification*,
       section "Minimum lengths").
   * - WINDOW_BASE write against a row held in WINDOW_WAIT
     - Software writes the seeds (and steps) first and WINDOW_BASE last.
       These writes are accepted during WINDOW_WAIT. Only a WINDOW_BASE write
       made during WINDOW_WAIT re-evaluates the held row, so seed and step
       writes never release it. The write applies the whole rule order again
       with the seeds present at that time. If the held row's entry is still
       outside the window, it stays held.
   * - K or V write against a read of the same SRAM
     - The read goes first and the write waits, which may stall the ingress.
       A slot is read only after its last write has completed, so a read
       never meets a write of its own slot.
   * - Q load into a set
     - Block b's Q rows load only after block b−2 has issued its last row.
       An earlier Q row waits in the ingress with ``in_tready`` low. A load
       and an issue never use the same set.
   * - drain against an egress stall
     - The drain stops without losing data (see backpressure), and the
       block that needs the draining O set waits.
   * - CHUNK_BASE, CHUNK_LEN or SPAN write against running blocks
     - Accepted only under the ``chunk_start`` rule (see APB), otherwise
       PSLVERR with no effect. SPAN therefore never changes while a block is
       loaded, running or draining.
   * - ``CTRL.chunk_start`` against K or V rows held at CHUNK_LEN
     - A held row keeps STATUS.idle at 0. ``chunk_start`` is still
       accepted while no Q row is loaded and no block is loaded, running or
       draining, and the held row then fills slot 0, checked against
       CHUNK_BASE + 0. CHUNK_BASE and CHUNK_LEN may be written first under
       the same rule, so the row is checked against the new base. While a Q row or a block is still in the engine, ``chunk_start``
       ends with PSLVERR, and the host tries again once the blocks have
       drained. ``CTRL.abort`` also frees the row, which is dropped.
       Raising CHUNK_LEN above the count instead releases the held row into
       the old chunk, where it fills the next slot.
   * - ``CTRL.chunk_start`` against a K or V row that arrives while the
       engine is idle
     - Which comes first is free. If the row has made STATUS.idle 0 by the
       time the write reaches the registers, the write ends with PSLVERR and
       the row fills the next slot of the old chunk. Otherwise the chunk
       start is accepted and the row fills slot 0 of the new chunk, checked
       against CHUNK_BASE + 0. A row is never split between the chunks.
   * - SPAN write against a Q, K or V row that arrives while the engine is
       idle
     - Which comes first is free, as for ``CTRL.chunk_start``. If the row
       has made STATUS.idle 0 by the time the write reaches the registers,
       the write ends with PSLVERR and SPAN keeps its value. Otherwise the
       write takes effect before the row's block is loaded, and that block
       uses the new value. The row itself is taken the same way in both
       cases.
   * - CTRL.enable written 0 against beats on the ingress
     - ``in_tready`` falls once the write has taken effect, and which beat
       is the last to move before it is free. No beat is lost or taken
       twice, and the row goes on where it stopped once enable is written 1.
   * - ``CTRL.abort`` against rows in flight on the egress
     - The egress finishes the row that is open on the bus (a beat shown and
       its ``out_tlast`` not yet taken) and drops every other row in its
       drain chain and skid buffer. It sends nothing more of the aborted
       blocks, and a block that had finished computing but not started to
       drain is dropped whole.
   * - ``CTRL.abort`` against rows in flight on the ingress
     - The ingress enters flushing (STATUS.flushing). It consumes and
       discards the rest of the interrupted row, framed as usual (16 beats
       and the ``in_tlast`` rules above), and then every later row, with
       ``in_tready`` high, until CTRL.enable is written 1. Flushing then ends
       at the next row boundary, and the first beat of that row is kept.
       STATUS.idle can read 1 between rows while flushing goes on. A row
       held in WINDOW_WAIT, at a Q set or at CHUNK_LEN is the interrupted
       row, so it is dropped, and WINDOW_WAIT clears. A K or V row that the
       ingress had accepted whole is kept if its beat 15 had reached the
       store and dropped otherwise, and its slot then goes to the next row of
       its kind. Which of the two happens is free. The host therefore waits
       for idle, writes ``chunk_start`` if the chunk is to be sent again,
       sets CHUNK_BASE, CHUNK_LEN and the window, and then writes
       CTRL.enable = 1.
   * - ``CTRL.abort`` against the RoPE states and the K/V store
     - Both RoPE states are invalidated, so the next Q and K rows must start
       at a multiple of 64. The K and V slots and counts are kept.
   * - ``CTRL.abort`` while idle
     - The ingress enters flushing and stays there until CTRL.enable is
       written 1.
   * - a STATUS clear against a new error
     - The bit stays set.
   * - a STATUS read against a change of STATUS
     - The read returns every bit as it stood in one ``clk`` cycle between
       the request and ``pready``, so busy is always the inverse of idle.
       Which cycle that is, is free.
   * - resets against transfers in flight, and APB accesses during a reset
       of the ``clk`` domain
     - See resets.

Resets
======

The minimum lengths are 32 ``clk`` cycles for ``rst_n`` and 8 ``pclk`` cycles
for ``presetn``, derived in *Daejeon-ATTN specification*, section "Resets".
Either reset may come alone or together with the other, from any state and in
any cycle of a transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - ``rst_n`` low
     - ``presetn`` low
   * - ``in_tready``
     - low from the third rising edge of ``clk`` after ``rst_n`` falls. A
       beat that moves at the first two edges is lost, and a partial
       row is dropped. After the reset the ingress expects beat 0 of a row
       and stays not ready until CTRL.enable is written 1.
     - unaffected
   * - ``out_tvalid``
     - low from the third rising edge of ``clk`` after ``rst_n`` falls, also
       in the middle of a row. The sink must discard a partial row. After
       the reset the egress is empty.
     - unaffected
   * - ``out_tlast``
     - 0 from the fourth rising edge of ``clk`` after ``rst_n`` falls, one
       edge after ``out_tvalid``, until the first beat after the reset
     - unaffected
   * - APB
     - Every access to a register ends with PSLVERR while the APB side sees
       the ``clk`` reset. An access still pending when the APB side sees the
       reset ends with PSLVERR, even if it has already taken effect. Up to
       three ``pclk`` cycles after the APB side sees the release, an access
       can still end with PSLVERR. One that starts four ``pclk`` cycles or
       more after ``rst_n`` rises reaches the registers.
     - ``pready`` and ``pslverr`` are low from the fourth rising edge of
       ``pclk`` after ``presetn`` falls until the APB side has left its
       reset. An access that starts in the first cycles after ``presetn``
       rises waits and is then served. A pending access is abandoned. It may or may not take effect
       in the ``clk`` domain, and if it does, it writes its own data.
   * - registers
     - take their reset values, except the step words and the seed table,
       which keep their contents
     - keep their values

The APB side sees the release of ``rst_n`` four ``clk`` edges later (through
the synchronizer and two flops) and up to three ``pclk`` edges after that,
17.8 ns in all at 709 ps and 17.7 ns at 667 ps, which is less than four
``pclk`` cycles.

Tile ports
==========

The tile ``attn_tile`` has the parameter ``RESIDENT_ROWS``. Every tile input
is captured in a tile flop first, and every tile output comes from a flop. A
value is said to be at port cycle c when it is on the tile's port during
``clk`` cycle c, driven by a top flop.

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 67

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from a top flop, retimed in two tile flops
   * - ``scan_en``
     - in
     - 1
     - test enable of the tile's clock gates, 0 in functional operation
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs (not read in the RTL)
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs (0 in the RTL); read only in the shift mode,
       unknown after reset in the layout
   * - ``q_valid``
     - in
     - 1
     - write Q store entry (``q_set``, ``q_row``) with ``q_data``
   * - ``q_set``
     - in
     - 1
     -
   * - ``q_row``
     - in
     - 4
     -
   * - ``q_data``
     - in
     - 32
     - the tile's four columns, column j in bits 8j+7:8j, E4M3
   * - ``iss_valid``
     - in
     - 1
     - compute the partial score of row ``iss_row`` of set ``iss_set`` with
       the current K
   * - ``iss_set``
     - in
     - 1
     -
   * - ``iss_row``
     - in
     - 4
     -
   * - ``iss_first``
     - in
     - 1
     - first issue of a new key, take ``kv_k`` as the K entry
   * - ``kv_k``
     - in
     - 32
     - K columns of the key, valid with ``iss_valid`` and ``iss_first``
   * - ``kv_v_valid``
     - in
     - 1
     - write V entry ``kv_v_sel`` with ``kv_v``
   * - ``kv_v_sel``
     - in
     - 1
     -
   * - ``kv_v``
     - in
     - 32
     - V columns of the key
   * - ``score_valid``
     - out
     - 1
     -
   * - ``score``
     - out
     - 39
     - partial score, two's complement, LSB 2^-18
   * - ``prob_valid``
     - in
     - 1
     - update O row ``prob_row`` of set ``prob_set`` (four columns)
   * - ``prob_set``
     - in
     - 1
     -
   * - ``prob_row``
     - in
     - 4
     -
   * - ``prob_first``
     - in
     - 1
     - load O = p·v and ignore the old O
   * - ``prob_v_sel``
     - in
     - 1
     - V entry to use
   * - ``prob_p``
     - in
     - 8
     - probability, E4M3
   * - ``prob_shift``
     - in
     - 8
     - rescale shift
   * - ``drain_valid``
     - in
     - 1
     - read O row ``drain_row`` of set ``drain_set``
   * - ``drain_set``
     - in
     - 1
     -
   * - ``drain_row``
     - in
     - 4
     -
   * - ``drain_rvalid``
     - out
     - 1
     -
   * - ``drain_rdata``
     - out
     - 128
     - column j in bits 32j+31:32j, FP32

Tile latencies
--------------

The constants are in ``attn_pkg``. The top relies on the contract column,
and the tile as built meets it with the margin in the last column.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - request at port cycle c
     - contract
     - as built
   * - issue
     - ``score_valid`` and ``score`` at port cycle c+5 (``TILE_SCORE_LAT``)
     - exactly c+5
   * - drain
     - ``drain_rvalid`` and ``drain_rdata`` at port cycle c+2
       (``TILE_DRAIN_LAT``)
     - exactly c+2
   * - probability
     - a drain at port cycle c+5 or later reads the new O
       (``TILE_UPDATE_LAT``). A probability for the same set and row may
       come at c+4 and uses the result of the one at c.
     - O is read at c+1 and written at the end of c+4, so a drain at c+4
       already reads the new O, and a drain at c+3 the old one
   * - Q load
     - seen by an issue at port cycle c+2 or later
     - seen from c+1
   * - V write
     - seen by every probability at port cycle c+1 or later, and by none at
       c or earlier
     - the same
   * - ``kv_k`` with ``iss_first``
     - used by the issue at c and by every later issue until the next
       ``iss_first``
     - the same

While ``score_valid`` or ``drain_rvalid`` is low, ``score`` or
``drain_rdata`` holds its last value. Both are unknown after power-up until
the first ``score_valid`` or ``drain_rvalid``, and the top reads them only
with their valids. Rows at or above ``RESIDENT_ROWS`` ignore writes and read
as 0. The top guarantees the rest. A Q load goes to the set
that is not being issued from. A V write never replaces an entry whose last
probability comes later than the write.

``scan_en`` must be 0 in functional operation. It opens every clock gate of
the tile, and since the row gates are the only write enables of the register
file, every row would then take the broadcast write data in every cycle.

The tile retimes ``rst_n`` in two flops. If ``rst_n`` is low in port cycles a
to b, the messages at port cycles a+2 to b+2 are dropped, and
``score_valid`` and ``drain_rvalid`` are low from a+3 to b+3. The top drives
the tile's ``rst_n`` from one flop of its own reset, so the tile's logic
enters and leaves reset three cycles after the top's, and the top sends it no
message in that time.

==========================
Daejeon-ATTN specification
==========================

Daejeon-ATTN computes causal attention for one KV head group of our prefill
accelerator. Q, K and V rows arrive in BF16 from the projection engine. The
engine rotates Q and K by position (RoPE), converts all three to FP8 E4M3,
keeps K and V for a chunk of 512 positions in SRAM and streams a block of
resident query rows against the stored keys. Each output row leaves
unnormalized in FP32, together with its running max and sum, so that the
vector unit can normalize it and merge chunks.

The engine has two levels. The tile ``attn_tile`` holds four head-dimension
columns of every resident query row and of its FP32 accumulator. It is
hardened once and placed sixteen times. The top ``daejeon_attn`` holds the
ingress, the RoPE, the K/V store in 17 SRAMs, the sequencer, the score tree,
the softmax, the egress and the APB registers. Both levels are built on ASAP7
for 709 ps (1.41 GHz) at SS, 0.63 V and 100 C.

A key row is retired against all resident rows in ``RESIDENT_ROWS`` cycles,
one resident row a cycle. In that cycle each tile multiplies its four Q
columns with its four K columns and sends the partial score to the spine. The
score tree adds the sixteen partial scores at the center of the spine, and the
softmax rounds the sum to FP32, applies the causal mask, updates the row's
integer running max and produces a probability and a rescale shift. Both go
back to all tiles, and each tile updates its four accumulator columns with
``O = O·2^-shift + p·v``. Sixteen tiles with four score MACs and four update
MACs each give 128 FP8 MACs a cycle.

The ports and registers are specified in the companion document *Daejeon-ATTN
interface*.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - levels and top modules
     - ``attn_tile`` (tile), ``daejeon_attn`` (top)
   * - clocks (SDC name equals the port)
     - ``clk`` (709 ps), ``pclk`` (APB, 5 ns, asynchronous to ``clk``)
   * - resets, active low
     - ``rst_n`` (``clk`` domain), ``presetn`` (``pclk`` domain)
   * - modes
     - ``func``, and ``shift`` (scan shift with every clock at 100 MHz)
   * - sizing parameter
     - ``RESIDENT_ROWS`` (R below), 4, 8 or 12, set to 12
   * - top port prefixes
     - ``in_`` ingress, ``out_`` egress, ``apb_`` APB, ``scan_`` and ``test_mode``
   * - tile port prefixes
     - ``q_`` query load, ``kv_`` key and value, ``iss_`` issue, ``score_``
       partial score, ``prob_`` probability, ``drain_`` output drain, ``scan_``

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - unit
     - level
     - job
   * - ``attn_ingress``
     - top
     - input flops at the west pins, row framing, ``in_tready`` from a flop
       under a credit count
   * - ``attn_rope``
     - top
     - the Q and K recurrence states, the seed SRAM port, rotation and
       conversion to E4M3
   * - ``attn_kv_store``
     - top
     - four column groups of K and V SRAMs, word assembly, slot counts and bad
       marks
   * - ``attn_sequencer``
     - top
     - block and key order, issue, SRAM reads, Q load routing, drain order and
       the set interlocks
   * - ``attn_score_tree``
     - top
     - exact sum of the sixteen partial scores toward the center
   * - ``attn_softmax``
     - top
     - FP32 rounding, mask, running max, shift, probability and row sums for
       both sets
   * - ``attn_egress``
     - top
     - drain chain along the spine, output and skid registers at the east pins
   * - ``attn_csr``
     - top
     - APB slave on ``pclk``, the request and acknowledge crossing, the
       registers and seed table access
   * - ``attn_regfile``
     - tile
     - Q store and O store in flops, read ports ``rd_score``, ``rd_update``,
       ``rd_drain``, write ports ``wr_update``, ``wr_load``
   * - ``attn_score_lane``
     - tile
     - four E4M3 products and their exact sum
   * - ``attn_update_lane``
     - tile
     - one per column, the FP32 scale, multiply and add
   * - ``attn_tile_ctrl``
     - tile
     - message flops, the K entry and the two V entries
   * - wrappers
     - both
     - ``attn_sram_256x128``, ``attn_sram_256x64``, ``attn_clock_gate`` (ICG
       with test enable), ``attn_sync`` (two-flop synchronizer),
       ``attn_reset_sync``

Number formats
==============

All rounding is to nearest with ties to even (RNE). A result that rounds or
flushes to zero is +0 (all bits zero) in every format.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - value
     - format
   * - input element
     - BF16 (sign, 8 exponent bits, 7 fraction bits, bias 127). Subnormals
       are taken at their exact value. Infinity is taken as ±448. NaN is
       taken as +448 and sets the sticky STATUS bit ``nan``.
   * - Q, K and V after conversion
     - E4M3 in the OCP E4M3FN encoding (sign, 4 exponent bits, 3 mantissa
       bits, bias 7). A code has the value M·2^(E−10) with M = man for
       exp = 0 and 8 + man otherwise, and E = max(exp, 1). Subnormals are
       kept. The largest value is 448 (0x7E) and the smallest nonzero is 2^-9
       (0x01). The NaN codes 0x7F and 0xFF are never produced.
   * - cos, sin and step values
     - 18-bit two's complement with 16 fraction bits (Q2.16)
   * - product q·k
     - exact integer of magnitude below 2^36, LSB 2^-18
   * - tile partial score
     - exact 39-bit two's complement, LSB 2^-18
   * - score sum
     - exact 43-bit two's complement, LSB 2^-18
   * - score s
     - FP32, always normal or +0
   * - running max m
     - int32, the maximum of ⌈s⌉ over the row's visible keys, −2^31 while
       the row has none. Since ⌈s⌉ lies within ±2^24, m is kept in 26 bits
       and sign-extended.
   * - shift
     - 8-bit unsigned, saturating at 255
   * - probability p
     - E4M3 in [0, 1]
   * - O and row sum l
     - FP32, normal or +0. The row sum is never negative.

Operators
=========

A floating-point result is defined only once its rounding, its handling of
subnormals and its guard bits are fixed. The reflector discussions *Package
generics* and *to_fp and guard bits* make these choices explicit parameters
of a floating-point package (rounding style, subnormals kept or flushed,
error checking, guard bits), and the second notes that a multiply may want
other guard bits than an add. We fix the same choices per operator. The rounding names below are those of *The IEEE
fixed/float types package* (``round_nearest``, and ``fixed_saturate`` or
``fixed_wrap`` for overflow).

Every operator computes its result exactly and rounds it once. Where the table
gives guard, round and sticky bits, they are the least that the hardware may
keep and still round as the exact value does. The Python model computes each
operator on exact rationals and rounds only where this table rounds, so the
RTL and the model agree bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 18 26 14 16 14 12

   * - operator
     - exact intermediate
     - rounding
     - subnormals
     - guard bits
     - overflow
   * - BF16 to E4M3 (V rows)
     - the BF16 value after the infinity and NaN rule
     - RNE once to the E4M3 grid (step 2^-9 below 2^-6)
     - kept
     - guard and sticky below the E4M3 LSB
     - saturate at ±448 after rounding
   * - rotation x' = x·c − y·s, y' = x·s + y·c
     - exact sum of two products of a BF16 value and an 18-bit state value
     - RNE once to E4M3
     - BF16 inputs exact, E4M3 results kept
     - exact sum, then guard and sticky
     - saturate at ±448
   * - recurrence c' = c·C − s·S, s' = s·C + c·S
     - exact sum of two 36-bit products, 32 fraction bits
     - RNE to a multiple of 2^-16
     - none (fixed point)
     - the 16 dropped bits
     - wrap to 18 bits
   * - product q·k
     - integer M1·M2 shifted left by E1 + E2 − 2, signed by the XOR of the
       signs
     - none
     - E4M3 subnormals kept
     - none
     - none
   * - partial score and score sum
     - integer sums of 4 and 16 terms
     - none
     - none
     - none
     - none (widths hold the sum)
   * - score to FP32
     - the 43-bit sum
     - RNE once
     - never subnormal, since the LSB is 2^-18
     - guard and sticky below the 24th significant bit
     - none
   * - probability
     - d = m − s, T[f]·2^-(12+n)
     - d to a multiple of 2^-8, T[f] held to the integer, then RNE once to
       E4M3
     - E4M3 subnormals kept, 0 for n ≥ 10
     - exact T[f]·2^-(12+n)
     - none, p ≤ 1
   * - accumulator O = O·2^-shift + p·v, row sum l = l·2^-shift + p
     - A = O·2^-shift (exact, or +0 below 2^-126), B = p·v (exact in FP32)
     - RNE32 once
     - A and the result flush to +0 below 2^-126
     - guard, round and sticky after alignment
     - none in use

Three rules in that table need a word. The E4M3 conversion rounds on the
unbounded E4M3 grid and saturates afterwards, so 464 (a tie between 448 and
480) rounds to 448, and every value from 448 up gives 448. The running max
and the shift are integers. A visible key has c = ⌈s⌉. If the row has no
visible key yet, m becomes c with a shift of 0. Otherwise m becomes
max(m, c) and the shift is min(m_new − m_old, 255).

The flush of the accumulator's result can never act. A nonzero sum of
O·2^-shift and p·v is at least 2^-42, so only the flush of
O·2^-shift is built. The flush of l·2^-shift cannot be seen in l either,
because whenever the shift is nonzero the new key is the row's maximum and
p ≥ 1/2.

Rotary embedding
================

Pairs are interleaved. Pair i (0 to 31) is elements 2i and 2i+1 of a row, so
ingress beat b, which carries elements 4b to 4b+3, carries pairs 2b and
2b+1. The rotation of pair i takes element 2i as x and element 2i+1 as y,
and it uses the state (c, s) of pair i. Cos and sin come
from a recurrence that steps the angle once per position:

* ``c' = RNE16(c·C − s·S)`` and ``s' = RNE16(s·C + c·S)``, where (C, S) are
  the step registers of pair i (cos and sin of the pair's angle per position).
* At a position that is a multiple of 64 the state is reloaded from the seed
  table instead.

Two states are kept, one for the Q stream and one for the K stream. V rows are
converted without rotation. Each state holds a position (16 bits), a valid bit
and 32 pairs of (c, s). Reset and ``CTRL.abort`` clear both valid bits.

For a Q or K row at position p, the RoPE applies the first rule that matches,
in this order:

1. The state is valid and p equals its position. The state is reused.
2. p is a multiple of 64. The state is reseeded from seed entries idx·32 + i
   with idx = (p − WINDOW_BASE)/64, which must lie in 0 to 7. A row with
   p < WINDOW_BASE or idx above 7 is held in WINDOW_WAIT instead.
3. The state is valid and p equals its position plus one. All 32 pairs step.
4. Anything else is a sequencing error. The sticky STATUS bit
   ``rope_sequence`` is set, the row is rotated with the current state (zeros
   if the state is invalid), the state is left as it is and the row is marked
   bad.

The order matters at multiples of 64. In sequential K traffic the row at 64
follows the row at 63, so rule 3 would apply as well, and rule 2 wins. Q
heads 1 to 3 at position 64 then reuse the reseeded state by rule 1. The
window of eight seeds covers 512 positions from WINDOW_BASE.

Window wait
-----------

A reseed whose entry lies outside the eight seeds holds the row. The ingress
drops ``in_tready`` and STATUS shows ``window_wait``. Software then writes the
new seeds (and steps, if they change) and writes WINDOW_BASE last. Only a
WINDOW_BASE write made during WINDOW_WAIT re-evaluates the held row. It
applies the whole rule order again, with the seeds present at that time, so
the row proceeds, or stays held if its entry is still outside the window. This
is how a pass proceeds whose queries lie in a later window than its keys.
For example, with K and V of positions 0 to 511 stored and WINDOW_BASE = 0,
the Q row at 512 needs seed index 8 and waits. Software loads the seeds of
positions 512 to 1023, writes WINDOW_BASE = 512, and the row is reseeded from
entry 0.

Reseed stall
------------

The seed SRAM has one port and holds one pair in each entry, so a reseed
takes 32 reads. Beat b of a row needs pairs 2b and 2b+1 when it enters the
stage that reads the state. Let T be the cycle in which the rule is decided
on beat 0. Pair k is then read at the macro in cycle T+1+k and captured in
the seed register at the end of T+2+k. A beat that finds its pair in the
seed register, or one stage further in the first hold register, takes it
from there by a bypass.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - event
     - cycle
   * - rule decided on beat 0
     - T
   * - pair k read at the macro
     - T+1+k
   * - pair k captured in the seed register
     - end of T+2+k
   * - beat 0 taken by the RoPE
     - T+18
   * - beat b enters the state-read stage
     - T+19+b
   * - beat 15 enters it, pair 31 in the seed register, pair 30 in the
       first hold register
     - T+34

Without a reseed, beat 0 is taken in T and beat b reaches the state-read
stage in T+1+b. With a stall of S cycles, beat b needs T+1+S+b ≥ T+3+(2b+1),
so S ≥ b+3, which is tightest at beat 15. The stall is therefore
32 + 2 − 16 = 18 cycles, which is 32 reads plus the two cycles of the
registered read less the 16 beats of the row. The stall counts only cycles in which the RoPE
pipeline advances, so a stall from the consumer lengthens it. Each stream
pays it once every 64 positions.

Probability
===========

Scores arrive already scaled, since the projection engine folds 1/√64 and
log2 e into Q, so the probability is p = 2^(s − m) with the row's current
running max m. It is computed in this order, and the order is part of the
specification:

1. d = m − s is exact and at least 0. It is rounded (RNE) to a multiple of
   2^-8.
2. n = ⌊d⌋ and f = 256·(d − n), so f lies in 0 to 255.
3. T[f] = RNE(2^(12 − f/256)) is read from a 256-entry table of 13-bit
   unsigned values (12 fraction bits, T[0] = 4096).
4. p = E4M3(T[f]·2^-(12+n)), the exact value rounded once with subnormals
   kept. For n ≥ 10 this gives 0.

The table is generated by one Python function in the model, which decides
each entry at high precision and confirms it with an exact integer bracket
(no entry with f > 0 is a tie). The ROM in the RTL is generated from that
function by a script, and the generated file says so. A few entries:

.. list-table::
   :header-rows: 1

   * - f
     - 0
     - 1
     - 64
     - 128
     - 192
     - 255
   * - T[f]
     - 4096
     - 4085
     - 3444
     - 2896
     - 2435
     - 2054

For example, a key with s = −1.75 in a row with m = 2 gives d = 3.75, so
n = 3 and f = 192. T[192]·2^-15 = 0.074310, which lies between 2^-4 and 2^-3
where the E4M3 step is 2^-7, and 9.51 steps round to 10. The probability is
10·2^-7 = 0.078125 (code 0x1A), against the exact 2^-3.75 = 0.074325.

Sequencing
==========

K and V slots
-------------

K and V rows fill slots 0 to 511 in arrival order, counted separately
(``k_count`` and ``v_count``, 0 to 512). A count changes only when the
row's beat 15 reaches the store, so a row cut short is never stored. A row
whose position differs from CHUNK_BASE + slot still fills its slot, which is
then marked bad. The sticky STATUS bit ``kv_position`` is set as the row's
first beat reaches the store, so a row at the wrong position that an abort
cuts short sets it too, although it fills no slot. The comparison uses the exact sum CHUNK_BASE + slot, with no
16-bit wrap, and so does the mask below. A K row that the RoPE marked bad
and a K or V row with a framing error mark their slots bad too. A slot j is
stored when j < ``k_count``, j < ``v_count`` and its last SRAM write has
completed.

The chunk is full for K when ``k_count`` is at or above CHUNK_LEN, and
likewise for V. A row that arrives for a full chunk is held, and the ingress
stalls behind it. ``CTRL.chunk_start`` sets both counts to 0 and clears every
bad mark. It is accepted in two cases:

* while STATUS.idle is 1, or
* while the engine holds a K or V row at the CHUNK_LEN limit, no Q row is
  loaded and no block is loaded, running or draining.

A block drains until its last drain read has been sent to tile column 7,
which can come before its last beats have left the egress.

CHUNK_BASE and CHUNK_LEN writes are accepted in the same two cases, so the
host can set up the next chunk while its first row waits. The held row then
fills slot 0 and is checked against the new CHUNK_BASE + 0. For example, with
CHUNK_BASE = 0 and CHUNK_LEN = 128, the K row at position 128 of the next
chunk arrives before ``chunk_start`` and waits at the limit. Once the last
block of the old pass has drained, the host writes CHUNK_BASE = 128 and then
``chunk_start``, and the row fills slot 0 with a good mark. Raising CHUNK_LEN
above the count instead releases the row into the old chunk.

The store keeps one bad mark for each slot, 512 flops in all, and a slot's K
row and V row set the same mark. A mark is set in the cycle in which beat 15
of a bad K or V row reaches the store, the same event that advances the
count, and it reaches the array one cycle later. A row dropped before its beat 15 sets no
mark. ``chunk_start`` and ``rst_n`` clear every mark, also one cycle late,
and a mark set in the cycle of the clear belongs to the old chunk and is
cleared.

The marks are clock-gated in 16 groups of 32 slots, group g holding slots
32g to 32g+31, which are also the groups of the sequencer's lookup below. A
group's gate opens in the cycle in which a mark of that group is set, and in
the cycle of the clear, so a set clocks 32 flops and a clear clocks all 512.
The enable is formed from the registered set, slot and clear, so it starts
at a flop. The marks' own logic does not check the group, so the gate is
part of their function. As with every gate of the design, ``scan_en`` holds
them open.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - gate
     - flops
     - enable
   * - ``u_kv_store.g_mark[g].u_mark_gate``, g = 0 to 15
     - 32 each, ``bad_mark[32g+31:32g]``
     - ``mark_clear`` (``chunk_start`` or reset, one cycle late), or
       ``mark_write`` with ``mark_write_slot[8:5]`` = g

We chose groups of 32 because a gate of 32 flops is of the size of most of
the top's other gates, and its flops are exactly those that one multiplexer of
the lookup's first step reads, so they can stand together. One gate for all
512 marks would clock 16 times as many flops on every set. While rows
arrive, a mark is clocked in at most one cycle of 16.

The sequencer reads the mark of every visited key in two registered steps
from a registered copy of the key's read slot. The first step picks one mark
in each group of 32 slots, and the second picks one of the 16 groups, so the
mark arrives three cycles after the read slot, at stage 3 of the tag line.
For each set and resident row the sequencer keeps one bit, which records
that a visited key with its mark set was not masked for the row (the mask is
complete at stage 3, see the next sections). The first visited key of a
block restarts the bit, as it restarts the row's sums. The drain reads the
bit of its set and row, and the output row's error bit is that bit or the Q
row's own bad mark. Each set has its own bits because a block drains while
the next one runs.

The store has four column groups. Group g holds head columns 16g to 16g+15,
which are beats 4g to 4g+3 of a row and tiles 4g to 4g+3. Each group has a K
and a V SRAM in each of two banks, with bank = slot[8] and address =
slot[7:0]. Bits 8k+7:8k of an SRAM word hold column 16g+k. The store
assembles four beats into one 128-bit word and writes it when no read of that
SRAM is due.

Blocks and sets
---------------

Q rows fill resident rows 0, 1, 2 and so on of the loading set in arrival
order. A block closes when R rows are loaded or when a loaded row has
pass_end set, so it has n rows (1 to R) and P = ⌈n/4⌉ positions. For each
visited key the tiles spend 4P cycles, issuing rows 0 to 4P−1, and a row
index of n or more is an idle cycle. The same row therefore returns every 4P
cycles, and at least every four.

The source sends a block position-major (position q0 for heads 0 to 3, then
q0+1, and so on), so resident row r is head r mod 4 at position q0 + ⌊r/4⌋.
The hardware does not rely on that. Each resident row keeps its own position
and head from its ``in_tuser``.

There are two Q sets and two O sets. Block b uses set b mod 2 for both. Three
interlocks order them:

* The Q rows of block b reach a tile at least two cycles after the last
  issue of block b−2, which used the same Q set.
* Block b issues only after block b−1 has issued its last row.
* Block b issues only after block b−2 has sent its last drain read to tile
  column 7, so every row of the O set has been read.

The next block's Q rows therefore load while the current block runs, and the
finished block drains while the next one runs, so back-to-back blocks have no
bubble once the ingress keeps ahead. Since only two Q sets exist, the source
must send the K and V rows that block b needs before the Q rows of block
b+2. A breach stalls the ingress until ``CTRL.abort``.

Key range and masking
---------------------

Let last_pos be the position of the block's last loaded row. The order of
the rows inside a block is not checked. The sequencer
visits key slots 0 to min(CHUNK_LEN − 1, last_pos − CHUNK_BASE), computed
signed. Keys past that are skipped and cost no cycle. A key is visited only
once it is stored, so the block waits on the ingress when needed.

Inside the visited range, key slot j is masked for row r at position pos_r
in two cases:

* CHUNK_BASE + j > pos_r (the causal rule), or
* SPAN is not 0 and pos_r − (CHUNK_BASE + j) ≥ SPAN (the span rule).

Both compare exact integers. CHUNK_BASE + j has 17 bits and never wraps at
16 bits, and the span rule is computed as CHUNK_BASE + j + SPAN ≤ pos_r on
18 bits, so a row at a position below SPAN has nothing masked by it. For
SPAN not 0, a row therefore sees at most SPAN keys, its own position
included. With SPAN = 0 only the causal rule applies, and the engine behaves
exactly as it did before SPAN existed. SPAN was added in release 1.2 by a
functional ECO on the frozen top, and from release 2.0 on it is part of the
RTL (see "SPAN ECO").

A masked key gives p = 0 and a shift of 0, and leaves m and l as they are,
whichever rule masked it. Keys below a row's span are still visited, so the
visited range, the cycle counts and the throughput do not depend on SPAN.

For example, with SPAN = 3, CHUNK_BASE = 0, CHUNK_LEN = 512 and a block at
positions 10, 11 and 12, the sequencer visits slots 0 to 12 and each row sees
three of them:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 24 22

   * - rows
     - position
     - visible slots
     - masked by SPAN
     - masked as causal
   * - 0 to 3
     - 10
     - 8 to 10
     - 0 to 7
     - 11 and 12
   * - 4 to 7
     - 11
     - 9 to 11
     - 0 to 8
     - 12
   * - 8 to 11
     - 12
     - 10 to 12
     - 0 to 9
     - none

Near the top of the position range the exact sums matter. With
CHUNK_BASE = 0xFFF0, CHUNK_LEN = 32, SPAN = 8 and a row at 0xFFFF, the range
is slots 0 to 15. Slot 7 is masked (0xFFF0 + 7 + 8 = 0xFFFF) and slots 8 to
15 are visible, eight keys. A 16-bit sum would wrap to 0 at slot 8 and mask
every slot.

In hardware the span compare works on registered copies of the key's limit
(CHUNK_BASE + j + SPAN) and of the row's position, and its result joins the
causal mask at stage 3 of the tag line. The stage that forms the causal mask
keeps its depth, and the softmax sees one mask bit as before.

If the range is empty (last_pos < CHUNK_BASE), the block runs one clearing
slot, in which every row is masked. It reads no K, and its V is loaded as
zeros. This way every block visits at least one key, and the first-key rule
below clears its rows.

First key of a block
--------------------

On the first visited key of a block, every row loads O = p·v and l = p and
ignores the old values, and m is reset to −2^31 before the key is applied.
This holds for masked rows too, which load O = 0 and l = 0. No row keeps data
from the block that used its set two blocks earlier. A row that sees no
visible key in the whole block leaves with O = 0, l = 0 and m = −2^31.

A key masked by SPAN is masked in every sense here too. With SPAN = 4,
CHUNK_BASE = 0, CHUNK_LEN = 512 and a block at positions 100, 101 and 102,
slot 0 lies outside every row's span, so every row loads O = 0, l = 0 and
m = −2^31 on it. The rows at 100, 101 and 102 start their sums at slots 97,
98 and 99, where m is first set, with a shift of 0. A row whose window lies wholly above the
visited range (a block at 198 to 200 with CHUNK_LEN = 128 and SPAN = 4)
leaves with zeros.

For example, with CHUNK_BASE = 512 and a block at positions 510, 511 and 512,
the range is slot 0 alone. Rows 0 to 7 are masked and leave as zeros, and
rows 8 to 11 see key 512. A block at positions 300 to 302 with the same
CHUNK_BASE runs one clearing slot, and all its rows leave as zeros.

V entry select
--------------

Each tile holds one K entry and two V entries. The V entry is chosen by a bit
that toggles on every visited key, clearing slots included, and keeps
toggling across block boundaries. The bit travels in the probability message,
so the tile needs no knowledge of the loop latency. The V row of key j is
written to its entry before the first probability of key j, and after the
last probability of the key two visits earlier. That window is at least 4P
cycles wide whatever the latency from issue to update, so two entries
suffice. The sequencer times the V read so that V reaches the tiles one
cycle before the key's first probability, the latest cycle that the tile
accepts. A parity of the slot number would not do, because a block that ends
on an even slot is followed by one that starts on slot 0.

Drain and output
----------------

A block drains as soon as its last update has retired, without waiting for a
successor, in resident row order 0 to n−1. A row leaves as eight beats, and
beat x holds the columns of tiles 2x and 2x+1. The drain command of a row
reaches tile column 0 two cycles after the sequencer sends it
(``DRAIN_STAGES``) and column x another 2x cycles later, while it walks east
along the spine. The beats leave the east end in order 0 to 7, one a cycle.
Rows start 8 cycles apart, and at most three rows are in the chain at once. The row's ``out_tuser`` carries
the Q row's position and head, the final l and m from the softmax and an error
bit. The error bit is set when the Q row itself was bad, or when any visited
slot that is not masked for that row is bad in K or V. A bad slot masked for
the row, by either rule, does not set it. For example, with K slots 2 and 9
bad, SPAN = 4 and a block at positions 10, 11 and 12, every row sees slot 9,
so all twelve rows carry the error bit, while slot 2 is masked for every row.

A Q row with pass_end set closes its block early. The missing positions are
neither issued nor drained. A 512-position pass at R = 12, for example, ends
with a block of the 8 rows of positions 510 and 511.

Abort
-----

``CTRL.abort`` stops both streams at a row boundary and leaves the K and V
slots in place. Each unit acts as follows:

* CTRL.enable is cleared.
* The ingress enters flushing and discards rows until enable is written 1.
* Both RoPE states are invalidated, and a row held in WINDOW_WAIT is dropped.
* The store drops a K or V row whose beat 15 has not reached it, and the
  row's slot goes to the next row of its kind. Rows already stored, and the
  counts, are kept.
* The sequencer drops every block, whether loaded, running, finished or
  draining, and sends no further drain command. A block that has finished
  computing but not started to drain is dropped whole. The softmax takes its
  valid from the sequencer's tag line, so updates in flight are cancelled as
  well.
* The egress finishes the row that is open on the bus and drops everything
  else in its drain chain and skid buffer.

The outcome at the ports, and the host's sequence after an abort, are given
in *Daejeon-ATTN interface*, section "Concurrent requests".

Registers
=========

The register map is summarized here. Fields, reset values and access rules
are in *Daejeon-ATTN interface*, section "Register map".

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - address
     - register
     - use
   * - 0x000
     - CTRL
     - enable, abort, chunk_start
   * - 0x004
     - STATUS
     - busy, idle, window_wait, flushing, sticky errors
   * - 0x008
     - WINDOW_BASE
     - first position of the seed window
   * - 0x00C
     - CHUNK_BASE
     - position of key slot 0
   * - 0x010
     - CHUNK_LEN
     - number of slots in the chunk, 1 to 512
   * - 0x014
     - SPAN
     - keys that a row sees, counted back from its own position, 0 for no
       limit
   * - 0x100 to 0x1FC
     - step words
     - C and S of each pair
   * - 0x800 to 0xFFC
     - seed words
     - cos and sin of each seed entry

Pipeline
========

Every tile port is registered on both sides of the tile edge. The issue and
probability messages reach every tile through the same number of flop
stages, so the sixteen partial scores of one row arrive together. The tile's
own latencies (``TILE_SCORE_LAT``, ``TILE_UPDATE_LAT`` and
``TILE_DRAIN_LAT``) are given with the tile ports in *Daejeon-ATTN
interface*, section "Tile latencies". The top's constants are kept in the
package ``attn_pkg`` as well:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - constant
     - cycles
     - from and to
   * - ``ISS_STAGES``
     - 5
     - issue decision in the sequencer to the issue at the tile ports
   * - ``KV_STAGES``
     - 5
     - K or V read decision to the data at the tile ports, the SRAM's read
       register included
   * - ``Q_STAGES``
     - 3
     - Q beat in the sequencer to the load at the tile ports
   * - ``SCORE_TREE_LAT``
     - 4
     - partial scores at the tile ports to the sum at the softmax input
   * - ``SOFTMAX_LAT``
     - 4
     - sum at the softmax input to p and the shift at its output
   * - ``PROB_STAGES``
     - 2
     - softmax output to the probability at the tile ports
   * - ``DRAIN_STAGES``
     - 2
     - drain command to the tile ports of column 0, and two more for each
       column further east

One key row of one resident row then runs as follows, counted from the
sequencer's issue decision in cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - event
     - cycle
     - added by
   * - issue at the tile ports
     - 5
     - ``ISS_STAGES``
   * - partial scores at the tile ports
     - 10
     - ``TILE_SCORE_LAT``
   * - score sum at the softmax input
     - 14
     - ``SCORE_TREE_LAT``
   * - p and the shift at the softmax output
     - 18
     - ``SOFTMAX_LAT``
   * - probability at the tile ports
     - 20
     - ``PROB_STAGES``
   * - O read in the tile
     - 21
     - 1
   * - new O written
     - end of 24
     - 3

From issue to update the total is therefore 20 cycles, against the first
estimate of about 12. It costs no throughput, because the set interlocks and
the two V entries do not depend on it. It only delays the start of each
block's drain.

The accumulator loop must close in four cycles, because at R = 4 the same row
returns every fourth cycle. The update lane reads O in stage 1, scales,
multiplies and aligns in stage 2, adds and counts leading zeros in stage 3,
and normalizes, rounds and writes back at the end of stage 4. A probability
for the same row four cycles later uses that result. The softmax keeps the
same rule. It reads m and the row's visible bit in its stage 2 and writes
them at the end of stage 3, and it reads l in stage 4 and writes it at the
end of stage 7, which closes the l loop in exactly four cycles. A read of m
and l for the drain sees a row's last update from the seventh cycle after
the row's last score sum entered the softmax, and the sequencer waits at
least ``SOFTMAX_LAT`` + 4 = 8 cycles.

On the input side, the ingress buffers four beats behind its input flops. A
beat taken by the RoPE in cycle t leaves on the converted stream in cycle
t+13, through 12 stages, and the RoPE sustains one beat a cycle.

Clocks
======

``clk`` enters on the south edge in the center channel and rises to an
H-tree along the spine, which clocks the spine registers through four
regional taps and the sixteen tile clock pins through its two halves. The
tile pins are clocked ahead of the spine registers by the tile's insertion
delay, so that the registers on the two sides of a tile edge are aligned.
Each SRAM clock passes through a clock gate inside its wrapper and arrives
about 60 ps before the spine registers (see the SRAM stage below).

Top clock distribution
----------------------

The top's own registers are clocked through a buffered H-tree along the spine
to four regional taps, with the tree builder used only below the taps. The
spine is a line 475 um long and 112.59 um high, so the H-tree is a binary
tree on that line:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - where
     - drives
   * - port wire
     - the source's driver
     - from the ``clk`` pin at the die's middle, about 93 um up the center
       channel over the south tiles
     - spine root
   * - spine root
     - BUFx24
     - the spine's south edge above the pin
     - two legs
   * - leg repeaters
     - 2 × BUFx24
     - halfway to each half, at mid-height
     - one half each
   * - halves
     - 2 × BUFx24
     - x = W/4 and 3W/4 (about 120 and 358 um), at mid-height
     - two taps and two column-pair buffers each, through one BUFx12f
       ahead of the taps where the tile alignment asks for it
   * - taps
     - 4 × BUFx24
     - middle of each quarter (about 60, 179, 298 and 417 um), at mid-height
     - the builder's tree of that quarter
   * - column pairs
     - 4 × BUFx16f
     - between the two tile columns of a pair, 20 um north of mid-height
     - a BUFx12f beside each of the pair's four tile clock pins

Mid-height lies inside the walls, so the halves, taps and pair buffers stand
in the pin channel or band nearest to their place, and their legs run over
the SRAMs on M6 and M7, M6 being the only horizontal layer there. Every net
above the leaves carries the builder's double-spacing rule (CTS_NDR_0), the
hand-placed ones included.

Each clk sink goes to the tap of the quarter it stands in, with boundaries at
W/4, W/2 and 3W/4. Where the center region between the walls straddles W/2,
the whole region goes to tap 2, so that the score tree's and the softmax's
four-cycle loops share their clock path down to one tap. With the walls moved
east for the RoPE the center region (258 to 285 um) lies wholly in quarter 2.
Tap 0 then clocks the ingress flops, the RoPE, the APB registers and the seed
SRAM's gate at the west end with the west half of group 0, tap 1 the rest of
group 0 and most of group 1, tap 2 the center and most of group 2, and tap 3
group 3 and the egress output registers at the east end.

Below the taps the builder builds the tree from the ``clk`` source through the
kept spine cells, with BUFx12f and BUFx16f, leaves of up to 16 registers and a
60 ps slew aim. It sees each of the 334 clock gates (318 before the marks' 16) as a sink and balances the
gate's own branch against the rest of the tree, which it does only when it
builds the whole clock at once. The ungated flops (2,876 in release 1.1)
and the lockup latches hang on it directly. It leaves the leaves nearest a tap early, so a trim step
follows in the estimate: every clock net whose registers start more than
45 ps ahead of the latest register gets a BUFx2 ahead of its driver, one a
pass, until none does. The port budgets count from the mean arrival, so the
429 port registers (the first registers behind the stream inputs and ahead of
the stream outputs) are held to within 10 ps below the mean instead. The
stream inputs' budget is a narrow window: their hold at FF and their setup at
SS both count from the register at the mean, with no delay outside the
block, so their registers are best at the mean at both corners, and the hold
buffers that the repair gives their paths have to fit the setup window.

Each SRAM gate takes its clock through a BUFx4f from a tree net within 60 um
whose arrival puts the SRAM clock about 60 ps ahead of the spine registers'
mean. A column pair's centre is its quarter's centre, so the pair buffer
stands 20 um north of the tap: legalized into one spot of a pin channel, the
two made the top's worst static drop (2.61% against its 2.2% share). The
tile pins hang on the spine's halves, so that a tile edge shares
its clock path with the spine registers across it down to the half. The tile
registers are then lined up with the spine registers at SS: the tile pins'
arrival plus the tile's insertion from its view, scaled by 1.16 because
estimated wires read the top's trees that much slower than extraction, is
compared with the spine registers' mean. The early side gets a BUFx12f delay
cell on each of its branches, ahead of each half's two taps or ahead of each
column-pair buffer, one step at a time, and a step that overshoots by more
than it closed is taken out again. With the tile of release 1.0 the
registers come 42 ps early in the estimate and take one cell ahead of the
taps.

Single leaves read up to 30 ps apart between the estimate and extraction, so
after detailed routing the tree is evened out once more on extracted wires,
ahead of the repair. A leaf whose registers end more than 20 ps after the
mean at SS, or 14 ps after it at FF, takes the SLVT twin of its driver, or of
the nearest cell above whose registers are all late. An SRAM whose clock leads
the registers by less than 40 ps gets the same for its gate and tap. These
swaps keep every cell and wire where it is. A leaf whose registers start more
than 48 ps before the latest register at SS, and are not late at FF, gets a
BUFx2 delay cell legalized beside its driver, and only the nets that changed
are routed again. The stream input registers are left out of that, and a
leaf of theirs that is not ahead of the mean at FF takes an SLVT twin
instead. The repair that follows pads the hold paths that a delay cell
shortened.

We expect the following at SS, first in the estimate that builds the tree.
The source's driver brings the edge to the spine root in about 60 ps, each
leg segment costs about 45 ps and each half to tap about 50 ps, so the taps
see the edge at about 200 ps. The builder's quarter trees reach their
deepest gated branches about 270 ps further, and the trim keeps every other
leaf within 45 ps below them, so most registers arrive within 15 ps of the
deepest branches, at a mean near 455 ps. The alignment cell ahead of the taps
adds about 35 ps, for a mean near 490 ps. Extraction reads the trees about
14% faster, a mean near 425 ps, but it reads single leaves up to 30 ps apart
from the estimate, so the routed spread comes to about 60 ps until the
balance step brings it back to about 45 ps. At FF the cells take about 0.55
of their SS delay and the wires nearly all of theirs, so the mean comes to
about 260 ps. The spread does not shrink with it: the balance evens out the
slow corner, and at FF the gate-heavy leaves of the compact west region then
come early and the wire-heavy leaves late, by about 45 ps in all. The tile
pins need the spine mean less the tile's 151 ps at SS, about 275 ps
extracted, which the halves give within the 8 ps alignment step. The
measured figures of each run are in the run records.


Tile clock
----------

Inside the tile, ``clk`` enters in the control group of the south edge. A
strong root buffer stands in the row above the pin and drives seven first
buffers in the strip and up the middle channel, which feed the 69 clock gates.
Below a gate the clock fans out, mostly through two buffer levels, to leaves
of about 16 registers. Every clock buffer and gate of the tile is SLVT, and the
buffers are BUFx6f or stronger. The 166 registers behind no gate have one
stage fewer, so a leaf of theirs that clocks more than 12 ps before the mean
arrival gets a delay buffer ahead of it. Timed on extracted wires by the tile's sign-off run of r07, the
registers arrive as follows after the ``clk`` pin:

.. list-table::
   :header-rows: 1

   * - corner
     - mean, ps
     - spread, ps
     - port registers from the mean, ps
   * - SS
     - 155.6
     - 140.0 to 165.5
     - 15.6 at most
   * - FF
     - 100.4
     - 88.1 to 110.6
     - 12.1 at most

APB clock
---------

``pclk`` clocks only the APB side of ``attn_csr``. The crossing between
``pclk`` and ``clk`` is a four-phase request and acknowledge handshake through
``attn_sync``. The request's address and data are held in ``pclk`` flops
until the acknowledge returns, and the read data is held in ``clk`` flops
likewise, so these buses cross as held data. The constraints bound every
crossing path to one ``clk`` period with a maximum delay that ignores clock
latency, and cut hold on it. No path between the clocks is left without a
bound.

Clock gating
------------

Clock gates are instances of ``attn_clock_gate``, and ``scan_en`` drives the
test enable of every one of them. There are three kinds:

* Every SRAM has a gate inside its wrapper, enabled by the access, so that
  an idle macro draws no clock power.
* Every register-file row of the Q and O stores has its own gate, per set and
  row, enabled by the row's write. The write data goes to every row with no
  hold mux.
* Pipeline stages wider than about 32 bits are gated by their valid bit where
  that saves clock power.

Resets
======

Both resets assert asynchronously and release synchronously through
``attn_reset_sync``, which ``test_mode`` bypasses. Two plain flops follow the
synchronizer, and their output is the synchronous reset of the level's logic,
so that assertion and release both reach the logic on a clock edge. Only the
synchronizer has an asynchronous reset, and every other flop can be a scan
flop. The top registers its ``clk`` reset once more for each tile, and the
tile retimes it in two flops of its own. Datapath registers carry no reset.

``rst_n`` alone
---------------

The ``clk`` domain returns to its reset state. CTRL.enable is cleared, both
RoPE states are invalidated, the K and V counts and bad marks are cleared,
every Q set is emptied, every block is dropped and the egress is emptied. The
registers take their reset values, except that the step words and the seed
table keep their contents (they have no reset). While the reset lasts,
``in_tready`` and ``out_tvalid`` are low, and APB accesses to the registers
end with PSLVERR. The APB side stays usable.

Entry takes two clock edges. The synchronizer's output falls at once, and
the first plain flop clears ``in_tready`` and ``out_tvalid`` at the second
rising edge of ``clk`` after ``rst_n`` falls, the same edge at which the second
flop brings the reset to the rest of the top's logic. So no beat moves at an
edge where the logic behind the pins is in reset. A beat that moves at the
first two edges is lost with its row, and a row that the egress has started
is cut short. Release takes four edges the same way, after which ``in_tready``
stays low until CTRL.enable is written 1.

``presetn`` alone
-----------------

The APB side and its half of the crossing return to rest. An access that is
pending is abandoned without a false write. It may or may not take effect in
the ``clk`` domain, and if it does, it writes its own held data. The ``clk``
domain keeps running, and the registers keep their values.

Minimum lengths
---------------

The minimum length of ``rst_n`` is 32 ``clk`` cycles. It must outlast the
path of the reset through the stages below, so that the ``pclk`` side notices
the reset and brings the handshake to rest before the ``clk`` side leaves it.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - step
     - ``clk`` cycles
   * - ``rst_n`` low to the top's reset, through the two plain flops
     - 2
   * - top's reset to the ``pclk`` side, through ``attn_sync`` (the first
       ``pclk`` edge up to one period late, then two stages)
     - 3 pclk = 21.2
   * - ``pclk`` side ends a pending access with PSLVERR and drops its
       request
     - 1 pclk = 7.1
   * - total
     - 30.3, rounded up to 32

The table counts at 709 ps. At the 1.5 GHz grade (667 ps) the same steps
take 2 + 22.49 + 7.50 = 31.985 ``clk`` cycles (21,334 ps), so 32 cycles
(21,344 ps) still cover them, but with only 10 ps to spare, against 1.3 ns
at 709 ps. We keep 32 in both grades, because the steps assume the worst
phase of ``pclk`` and because the handshake rule guards the case where the
reset is shorter than the steps: the ``clk`` side acts on a request only
after it has seen the request low since its own reset, so a request that the
``pclk`` side had not yet dropped when the ``clk`` side left its reset is
never performed. The top's testbench runs its reset cases at 32 cycles at
both periods (``+test=resets`` in each grade's bench runs).

The tile enters its reset three cycles after the top (one top flop and two
tile flops) and leaves it three cycles after the top, so it sees the same
length and adds nothing to the minimum. After a reset CTRL.enable is 0, and
no row can enter before an APB write sets it, long after the tiles have left
their reset. The rule that the ``clk`` side acts on a request only after it
has seen the request low since its own reset covers a shorter, faulty reset
too, since no stale request can then be performed.

The minimum length of ``presetn`` is 8 ``pclk`` cycles. The ``pclk`` side
drops its request at once, but the ``clk`` side may still be finishing an
access that it had taken, and the ``pclk`` side must not take that access's
acknowledge for the acknowledge of the next one. After ``presetn`` rises, the
next access raises its request at the fifth ``pclk`` edge at the earliest
(synchronizer, two plain flops, then the request flop), and an acknowledge
sampled at the fourth edge already ends it. The old acknowledge must
therefore be low by the fourth edge, which comes more than 3 ``pclk`` cycles
after ``presetn`` rises.

The longest access is a seed access. It is accepted only while the RoPE is
open, so in a cycle T in which no reseed runs or starts (*Daejeon-ATTN
interface*, section "APB"), and from T+1 every reseed waits for it. It
reads the seed port in T+2, writes it in T+4 and raises the acknowledge at
the end of T+5, 6 ``clk`` cycles in all. Nothing in these cycles waits on the
streams, the CHUNK_LEN limit, the Q sets or the egress.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - step
     - time
   * - ``presetn`` low to the APB side's reset, through the two plain flops
       (a request can still rise until then)
     - 2 pclk
   * - request seen by the ``clk`` side and the access accepted (the first
       ``clk`` edge up to one period late, then two stages)
     - 3 clk
   * - seed access, from its acceptance to the acknowledge
     - 6 clk
   * - acknowledge dropped, the request being low by then
     - 1 clk
   * - total
     - 2 pclk + 10 clk

With ``presetn`` low for 8 ``pclk`` cycles, the acknowledge is low in time
when 2 pclk + 10 clk ≤ 8 pclk + 3 pclk, that is for a ``pclk`` period of at
least 10/9 = 1.11 ``clk`` cycles (0.79 ns at 709 ps and 0.74 ns at 667 ps).
At 5 ns the 45 ns leave 37.9 ns to spare at 709 ps and 38.3 ns at 667 ps.

Both minimum lengths hold together only for a band of ``pclk`` periods. The
``rst_n`` count needs 2 clk + 4 pclk ≤ 32 clk, a period of at most 7.5
``clk`` cycles, and the ``presetn`` count needs at least 1.11 ``clk``
cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - grade
     - ``pclk`` period for both minimum lengths
   * - 1.5 GHz (667 ps)
     - 0.74 to 5.00 ns
   * - 1.41 GHz (709 ps)
     - 0.79 to 5.31 ns

The requirements fix ``pclk`` at 5 ns, which lies in both bands. A faster
``pclk`` needs a longer ``presetn``, and a slower one a longer ``rst_n``.

Scan
====

Scan has four chains in each tile and eight in the top. Top chain c (0 to 7)
runs through a share of the top's own flops, then through the four chains of
tile 2c and then through those of tile 2c+1. A lockup latch sits wherever a
chain passes from one clock tree to another, that is, on the way into each
tile and from tile 2c to tile 2c+1. In ``shift`` the tester drives ``pclk`` in
phase with ``clk``, and the ``pclk`` flops form the end of chain 7 behind one
more lockup latch. No chain ends on the first stage of a synchronizer.

The longest chain sets the shift time, so every chain must lie within 2% of
the mean length. Since each top chain passes two tiles, the top balances its
chains by giving each the same number of its own flops. After global
placement the ``clk`` flops are sorted by x and cut into eight runs, west to
east like the tile columns, and chain 7 takes as many fewer as it has
``pclk`` flops. Each run is stitched in a serpentine of 5 um bands. Once the
clock tree is built, every chain is stitched again by clock leaf, with the
same flops. The tile cuts its flops by x into four runs in the same way. In
the layout of commit 41e6cfe the chains came out as follows, against 11,975 to
16,186 flops in release 1.2:

.. list-table::
   :header-rows: 1

   * - chains
     - own flops
     - tile flops
     - length
   * - tile chains 0 to 2
     - 1,302
     -
     - 1,302
   * - tile chain 3
     - 1,299
     -
     - 1,299
   * - top chains 0 to 4
     - 2,836
     - 10,410
     - 13,246
   * - top chains 5 and 6
     - 2,835
     - 10,410
     - 13,245
   * - top chain 7
     - 2,748 and 87 ``pclk`` flops
     - 10,410
     - 13,245

In ``shift``, ``scan_en`` selects the scan inputs and opens every clock gate,
and ``test_mode`` hands the reset pins straight to the logic. In functional
operation ``scan_en`` must be 0. With every gate open, every register-file
row would take the broadcast write data in every cycle, since the row gates
are the only write enables. The chains are
stitched in layout. In the RTL the ``scan_out`` ports are tied to 0 and
``scan_in`` is not read.

Timing budgets
==============

Speed grades
------------

From release 2.0 one layout of each level serves two speed grades. The
layouts are closed at 667 ps, and the parts that miss it at test ship at
709 ps. Both grades keep the same uncertainty (21 ps setup, 8 ps hold), the
same shares of the cycle at the stream ports, and the same scan shift
(10 ns), APB clock and sign-off corners. Each grade has its own constraints
and sign-off configuration, and both configurations read the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 GHz grade
     - 1.41 GHz grade
   * - ``clk`` period
     - 667 ps
     - 709 ps
   * - ingress outside (65%)
     - 434 ps
     - 461 ps
   * - egress outside (40%)
     - 267 ps
     - 284 ps
   * - tile boundary, spine side (60% of the period less uncertainty)
     - 388 ps
     - 425 ps
   * - tile boundary, tile side
     - 258 ps
     - 263 ps
   * - scan pins in functional mode (half a period)
     - 334 ps
     - 354 ps
   * - port register skew limit (5% of the period)
     - 33.35 ps
     - 35.45 ps
   * - constraints
     - ``LEVEL_1500.func.sdc``, ``LEVEL_1500.shift.sdc``
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
   * - sign-off configuration
     - ``signoff/LEVEL_1500.toml``
     - ``signoff/LEVEL.toml``

The crossing bounds between ``clk`` and ``pclk`` and the bound on ``rst_n``
are one ``clk`` period in each grade. The derivations below are written at
709 ps, where they were first made; at 667 ps every stage loses 42 ps, which
the flow recovers by flavour and sizing (run record r19).

Stage budget
------------

The derivation below is for a register-to-register stage at SS with LVT
scan flops. OCV is 5%, applied to the unshared part of the clock path and to
the data path.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - clock period
     - 709
   * - setup uncertainty
     - −21
   * - LVT scan flop clock-to-output at SS, derated
     - −82
   * - setup
     - −25
   * - OCV on the unshared clock path
     - −18
   * - left for logic and wire, derated
     - 563
   * - left for logic and wire (563 / 1.05)
     - 536
   * - planned logic per stage
     - 530

The table leaves about 6 ps for clock skew between the two registers of a
stage. The top's spine registers spread over up to 50 ps at SS by the clock
plan, so a path from a late leaf to an early one has up to 44 ps less than
the table gives. The pipeline was cut before the clock plan, and such paths
are closed by the repair and the timing ECO on the real clock arrivals.

A 16-bit adder or an 8x8 multiplier fits in a stage. A 43-bit leading-zero
count, shift and round does not, which is why the FP32 rounding of the score
and the accumulator update each take several stages.

SRAM stage
----------

The kit's 256x128 and 256x64 macros have only a typical timing view. Their
read takes 218 ps after the clock, or 240 ps with the 10% derate that a
typical-only view gets, and their inputs need 50 ps of setup and 50 ps of hold.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - read stage, SRAM clock to the read register
     - ps
   * - clock period less setup uncertainty
     - 688
   * - SRAM clock ahead of the spine registers
     - +60
   * - read, derated
     - −240
   * - setup of the read register
     - −25
   * - OCV on the unshared clock path
     - −18
   * - left for the bank mux and wire
     - 465

The bank mux and the wire need about 135 ps, so the read stage comes to about
375 ps. On the input side, the early SRAM clock leaves 688 − 60 − 82 − 50 − 18
= 478 ps, or 455 ps after derating, for the address and data. For hold at FF,
a flop's clock-to-output of about 45 ps against the macro's 50 ps of hold and
8 ps of hold uncertainty would need about two hold buffers per input. With the
SRAM clock 60 ps early the margin is 45 + 60 − 50 − 8 = 47 ps, and the inputs
need no hold buffers. That margin holds at SS. At FF the lead is about 0.6 of
its SS value, about 35 ps, and the margin 45 + 35 − 50 − 8 = 22 ps, less up
to 10 ps for an address flop early in the spread and about 6 ps of OCV on the
SRAM clock path, so about 6 ps. The balance step on the routed tree speeds
up the gate and tap of every SRAM whose clock leads the registers by less
than 40 ps at SS, and hold into the SRAMs at FF is left to the repair and to
sign-off.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers, as the
sign-off timing check does, so the insertion delay of the tree cancels. What
remains is each port register's distance from the mean arrival, which the
sign-off clocks check holds within 5% of the period or 30 ps on ASAP7, and
the wire between the pin and the register. We budget 30 ps for the first.
The room left in the table is before the 5% late derate.
Wire delays below are estimates for unbuffered wires (0.5·r·c·L²) with the
kit's RC figures, 32 Ω/um and 0.17 fF/um for signal wires and 12.5 Ω/um and
0.15 fF/um on M7. A 100 um signal wire comes to about 28 ps. Placed timing at
SS checks every figure in this table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 38 28

   * - ports
     - outside (ps)
     - inside (ps)
     - path inside
     - room left (ps)
   * - ``in_`` inputs
     - 461
     - 227
     - west pin, buffer at the pin, 30 um of wire, input flop, setup 25
     - 172 for the buffer, the wire and the hold cells
   * - ``in_tready``
     - 461
     - 227
     - flop at the west pins (clock-to-output 82), buffer, pin
     - 115
   * - ``out_`` outputs
     - 284
     - 404
     - flop at the east pins (82), buffer, pin
     - 292
   * - ``out_tready``
     - 284
     - 404
     - east pin, buffer tree to the load enables of the output and skid
       registers (about 680 flops along 94 um), setup 25
     - 349, of which the tree takes about 150
   * - ``apb_``
     - 2,500
     - 2,479
     - south pins, about 110 um of M7 over the south tiles (about 11 ps),
       ``pclk`` flops
     - more than 2,000

The inside figure is the period less the outside delay and the setup
uncertainty. The ingress leaves 35% of a cycle inside, which is why every
``in_`` input goes straight into a flop near the west edge and ``in_tready``
comes from a flop there. The egress leaves 404 ps, so the ``out_`` outputs
come from flops at the east edge. ``out_tready`` drives the output and skid
register enables directly, because a sink may lower it in any cycle and a
registered copy would lose a beat. Only the stall into the drain chain is
registered.

The ``in_`` window is narrow at the other end too: with 0 ps of minimum
delay outside, hold at FF asks for about 40 ps of data delay inside, while
setup at SS allows about 160 ps less whatever the input flops' clock stands
ahead of the mean. A hold cell costs about 2.5 times its FF delay at SS, and
the input flops' branch, running along the west edge on long wires, reads
early at SS and late at FF, so with hold cells alone the window closed by
about 3 ps (run r12i). The input flops therefore stand 30 um inside the
core, behind their input buffer at the pin, and the wire between them,
which costs about the same at both corners, carries part of the hold delay.

At 667 ps the window is narrower still, so hold on the stream inputs is
closed in three steps. After the routed repair the flow puts the input
registers and every repeater and hold buffer in front of them on their SLVT
twins, because the window loses each cell's delay at SS less its delay at
FF. An RVT input register needs 20 to 30 ps more setup time at SS than its
SLVT twin for 3 ps less hold time at FF. A repeater that drives 20 um or
more of wire takes a BUFx4f, since a BUFx2 there is held back by its slew
and is 2.6 to 3 times slower at SS than at FF. The flow then pads only the
paths that start at a port, with SLVT buffers (about 1.9 times their FF
delay at SS, against 2.2 for RVT), to 3 ps of hold on its own extraction.
The timing ECO then reads the routed top on sign-off's parasitics, and where
an input port path's hold at FF still reads under 6 ps it puts the path's
data cells, one at a time from the register back, on their slower twin of
the same footprint (SLVT to LVT, LVT to RVT), while that path's setup at SS
stays at 2 ps or more. No cell or wire moves in that step. The 6 ps is 1 ps
over the aim of +5 ps on every port, since the ECO's session counts the port
budgets from one register for both corners and sign-off from each corner's
own. The pad aims low because one pad buffer adds about 10 ps at FF, and
the ECO's steps are a few ps each.

Tile boundary
-------------

Every tile port has a spine register on one side and a tile register on the
other. Of the 688 ps left after uncertainty, the spine side gets 425 ps (60%)
for its clock-to-output, its wire along the spine and up to about 100 um
over the SRAMs on M5 to M7. The tile side keeps 263 ps for the wire between
its south edge and its port registers, which sit along the pin edge. Both
figures count from the mean clock arrival, and the trunk aligns the tile
clocks with the spine registers. The tile's constraints carry these figures
as its input and output delays.

Throughput
==========

We state the throughput from the ports, so that any testbench can measure it
without looking inside. Let t_k be the ``clk`` cycle in which the first
``out_`` beat of block k's first row moves, with ``out_tready`` held high. A
block's drain starts a fixed time after its last issue, so t_z − t_a spans
the issue of blocks a+1 to z, turnovers included:

   macs_per_cycle = 128·R·K / (t_z − t_a)

Here a is the first block that visits at least 32 keys, z is the last block
and K is the number of key rows visited by blocks a+1 to z. The limit is
121.6, which is 95% of 128.

The workload run of the testbench sets CHUNK_LEN to 128, sends the K and V
rows of positions 0 to 127 first and then the Q rows of positions 0 to 125,
which make 42 full blocks at R = 12. Block k visits 3k+3 keys, so a is block
10 (33 keys), z is block 41 and K = 2,511. Each visited key takes R cycles at
128 MACs, so a block that never waits gives 128. A block needs 192 ingress
beats for its Q rows and computes for 12 cycles a key, so from block 10 on
the ingress runs ahead, and the reseed stalls (18 cycles per stream every 64
positions) fall on the ingress too.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - result of the workload run, sign-off bench check
     - value
   * - ``bench_macs_per_cycle``
     - 128.00
   * - key rows K and cycles t_z − t_a
     - 2,511 in 30,132
   * - ``bench_cycles``, the whole run from its first command
     - 48,499

The blocks therefore issue back to back with no bubble. The tile testbench
has a workload run of its own, which counts 4·(cycles with ``score_valid``
plus cycles with ``prob_valid``) over the cycles from the first ``iss_valid``
to the last ``prob_valid`` and gives 7.89 MACs a cycle in one tile, out of 8.

Sizes
=====

Register file
-------------

The Q store holds 2·R·32 bits and the O store 2·R·128 bits in each tile,
768 and 3,072 bits at R = 12, so 3,840 flops. Each of the four column slices
holds 2·R·32 O bits and 2·R·8 Q bits (960 bits at R = 12) beside its
multiplier and update lane, so the read muxes stay within a slice.

Cells and area
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - tile
     - top
   * - planned cells
     - about 19,000 (the register file's 3,840 flops with its muxes, four
       update lanes, the score lane)
     - 38,000 planned. The registers named in this specification come
       to about 12,600 and the RoPE multipliers to about 15,000 cells, so our
       estimate was 40,000 to 43,000.
   * - first synthesis at R = 12
     - 14,143
     - about 61,900 of the top's own, 21,939 of them registers
   * - ``cells`` setting of the limits
     - 38,000
     - 76,000
   * - sign-off size bar, 1.5 times ``cells``
     - 57,000
     - 114,000
   * - routed cell area
     - about 3,900 um²
     - about 7,800 um² of cells and 23,174 um² of SRAM
   * - utilization
     - 68% ± 2
     - 62% ± 2
   * - Vt
     - LVT free, SLVT at most 28% of cells
     - same

The SRAM area is 16 macros of 16.72 × 84 um and one of 16.72 × 42 um. The
routed areas and the utilization figures are the plan's, derived before the
first synthesis. Since the top came out well above its planned count, its
figures are checked again on the placed top.

Utilization is the area of standard cells (without fill and decap) and SRAMs
over the level's core area less the footprints of the tiles in it. The tile
reaches 3,900 / 5,800 = 67% in a 58 × 100 um outline. The top's figure is
derived with the floorplan below.

Sizing parameter
----------------

``RESIDENT_ROWS`` was set at the first synthesis to the value (4, 8 or 12)
whose tile count lies nearest the planned 19,000 cells. We synthesized the
tile alone at each value, at SS for 709 ps, and chose 12:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - R
     - 4
     - 8
     - 12
   * - tile cells at first synthesis
     - 9,413
     - 12,142
     - 14,143

At R = 4 the tile is a third smaller than at 12, as expected. At 12 it
stays about a quarter below the plan.

The top's own logic came to about 61,900 cells at R = 12, against the plan's
38,000 and our estimate of 40,000 to 43,000, so it is about 60% above the
plan and 45% above the estimate. The top misses the planned size, and the
README's table of targets lists the miss. R stays at 12, because the RoPE,
not R, is the main contributor, with its recurrence states, step registers
and multipliers, and the sign-off size bar of 114,000 cells still holds. Synthesized one by one, the top's units came to the counts
below. They add up to more than the top's total, which is synthesized as a
whole.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - unit
     - cells, synthesized alone
   * - ``attn_rope``
     - 27,996
   * - ``attn_egress``
     - 10,405
   * - ``attn_kv_store``
     - 7,563
   * - ``attn_sequencer``
     - 7,487
   * - ``attn_softmax``
     - 5,640
   * - ``attn_csr``
     - 3,951
   * - ``attn_score_tree``
     - 3,033
   * - ``attn_ingress``
     - 956

The tile's first synthesis also gave the worst slack of each register-file
port, before any layout buffering:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - port
     - slack (ps)
   * - ``rd_score``
     - −6
   * - ``rd_update``
     - +32
   * - ``rd_drain``
     - +50
   * - ``wr_load``
     - +418
   * - ``wr_update``
     - −160

The write data of ``wr_update`` is broadcast to all 24 O rows of the tile,
and synthesis leaves that fanout unbuffered. Placement buffers it, and the
slack of every port is reported again at sign-off.

At sign-off a path is assigned to a port by its registers. A write port owns
the paths captured at its store rows and at its row clock gates, whose enable
is the decoded row. A read port owns the paths captured at its read register
and its gate, which take in the row select, the mux and the store flops, and
the paths launched from its read register. ``make sta-ports`` times them on
sign-off's parasitics of the signed-off tile, setup at SS and hold at FF in
the functional mode.

Floorplan
=========

Top
---

The top is a 1.6:1 rectangle. Tiles stand in two rows
of eight, columns 0 to 7 from west to east. Tile 2x sits in the north row and
tile 2x+1 in the south row of column x. North-row tiles are placed R0 and
south-row tiles MX, so every tile has its pin edge facing the spine. Tile
column x supplies egress beat x, and column pair (2g, 2g+1), which holds tiles
4g to 4g+3, owns K and V group g.

The spine runs west to east between the rows, 112.59 um high. The SRAMs are
84 um tall and block M1 to M4, so only M6 crosses one from west to east, and
the logic that stands between upright SRAMs has to reach its neighbours
through the bands above and below them. The four SRAM groups therefore stand
in two walls of two groups each, about 177 um wide, with the pin channels of
each mirrored bank pair (10.8 um) inside the walls. This leaves three open
regions of the full spine height: the west end for the ingress flops, the
seed SRAM and the RoPE, the center for the score tree and the softmax, and
the east end for the egress output registers. A wall stands under its two
column pairs, offset by less than a tile. Tile-to-spine wiring crosses the
SRAMs on M5 to M7. APB, clock, reset and scan pins sit on the south edge in
the channel between tile columns 3 and 4, on M5 and M7, with ``clk`` at the
die's middle. A pin behind a south tile could leave the edge only through
the 1.08 um below the tile.

The outline was fixed at RTL freeze from the routed areas of the first full
pass, whose top stood in a 509.76 × 318.60 um die with the groups spread
under their column pairs:

.. list-table::
   :header-rows: 1

   * - dimension
     - first full pass (r06)
     - frozen outline
   * - tile die, um
     - 58.752 × 100.44
     - 53.730 × 91.800
   * - top die, um
     - 509.76 × 318.60 (1.600:1)
     - 477.144 × 298.35 (1.599:1)
   * - tile pitch and channel, um
     - 63.504 and 4.75
     - 60.048 and 6.32
   * - spine height, um
     - 115.56
     - 112.59

The derivation took the routed tile's cells (3,303 um²) at 68% in a core of
the same shape, and the routed top's cells and SRAMs (38,243 um²) at 62% of
a 1.6:1 core less the sixteen tiles (``scripts/outline.py``, run by ``make
sta-outline``). Tile origins keep to a 0.432 um grid, a multiple of the site
and of the M5 pitch, so that the tiles' pins lie on the top's tracks.

Three arrangements of the frozen spine were placed and routed (run r08).
With the SRAM walls centred and 27 um at the center, global routing
overflowed by 2,057 tracks, mostly in the band under the west wall, and
detailed routing ended clean. Fencing the RoPE into the west region and the
bands of the west wall, with the score tree and softmax at the center, left
the RoPE's clock gates and much of its logic outside the fence and placed
with setup at −87.6 ps, against 0.0 ps unfenced. Moving both walls 10 um east
and the SRAMs one 2.16 um step north, to widen the RoPE region and the south
band, lengthened the RoPE's paths to −228 ps after routing. The first
arrangement was kept then.

Its overflow came from the RoPE. The RoPE (about 4,900 um² of cells) did not
fit the 29 um west region, and the 64 step words that its recurrence
multiplies by sit in the APB registers, which the placer kept near the APB
pins at the center. The recurrence and the state registers therefore spread
through the bands and pin channels of the west wall, and the step words and
the state crossed it. The walls now stand as far east as the egress output
stages allow, which leaves 14 um at the east end and 62 um for the RoPE. The
RoPE, the APB registers and the ingress, each with the logic that feeds only
them, are held in the west region while the cells spread, and are then free
for repair, legalization and the clock tree, so that their buffers stand
beside their loads. The softmax then settles at the center without a region
of its own, and the first stages of the score tree stay beside their tiles.

Tile
----

A tile is 53.730 × 91.800 um, the outline frozen at RTL freeze, with a core
of 53.298 × 91.26 um and its interface pins on its south edge. Four column
slices run north from a strip along the pin edge, each with its part of the
register file beside its multiplier and update lane. The score sum and the
control fill the strip, which is 20 rows (5.4 um) high because they take only
about 160 um² of cells. The slices are fenced, so the channels of 1.08 um
between them hold the output row clock gates, most clock buffers and the
repair buffers that belong to no slice.

.. list-table::
   :header-rows: 1

   * - region
     - size, um
     - routed cells in r07 (no taps), um²
     - filled
   * - pin-edge strip
     - 53.298 × 5.4
     - 159
     - 55%
   * - four column slices
     - 12.24 to 12.78 × 85.86 each
     - 2,911
     - 68%
   * - three channels
     - 1.08 × 85.86 each
     - 166
     - 60%

The routed tile of run r07 fills 67.2% of its core by the project's area
check (cells and taps over the core), within the 68 ± 2% of the plan.

Layers
------

Tiles route on M1 to M6 and put their supply pins on M6. The top routes
signals on M1 to M7. M7 straps join the M8 and M9 power mesh to the tiles and
the spine, and power enters through bumps on M9 at a pitch of about 40 um,
which are the sources of the IR analysis.

Power and IR drop
-----------------

The static drop limit of 3% per rail is shared between the levels, because
the drop inside a tile adds to the drop in the top's grid that feeds it. The
tile gets 0.8% and the top 2.2%. The IR analysis adds the specified SRAM power
(3 mW for every 256x128 macro, all counted as active, and 2 mW for the seed
macro) to what the SRAM Liberty gives for the workload's activity. With the
SRAM clocks gated, that Liberty figure is small, so the analysis errs high.

The bumps of the IR analysis stand on the top's M9 straps, one for each rail
every 40 um in both directions, with the VSS bumps half a pitch from the VDD
ones (``scripts/bump_points.py`` writes them into the sign-off configuration
from the final layout).

RTL freeze
==========

The RTL was frozen at commit c0bcc3a. From there on an RTL change needs a
reason from a report, a review or a failing test, and its commit message
gives that reason. One change followed, for a review finding: ``out_tlast``
got a reset, and the last egress column's unread second command stage left
the RTL (commit 7bd8fb8).

ECOs
====

Release 1.2 changed the frozen top by ECOs on its final database, so that
``make`` still rebuilt release 1.1's layout, and each ECO was a script that
started from that layout. Its RTL and test changes were patches that
``make`` applied to a copy of the sources. Release 2.0 is a new base, which
carries those changes in the RTL and the tests themselves. The tile did not
change.

The functional ECO's scripts (its plan by values, the cone copy and its
make rules) left the tree with the merge. They were written around the SPAN
change, its patch and release 1.1's layout, and the next functional ECO
could not run them unchanged; they stay at release 1.2's commit f0acb6e
(``flow/daejeon_attn_span``). The timing ECO of each level
(``flow/common/eco.tcl``) stays, since every layout ends with it. A later
metal-only ECO starts from the spare cells below.

Spare cells
-----------

Both levels carry groups of spare cells for metal ECOs. A group holds the
cells below. The flops are the scan flop that most of the level's chains use
(LVT in the tile, RVT in the top), and the other cells are LVT. The kit has no
mux cell, so an AO22 with an inverter serves as one.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
   * - ``SDFHx1``
     - 2
   * - ``NAND2x1``, ``NOR2x1``, ``XOR2x1``
     - 1 each
   * - ``INVx1``
     - 2
   * - ``AO22x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
   * - ``BUFx2``
     - 1
   * - ``TIELOx1``, which holds every input of the group low
     - 1

Every input of a group is tied low through its tie cell, the flops' D, SI, SE
and CLK included, and every output is open. The spare flops are on no scan
chain. Their clock pins are tied low rather than hung on ``clk``, because the
tree builder then takes them as sinks and spreads the tree over them. With its
32 spare flops on ``clk`` (commit 3e15c84), the tile's registers clocked 31 ps
later on average than in release 1.2, 200.2 against 169.5 ps before the tile's
leaf balance, and 172.2 ps with the pins tied low (commit 41e6cfe). A later
tile clock is paid for again at the top, which delays the spine to match the
tiles. Tied low, the spare flops cost the tree no load, skew or power. An ECO
that takes a spare flop moves its clock pin to the nearest leaf of the clock
that it needs, gated or not, once it has taken dont_touch off the group's tie
net. Sign-off takes a clock pin tied to a constant as needing no clock, and
the flow's own check leaves the spare flops out of the timer's unclocked pins.
Every cell of a group but the flops is dont_touch, so that repair and the
timing ECO leave it alone. The flops are not, because the tree builder stops
at a dont_touch flop once one is on a clock.

The groups are placed after global placement, on a grid over the level's
rows. The grid's column and row counts are those whose product comes
nearest the level's group count, with pitches no more than 2:1 apart. A
point on a macro moves to the nearest free rows, so that the pin channels
between the SRAMs get groups too. Within a quarter pitch of that spot, a
group takes the one whose surroundings held the least cell area after global
placement, so that legalization moves few cells around it. A group fills
two rows over 3.46 um and joins the placement region that it stands in.
Every standard cell must have a group's centre within 30 um, which the
flow's check measures on the final layout.

.. list-table::
   :header-rows: 1

   * - figure (layout of commit 41e6cfe)
     - tile
     - top
   * - groups
     - 16
     - 76
   * - spare cells (gates and tie cells)
     - 192 (176 and 16)
     - 912 (836 and 76)
   * - gates as a share of the other cells
     - 1.0%
     - 1.0%
   * - grid pitch
     - 13.3 × 22.8 um
     - 25.0 × 28.1 um
   * - farthest cell from a group's centre
     - 15.2 um
     - 25.9 um
   * - utilization with spares (without)
     - 67.3% (66.7%)
     - 62.5% (62.3%)

The utilization bands of "Cells and area" count the spare cells, and the
area check (``make sta-area``) gives cell counts and utilization with them
and without them. The spare cells are not part of the design's size against
its planned cell counts. The sign-off size bar reads the synthesized
netlist, which has none.

SPAN ECO
--------

SPAN, the per-slot bad marks and the error bit from visited keys came in
release 1.2 by a functional ECO. A plan compared the synthesis of the
patched copy with the released layout by value and found the registers
whose logic changed: bits 0 to 15 of the CSR read data and its error bit
(``u_csr.response_rdata`` and ``u_csr.response_error``), the mask bit of tag
stage 3 in the sequencer, and the drained row's error bit in
``u_sequencer.drain_request_user``. Their fan-in cones were copied from the
patched netlist. They brought 628 new flops (SPAN, the 512 bad marks, the
mark's set, clear and lookup stages, the span compare and the 24 error bits
of the two sets), and 50 flops left with the first bad slot logic and the
block records' last slot and clearing flag.

The new cells were placed in free sites of the routed top with every start
cell locked. The frozen clock tree took no new clock cell, so each new flop
took its clock from the nearest leaf of its own clock source that had taken
fewer than six new flops. All of them, the 512 marks included, hung on the
ungated clock and were clocked in every cycle, and their clock power was
part of the power figure of the ECO's layout. Release 2.0 gates the marks as
"K and V slots" describes. The new flops joined the scan chains in groups of
32 nearby flops. Repair worked on the new logic alone, with 25 ps of setup
and 8 ps of hold in hand, only the nets whose pins changed were routed
again, and the release's timing ECO then closed the changed top with its
clock tree held.

Every path through an added cell had to keep +10 ps of setup at SS. With the
82 ps clock-to-output of an LVT scan flop (see "Stage budget"), a new stage
has 709 − 21 − 82 − 25 − 18 − 10 = 553 ps derated, or 527 ps of logic and
wire less the skew between its registers. That is why the mark lookup takes
two registered steps and the span compare works on registered copies, and
the RTL of release 2.0 keeps both.

The ECO's size was estimated from the first plan on the patched synthesis
and set as the sign-off goals before the flow's first ECO run. Repair
buffers and hold buffers came on top of the plan, so the estimate rounded it
up, and the goals were 1.5 times the estimate. The plan grew a little after
that, when the comparison learned to tell registers read by each cone apart
(26 endpoints in place of 19, 3,357 cells added and 905 removed).

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - figure
     - plan
     - estimate
     - sign-off goal
   * - cells added
     - 3,343 (628 flops, 2,715 other cells)
     - 3,400
     - 5,100
   * - cells removed
     - 889 (50 flops)
     -
     -
   * - nets rerouted
     - 5,837 touched by the plan
     - 6,000
     - 9,000
   * - start cells moved
     - 0
     - 0
     - 0

==========================
Daejeon-ATTN design review
==========================

Before design work began, the plan was worked through case by case against
the requirements: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. A finding was kept only with a case that shows it failing. The
plan was then fixed, and *Daejeon-ATTN specification* states the result.
Runs of the top's testbench, of its race testbench
(``daejeon_attn_span_race_tb``) and of the tile's testbench are named by
their plusarg (``+test=NAME``). A row whose run has not been made yet is
marked open.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At R = 12, block 8 ends on key slot 26 and block 9 starts on slot 0
       with no gap. A V entry chosen by slot parity sends both keys to entry
       0, so V of slot 0 would have to land in the one cycle after row 11 of
       key 26 has read V. A cycle early, head 3 at position 26 adds
       p·v of slot 0.
     - high
     - The V entry follows a bit that toggles on every visited key, across
       block boundaries, and travels in the probability message.
     - top ``+test=turnover`` (blocks ending on slots 32 and 33, back to
       back), tile ``+test=vswitch`` (V written at its earliest and latest
       legal cycle)
   * - R2
     - A 512-position pass at R = 12 leaves positions 510 and 511 (8 rows)
       for its last block, which waits forever for rows 8 to 11. Padding
       would need a reseed at 512, outside the table. If the O sets swap
       only when the next block arrives, even a full last block never
       drains.
     - high
     - ``in_tuser`` carries pass_end. A Q row with it closes the block, the
       missing positions are neither issued nor drained, and every block
       drains once its last update has retired.
     - top ``+test=pass_end`` (passes of 4, 5, 6 and 2 positions, blocks
       closed on heads 1 and 3)
   * - R3
     - K and V of positions 0 to 511 with Q rows from 512 on need seed
       index 8. The 8-bit seed address wraps to the seeds of position 0 and
       the rows are rotated wrongly with no error. No single WINDOW_BASE
       serves both streams.
     - high
     - A reseed outside the window holds the row, lowers ``in_tready`` and
       shows WINDOW_WAIT. Steps, seeds and WINDOW_BASE can be written during
       the hold, so the host moves the window and the pass goes on.
     - top ``+test=windows`` (keys in seed index 7, queries from 512)
   * - R4
     - In sequential K traffic the row at 64 follows the row at 63, so both
       the step rule and the reseed rule apply. In the order first written,
       the stream steps and never reseeds.
     - medium
     - The rules apply in the order reuse, reseed at a multiple of 64, step,
       error. Q heads 1 to 3 at 64 reuse the reseeded state.
     - top ``+test=rope_order`` (both streams across 62 to 66 and 126 to
       130)
   * - R5
     - K rows sent as 68, 70, 69, 71 leave slot 70 empty while a block waits
       for it, so the engine never returns to idle. Q rows of positions 0
       to 8 sent before any K row fill both Q sets and deadlock the ingress.
     - medium
     - K and V rows fill slots in arrival order, and a row at the wrong
       position marks its slot bad, which flags every output row that uses
       it. The specification states the order rule for the source, and
       ``CTRL.abort`` returns the engine to idle.
     - top ``+test=malformed`` (swapped K rows, a reserved row, early and
       missing ``in_tlast``, an order breach cleared by abort)
   * - R6
     - With one seed port, pair k is usable in cycle k+1. After a 16-cycle
       stall, beat 15 runs in cycle 31 but pair 31 arrives in cycle 32, and
       a registered read adds one more cycle.
     - medium
     - The stall is 32 reads plus the read pipeline less 16 beats, 18 cycles
       with a registered read, derived in the specification.
     - top ``+test=rope_order`` and ``+test=windows``. Every seed differs
       from its stepped value. The output rows are checked bit for bit,
       which catches a wrong pair 31 through the scores, not element by
       element.
   * - R7
     - With CHUNK_BASE = 512, the block at 510, 511 and 512 masks rows 0 to 7
       at every key, so they keep the O that this set drained two blocks
       earlier. A block wholly before the chunk visits nothing, or 512 slots
       if the range is computed unsigned.
     - medium
     - The first visited key of a block loads O = p·v and l = p in every row
       (p = 0 where masked). The range is computed signed, and a block with
       no visited key runs one clearing slot.
     - top ``+test=clearing`` (blocks wholly before CHUNK_BASE = 64 and one
       across it, after both O sets were filled), tile ``+test=first``
   * - R8
     - Standard cells over placement-row area gave at most 39% in the top
       (about 7,800 um² of cells beside 23,174 um² of SRAM in a spine of
       about 100 um). Reaching 62% that way needs a spine lower than the
       84 um SRAM.
     - high
     - Utilization counts standard cells and SRAMs over the core less the
       tile footprints. The top reaches about 62% with a spine of about
       95 um and channels of about 2 um, and the tile keeps 68%.
     - floorplan and scan target check in CI, on the placed top and tile.
       The own area check on the routed layouts (run r06) reads 56.7% in the
       tile and 57.8% in the top, both outside their bands: the routed top
       needed a larger die for its cells, which are twice the plan. The
       outline derived from these areas for freeze is in the specification.
       Open.
   * - R9
     - The SRAM Liberty charges clock power on every edge whatever the
       enable, about 3.9 mW a macro and 66 mW for all 17. An SRAM group then
       draws about 2.2 W/mm², close to the top's share of the IR budget.
     - medium
     - Each SRAM clock passes through its own clock gate in the wrapper,
       enabled by the access. The specified 3 mW and 2 mW are added to the
       small gated Liberty figure, so the analysis errs high. The drop limit
       is split 0.8% to the tile and 2.2% to the top.
     - The clock gates are in the SRAM wrappers. The top's sign-off run
       (r06) passes power and ir with the bumps at a 40 um pitch on M9 as
       sources; the tile's run passes its 0.8%.
   * - R10
     - 709 − 21 ps, less 82 ps of clock-to-output, 25 ps of setup and 18 ps
       of clock OCV, and derated by 5%, leaves about 536 ps of logic. The
       plan said 570, so a stage cut to 560 ps misses by about 25 ps (60 ps
       with RVT flops).
     - medium
     - Stages are planned at 530 ps of logic with LVT flops.
     - placed timing at SS with scan flops, clock gates, OCV and
       uncertainty
   * - R11
     - The top's named registers (about 12,600) and RoPE multipliers (about
       15,000 cells) put it near 42,600 cells, above the planned 38,000. SRAM
       inputs need about two hold buffers each at FF (50 ps of hold against
       about 45 ps of clock-to-output), over 4,500 buffers. The ``cells``
       setting was read as a ceiling, where sign-off allows 1.5 times it.
     - medium
     - The specification gives 40,000 to 43,000 top cells and how ``cells``
       is read. The SRAM clocks arrive about 60 ps early, which meets their
       hold without buffer chains, since the read stage has room.
     - First synthesis gave about 61,900 top cells, above the estimate but
       within the sign-off size bar (*Daejeon-ATTN specification*, section
       "Sizing parameter"). The SRAM clocks arrive 47 to 53 ps ahead of the
       spine registers on average after the tree, and hold at FF passes in
       the top's sign-off run (r06) with about 1,500 hold buffers in the tree
       step.
   * - R12
     - The kit's SRAM simulation model ORs each write into the old word and
       starts unknown, so a simulation reads old OR new data after a
       rewrite.
     - low
     - The project has its own behavioural model of each SRAM for
       simulation, named as the macro's model in the sign-off
       configuration.
     - The simulation models are named in the sign-off configuration. Top
       ``+test=apb``, a seed rewrite and a K/V chunk reload seen in the
       results.

Further cases
=============

Six more cases were found by reading the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 33 22

   * - id
     - failing case
     - disposition
     - fix or reason
     - covered by
   * - F1
     - If ``out_tready`` enters a flop first, the egress sees the sink's
       refusal one cycle late. It has already presented the next beat or
       counted a beat as sent, so no correct AXI4-Stream master can be built
       on it.
     - fixed
     - ``out_tready`` drives the enables of the output and skid registers
       directly. Only the stall into the drain chain is registered.
     - top ``+test=backpressure``
   * - F2
     - Nothing said what happens when the K and V slots must start again for
       a new chunk, or when a K or V row arrives with its count at
       CHUNK_LEN.
     - fixed
     - ``CTRL.chunk_start`` sets both counts to 0 and clears the bad marks.
       Rows past CHUNK_LEN are held. ``chunk_start`` is accepted while idle,
       or while a K or V row is held at CHUNK_LEN and no Q row or block is
       in the engine, and the held row then fills slot 0.
     - top ``+test=apb``, including a row held at CHUNK_LEN and released by
       ``chunk_start``
   * - F3
     - ``in_tready`` leaves a flop at the west edge. Counting the clock
       insertion delay into its 227 ps, the output misses its budget.
     - does not hold as stated
     - Port budgets count from the mean clock arrival at the registers, as
       sign-off does, so the insertion delay cancels. What remains is the
       port register's distance from the mean arrival and the wire from the
       west pins. The sign-off clocks check holds port registers within 5%
       of the period or 30 ps of the mean on ASAP7, and that skew is a real
       constraint on the clock tree.
     - placed timing at SS. The sign-off clocks check after the clock tree
       is open.
   * - F4
     - The asynchronous assertion out of ``attn_reset_sync`` reaches logic
       with synchronous reset at any moment within a cycle, so a flop can
       see it change inside its setup window.
     - fixed
     - Two plain flops follow ``attn_reset_sync`` in each domain, so the
       reset both asserts and releases on a clock edge. They are counted in
       the minimum reset lengths.
     - top ``+test=resets``
   * - F5
     - If software writes WINDOW_BASE first during WINDOW_WAIT, the held row
       is released and reseeded from the old seeds.
     - fixed
     - Seeds first, WINDOW_BASE last. Only a WINDOW_BASE write made during
       WINDOW_WAIT releases the held row, and seed and step writes never
       do.
     - top ``+test=windows`` (WINDOW_BASE written before the seeds)
   * - F6
     - ``CTRL.abort`` stops both streams in the middle of a row, so the sink
       sees a row without ``out_tlast`` and the ingress loses its framing.
     - fixed
     - The egress finishes its row through ``out_tlast``. The ingress
       discards through the interrupted row's ``in_tlast`` and every later
       row until CTRL.enable is written again. Flushing then ends at the next
       row boundary. STATUS.idle can read 1 between rows while it goes on,
       so the host can restart the chunk before it writes enable.
     - top ``+test=malformed``, an abort with the egress held inside a row

Findings on the RTL and the layout
==================================

These cases were found on the frozen RTL and the routed layouts, by the reset
simulation, the sign-off mutant check, flat timing and a review of the first
full pass.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 33 22

   * - id
     - failing case
     - disposition
     - fix or reason
     - covered by
   * - D1
     - ``out_tlast`` had no reset and was unknown after reset until the first
       beat. The reset check judged it only on valid beats, so it passed.
     - fixed
     - ``out_tlast`` has its own flop, cleared by the logic reset. The reset
       check of each level now judges every control output in every cycle
       once its reset has acted (``in_tready``, ``out_tvalid``,
       ``out_tlast``, ``pready`` and ``pslverr`` at the top, ``score_valid``
       and ``drain_rvalid`` in the tile).
     - ``make reset-sim-rtl-daejeon_attn``, which fails on a copy of the RTL
       with that reset removed, and ``make reset-sim-netlist-daejeon_attn``
       on the routed top of run r08, which passes.
   * - D2
     - On the routed netlists of run r06c, ``scan_out`` of both levels is
       unknown in functional operation after reset (all four tile chains,
       top chains 0 to 6), because the chains end on flops without reset.
     - fixed in the specification
     - ``scan_out`` carries chain data and is read only in the shift mode,
       as *Daejeon-ATTN interface* now states, so the four-state check
       leaves it out and the scan shift check follows it through every chain.
     - ``make scan-shift-attn_tile scan-shift-daejeon_attn`` and the
       netlist reset checks, which pass on run r08
   * - D3
     - Sign-off mutant 16 inverts the clock of one O-row clock gate (tile 4,
       set 0, row 6). The row then takes its write at the falling edge in
       the middle of the write cycle instead of at the end, with the same
       data, so its content differs only in the second half of that cycle.
       It survives every run of the top's testbench.
     - listed miss
     - No input of the top can show it. A read samples an O row only at a
       rising edge, and the difference would need a read of that row sampled
       at the end of its write cycle, that is, a probability or a drain three
       port cycles after a probability of the same set and row. The sequencer
       returns to a row only every 4P cycles, at least four, and by its
       constants a block's drain reaches tile column 0 at least six cycles
       after its last probability (tile column 2 four cycles later), since
       the drain waits for the softmax's m and l. No abort or reset shortens
       either gap, as far as the sequencer's RTL was read. The design is not
       changed for it.
     - none at the top. In the tile, ``+test=drain`` drains every row three
       and four cycles after a probability, where the tile as built gives the
       old and then the new O, and it fails on a copy of the RTL with the
       gate of set 0, row 6 on the inverted clock.
   * - D4
     - Sign-off mutant 18 leaves the second stage of the ``presetn``
       synchronizer without reset. The APB side then enters its reset one
       ``pclk`` edge late, and an acknowledge that arrives at the third edge
       after ``presetn`` falls still raises ``pready``.
     - fixed in the testbench
     - The top's testbench checks in every run that ``pready`` is low from the
       fourth rising edge of ``pclk`` after ``presetn`` falls while
       ``presetn`` stays low, as *Daejeon-ATTN interface*, section "Resets",
       states.
     - top ``+test=resets``, whose ``presetn`` sweep across a write puts an
       acknowledge on the third edge. The mutant fails there at pclk edge 4.
   * - D5
     - The RTL is frozen, but CI ran the sign-off function checks without
       coverage, so a change to the RTL or the benches could drop below the
       coverage bars unseen until a whole sign-off run.
     - fixed
     - The sign-off function step of CI runs coverage with lock, design,
       bench and mutants. Alone, with four cores, the coverage check took
       8 s for the tile (lines and branches 100%) and 28 s for the top (lines
       99.7%, branches 99.3%, with ``+test=concurrent``).
     - CI step "sign-off function" of each level
   * - D6
     - The interface gave no outcome for a STATUS read while STATUS
       changes, for ``CTRL.chunk_start`` against a K or V row arriving at an
       idle engine, for clearing CTRL.enable while beats arrive, and for
       raising CHUNK_LEN under a held row. The top's testbench had no case
       for these, nor for an abort against a half-received K or V row, an
       abort while idle, or a K or V word write that waits for a read of its
       SRAM.
     - fixed
     - *Daejeon-ATTN interface*, section "Concurrent requests", states each
       outcome, or that the order is free and what either order gives.
     - top ``+test=concurrent``, mapped in the table below
   * - D7
     - Two outcomes cannot be told apart at the ports. A STATUS clear in the
       same cycle as a new error of its kind leaves the bit set, but an error
       one cycle earlier is cleared, and the testbench cannot place an error
       in a chosen cycle.
     - listed miss
     - The rule is in *Daejeon-ATTN interface*. The testbench checks only
       that every row is correct.
     - none
   * - D8
     - The last egress column's second command stage (16 registers) was
       read by nothing; synthesis removed it and the sign-off configuration
       listed it as retimed.
     - fixed
     - The RTL no longer has that stage, with the review as the reason of
       the RTL change (commit 7bd8fb8). One register beside it,
       ``u_egress.command_valid``, is now among the retimed groups.
     - the equivalence run on the final netlists of run r08, EQUIVALENT for
       both levels
   * - D9
     - Runs r06b and r06c of the same committed flow differed, because the
       placement of r06b started from an earlier build's floorplan that its
       stage key did not cover.
     - fixed
     - Every stage's key covers all that the stage reads and the previous
       result by content; a result made under another key is redone.
     - three tile builds from empty folders gave byte-identical final
       databases; the release run r09 rebuilt both levels from a clean
       checkout
   * - D10
     - The tile registers stood about 120 ps behind the spine registers at
       SS, which failed flat timing on every port path (−99 ps setup), and
       the in_* port paths lost their OCV on a 422 ps tree (−2.8 ps).
     - fixed
     - The tile's tree is 156 ps deep at SS instead of 254, and the top's
       trunk lines the tile registers up with the spine registers (6 ps
       apart at SS). The port paths meet at the top, and flat timing of the
       top with its tiles, now in sign-off's timer, meets on every path.
       The top's own register tree is still the builder's. Its routed skew
       is taken up by the timing ECO, and its two longest gated branches get
       repeaters on the routed layout.
     - runs r07, r08 and r11; ``make sta-flat``
   * - D11
     - The pending list gave the top's derived width as 477.20 um, the
       specification 477.14 um; the locked outline is 477.144 × 298.35 um.
     - fixed
     - Both now give the locked figure, and the top is built at it.
     - sign-off goal ``die_area_um2`` of run r08
   * - D12
     - A second draw of the sign-off mutant check on the patched RTL of
       release 1.2 (``--seed 2``) holds the enable of the drain's fetch
       registers in ``attn_sequencer`` (``fetch_set``, ``fetch_row``,
       ``fetch_last``) at 1. They then follow the drain row in every cycle,
       so the read port of m and l in the softmax moves on to the next row
       while a fetched row waits for the egress. It survives every run.
     - listed miss
     - No input of the top can show it while ``scan_en`` is 0. The softmax
       registers m and l at the end of the cycle after the fetch, from the
       fetch registers that the fetch itself loaded, and the drain request
       takes them one cycle later through a clock gate that only that lookup
       opens. The later moves of the read port change only the softmax's read
       register, which no request takes before a new fetch has loaded it
       again. Only with ``scan_en`` high, which opens the gate in every cycle,
       would a waiting request take the next row's m and l, and in functional
       operation ``scan_en`` must be 0. The design is not changed for it.
     - none. Every run of the top's testbench and of its race testbench
       passes on a copy of the RTL with the enable tied to 1.
   * - D13
     - The same draw resets ``value_access_valid`` in ``attn_kv_store`` to 1
       instead of 0. After every release of ``rst_n`` the V read pipeline
       then runs once with no read behind it, and each tile writes one V
       entry with whatever the read register holds. It survives every run.
     - listed miss
     - No output row can use that entry. Every visited key, clearing slots
       included, writes its V row to its entry before the key's first
       probability, and no key is visited before CTRL.enable has been written
       after the reset. A probe in a copy of the testbench counted 16 such
       writes after each reset (256 in ``+test=resets``) and no update that
       read one, in all twelve runs. With the register's reset removed
       instead, it takes the V read of the first reset cycle and the next
       stage, still held in reset, drops it, so no later stage differs.
     - none. Every run of the top's testbench and of its race testbench
       passes on copies of the RTL with either change.

Findings on the top clock distribution
======================================

The top's clock distribution of release 1.1 (*Daejeon-ATTN specification*,
section "Top clock distribution") was worked through against the
requirements and the specification alone, case by case: tile alignment, SRAM
lead, port registers against the mean, scan shift and hold at FF. The rows
below are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - C1
     - The trim leaves a 45 ps window in the estimate (about 39 ps
       extracted), which the stage budget does not carry: a path from a late
       gated register to a leaf trimmed to the early edge keeps 499 ps after
       derating against 530 planned. At FF the same pair reversed leaves
       0.5 ps of a flop's 45 ps clock-to-output for hold.
     - high
     - The RTL is frozen, so the budget is not restated; the spread is
       narrowed instead. After detailed routing the balance step evens the
       tree out on extracted wires (late leaves take SLVT twins, early ones a
       delay cell), and the repair on extracted wires that follows pads the
       hold paths. Setup and hold at both corners are left to sign-off.
     - runs r12b to r14: spread 45.2 ps at SS after the balance; sign-off setup and hold met at every corner in r14
   * - C2
     - The SRAM lead shrinks at FF to about 0.6 of its SS value, 37 ps,
       where the specification's hold line used the SS figure (47 ps of
       margin). With the launch register's offset and OCV on the SRAM clock
       path the margin is about 6 ps, and negative if the lead is set in the
       estimate (52 ps extracted at SS).
     - medium
     - The SRAM stage now gives the lead at both corners. The balance step
       speeds up the gate and tap of any SRAM whose clock leads the
       registers by less than 40 ps on extracted wires, and hold into the
       SRAMs is judged by sign-off at FF, where the repair pads what is
       short.
     - run r14: SRAM clocks 40.4 ps (SS) and 32.1 ps (FF) ahead of the spine mean; hold into the SRAMs met at FF by sign-off
   * - C3
     - The trim holds registers only against the latest one, while sign-off
       checks port registers against the mean (35.45 ps). The ``in_`` flops
       are ungated leaves that the trim stops at the latest less 45 ps, which
       puts them about 32 ps early.
     - medium
     - The first registers behind the stream inputs and ahead of the stream
       outputs (429) are held to within 10 ps below the mean in the trim.
     - run r14: port registers within 17.7 ps (SS) and 12.4 ps (FF) of the mean, sign-off's clocks check
   * - C4
     - The tile is aligned at SS only, with the FF offset taken from a
       uniform 0.61 factor that the tile's own figures contradict (0.645 for
       its insertion). At FF the tile mean can land up to 10 ps after the
       spine mean.
     - medium
     - The offset is measured after extraction at both corners by the
       project's clock check and the flat timing, and the tile pins now hang
       on the spine's halves, so that a tile edge shares its clock path with
       the spine registers across it down to the half.
     - run r14: tile registers +2.6 ps (SS) and +8.7 ps (FF) from the spine mean by the own clock check; flat timing met
   * - C5
     - The derived figures did not add up: taps at 200 ps and branches
       330 ps below them give 530 ps, and a 45 ps trim gives 485 to 530 ps,
       not the 495 to 545 ps stated.
     - low
     - The specification now derives one range and gives the measured
       figures beside it.
     - *Daejeon-ATTN specification*, section "Top clock distribution"; run record r12
   * - C6
     - Sinks went to the tap of their quarter, which put the boundary at
       237.5 um inside the center region of the frozen floorplan, splitting
       the score tree's and the softmax's four-cycle loops across the spine
       root with about 20 ps of OCV.
     - low
     - A center region between the walls that straddles the middle
       boundary goes whole to tap 2. With the walls moved east for the RoPE
       the center region lies wholly in quarter 2.
     - ``FLW-0951`` in the tree log of every run

Findings on the SPAN change
===========================

The SPAN change (*Daejeon-ATTN specification*, sections "Key range and
masking" and "SPAN ECO") was worked through case by case against the
requirements, the description of the change and the specification and
interface of release 1.1, without the RTL or the tests. The rows below are
its findings. Further worked cases came out right, among them a span of 1,
a window that ends exactly at a bad slot, keys across the 16-bit wrap,
clearing slots, aborts and resets around a SPAN write, and unchanged cycle
counts. Every run of the top's testbench, ``+test=span`` among them, passes
on the patched RTL in the bench check of the ECO's sign-off configuration.
The checks on the ECO's layout ran in run r18 and passed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - The change adds 628 flops (SPAN, the 512 bad marks, the lookup and
       compare stages and 24 error bits) to a frozen top whose scan chains
       and clock gates it leaves alone, so they would sit on no chain and
       behind no gate. The marks change at most once every 16 cycles but
       are clocked in every cycle.
     - high
     - The ECO stitches the new flops into the top's chains in groups of 32
       at the nearest link and hangs them on the existing clock leaf next to
       them. The marks are not gated, because the frozen clock tree admits
       no new clock cell, and their cost is in the ECO layout's power
       figure.
     - scan shift through every chain of the ECO's layout (run r18: eight
       chains, the new flops in chains 2, 3 and 4)
   * - S2
     - The lifetime of a row's visible-bad record was not given. With
       CHUNK_BASE = 0, CHUNK_LEN = 128, SPAN = 1 and K row 122 bad, block 40
       (120 to 122, set 0) runs back to back with block 41 (123 to 125,
       set 1), which starts before block 40 drains. One record for the
       running set loses block 40's flags, and one never restarted flags
       block 41.
     - medium
     - One bit per set and resident row, restarted by the block's first
       visited key and read by the drain of its set.
     - top ``+test=span`` (blocks at 9 to 11 and 12 to 14, and at 21 to 23
       and 24 to 26, sent together with different error bits)
   * - S3
     - The change's timing rule took 45 ps of clock-to-output at SS, which
       is the FF figure. The stage budget gives 82 ps derated, which leaves
       527 ps of logic for a new stage at +10 ps, 37 ps less than assumed,
       before clock spread.
     - medium
     - Accepted. The mark lookup takes two registered steps (one of 32 in
       each group, then one of 16 groups), and the span compare is
       registered and joins the mask at tag stage 3.
     - sign-off setup at SS on the ECO's layout, with +10 ps on every path
       through an added cell (run r18: +11.4 ps worst)
   * - S4
     - With CHUNK_BASE = 0, CHUNK_LEN = 128, the pass drained and K row 128
       held at the limit, a SPAN write is accepted by the ``chunk_start``
       rule, but the PSLVERR table refused CHUNK_BASE and CHUNK_LEN writes
       whenever STATUS.idle is 0 and had no SPAN row.
     - medium
     - The PSLVERR table states the ``chunk_start`` rule once and applies it
       to CHUNK_BASE, CHUNK_LEN and SPAN writes, as the text does, and SPAN
       reads join those that never fail outside reset.
     - top ``+test=span``: a write refused under a held row behind an open
       block, and a SPAN = 4 write taken under the K row at 64 held at the
       limit with no block, after which the held row fills slot 0 with a good
       mark and the next block shows the new span; the model's tests too.
   * - S5
     - At an idle engine with SPAN = 0 the host writes SPAN = 4 while the
       source sends Q row 10. The block uses 0 or 4 depending on which
       reaches the engine first, and no outcome was given.
     - medium
     - A row in "Concurrent requests" states that which comes first is
       free, as for ``CTRL.chunk_start``. The write either takes effect
       before the row's block is loaded or ends with PSLVERR.
     - top ``+test=span``: a write refused behind a loaded block and
       accepted once idle, and 32 tries against a Q row whose two SPAN values
       give the block the same output, each read back as taken or refused.
       The race testbench shows which value the block used. In
       ``+test=span_q`` the write races the first of a block's four Q rows,
       and in ``+test=span_kv`` a K row followed by its V row and the Q rows
       of its position. Each run has 64 tries, with the row sent 0 to 31
       cycles after the write starts and then twice more 8 to 23 cycles
       after. SPAN goes between 0 and a value from 1 to 40, and slot 5 is
       bad, so the two values give the block different rows, error bit
       included. Every row is checked against the model's row for the value
       that PSLVERR says was in force, and SPAN is read back. In sign-off's
       coverage runs on the patched RTL each run had 35 writes taken and 29
       refused. Both runs fail with
       the two expected rows of each try swapped, and on a copy of the RTL
       in which a refused SPAN write still lands.
   * - S6
     - No host sequence was given for a new SPAN between passes. After
       ``chunk_start`` the released rows keep the engine busy, and a source
       that sends passes back to back never lets a SPAN write in.
     - medium
     - *Daejeon-ATTN interface*, section "Changing SPAN", gives the host
       sequence. The host waits for STATUS.idle and writes SPAN with
       CHUNK_BASE and CHUNK_LEN before ``chunk_start``, and the source then
       sends the pass. No hardware change.
     - top ``+test=span``, which waits for idle before each SPAN write
       between passes
   * - S7
     - The span rule was also written as CHUNK_BASE + j + SPAN ≤ pos_r
       without the guard SPAN ≠ 0. Read alone at SPAN = 0, it masks slot 3
       for a row at 5, which release 1.1 shows.
     - low
     - The specification states the guard with both forms and that
       SPAN = 0 leaves the function unchanged.
     - the earlier top runs on the patched RTL at SPAN = 0 (only
       ``+test=apb`` changes, since 0x014 is now in the map), and the passes
       of ``+test=span`` with SPAN written 0
   * - S8
     - A write of 0x0001_0001 sets SPAN to 1 without an error, and
       0x0001_0000 sets it to 0 (no limit), while CHUNK_LEN refuses values
       out of range.
     - low
     - None. Bits 31:16 are reserved, read 0 and ignore writes, as in every
       register of the map. The interface gives both examples.
     - top ``+test=span`` (0xFFFF_0003 reads back 3, 0x5A5A_0000 reads
       back 0)
   * - S9
     - The store's first bad K and V slots and their compare lose every
       reader, and an ECO that only adds would leave them in the layout. The
       specification's paragraph on them rests on unmasked slots that start
       at slot 0.
     - low
     - Removed by the patch, with the block records' last slot and
       clearing flag (50 flops in all). The per-slot marks replace the
       paragraph.
     - equivalence of the ECO's layout with the patched RTL (run r18:
       EQUIVALENT, and sign-off's equiv and rtl pass)
   * - S10
     - A mark "set when a row completes into the slot" named no cycle. Set
       at the SRAM write, a write pending at ``chunk_start`` would mark the
       new chunk. Set at beat 0, an aborted bad row would flag the good row
       that takes its slot.
     - low
     - A mark is set in the cycle in which beat 15 of the row reaches the
       store, the event that advances the count, and reaches the array one
       cycle later.
     - top ``+test=span`` (K and V rows cut short by ``in_tlast`` flag
       exactly the rows that see their slots, and three bad rows aborted at
       beat 8 leave slot 64 unmarked for the rows at 64 to 66)
   * - S11
     - The span run's aborted rows (a V row at 200 and a K row at 0, both
       for slot 64, cut off at beat 8) failed on its last STATUS read, which
       expected STATUS.kv_position clear because the specification set it
       "when the row completes". Release 1.1's RTL sets it as the row's
       first beat reaches the store, as the interface allowed ("the cycle
       within that is not specified"), and SPAN = 0 must keep release 1.1's
       function.
     - low
     - The specification and the interface now state that a row cut short
       at the wrong position sets the bit, and the model sets it at the
       abort. The RTL is unchanged.
     - top ``+test=span`` (its last STATUS read expects the bit)

Findings on release 2.0
=======================

The changes from release 1.2 to release 2.0 were worked through against the
requirements, the specification and the changes themselves: the gated bad
marks, the spare cells of the ``spares`` branch at commit 3e15c84 (not yet
merged), the egress skid gates, the clock branch of the stream input
registers and the minimum length of ``rst_n`` at 667 ps. The rows continue
the numbering of the findings on the RTL and the layout.

Several worked cases came out right. An ungated copy of the marks (set and
cleared as before the gates) equals ``bad_mark`` in every cycle of the twelve
runs of the top's testbench and the two runs of its race testbench at
667 ps, with 26 sets, 66 clears by ``chunk_start`` and the resets of
``+test=resets`` among them. A set and a clear meet only when the logic reset
arrives in the cycle in which beat 15 of a bad row reaches the store. No run
reaches that cycle, but the clear opens every gate and has priority in the
flops, so the mark is cleared as the specification says. From an unknown
power-up state, the gates' enables included, the four-state reset check
clears all 512 marks at 709 ps and at 667 ps, and it fails on a copy of the
RTL whose ``mark_clear`` does not take the reset. With ``scan_en`` high every
gate is open, and since the group compare left the flops each group then
takes the bit of ``mark_write_slot`` in every cycle. The marks, like the
fetch registers of D12, therefore rely on ``scan_en`` being low in functional
operation, as *Daejeon-ATTN interface* requires.

The skid change of commit a036d51 is bit-exact. The skid select is a
registered copy of ``skid_count_next`` ≠ 0, so it equals ``skid_count`` ≠ 0
in every cycle, ``abort_kill`` included. While ``skid_count`` is 0 the entry
at ``skid_write`` is the one at ``skid_read``, and nothing reads it before a
push writes it again. A copy of the top with both versions of the egress side
by side compared their outputs, ``skid_count``, ``skid_read`` and
``skid_write`` in every cycle. There were no differences in the twelve runs at
667 ps, nor in four random runs of the two versions alone, 200,000 cycles
each (tiles answering every drain, ``out_tready`` high in 10% to 100% of
cycles, aborts and resets at random). These reached ``skid_count`` = 2 in 106,531 cycles, ``abort_kill``
at a count of 1 in 420 cycles and of 2 in 181, and ``keep_second`` in 144. The
comparison fails on a copy whose skid gates open on every incoming beat
whatever ``skid_write`` is.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - D14
     - Every mark that the benches set is in group 0 (slots 0 to 31). Since
       release 2.0 the group compare is only in the enable of the marks'
       gates, and no run exercises it. A copy of the RTL in which every gate
       opens on a set (slot j then marks j + 32k in every group) passes all
       twelve runs of the top's testbench and fails only the race
       testbench's two, which count for the mutant check but not at a
       release. A copy in which a set opens gate 0 alone, so that a mark in
       slots 32 to 511 is lost, passes every run of both testbenches.
     - medium
     - No RTL change. The top's testbench needs a run with bad K and V rows
       in several groups (slots 37, 300 and 511, for example), read by
       unmasked rows beside good slots at the same offset in other groups,
       and a ``chunk_start`` with marks in several groups. The span run now
       marks slot 34g + 1 of every group g below 15 and slot 511, with K
       and V rows that end early or carry the wrong position, and reads
       each group with SPAN = 2 through four rows that see the bad slot and
       the offsets of the neighbouring groups. Slot 64 is marked as well, and
       the rows at 64 to 66 read it again after the ``chunk_start`` ahead of
       the aborted rows. The marks of the other groups are not read after a
       clear. The two copies of the failing case fail the run, and so do a
       copy whose gate 15 never opens on a set and one whose gate 8 also
       opens on a set in group 7. The run's earlier vectors pass all four.
     - top ``+test=span``
   * - D15
     - The spare cells have no section in the specification. Their mix, the
       1% count, the grid pitch, the tie and clock pins, the 30 um reach that
       the flow check holds, their absence from the scan chains and the way
       an ECO takes a cell are stated only in the scripts.
     - medium
     - Not written yet. The specification needs a section before the branch
       is merged, giving these figures once and the steps of a metal-only
       ECO. It must say what a group can build: two scan flops with QN only
       (an inverter of the group gives Q), a 2:1 multiplexer or a hold loop
       from AO22 and an inverter, and small decodes. No clock gate or latch
       can be built, so a spare flop for a gated group runs on its clock
       through a hold loop or takes that group's gated leaf.
     - none
   * - D16
     - At 3e15c84 the spare flops (two a group, 152 at the top and 32 in each
       tile, 664 in all) have their clock pins on ``clk`` before the tree is
       built. They are clocked in every cycle with D tied low, the tree
       builder balances them as sinks, and they count in the registers' mean
       clock arrival from which the port budgets and the port register skew
       check count. Tying the clock pins low instead, as the branch's working
       copy does, leaves an ECO to join a taken flop's clock pin to a nearby
       leaf by metal, with a clock arrival that no tree step has balanced.
     - medium
     - The specification states which of the two is built and why. With
       clocked spares, their clock power is part of the power figure and the
       port register means include them. With tied clocks, the ECO's timing
       takes the new flop's clock path and skew at both corners, and the
       leaf that it joins must belong to the clock (and gate) that its
       function needs.
     - none
   * - D17
     - The output register's gate in the egress still takes ``out_tready``
       through ``take``, by the same early gate clock that left the skid
       gates 6 ps short at SS. That enable cannot be cut in the same way,
       because the output register must hold its beat while ``out_tready``
       is low. The skid entry is now also clocked on every outgoing beat
       (in 8.2% of the cycles of ``+test=workload``), which adds a little
       clock power.
     - low
     - None in the RTL. The ready path's margin at 667 ps now rests on this
       one gate, and sign-off setup at SS on the routed top judges it.
     - sign-off slack at SS on the routed top at 667 ps, not run yet
   * - D18
     - The clock branch of the stream input registers takes RVT cells on
       the premise that it then reaches them later than the mean at SS and
       earlier at FF. A swap from LVT to RVT adds delay at both corners
       (BUFx12f at 5 fF and 30 ps of input slew, +6.9 ps at SS and +3.5 ps
       at FF by the kit's tables), so the registers move later at both.
       Setup at SS gains about twice what hold at FF loses, and hold at SS
       loses the whole SS shift, since the minimum input delay of 0 ps holds
       at every corner. The window between setup at SS and hold at FF leaves
       that check out. The loop that gives cells back watches only registers
       more than 25 ps late at SS, not hold and not the FF side of the
       33.35 ps skew limit. On the routed top of the flow at commit 7f91b99,
       before the timing ECO, the loop had given back all ten cells of the
       branch. A timing session at 667 ps read the input registers +6.6 to
       +16.7 ps from the mean at SS and -4.9 to +6.1 ps at FF, port setup at
       SS +0.1 ps (``u_ingress.pin_user[9]``), and port hold -10.6 ps at SS
       and -17.7 ps at FF (``u_ingress.pin_user[19]``). With the ten cells in
       RVT the registers were +6.4 to +45.5 ps from the mean at SS and -5.0
       to +14.5 ps at FF, setup +1.4 ps, and hold -40.2 ps at SS and
       -28.5 ps at FF. Paths onward from the port registers and the scan
       shift hops into them kept at least +14.8 ps of hold. The 1.41 GHz
       grade is timed on the same layout. Its constraints gave +15.1 ps of
       port setup and the same two hold figures, so it does not relieve the
       hold.
     - high
     - The RVT branch came out with its comment (commit 67f82fd). The hold
       is now met on the port paths themselves: after the routed repair,
       ``flow/daejeon_attn/route_port_hold.tcl`` pads only paths that start
       at a port, at their setup's cost. On the routed top of this change
       (run record r19) hold at FF on the stream inputs read +4.7 ps and
       setup at SS -32.5 ps at 667 ps and -17.5 ps at 709 ps, so the window
       was still too narrow for either grade. The later layout with spare
       cells and balanced chains widened it to 10.4 ps, and the timing ECO
       now also slows the data cells of an input port path whose hold at FF
       reads under 6 ps (commit 39d8825). In run r21 sign-off read hold at FF
       +5.2 ps at worst on the stream inputs, with setup at SS +1.3 ps at
       667 ps and +16.3 ps at 709 ps. The window holds on this layout rather
       than by structure, which stays open with the levers listed in r19.
     - sign-off slack at both grades on the final layout (run r21).
   * - D19
     - At 667 ps the specification's steps for the minimum length of
       ``rst_n`` come to 2 + 22.49 + 7.50 = 31.985 cycles, or 21,334 ps
       against 21,344 ps for 32 cycles. The spare is 10 ps, not the 7 ps
       stated, and a ``pclk`` period longer than 5.0025 ns uses it up. The
       four-state reset check runs at 709 ps only, since its testbench fixes
       the period.
     - low
     - The specification now gives 10 ps and states that the count assumes
       ``pclk`` at 200 MHz or faster. The handshake rule keeps a shorter
       reset safe, so the length stays 32 cycles. The four-state reset check
       should run at each grade's period. A copy of its testbench at 667 ps
       passes (417 state items, none unknown).
     - top ``+test=resets`` at 667 ps in the bench check of the 1.5 GHz
       grade, which passes. No four-state check at 667 ps in the project.

Findings on release 2.2
=======================

The RoPE's open rule of release 2.2 (*Daejeon-ATTN interface*, section
"APB") was worked through cycle by cycle on the RTL and probed in copies of
the top's testbench and of the seed race testbench. The row continues the
numbering above.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - D20
     - The terms of the open rule that close the RoPE while a WINDOW_BASE
       write is still due to re-evaluate a held row (``window_base_written``
       and ``release_pending`` in ``attn_rope``) cannot act at the top. The
       write's pulse comes in the cycle in which the register block
       acknowledges the write, when it judges no access. In that cycle the
       held row is always re-evaluated, because its first beat waits at the
       RoPE's input, no seed access or reseed is running, and the RoPE can
       stall only with the row before the held one still in its first
       stage, which the rule's other terms exclude. So ``release_pending``
       never rises. A probe counted it high in no cycle of any run, and
       the nearest seed access reached the ``clk`` side 55 cycles after a
       re-evaluation (58 at 667 ps). A proof on a reduced model of the RoPE
       and the register block (``pclk`` tied to ``clk``, an ideal row
       source) agreed, and is not kept in the project.
     - low
     - The terms stay as a guard, since a deeper buffer after the RoPE or a
       stall inside a row would let them act. ``+test=window_hold`` of the
       seed race testbench sweeps seed accesses and WINDOW_BASE writes
       across the release of a held row (264 seed accesses at 709 ps, none
       hung). It fails on release 2.1's rule with 4 time-outs, but passes
       on copies of the RTL with either term or both removed.
     - ``+test=window_hold`` for the race itself. No test can show the two
       terms, which the mutant check would see as survivors.

Concurrent requests and their cases
===================================

The table gives the runs of the top's testbench and of its race testbench
that exercise each row of *Daejeon-ATTN interface*, section "Concurrent
requests". A sweep moves one request against the other one ``clk`` cycle at
a time, and the run prints how many of the racing writes were taken and how
many were refused (31 and 33 in ``+test=concurrent``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - top runs
   * - APB step, seed or WINDOW_BASE access against a Q or K row
     - ``+test=apb`` (refused while a row is in the RoPE),
       ``+test=concurrent`` (seed writes swept across a Q row at 64 and 128,
       15 refused and 17 taken)
   * - APB seed access against a reseed
     - ``+test=concurrent``, the same sweep, and the seed race testbench's
       ``+test=seed_hold`` and ``+test=seed_preset``, which sweep seed reads
       and writes across a row's reseed decision, hold the row at the
       CHUNK_LEN limit or at a Q set, and check that every access ends and
       that an access after ``presetn`` returns its own data
   * - WINDOW_BASE write against a row held in WINDOW_WAIT
     - ``+test=windows``, and the seed race testbench's
       ``+test=window_hold``, which sweeps the held row's arrival and a seed
       access across a WINDOW_BASE write that releases it, and writes
       WINDOW_BASE twice while the row is held (once leaving it held). See
       D20.
   * - K or V write against a read of the same SRAM
     - ``+test=concurrent``, where a block of 193 keys reads SRAM bank 0
       every fourth cycle while 40 more K and V rows arrive at random. A
       probe in a copy of the testbench counted 33 word writes that waited
       for a read there, and none in any other run.
   * - Q load into a set
     - ``+test=workload``, ``+test=turnover``
   * - drain against an egress stall
     - ``+test=backpressure``
   * - CHUNK_BASE, CHUNK_LEN or SPAN write against running blocks
     - ``+test=apb``, ``+test=span``
   * - ``CTRL.chunk_start`` against K or V rows held at CHUNK_LEN
     - ``+test=apb`` (taken, and refused while a block waits),
       ``+test=concurrent`` (CHUNK_LEN raised under the held row)
   * - ``CTRL.chunk_start`` against a K or V row arriving at an idle engine
     - ``+test=concurrent`` (chunk start swept across a K row, 18 refused and
       14 taken, each checked by STATUS.kv_position)
   * - SPAN write against a row arriving at an idle engine
     - ``+test=span`` (refused behind a loaded block, taken once idle), and
       the race testbench's ``+test=span_q`` and ``+test=span_kv``, which sweep
       the write across a Q row and a K row and check each block against the
       SPAN in force. See S5.
   * - CTRL.enable written 0 against beats on the ingress
     - ``+test=concurrent``
   * - ``CTRL.abort`` against rows in flight on the egress
     - ``+test=malformed``
   * - ``CTRL.abort`` against rows in flight on the ingress
     - ``+test=malformed`` (Q rows), ``+test=concurrent`` (a V row and a K
       row cut after eight beats)
   * - ``CTRL.abort`` against the RoPE states and the K/V store
     - ``+test=malformed``, ``+test=concurrent`` (the cut K row comes again
       at 64, and the stored slots are kept)
   * - ``CTRL.abort`` while idle
     - ``+test=concurrent``
   * - a STATUS clear against a new error
     - none at the cycle. See D7.
   * - a STATUS read against a change of STATUS
     - ``+test=concurrent`` (reads while rows stream and blocks drain, each
       0x1 or 0x2)
   * - resets against transfers in flight, and APB accesses during a reset
       of the ``clk`` domain
     - ``+test=resets``

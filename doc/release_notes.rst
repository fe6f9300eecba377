==========================
Daejeon-ATTN release notes
==========================

Changes since release 2.2
=========================

These commits change tests and documents only. The RTL, the constraints
and the layouts are release 2.2's, so its sign-off stands.

* The top's ``+test=apb`` failed at ``RESIDENT_ROWS`` = 4 since release
  2.0. The cause was in its vectors, not in the design. The last part of the
  run sends the Q rows of three positions and waits for the ingress to
  empty. At 12 resident rows that is one block, but at 4 it is three, and
  the third waits for a Q set behind the first, which waits for keys that
  come only after the wait, as the specification says. The run now sends one
  block at every size, and its vectors at 12 rows are unchanged.
  ``scripts/run_rows4.sh`` passes all 20 runs at 4 and at 8 resident rows.
* The seed race testbench has a third run, ``+test=window_hold``. It sweeps
  seed accesses and WINDOW_BASE writes across the release of a row held in
  WINDOW_WAIT, and it is part of the top's extra bench in sign-off. It
  fails on release 2.1's open rule. The WINDOW_WAIT terms of the rule cannot
  act at the top, so it cannot show them (*Daejeon-ATTN design review*,
  D20).

Release 2.2
===========

Release 2.2 mends one hang of release 2.1 and keeps everything else: ports,
pins, outlines, registers, the tile's layout and both speed grades.

* A seed access that the ``clk`` side accepted in the cycle in which a
  row's reseed was decided waited for the reseed's 32 reads, which advance
  only while the RoPE's output advances. If that row was then held at the
  CHUNK_LEN limit, at a Q set or behind an egress stall, the access never
  ended, every later APB access waited behind it until ``rst_n``, and after
  a minimum-length ``presetn`` the next access could take its acknowledge
  and return a seed word. Step, seed and WINDOW_BASE accesses are now taken
  only while the RoPE is open, which excludes every cycle in which a reseed
  can start, and an accepted seed access holds every reseed back until it
  has finished. It raises its acknowledge 6 ``clk`` cycles after it is
  accepted, whatever the streams do, and an access that meets a first beat
  at the RoPE's input ends with PSLVERR (*Daejeon-ATTN interface*, sections
  "APB" and "Concurrent requests"). The ``presetn`` minimum of 8 ``pclk``
  cycles is derived again from that access and now holds for a ``pclk``
  period of 0.79 to 5.00 ns (*Daejeon-ATTN specification*, section "Minimum
  lengths").
* A new top testbench, ``daejeon_attn_seed_race_tb``, sweeps seed reads and
  writes across a row's reseed decision with the row then held at the
  CHUNK_LEN limit (``+test=seed_hold``) or at a Q set behind a stopped
  egress, followed by ``presetn`` and a CHUNK_LEN read
  (``+test=seed_preset``). Both fail on release 2.1's RTL and pass on this
  one, at 12 and 4 resident rows.
* The top was laid out again by ``make``. Its route stage now puts clock
  repeaters on a long net that also drives dont_touch cells.

Release 2.2 is signed off at both grades by run r27, ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit dbb1ad9: all four
configurations ended SIGNOFF PASS and every own check passed, and
``signoff run --release`` passed the tile (28 checks) and the top (30) at
667 ps. The top reads setup at SS +1.1 ps at 667 ps and +16.1 ps at 709 ps,
hold at FF +7.7 ps (+9.5 ps on the stream inputs, so the +5 ps aim is met),
static IR 1.75% (VSS) and 234.2 mW of workload power at 667 ps (223.7 mW at
709 ps). ``make equivalence`` proved both final netlists equal to the RTL.
The record is ``runs/r27_release_2_2.rst``.

Open after release 2.2, besides release 2.0's items below that still hold:

* The top's ``+test=apb`` run fails at ``RESIDENT_ROWS`` = 4, as on release
  2.0's RTL.
* The top's synthesized count, 63,166 cells, misses the planned 38,000 by
  66%.
* The WINDOW_WAIT terms of the RoPE's open rule (a WINDOW_BASE write whose
  re-evaluation is still due) are not exercised by a test.
* Global routing leaves 31 cells over capacity, one of them with no
  capacity and one wire (at 380.8, 92.3 um), the others at most 117%.
  Detailed routing ends with no violation.
* The setup margin of the top at 667 ps is +1.1 ps, on ``in_tdata[41]``.

Release 2.1
===========

Release 2.1 corrects one comparison of release 2.0 and keeps everything
else: ports, pins, outlines, registers, the tile's layout and both speed
grades.

* The K and V position check now takes the exact sum CHUNK_BASE + slot on
  17 bits, as the specification asks. Release 2.0 formed it on 16 bits, so
  a K or V row at 0x0000 to 0x01FF that filled a slot whose exact position
  is 0x10000 or more was taken as correct: STATUS.kv_position stayed clear
  and the slot was not marked bad. The mask, which already compared the
  exact sums, masked those slots for every query, so at the ports only the
  status bit showed it. A new top case, ``kv_wrap``, fails on release 2.0's
  RTL and passes on this one.
* The top was laid out again. Its stream input paths now take SLVT cells
  and a BUFx4f where a repeater drives a long wire, the pad aims low and
  the timing ECO makes the last ps of hold, and BUFx24 clock buffers keep
  off the spine taps' rails (*Daejeon-ATTN specification*, section "Port
  budgets", and ``runs/r23_exact_position.rst``).

Release 2.1 is signed off at both grades by run r26, ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit 925f35e: all four
configurations ended SIGNOFF PASS and every own check passed, and
``signoff run --release`` passed the tile (28 checks) and the top (30) at
667 ps. The top reads setup at SS +0.5 ps at 667 ps and +15.5 ps at 709 ps,
hold at FF +4.2 ps, static IR 1.82% (VSS) and 234.5 mW of workload power at
667 ps (223.9 mW at 709 ps). ``make equivalence`` proved both final
netlists equal to the RTL. The records are ``runs/r23_exact_position.rst``
(the change and the layout) and ``runs/r26_release_2_1.rst`` (the release
run).

Open after release 2.1, besides release 2.0's items below that still hold:

* The aim of +5 ps of hold at FF on every stream input is missed by up to
  0.8 ps (r26). The window is at least 6.1 ps, so both checks are met.
* The APB seed access that never ends when the row whose reseed it met is
  held at the CHUNK_LEN limit (*Daejeon-ATTN interface*, section
  "Concurrent requests").
* The top's ``+test=apb`` run fails at ``RESIDENT_ROWS`` = 4, as on release
  2.0's RTL.
* The top's synthesized count, 63,141 cells, misses the planned 38,000 by
  66%.

Release 2.0
===========

Release 2.0 is the base of the next tape-out, a new set of masks. It keeps
release 1.2's function, bit for bit, and its ports, pins and outlines, and
changes how the block is built:

* Two speed grades on one layout. Each level is closed at 667 ps
  (1.5 GHz) at SS, and the same layouts are signed off at 709 ps (1.41 GHz),
  so that a part that misses 1.5 GHz at test ships at the slower grade. The
  stream ports keep their shares of the cycle (ingress 434 ps outside,
  egress 267 ps at 667 ps). Each grade has its own constraints
  (``constraints/LEVEL.func.sdc`` and ``LEVEL.shift.sdc`` at 709 ps,
  ``LEVEL_1500.func.sdc`` and ``LEVEL_1500.shift.sdc`` at 667 ps) and its own
  sign-off configuration (``signoff/LEVEL.toml``, ``signoff/LEVEL_1500.toml``)
  (*Daejeon-ATTN specification*, section "Speed grades").
* SPAN in the RTL, the model, the vectors and the tests, where release 1.2
  added it by a functional ECO. Its 512 bad marks sit behind 16 clock gates
  of 32 flops each (*Daejeon-ATTN specification*, section "K and V slots"),
  and a race testbench checks which SPAN a block used when a write meets an
  arriving Q row.
* Spare cells for metal-only ECOs: 16 groups of 12 cells in the tile and 76
  at the top, about 1% of each level's cells, every cell within 30 um of a
  group, flops' clocks tied low (*Daejeon-ATTN specification*, section
  "Spare cells").
* The top's eight scan chains balanced to 13,317 and 13,318 flops.
* One RTL change for speed. The egress skid gates' enable no longer
  depends on ``out_tready`` (design review D17). No port's latency changed.

The release figures come from run r22, ``make signoff SIGNOFF_ARGS=--record``
from a clean clone of commit b7e3dc3 with an empty build folder, the locked
files beside it and an empty HOME (87 minutes). All four configurations ended
SIGNOFF PASS and every own check passed. In the same clone ``signoff run
--release`` passed on ``attn_tile_1500`` (28 checks) and on
``daejeon_attn_1500`` (30 checks), ``make equivalence`` proved both final netlists
equal to their RTL (EQUIVALENT), ``make handoff`` wrote the views of both
levels with the constraints of both grades, and ``make sta-handoff`` timed
the top from those views alone at both grades. The record is
``runs/r22_release_2_0.rst``, and the speed work that led to it is in
``runs/r19_1500_speed.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r18, 709 ps)
     - release 2.0 (r22, 667 ps)
     - release 2.0 (r22, 709 ps)
   * - sign-off, tile / top
     - PASS (27) / PASS (30, after the ECO)
     - PASS (27) / PASS (29)
     - PASS (27) / PASS (29)
   * - setup at SS, tile
     - +30.7 ps
     - +25.1 ps
     - +55.2 ps
   * - setup at SS, top
     - 0.0 ps on the lockup latches, +8.6 ps past them
     - +1.3 ps
     - +16.3 ps
   * - hold at FF, tile / top
     - +10.7 / +2.4 ps
     - +9.1 / +5.2 ps
     - +9.1 / +5.2 ps
   * - flat timing of the top with its tiles, setup at SS / hold at FF
     - met / met
     - +3.0 / +6.1 ps
     - +26.4 / +6.1 ps
   * - port register skew at SS, tile / top (limit 5% of the period)
     - 15.6 / 16.8 ps
     - 13.4 / 22.9 ps
     - 13.4 / 22.9 ps
   * - power of the workload run at TT, top (clock network)
     - 220.7 mW (11.4)
     - 234.6 mW (11.2)
     - 224.1 mW (10.6)
   * - static IR drop of the top (limit 2.2%)
     - 1.78%
     - 1.67%
     - 1.67%
   * - utilization, tile / top (spare cells counted)
     - 67.2% / 62.8%
     - 68.3% / 63.3%
     - same layout
   * - SLVT share of cells, tile / top
     - 14.7% / 1.7%
     - 19.8% / 2.1%
     - same layout
   * - scan chains of the top, flops each
     - 11,975 to 16,186
     - 13,317 to 13,318
     - same layout
   * - workload throughput, MACs a cycle
     - 128.00
     - 128.00
     - 128.00
   * - hand-off views timed alone, setup at SS / hold at FF
     - met / +1.4 ps
     - +2.9 / +5.2 ps
     - +17.9 / +5.2 ps

The lockup latches' D pins are no longer timed for setup in the functional
mode (``constraints/daejeon_attn.lockup.sdc``), where release 1.2 let them
borrow. Their outputs reach scan inputs alone, which the scan trace checks
on every build, so no functional path runs through them. The stream input
paths close in two steps at 667 ps: the flow pads their hold after the
routed repair, and the timing ECO on sign-off's parasitics slows the data
cells of any whose hold at FF still reads under 6 ps (three cells in r22,
which took the worst port from +4.5 to +5.2 ps).

The 1.5 GHz top's power counts each tile with the tile's sign-off run at
667 ps. An earlier release run, r21, had recorded 225.8 mW with the tiles
counted at 709 ps, and its release check failed on the difference, which
each grade's configuration now settles by naming the tile's run of its own
period.

Open after release 2.0:

* The stream inputs' window between setup at SS and hold at FF holds on
  this layout rather than by structure: hold meets the aim of +5 ps by
  0.2 ps, and our builds' windows have moved by more than 10 ps with the
  top's placement (run record r19). A new layout of the top must be signed
  off again at 667 ps. The levers left are a shallower tree, hold delay in
  wire and input registers held to a fast flavour.
* The lockup latches' setup exception above. Moving the ``pclk`` lockup
  latch to the sending end of its hop, near the east tile, would let it be
  timed again.
* One global-routing area of the top reads 106% (0.1% of the die over
  100%), where the tiles' ports meet the spine. Detailed routing ends clean.
  A density band along the tile edges was tried against it and cost 44.8 ps
  of setup after the tree, so it was not kept.
* Two survivors of release 1.2's second mutant draw (``u_sequencer.fetch_go``
  and the reset of ``u_kv_store.value_access_valid``) have no test that can
  show them at the top's ports (*Daejeon-ATTN design review*, D12 and D13).
* Before its timing ECO the routed top misses setup and hold on the stream
  inputs by the flow's own extraction, which ``signoff/pending`` keeps for
  CI's flow check. Sign-off reads both met after the ECO.

Release 1.2 is rebuilt from its commit: ``git checkout f0acb6e`` and
``make signoff`` with an empty build folder. Its lock check predates the
1.5 GHz limits, which it then reports missing. The sections below describe
each release at its own commit: where they say "this checkout" or name a
make target, they mean that commit.

Release 1.2
===========

Release 1.2 adds one register, SPAN, for sliding-window (local) attention:
while SPAN is not 0, a query row sees at most SPAN keys, its own position
included (*Daejeon-ATTN specification*, section "Key range and masking";
*Daejeon-ATTN interface*, sections "Register map" and "Changing SPAN"). SPAN
= 0 leaves the function of release 1.1. The row error bit now comes from one
bad mark per slot, so that a bad key below a row's span no longer hides a
later one inside it. The change was reviewed before its RTL (*Daejeon-ATTN
design review*, section "Findings on the SPAN change") and reached the top as
a functional ECO on release 1.1's final layout. Release 1.1's RTL and
constraints are unchanged, its flow scripts changed only in comments and in
the timing ECO's bookkeeping (endpoints kept by name, and an option to hold
the clock tree that only the ECO's level sets), ``make`` still rebuilds its
top with the final DEF of run r16, and the RTL, model and test change is the
patch in ``eco/``. The tile and its sixteen instances are as released. The record of
the ECO is ``runs/r17_span_eco.rst``.

The release figures come from run r18, ``make signoff`` from a clean checkout
of commit cd5df93 with an empty build folder, the ECO included: SIGNOFF PASS
for the tile (27 checks), for the top as released (29) and for the top
after the ECO (30), every own check passing on both tops. In the same
clone ``signoff run --release`` passed on the tile (28 checks) and on the
ECO's configuration (31 checks), ``make handoff`` wrote the views of all
three, and ``make equivalence`` proved the final netlists of the tile, the
top as released and the top after the ECO equal to their RTL (EQUIVALENT).

.. list-table::
   :header-rows: 1

   * - figure (top)
     - release 1.1 (r16)
     - release 1.2 (r18)
   * - registers added / removed by the ECO
     - 
     - 628 / 50
   * - cells added / removed / moved (sign-off's frozen check; goals 5,100 / none / 0)
     - 
     - 3,921 / 905 / 0
   * - nets rerouted (goal 9,000)
     - 
     - 7,392
   * - setup at SS past the lockup latches, ps (aim no less than +4.7)
     - +5.7
     - +8.6
   * - worst setup at SS through an added cell, ps (aim +10)
     - 
     - +11.4
   * - hold at FF (sign-off), ps
     - +0.9
     - +2.4
   * - workload throughput, MACs a cycle
     - 128.00
     - 128.00
   * - power of the workload run at TT, mW (clock network)
     - 218.7 (10.4)
     - 220.7 (11.4)
   * - SLVT share of the top's cells
     - 1.8%
     - 1.7%
   * - scan chains, flops each
     - 11,975 to 16,186
     - 11,975 to 16,186 (chain 2 +12, chain 3 +514, chain 4 +52)
   * - static IR drop of the top (limit 2.2%)
     - 1.77%
     - 1.78%
   * - run time: ECO stage / full rebuild of the top
     - 
     - 5.7 min (patched synthesis 15 s, plan 27 s, layout 26 s, views 20 s, sign-off extraction and timing ECO 3.9 min, views 20 s) against 8.3 min from synthesis to the final GDS

The ECO's size was estimated from its first plan (3,343 cells and 628 flops
added, 889 cells removed, 5,837 nets touched) as 3,400 cells and 6,000 nets,
and set as its configuration's goals of 5,100 and 9,000 before the flow's
first ECO run; trial runs of the layout script on run r16's database came
before that, and the specification's section "SPAN ECO" was written after it.
The added cells are the plan's 3,357 and the repair's 564 (hold buffers on
the new scan hops among them); the timing ECO then swapped 405 cells to SLVT
and back 570 to LVT, which sign-off counts as 389 cells resized. The new
flops hang on 118 of the ungated clock's 195 leaves, six at most on each, and
joined chains 2, 3 and 4 in 20 groups.

Open after release 1.2, beside the items of release 1.1 below:

* The ECO widened the spread of the registers at SS from 45.2 to 55.9 ps
  (latest register 472.0 ps against 460.9), since a new flop takes the
  nearest leaf with room and some hang at the far end of its wire. At FF the
  spread is 57.8 ps (57.3). Hold at FF after the ECO is +2.4 ps, still under
  the aim of +5 ps of release 1.1.
* The plan tells changed cones by their values over 32,768 biased patterns
  and by the registers that they read. A difference that no pattern reaches
  and that reads the same registers would pass it unseen; the equivalence
  checks (``make equivalence``, and sign-off's equiv and rtl) prove the result
  instead.
  Seven endpoints whose cones read other registers after resynthesis but hold
  the same values were copied as changed.
* The 512 bad marks are not clock-gated, because the frozen clock tree takes
  no new clock cell; the clock network's power rose from 10.4 to 11.4 mW.
* Sign-off's RTL check reads the 24 visible-bad bits as different from the
  RTL from start states that it chooses freely; they and the error bit that
  they feed are listed as retimed, and ``make equivalence`` proves the netlist equal from
  reset.
* In the span run, a SPAN write against an arriving Q row is checked by its
  read-back alone: the bench holds one expected row a block, so each try pairs
  values that give the block the same output.
* A second draw of mutants (``--seed 2``) on the ECO's configuration passed
  its bars (26 of 30, 15 of 20) but left survivors, two of them in unchanged
  lines of changed modules: ``u_sequencer.fetch_go`` stuck at 1 as the load
  condition of the fetch registers, and the reset value of
  ``u_kv_store.value_access_valid`` inverted. Neither has a better test yet.
  The default draw's one survivor is release 1.1's, in the tile's register
  file.
* ``make sta-handoff`` times only the released top from its views. The
  release 1.2 views were timed by hand with the same script
  (``scripts/sta_handoff.tcl`` on ``build/daejeon_attn_span/handoff``, run
  r18): setup met at SS (0.0 ps on the lockup latches) and hold at FF
  +1.41 ps on ``in_tdata[9]`` (release 1.1's views: +1.22 ps). The make
  target for them is still to come.

Release 1.1 stays buildable: ``make`` rebuilds its top from this checkout
with the final DEF of run r16 (commit c89a3bf is its release commit), and its
views stay in ``build/daejeon_attn/handoff``.

Release 1.1
===========

Release 1.1 keeps the RTL, the constraints, the outline, the locked limits
and the tile of release 1.0, and rebuilds the top around a designed clock
distribution and an uncrowded spine. The top's register clock is an H-tree
along the spine to four regional taps, with the tree builder below the taps,
and the tile pins hang on the tree's two halves. The SRAM walls stand further
east, so that the RoPE, the APB registers and the ingress fit the west end,
and the south pins stand in the channel between tile columns 3 and 4. The
top's timing ECO judges setup past the lockup latches, and ends by taking the
SLVT cells with setup slack to spare back to LVT. The top's hand-off views
time on sign-off's extraction of the final layout, and its constraints count
the port budgets from one register for both corners (commit 086c2a5;
*Daejeon-ATTN integration guide*, section "Hand-off views"). *Daejeon-ATTN
specification* describes the new distribution (section "Top clock
distribution") and its floorplan; the run records
``runs/r12_top_clock_spine.rst`` and ``runs/r15_top_eco_leakage.rst`` give
every attempt.

The release figures come from run r16, ``make signoff`` from a clean checkout
of commit c89a3bf with an empty build folder, and the release runs that
followed it. Run r16 gave SIGNOFF PASS for the tile (27 checks passed) and
for the top (29 passed), and every one of the project's own checks passed:
flat timing of the top with its sixteen tiles, scan shift through all eight
chains (11,975 to 16,186 flops each), four-state reset on the RTL and the
netlists, register-file ports, area and SLVT share, clock groups and outline.
In the same clone ``signoff run --release`` passed on the tile (28 checks)
and on the top (30 checks), and ``make handoff``, ``make sta-handoff`` and
``make sta-edges`` ran. Run r14 (commit 04875cd) had first passed the same
way with the ECO of release 1.0, and run r15 (commit e89a9f3) with the new
ECO before its leakage step left port paths alone (SLVT share 1.7%, setup on
the ``in_tready`` output +50.6 ps at SS against r16's +58.2 ps). The three
runs differ only in the top's ECO, so their layout, tree and routing are the
same.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - release 1.0 (r11)
     - r14
     - release 1.1 (r16)
   * - clock insertion at SS, mean (own clock check / sign-off's mean), ps
     - 436 / 434.4
     - 435.0 / 440.3
     - 435.0 / 440.3
   * - spread of the spine registers at SS / FF, ps (aim 50 / 35)
     - 89 / 62
     - 45.2 / 57.3
     - 45.2 / 57.3
   * - tile registers from the spine mean at SS / FF, ps (aim 15)
     - +6 / +12
     - +2.6 / +8.7
     - +2.6 / +8.7
   * - SRAM clocks ahead of the spine mean at SS / FF, ps
     - 48 / 43
     - 40.4 / 32.1
     - 40.4 / 32.1
   * - tree nets given repeaters after routing
     - 2
     - 0
     - 0
   * - clock nets that lost their spacing rule in global routing
     - 174
     - 0
     - 0
   * - global routing overflow, tracks (aim 334)
     - 3,334, tightest 117%, 0.8% of the die above 100%
     - 15, tightest 106%, 0.0% of the die above 100%
     - as r14
   * - setup at SS on sign-off's parasitics before the ECO, ps (aim −10)
     - −29.3
     - −2.8
     - −2.8 (latches aside)
   * - cells the ECO swaps to SLVT (aim fewer than 238)
     - 238
     - 80
     - 54, and 13,685 SLVT cells back to LVT
   * - setup at SS past the lockup latches, ps (aim +5)
     - +1.1
     - +4.9
     - +5.7
   * - hold at FF, ps (aim +5)
     - +4.7
     - +0.9
     - +0.9
   * - flow's own reading before the ECO, setup at SS / hold at FF, ps
     - −37.7 / −1.1
     - met / −6.7
     - met / −6.7
   * - power of the workload run at TT, mW (clock network)
     - 219.7 (10.1)
     - 219.1 (10.4)
     - 218.7 (10.4)
   * - SLVT share of the top's cells (aim 12.5%)
     - 12.5%
     - 18.0%
     - 1.8%
   * - static IR drop of the top (limit 2.2%)
     - 1.93%
     - 1.77%
     - 1.77%

Still open after release 1.1, with the best figure reached and its cause:

* The spread of the spine registers at FF is 57.3 ps against an aim of 35.
  Three forms of the distribution were measured (runs r12b, r12d and r12e:
  47.8, 35.7 and 48.7 ps at FF), and the two that followed kept r12e's. On
  the release layout the cause reads in two parts. The four taps' subtrees are
  offset after the builder (tap 1 13 to 20 ps after the registers' mean in
  the estimate, taps 0 and 2 7 to 12 ps before it), which the leaf trim does
  not remove. And SLVT cells gain less from SS to FF than LVT ones, so the
  leaves that the balance step sped up for the slow corner come late at the
  fast one (up to +15 ps beyond their place at SS); the latest are the K/V
  store's quarter gates under tap 1, behind a long leaf net. Moving clock
  gates one level up the builder's tree made the latest register later, not
  earlier, and was dropped (``runs/r15_top_eco_leakage.rst``).
* Hold at FF after the ECO is +0.9 ps against an aim of +5. It sits on the
  stream input registers, whose budget counts from the register at the mean
  arrival with no delay outside the block; their data paths are an input
  buffer and two hold buffers, all of the slowest flavour. Setup at SS and
  hold at FF add up to 12.3 ps at least on each of the 88 stream input
  registers (median 16.8 ps; 30 of them hold less than +5 ps), so both ends
  could hold +5 ps only with per-input delays finer than a buffer. Standing the
  registers 30 um inside the core opened the window to this; 40 um made it
  worse (runs r12i, r12k, r12l). An earlier capture clock (the stream
  registers' clock gate to SLVT) gave +1.9 ps of hold and took setup on
  another input to +4.7 ps, and is not kept. Taking out the trim cells ahead
  of the late stream input leaves on the routed tree raised hold to +5.3 ps
  on the data inputs, but left ``in_tvalid`` at +3.8 ps, widened the spread
  at SS to 50.3 ps and, through the ECO's leakage step, broke setup on the
  ``in_tready`` output; it is not kept (``runs/r15_top_eco_leakage.rst``).
* The ECO judges setup and hold with both corners loaded, where the port
  budgets count from one register for both corners; on port paths that
  reading differed from a session of one corner by 0.3 to 1.4 ps on the
  stream inputs and by more than 10 ps on the ``in_tready`` output of a trial
  layout. The leakage step now leaves port-path cells alone (commit c89a3bf)
  and the top's setup margin stands 1 ps above the target, but the rounds
  and the hold step still read port paths that way.
* The tightest global-routing area reads 106% (0.0% of the die above 100%),
  in the north band over group 0's value channel, where the sequencer's block
  records and the egress data chain meet. Ten floorplans were tried against
  the congestion (run r12's record); the overflow target (334 tracks) is met.
* The clock insertion at SS is 435.0 ps by the own clock check against 436
  in r11, and 440.3 ps by sign-off's mean arrival against 434.4. The depth is
  set by the deepest gated branches, not by the spine's H-tree.
* Before its ECO the routed top reads hold at FF −6.7 ps by the flow's own
  extraction on the same input paths (``signoff/pending``, for CI's flow
  check); sign-off reads hold met after the ECO.

Release 1.0 stays buildable: ``make`` at commit 7c94d5e rebuilds it, and its
record is ``runs/r10_top_closure.rst``.

Release 1.0
===========

Release 1.0 is the first hand-off of Daejeon-ATTN, the causal attention
engine for one KV head group, as one hardened block ``daejeon_attn`` on
ASAP7 for 709 ps at SS. Both levels are built at the outline frozen for RTL
freeze, the tile at 53.730 × 91.800 um and the top at 477.144 × 298.35 um.
Every figure below comes from the layouts at that outline, the tile's from
run r07b and the top's from the release run r11. Run r11 rebuilt both levels
and ran ``make signoff`` from a clean checkout of commit 7c94d5e, and the
tile it built has the same final DEF as r07b. Both levels ended SIGNOFF PASS,
and every one of the project's own checks passed. In the same clone
``signoff run --release`` passed on the tile (28 checks) and on the top
(30 checks), and ``make handoff`` wrote the views.

Contents
--------

* The RTL, frozen at commit c0bcc3a and changed once since for a review
  finding (commit 7bd8fb8), with the Python model, the testbenches
  and the test vectors.
* The constraints of both levels in the functional and shift modes.
* The layout flow of the tile and the top, from synthesis to GDS, and the
  sign-off configuration of both levels with their locked limits.
* The hand-off views of both levels, written by ``make handoff`` into
  ``build/LEVEL/handoff``: GDS, LEF, Liberty at SS, FF and TT, SPEF at SS and
  FF, the netlists for timing and for LVS, the SDC of each mode and a
  manifest. How the chip team uses them is in *Daejeon-ATTN integration
  guide*.
* The documents: *Daejeon-ATTN specification*, *Daejeon-ATTN interface*,
  the integration guide, the design review and the run records.

Sign-off
--------

Each level is signed off by the machine's sign-off command (version 1.6d) on
its final DEF and GDS, followed by the project's own checks (``make
signoff``): scan shift and reset simulation, flat timing of the top with its
sixteen tiles, the register-file ports of the tile, area, clocks and outline.
Equivalence of each final netlist to the RTL is run by ``make equivalence``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS, hold at FF
     - run
   * - ``attn_tile``
     - SIGNOFF PASS, 28 checks passed
     - +30.7 ps, +10.7 ps
     - r07b
   * - ``attn_tile``
     - SIGNOFF PASS, 27 checks passed (``record`` writes the figures
       instead of comparing them)
     - +30.7 ps, +10.7 ps
     - r11
   * - ``daejeon_attn``
     - SIGNOFF PASS, 29 checks passed (``record`` as above)
     - 0.0 ps on the lockup latches, which borrow, +1.1 ps past them;
       +4.7 ps
     - r11

In r11 the project's scan shift and reset simulations passed, as did flat
timing of the top with its sixteen tiles (setup at SS 0.0 ps on the lockup
latches and +1.1 ps past them, hold at FF +7.1 ps, shift mode met) and its
checks of the register-file ports, area, clocks and outline.

.. list-table::
   :header-rows: 1

   * - figure
     - tile (r07b)
     - top (r11)
   * - die, um
     - 53.730 × 91.800
     - 477.144 × 298.35
   * - utilization by the project's area check
     - 67.2%
     - 62.9%
   * - mean clock arrival after ``clk``, SS / FF, ps
     - 155.6 / 100.4
     - 434.4 / 268.1
   * - port registers from the mean, SS / FF, ps (limit 35.45)
     - 15.6 / 12.1
     - 25.1 / 13.0
   * - clock slew at the register pins at TT, ps (limit 60)
     - 33.3
     - 53.9
   * - static IR drop, % (limit)
     - 0.35 (0.8)
     - 1.93 (2.2)
   * - power of the workload run at TT, mW
     - 8.54
     - 219.7, the tiles included
   * - workload rate, MACs a cycle
     - 7.89
     - 128.00

The tiles' Liberty views carry no power, so the top's power and IR analysis
counts each tile with the 8.54 mW of its own sign-off run.

The register-file ports of the tile, timed by ``make sta-ports`` in run r11
on sign-off's parasitics of the tile in the functional mode, meet setup at SS
and hold at FF:

.. list-table::
   :header-rows: 1

   * - port
     - setup at SS, ps
     - hold at FF, ps
   * - ``rd_score``
     - +48.4
     - +45.6
   * - ``rd_update``
     - +40.2
     - +28.3
   * - ``rd_drain``
     - +59.0
     - +41.6
   * - ``wr_update``
     - +30.7
     - +33.4
   * - ``wr_load``
     - +247.4
     - +28.8

No run recorded so far has timed the top from its hand-off views alone
(``make sta-handoff``) or compared the tile's Liberty views with flat timing
of the tile edges (``make sta-edges``) at the frozen outline.

Open items
----------

* The top's setup margin at SS is +1.1 ps past the lockup latches
  (``u_rope.s2_cos[0][13]`` and ``u_ingress.pin_valid``), so any change of
  the layout must be signed off again.
* Before its timing ECO the routed top reads setup −37.7 ps and hold −1.1 ps
  by the flow's own extraction (``signoff/pending``, for CI's flow check).
  The ECO on sign-off's parasitics is part of ``make``.
* The top's register tree is still the tree builder's, 7 to 10 levels and
  434 ps deep at SS. A hand-built trunk for the spine leaves was not built.

Known limits of the models
--------------------------

* The SRAMs have a typical timing view only. Every corner times them with
  it, with a 10% derate, and the IR analysis takes their power as specified
  (3 mW for each 256x128 macro, 2 mW for the seed macro), not as measured.
* ASAP7's extraction rules hold one RC model, so the SS, FF and TT SPEF and
  the Liberty at each corner share the same wire values.
* The Liberty views are timing models of the final layout, written by the
  router at one corner each. They carry no power or noise data.
* The hand-off SPEF is the router's extraction. Sign-off extracts its own,
  and sign-off's figures are the ones that count.

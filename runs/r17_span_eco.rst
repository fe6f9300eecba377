=============================================
r17 and r18: the SPAN ECO on the released top
=============================================

Release 1.2 adds the SPAN register (*Daejeon-ATTN specification*, sections
"Key range and masking" and "SPAN ECO") to the top of release 1.1 by a
functional ECO. The RTL, model and test change is the patch in ``eco/``, and
``flow/daejeon_attn_span`` holds the ECO: a plan that compares the patched
synthesis with the final layout (``eco_plan.py``), the layout script
(``eco.tcl``), and the make rules that run them and then the release's timing
ECO on the changed top. The runs named r17 were made in a working build
folder while the scripts took shape, on release 1.1's layout as rebuilt from
commit 47cff1d (its final DEF byte-identical to run r16's). Run r18 is
``make signoff`` from a clean checkout with an empty build folder.

Plan
====

The patch's synthesis gives 64,874 cells against release 1.1's 61,412. A
comparison by structure found thousands of registers changed where nothing
had (the synthesis of a small change restructures logic far from it), so the
plan compares values instead: every net of both netlists is simulated over
32,768 patterns from the named registers, ports and macro pins, biased
towards small values so that address compares fire. Values alone still
matched two nets that differ only in a rare case: the new ``mark_clear`` took
a net of the old first-bad logic that equals ``rst || clear_now`` on every
pattern, and the removed flops left 12 undriven pins (sign-off's structure
check, run span1). Each net is now known by its values and by a mask of the
boundaries that its cone reads, and such a net is no longer shared.

.. list-table::
   :header-rows: 1

   * - plan
     - endpoints changed
     - flops added / removed
     - cells added / removed
     - nets touched
   * - first (values only; the estimate's base)
     - 19
     - 628 / 50
     - 3,343 / 889
     - 5,837
   * - final (values and registers read)
     - 26
     - 628 / 50
     - 3,357 / 905
     - 5,897

The 19 endpoints are the CSR read data bits 0 to 15 and its error bit, the
tag mask bit at stage 3 and the drained row's error bit. The final plan adds
seven whose cones read other registers after resynthesis but hold the same
values (``u_csr.acknowledge``, ``u_kv_store.stored_count[9]``, four RoPE
registers and ``u_rope.seed_state[1]``): their cones are copied too, which
costs a few cells and is proved equal by the equivalence checks.

Layout trials
=============

The first trials on the r16 database placed the new cells at the middle of
what they connect to. Most of them only meet each other, so they piled up
by the SRAM walls, the legalizer moved them up to 39 um, and the incremental
global route stopped on congestion. The global placer, with every
start cell locked, spreads them over the free sites (largest move from the
seed 80.6 um in r18); global routing then left one edge over by one track, and
detailed routing ended with no violation.

The first sign-off reading after the ECO (run span2, before the timing ECO)
had hold at -54.9 ps at FF: all 628 flops had gone into one chain link and
onto the nearest clock leaves, 32 on one, and the flops already there were
clocked 40 ps later. The flops now go into chains in groups of 32 at the
nearest links, and a leaf takes six new flops at most. Three at most did not
fit, since the ungated clock has only 195 leaves for about 2,900 flops.

.. list-table::
   :header-rows: 1

   * - ECO on sign-off's parasitics (ECO's own reading)
     - setup past the latches before / after the timing ECO
     - hold before / after
   * - one chain link, nearest leaves
     - -20.8 / +6.6 ps
     - -54.9 / -50.2 ps
   * - groups of 32, six a leaf, second repair on extracted wires
     - -17.5 / +6.3 ps
     - +1.4 / +1.4 ps
   * - as before, timing ECO at 11 ps with the clock tree held
     - -17.5 / +9.1 ps
     - +1.4 / +1.4 ps

Sign-off's frozen check then failed on 15 clock cells that the timing ECO had
swapped to SLVT on launch paths; the changed top now runs it with the clock
tree held. The project's check of paths through added cells read one cell at
+6.5 ps against the +10 ps target, on a path that the new loads on
``u_sequencer.lookup_row`` had slowed; the timing ECO of the changed top now
aims at 11 ps, and the worst added cell reads +11.4 ps.

The RTL check of sign-off read the next state of the 24 new visible-bad bits
as different from the RTL, from start states that it picks freely, and left
bit 82 of ``drain_request_user`` without a partner. ``make equivalence`` proves the final
netlist equal to the patched RTL from reset, and the bench passes on it, so
those registers are listed as retimed in the ECO's configuration with that
reason.

Changed lines of the locked tests
=================================

The locked testbench files are used unchanged, with one exception in the
patched copy, and every locked run reads the patched copy's vectors.

* ``tests/cases/top_apb_cmd.hex`` (the ``apb`` run), regenerated by the
  patched model: line 7, ``02001400000000ffffffff0000000001`` became
  ``02001400000000ffffffff0000000000``, since the read of 0x014 now returns
  SPAN's reset value 0 without PSLVERR; line 8,
  ``010014ffffffff000000000000000001`` became
  ``010014ffffffff000000000000000000``, since the write of 0xFFFFFFFF to
  0x014 is taken at an idle engine (SPAN becomes 0xFFFF, and no later row of
  the run lies far enough from its keys to be masked). The run's commands and
  its expected rows are otherwise unchanged, and every other vector file is
  byte-identical.
* ``tb/daejeon_attn_reset_state.sv``, in the patched copy only: the state
  items ``u_kv_store.key_first_bad``, ``value_first_bad`` and ``first_bad``
  are dropped, since the patch removes those registers, and
  ``u_csr.span`` (0), ``u_kv_store.mark_clear`` (known) and
  ``u_kv_store.bad_mark`` (0) are added. The four-state reset check on the
  patched RTL counts 417 items.
* ``tests/model/test_engine.py`` (not locked): the register-map test now
  expects 0x014 to read 0 and checks that 0x018 is still outside the map.

Release run r18
===============

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
cd5df93 with an empty build folder, in 75 minutes. The tile and the top were
rebuilt as in release 1.1 (the top's final DEF equal to run r16's), and the
ECO followed:

::

  changed endpoints 26, registers added 628, removed 50
  cells added 3357 (628 flops), removed 905, nets new 3365, nets touched 5897
  [INFO FLW-0987] ECO: 628 flops on 118 clock leaves
  [INFO FLW-0990] ECO: repair added 538 cells
  [INFO FLW-0996] ECO: repair on the extracted wires added 26 cells
  [INFO FLW-0962] after the ECO: 405 cells swapped; setup 9.1 ps past the latches (margin 11.0), hold 1.4 ps (margin 5.0)
  SIGNOFF PASS attn_tile: 27 passed
  SIGNOFF PASS daejeon_attn: 29 passed
  SIGNOFF PASS daejeon_attn_span: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own check passed, on the top as released and on the top after the ECO
(``eco: pass``: 3,921 added cells, worst setup +11.36 ps at SS; setup past
the latches +8.59 ps at ``u_ingress.pin_data[0]``). The new flops went into
chains 2, 3 and 4 in 20 groups of at most 32:

.. list-table::
   :header-rows: 1

   * - chain
     - flops, release 1.1
     - flops after the ECO
   * - 0, 1, 5, 6, 7
     - 16,186, 14,129, 12,368, 11,975, 12,224
     - unchanged
   * - 2
     - 12,980
     - 12,992
   * - 3
     - 12,784
     - 13,298
   * - 4
     - 13,319
     - 13,371

.. list-table::
   :header-rows: 1

   * - top
     - release 1.1 (r18, as r16)
     - after the ECO (r18)
   * - sign-off: cells added / removed / resized / moved
     - 
     - 3,921 / 905 / 389 / 0
   * - sign-off: nets rerouted
     - 
     - 7,392
   * - setup at SS past the latches (own check), ps
     - +5.7 (r16)
     - +8.6
   * - hold at FF (sign-off), ps
     - +0.9
     - +2.4
   * - flat timing: hold at FF in functional mode, ps
     - +4.1
     - +3.8 (``u_softmax.round_fraction[0]`` to a scan input)
   * - register clock at SS: mean, spread, ps (own clock check)
     - 435.0, 45.2
     - 436.3, 55.9
   * - register clock at FF: spread, ps
     - 57.3
     - 57.8
   * - SLVT share of cells
     - 1.8%
     - 1.7% (1,519 of 87,467)
   * - power of the workload run at TT, mW (clock network)
     - 218.7 (10.4)
     - 220.7 (11.4)
   * - static IR drop
     - 1.77%
     - 1.78%
   * - workload throughput, MACs a cycle (cycles)
     - 128.00 (48,499)
     - 128.00 (48,499)

In the ECO stage the patched synthesis took 15 s, the plan 27 s, the layout
script 26 s, the flow's report and GDS 20 s, sign-off's extraction and the
timing ECO 3.9 minutes and their report and GDS 20 s: 5.7 minutes, against
8.3 minutes from synthesis to the final GDS for the top's own rebuild in the
same run (its tile already built).

In the same clone ``signoff run --release`` passed on the tile (28 checks)
and on the ECO's configuration (31 checks), ``make handoff`` wrote the views
of all three levels (11 minutes), and ``make equivalence`` gave EQUIVALENT
for all three final netlists. The ECO's layout came out byte-identical to the
working build's (final DEF digest 56d5d2e9). Timed from its hand-off views
alone, by hand with ``scripts/sta_handoff.tcl``, the release 1.2 top meets
setup at SS and holds +1.41 ps at FF on ``in_tdata[9]``.

``.ci/run`` passed 13 of 13 steps in 29 minutes in a clean clone of commit
761d65f with an empty HOME, the ECO's design, bench, mutants and coverage
checks and the patched model tests among them. The widened spread at SS and the checks left for later are listed in
*Daejeon-ATTN release notes*, section "Release 1.2".

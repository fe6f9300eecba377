=================================================
r10 and r11: the top closed at its frozen outline
=================================================

Run r09 left the top SIGNOFF OPEN on two items, setup at SS (−5.5 ps on
``u_rope.s2_cos[0][13]``, −3.1 ps on ``u_softmax.round_up``) and clock slew
at FF (327 ps against 320 ps on three leaf inputs of the sequencer's popped
gate branch), and the flat check failing on top-internal paths. Three changes
close all three. None of them touches the RTL, the constraints, the outline,
the floorplan or the tree builder's settings.

Clock slew
----------

The popped gate drives eight leaf buffers, three at x = 71 um, one at 122 um
and four from 272 to 292 um, from one BUFx24 beside the gate at x = 180 um.
Its net was routed up M7 to the top edge of the die and back along M6, round
the crowded band under the west wall, so it carries 482 um of wire. The
RoPE's stage-8 gate branch (``clknet_3_1__f__027806_``) went the same way
with 423 um. On sign-off's parasitics of r09, listing every tree net by routed
length::

  len   482.3 slew  328.3 pins   9 clknet_0__027722_
  len   423.3 slew  281.2 pins  11 clknet_3_1__f__027806_
  len   324.2 slew   98.1 pins   6 clknet_2_0__f_clk
  len   306.7 slew  107.3 pins   7 clknet_2_1__f__027817_

The flow's own extraction read 21 ps at the same far leaf input, so it could
not pick these nets. Repeaters ahead of detailed routing were tried first
(run r10a below) and did not work. The step that was kept runs on the routed
layout after the router's timing repair
(``flow/daejeon_attn/route_clock_repeaters.tcl``): every tree net with more
than 380 um of wire gets one BUFx16f on each side of its driver, halfway to
that side's loads. Every other cell is locked, and only the changed nets are
routed again, in 17 s with 0 violations. From the route log of r10::

  [INFO FLW-0980] 2 clock nets routed over 380 um
  [INFO FLW-0981] clknet_0__027722_ (482 um): west repeater at (132.6, 185.0) for 4 loads
  [INFO FLW-0981] clknet_0__027722_ (482 um): east repeater at (229.6, 191.4) for 4 loads
  [INFO FLW-0981] clknet_3_1__f__027806_ (423 um): west repeater at (103.1, 192.8) for 7 loads
  [INFO FLW-0981] clknet_3_1__f__027806_ (423 um): east repeater at (182.8, 193.5) for 3 loads

The worst clock pin at FF is then ``clkbuf_leaf_8__027638_/A`` at 169.8 ps.

Run r10a put the same kind of repeater in after global routing, where the
estimate read the two nets at 531 and 539 ps. It moved only the slow side's
loads. Routed again from there, the whole spine changed: the popped gate's
east leaves went round the band instead (331 to 345 ps at FF), and the
``in_tvalid`` port path missed by 12.0 ps at SS, since the router's repair
gave it three hold buffers. That step was taken out again.

Setup
-----

The timing ECO had undone its second round in r09, where hold fell from 5.2 to
1.1 ps. The hold paths that failed were the ``in_*`` port paths. Their budgets
count from the register at the clock's mean arrival, and the round had made
buffers on that register's clock path faster, which moved every input's hold
by 4 ps. Three changes to ``flow/common/eco.tcl``:

* the clock path of each clock's origin register keeps its cells, and the
  constraints are read with sign-off's parasitics loaded, as sign-off reads
  them;
* a round that breaks hold gives back only its swaps on the failing hold
  paths, up to four times, and those cells stay out of later rounds;
* an endpoint that still misses may take the slower twin of its leaf clock
  buffer, kept only where the worst setup holds, the total gains and hold
  stays at its floor.

On the r09 layout this made the ECO's own reading −4.3 ps after three rounds
and 0.0 ps with two capture leaves clocked later, and sign-off's timer read
setup met and hold +3.3 ps. On the layout with the repeaters, from the ECO log
of r10::

  [INFO FLW-0960] before the ECO: setup -29.3 ps, hold 5.4 ps, on sign-off's parasitics
  [INFO FLW-0961] round 1 kept: 238 cells swapped; setup -16.0 ps, hold 5.6 ps
  [INFO FLW-0961] round 2 undone: setup -18.1 ps, hold 5.5 ps
  [INFO FLW-0969] 4 of 14 capture leaves clocked later; setup -10.6 ps, total -17.1 ps, hold 5.6 ps

The ECO times in the router's timer, which reads the top's carry chains worse
than sign-off's (below), so its last −10.6 ps is
``u_kv_store.value_fill[9]``, which sign-off reads met. Sign-off's worst
setup paths at SS in r10 are the lockup latches, which borrow (0.0 ps), then
``u_rope.s2_cos[0][13]`` and ``u_ingress.pin_valid`` at +1.1 ps.

Flat timing
-----------

The flat check timed in the router's timer. On the top of r09, with
sign-off's SPEF, that timer read ``u_csr.ctrl_abort`` to
``u_kv_store.value_fill[9]`` at −16.0 ps and sign-off's timer at +2.5 ps. The
paths have the same cells, slews and loads, and an FAx1 CI to CON arc alone
takes 29.2 ps in one and 22.8 ps in the other. The flat check now runs in
``sta``, sign-off's timer without a database, because openroad flattens the
linked tiles and the top's SPEF then misses their pins. On r09 it read the
top's sign-off figures (setup −5.46 and −3.13 ps at SS, hold +7.1 ps at FF). It takes about
ten minutes a corner, so ``make signoff`` runs the own checks four at a time.

Results
-------

Run r10 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
b6348e5 with an empty build folder, 63 minutes on 8 threads. The clone had no
copy of the locked limits beside it, so ``lock`` did not apply. The top met
every check, and sign-off failed its ``slack`` and ``electrical`` checks only
because their rows in ``signoff/pending`` had nothing left under them::

  SIGNOFF PASS attn_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL daejeon_attn (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
  FAIL  slack        39 of 40 items passed, 292 s
          fail pending/*: nothing fails under the pending row daejeon_attn:slack: remove the row
  FAIL  electrical   13 of 14 items passed, 286 s
          fail pending/*: nothing fails under the pending row daejeon_attn:electrical: remove the row

Every own check passed::

  flat: pass
  ports: pass
  area: pass
  clocks: pass
  outline: pass

The rows were removed in 7c94d5e, and run r11 repeated ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of that commit, with a copy of the
locked limits beside it and an empty build folder, in 73 minutes with the
own checks four at a time. Its final databases are
byte-identical to those of r10, and so are its figures. Both levels signed
off::

  SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS daejeon_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  slack        39 of 39 items passed, 336 s
  PASS  electrical   13 of 13 items passed, 322 s
  PASS  drc          3 of 3 items passed, 1749 s

Its figures were written to ``signoff.csv``, so its ``record`` check compared
nothing. The table below is r10's, and r11 gave the same.

In the same clone ``signoff run --release``, whose bars let nothing stay open
and which compares the figures with ``signoff.csv``, passed on both levels::

  SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS daejeon_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make ci-flow`` and ``make equivalence`` (EQUIVALENT for both final
netlists) passed there too, and ``make handoff`` wrote the views of both
levels.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - r09
     - r10
   * - setup at SS, ps
     - −5.5 (2 endpoints)
     - 0.0 (lockup latches), +1.1 next
   * - hold at FF, ps
     - +2.5
     - +4.7
   * - worst clock pin slew at FF, ps (limit 320)
     - 327.2
     - 169.8
   * - port register skew at SS, ps (limit 35.45)
     - 25.2
     - 25.1
   * - clock insertion at SS / FF, ps
     - 434.5 / 268.2
     - 434.4 / 268.1
   * - IR drop
     - 1.93%
     - 1.93%
   * - power at TT, mW
     - 219.7
     - 219.7
   * - placed cells
     - 90,467
     - 90,471
   * - flat setup at SS / hold at FF, ps
     - −16.0 in the router's timer; −5.5 / +7.1 in ``sta``
     - 0.0 / +7.1
   * - flow before the ECO, setup at SS / hold at FF, ps
     - −37.8 / met
     - −37.7 / −1.1

The tile is the layout of r09 and its figures are unchanged. The flow's own
reading of the top before the ECO now misses hold at FF by 1.1 ps on
``in_tvalid`` as well as setup; both stay in ``signoff/pending`` for CI's
flow check, and sign-off reads both met after the ECO.

The picture ``daejeon_attn_routed.png`` is the routed top of r10, drawn by
``scripts/layout_picture.py build/daejeon_attn/eco/results/6_final.def
runs/daejeon_attn_routed.png`` with the cell, SRAM and tile LEFs,
``--no-fill --clock --width 480``.

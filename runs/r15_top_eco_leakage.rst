===============================================================
r15: the top's ECO past the lockup latches, and SLVT recovered
===============================================================

Run r14 left three figures of release 1.1 short of their aim, each within the
top's timing ECO: setup past the lockup latches (+4.9 ps against +5), hold
at FF on the stream inputs (+0.9 ps against +5) and the SLVT share of the
top's cells (18.0% against release 1.0's 12.5%). Run r15 changes only the
ECO (commit e89a9f3); the RTL, constraints, floorplan, tree and routing are
those of r14.

Causes found on r14's layout
----------------------------

* **Setup.** Nine of the lockup latches borrow and read 0 ps of setup slack
  whatever their inputs. The ECO judged a round by the worst slack of all
  endpoints, so after its first round (−2.8 to 0.0 ps) no round could gain,
  and the stream inputs at +4.9 ps were never taken up.
* **SLVT share.** Counting the top's SLVT cells at each stage of r14: 2,162
  after synthesis, 2,901 after placement, 14,048 after the tree's timing
  repair, 15,146 after routing and 15,227 after the ECO. The repair after
  the tree sizes all cells together, on paths that met as well, and its
  first pass changed the flavour of about 15,500 cells. On sign-off's
  parasitics at SS, 11,279 of the SLVT cells had 100 ps of setup slack or
  more.
* **Hold.** The stream input registers' gated branch reads 37.7 ps after
  the budget's origin at FF and 67 ps before it at SS (late and early
  derates included). Its data paths are an input buffer and two hold
  buffers, all RVT already, so no flavour swap slows them; the only lever
  without new wires is an earlier capture clock. The ECO tried only the
  nearest clock cell with an SLVT twin (here none below the clock gate, which
  the list of barred cells kept out).

Changes (flow/common/eco.tcl)
-----------------------------

* Setup is judged on the endpoints other than latch inputs, in the rounds,
  in the capture-leaf step and in the reports.
* The hold step walks up to six cells up the capture clock (clock gates
  may change flavour), and pairs each swap with SLVT twins on the setup paths
  that it pushes under the margin; the set is kept only if the endpoint
  gains, the worst hold does not fall and setup stays at its floor.
* Where the level sets ``ECO_LEAKAGE_FLOOR``, SLVT cells with no pin on the
  clock network go back to their LVT twins of the same footprint while the
  worst setup slack through each stays at the floor (the top: 10 ps). No
  wire changes.
* The top's ECO setup margin is 6 ps (``daejeon_attn_ECO_ARGS``), 1 ps above
  the target, since the ECO loads both corners and so counts the port
  budgets from one register for both, where sign-off takes each corner's own.

Trials on r14's routed top
--------------------------

Before the commit, the ECO stage alone was rerun on r14's routed top and
sign-off's parasitics of it, each trial read back in sessions with one corner
loaded, as sign-off times. These trials are not rows of the runs table, since
their scripts were not committed as run.

.. list-table::
   :header-rows: 1

   * - trial
     - ECO's own reading: setup past the latches / hold
     - one corner a session: setup at SS / hold at FF
     - SLVT cells
   * - margin 5, registers recovered, clock gate swap kept
     - +5.1 / +3.1 ps
     - +4.7 / +1.7 ps
     - 1,200
   * - margin 7, registers recovered (clock gate swap then costs setup)
     - +7.1 / +1.2 ps
     - +7.0 / −0.2 ps
     - 1,195
   * - margin 6, no recovery
     - +6.2 / +1.2 ps
     - not read / +0.9 ps
     - 15,201
   * - margin 6, registers keep their flavour (committed)
     - +6.2 / +1.2 ps
     - +5.7 / +0.9 ps
     - 1,423

Recovering the registers' flavour moved the budget's origin at FF and cost
the stream inputs 1.1 ps of hold, so registers keep theirs. Swapping the
stream registers' clock gate to SLVT gave +1.9 ps of hold at FF but took
setup on another stream input to +5.3 ps in the ECO's reading, under the
6 ps margin, and is not kept; with the 5 ps margin it was kept and the slow
corner's own session then read +4.7 ps. The window of the stream inputs is
spent one way or the other; within a flavour-only ECO it does not hold +5 ps
at both ends.

Run r15
-------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit e89a9f3
with an empty build folder, in 60 minutes. The tile's final DEF is that of
r14 (and of r07b), and the top's layout differs from r14's only in the
flavour of the cells that the ECO changed. The ECO's log::

  before the ECO: setup -2.8 ps (latches aside), hold 1.2 ps, on sign-off's parasitics
  round 1 kept: 54 cells swapped; setup 6.2 ps, hold 1.2 ps
  1 clock cells of 28 hold endpoints clocked earlier, with 0 cells on setup paths; setup 6.2 ps, hold 1.2 ps
  13778 of 14582 SLVT cells with 10.0 ps of setup slack or more back to LVT; setup 6.2 ps, hold 1.2 ps

The verdicts::

  SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS daejeon_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  flat: pass
  ports: pass
  area: pass
  clocks: pass
  outline: pass

In the same clone ``signoff run --release`` passed on the tile (28 checks)
and on the top (30 checks).

.. list-table::
   :header-rows: 1

   * - figure (top)
     - r14
     - r15
   * - cells the ECO swaps to SLVT
     - 80
     - 54
   * - setup past the lockup latches, slow corner alone on sign-off's parasitics
     - +4.9 ps (``in_tdata[56]``)
     - +5.7 ps (``in_tdata[12]``)
   * - hold at FF (sign-off)
     - +0.9 ps
     - +0.9 ps
   * - SLVT cells of the top (own area check)
     - 15,227 (18.0%)
     - 1,423 (1.7%)
   * - power at TT (sign-off), clock network
     - 219.1 mW, 10.4 mW
     - 218.7 mW, 10.4 mW
   * - leakage of the top's own cells at TT (sign-off's instance list)
     - 2.44 mW
     - 2.28 mW
   * - worst output setup at SS (``in_tready``)
     - +58.1 ps
     - +50.6 ps
   * - spine registers at SS / FF: mean, spread (own clock check)
     - 435.0, 45.2 / 265.1, 57.3
     - unchanged
   * - static IR drop VDD / VSS
     - 1.74% / 1.77%
     - unchanged

Power is signed off at TT, where leakage is a small part of the block's
power, so the total falls by 0.5 mW only.

A trial against the hold target
-------------------------------

After r15, one more change was run on r14's placed and routed top in a
scratch clone (not committed): in the balance step on the routed tree,
stream input leaves still late at the fast corner with no faster flavour
left lost the trim cell that the tree step had put ahead of them (8 leaves,
rerouted with no DRC marker), followed by the routed repair and the ECO of
commit e89a9f3. Read in sessions of one corner on sign-off's parasitics:

* hold at FF +3.8 ps on ``in_tvalid``, whose leaf was not late and kept its
  trim, and +5.3 ps or more on every data and user input (r15: +0.9 ps);
* setup at SS +4.8 ps on the stream inputs, and −2.8 ps on the ``in_tready``
  output: the ECO's leakage step had taken that path to LVT on its own
  reading, which counts the port budgets from one register for both corners
  and read it more than 10 ps better than the slow corner's session;
* spread of the spine registers 50.3 ps at SS and 61.1 ps at FF, since the
  untrimmed leaves are now the earliest;
* 114 cells swapped by the ECO.

The change was not kept: it breaks the output budget and the SS spread's aim,
and leaves one input under +5 ps. It shows that the stream inputs' hold is
set by the trim that the tree step adds to raise their registers to the mean,
and that the ECO's leakage step must not judge port paths on the one-origin
reading; in r15 that reading did no harm (sign-off: ``in_tready`` +50.6 ps at
SS), but nothing in the step prevents it.

Run r16
-------

Commit c89a3bf leaves the cells on port paths out of the leakage step: those
on the worst path from each input port and to each output port (1,922 cells
on this layout). ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
c89a3bf with an empty build folder, in 41 minutes, gave::

  13685 of 14498 SLVT cells with 10.0 ps of setup slack or more back to LVT, 1922 cells on port paths left out; setup 6.2 ps, hold 1.2 ps
  SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS daejeon_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  flat: pass
  ports: pass
  area: pass
  clocks: pass
  outline: pass

``signoff run --release`` then passed on the tile (28 checks) and on the top
(30 checks). Against r15: 1,516 SLVT cells (1.8%) instead of 1,423, setup on
the ``in_tready`` output at SS +58.2 ps instead of +50.6 (r14: +58.1), hold
on the output ports at FF +57.9 ps instead of +59.6, power 218.7 mW, leakage
of the top's own cells 2.28 mW. Setup past the latches (+5.7 ps in a session
of the slow corner), hold at FF (+0.9 ps), the clocks and the IR drop are
those of r15. In the same clone ``make handoff``, ``make sta-handoff``,
``make sta-edges`` and ``make equivalence`` ran at c89a3bf: timed from its
views alone the top reads
setup at SS 0.00 ps on the lockup latches and +11.46 ps past them and hold at
FF +1.22 ps (``in_tdata[9]``), and the tile edges read as in r15.

The spread at FF
----------------

Run r15 leaves the tree as r14 built it. Read on r14's final layout with
sign-off's parasitics, one corner a session, by the clock leaf that drives
each spine register (mean arrival 440.4 ps at SS, 269.8 ps at FF):

.. list-table::
   :header-rows: 1

   * - SLVT cells on the leaf's clock path
     - leaves
     - lateness at FF beyond the SS deviation scaled to FF, mean (ps)
   * - 0
     - 1,617
     - −2.2
   * - 1
     - 80
     - +7.0
   * - 2
     - 31
     - +12.1
   * - 3
     - 73
     - +9.0
   * - 4
     - 42
     - +15.2

SLVT cells gain less from SS to FF than LVT ones, so every leaf that the
balance step sped up for the slow corner comes relatively late at the fast
one. The latest leaves (+34 to +39 ps at FF, +24 to +29 ps at SS) are the
K/V store's quarter gates of groups 2 and 3 under tap 1: one leaf buffer of
the builder drives their clock gates over a long net (26 ps of wire at FF,
79 ps of slew at the gate), and every cell below the tap is SLVT already. No
flavour swap moves them; 854 registers sit more than 17.5 ps after the mean
at FF, 67 more than 17.5 ps before it. One attempt at the cause was run on r14's placed top and stopped at the tree
stage: clock gates whose registers came more than 15 ps after the mean in
the estimate moved one level up the builder's tree (21 gates, then 19 in a
second pass). The upper nets then carried the far gates' wire, the latest
register came later instead of earlier (518.4 ps against 484.2 ps in the
estimate) and the leaf trim placed about 3,700 delay cells against r14's 782.
The change was dropped. By tap, the estimate after the builder already reads
tap 1's registers 13 to 20 ps after the mean and taps 0 and 2's 7 to 12 ps
before it; the leaf trim clips the early tail to 45 ps behind the latest
register but leaves those offsets, and routing and the fast corner widen
them.

Hand-off views
--------------

After the release runs, ``make handoff``, ``make sta-handoff`` and
``make sta-edges`` ran in r15's clone. Timed from its views alone, the top
read setup at SS −3.79 ps (``u_score_tree.g_pair[0].total[11]``) and hold at
FF −4.10 ps (``in_tdata[9]``), where sign-off had passed the same layout: the
views' SPEF and Liberty came from the router's extraction, and the
constraints counted the port budgets from the register at the slow corner's
mean. Commit 086c2a5 takes the top's SPEF from a parasitics-only sign-off run
on the final layout, writes its Liberty models on it, and writes the
constraints with both corners loaded. With that change applied in the same
clone, the views were written again from the same layouts, and
``make sta-handoff`` read setup at SS 0.00 ps on the lockup latches and
+11.46 ps past them, hold at FF +1.22 ps (``in_tdata[9]``). Sign-off reads
+0.9 ps there.

``make sta-edges``, flat against the tiles' Liberty views: setup at SS
+12.41 / +12.42 ps on the tiles' functional inputs, +65.06 / +64.81 ps on
their outputs, +67.22 / +64.91 ps on their scan inputs; hold at FF
+41.05 / +41.04, +24.15 / +24.11 and +134.59 / +134.80 ps.

CI and what was not run
-----------------------

CI's script (``.ci/run``) ran on commit e89a9f3 in a clean clone with an
empty environment: every step passed except the two Python steps, because
that environment's interpreter had no pytest and refused the install; the
same tests passed in the clone with the machine's interpreter (154 passed).
On commit 6d294c6, in a clean clone with the machine's environment and an
empty HOME, all ten steps passed. It was not run on commit c89a3bf, whose
change (the ECO's leakage step) CI reaches only through its equivalence
step; ``make equivalence`` ran in r16's clone and the equivalence check proved
both final netlists equal to the RTL.
Commit 086c2a5 also changes the library script that the own timing checks
share; ``make sta-checks`` ran again in r15's clone with it and every check
passed (flat, ports, area, clocks, outline).


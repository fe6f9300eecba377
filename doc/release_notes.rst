=========================
Daejeon-ATTN release 1.0
=========================

Release 1.0 is the first hand-off of Daejeon-ATTN, the causal attention
engine for one KV head group, as one hardened block ``daejeon_attn`` on
ASAP7 for 709 ps at SS. Both levels are built at the outline frozen for RTL
freeze, the tile at 53.730 × 91.800 um and the top at 477.144 × 298.35 um.
The release is a draft until the top is signed off. Every figure below comes
from the layouts at that outline: the tile's from run r07b, the top's from
run r08a.

Contents
========

* The RTL, frozen at commit c0bcc3a, with the Python model, the testbenches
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
========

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
   * - ``daejeon_attn``
     - SIGNOFF FAIL, 25 checks passed, 4 failed and 1 open
     - −8.9 ps on 5 endpoints, +2.1 ps
     - r08a

The top's failed checks in r08a are ``electrical`` (clock slew, below),
``rtl``, ``levels`` and ``record``. The ``rtl`` check could not pair one
register of the last egress column (``u_egress.command_valid[7][0]``) with
the RTL, and that register now stands among the retimed groups that the
equivalence run proves. ``levels`` asks for the tile's own sign-off run on
the same GDS first, as ``make signoff`` runs it. ``record`` compares the
figures with those recorded for the larger outline. DRC, LVS, IR, clocks,
power, crossings, equivalence and the bench passed. Run r08b is the top after
a revision of the timing ECO, judged by sign-off's slack, clocks,
electrical, power and levels checks only, and its figures below are named
so.

.. list-table::
   :header-rows: 1

   * - figure
     - tile (r07b)
     - top (r08a)
   * - die, um
     - 53.730 × 91.800
     - 477.144 × 298.35
   * - mean clock arrival after ``clk``, SS / FF, ps
     - 155.6 / 100.4
     - 434.5 / 268.2
   * - port registers from the mean, SS / FF, ps (limit 35.45)
     - 15.6 / 12.1
     - 25.2 / 13.1
   * - clock slew at the register pins at TT, ps (limit 60)
     - 33.3
     - 53.9
   * - static IR drop, % (limit)
     - 0.35 (0.8)
     - 1.88 (2.2), without the tiles' current
   * - power of the workload run at TT, mW
     - 8.54
     - 83.0 without the tiles, 219.7 with them (r08b)
   * - workload rate, MACs a cycle
     - 7.89
     - 128.00

The top's power and IR analysis in r08a took the tiles' power from their
Liberty views, which carry none, so both figures leave out the sixteen tiles.
Run r08b counted each tile with the 8.54 mW of its own run but did not
repeat the IR analysis.

The register-file ports of the tile, timed by ``make sta-ports`` on
sign-off's parasitics of the r07b layout in the functional mode, meet setup
at SS and hold at FF:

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

The hand-off views of the top have not been written at the frozen outline,
so the top has not yet been timed from them alone (``make sta-handoff``). The
tile's Liberty views were not compared with flat timing of the tile edges
(``make sta-edges``) at this outline either.

Open items
==========

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - top setup at SS, RoPE
     - −8.9 ps (r08a) and −5.5 ps after the revised ECO (r08b),
       ``u_rope.s1_stream`` to ``u_rope.s2_cos``
     - the routed tree clocks the RoPE's stage-1 register 79 ps after the
       stage-2 registers that it feeds, and the ECO's swaps to SLVT take the
       miss from −29.2 ps to this
   * - top setup at SS, softmax
     - ``u_score_tree.sum`` to ``u_softmax.round_up`` −3.1 ps (r08a and
       r08b), ``u_softmax.prob_p`` to ``u_softmax.align_small`` −3.7 ps
       (r08a, met in r08b)
     - not diagnosed
   * - top setup at SS, ``in_tvalid``
     - −2.9 ps into ``u_ingress.pin_valid`` (r08a), met in r08b
     - three hold buffers on the path
   * - clock slew at FF
     - 328 ps against 320 ps on three leaf inputs (r08a), 327 ps in r08b
     - one BUFx24 of the sequencer's popped gate branch drives leaves from
       71 to 292 um along the crowded band. Only a buffer on the wire would
       mend it, and a buffer pass on long clock wires after the tree broke
       the tile alignment (setup −159 ps).
   * - flat timing of the top
     - setup −16.0 ps at SS on paths inside the top, ``u_csr.ctrl_abort`` to
       ``u_kv_store.value_fill`` and the RoPE paths above (r08a)
     - the RoPE paths miss for the reason above, and the ``u_csr`` path was
       not diagnosed. Every path across a tile edge meets, with
       setup at SS of +83.1 ps into the tiles and 0.0 ps out of them (both
       through the scan lockup latches) and hold at FF of +24.3 and
       +16.2 ps. Every port path meets too.
   * - IR drop of the top with the tiles' current
     - not measured at the frozen outline
     - r08a counted the tiles at no power, and r08b ran no IR analysis

Known limits of the models
==========================

* The SRAMs have a typical timing view only. Every corner times them with
  it, with a 10% derate, and the IR analysis takes their power as specified
  (3 mW for each 256x128 macro, 2 mW for the seed macro), not as measured.
* ASAP7's extraction rules hold one RC model, so the SS, FF and TT SPEF and
  the Liberty at each corner share the same wire values.
* The Liberty views are timing models of the final layout, written by the
  router at one corner each. They carry no power or noise data.
* The hand-off SPEF is the router's extraction. Sign-off extracts its own,
  and sign-off's figures are the ones that count.

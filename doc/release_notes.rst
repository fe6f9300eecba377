=========================
Daejeon-ATTN release 1.0
=========================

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
========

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
==========

* The top's setup margin at SS is +1.1 ps past the lockup latches
  (``u_rope.s2_cos[0][13]`` and ``u_ingress.pin_valid``), so any change of
  the layout must be signed off again.
* Before its timing ECO the routed top reads setup −37.7 ps and hold −1.1 ps
  by the flow's own extraction (``signoff/pending``, for CI's flow check).
  The ECO on sign-off's parasitics is part of ``make``.
* The top's register tree is still the tree builder's, 7 to 10 levels and
  434 ps deep at SS. A hand-built trunk for the spine leaves was not built.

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

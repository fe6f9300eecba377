=========================
Daejeon-ATTN release 1.0
=========================

Release 1.0 is the first hand-off of Daejeon-ATTN, the causal attention
engine for one KV head group, as one hardened block ``daejeon_attn`` on
ASAP7 for 709 ps at SS. It is a draft until the layout at the frozen outline
is signed off. Figures marked r06c come from the last complete layout, at
the larger outline, and are replaced by those of the rebuild.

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

Each level is signed off by the machine's sign-off command (version 1.6d in
run r06c) on its final DEF and GDS, followed by the project's own checks (``make signoff``): scan shift
and reset simulation, flat timing of the top with its sixteen tiles, the
register-file ports of the tile, area, clocks and outline. Equivalence of
each final netlist to the RTL is run by ``make equivalence``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - run
   * - ``attn_tile``
     - SIGNOFF PASS, setup +23.7 ps at SS, hold +8.6 ps at FF
     - r06c
   * - ``daejeon_attn``
     - SIGNOFF OPEN, 28 checks pass, setup −2.8 ps at SS
     - r06c

Timed from the hand-off views alone (``make sta-handoff``: the top's
netlist, SPEF and functional SDC with the tile's and the SRAMs' Liberty, in
sign-off's timer), the r06c top reads setup −3.5 ps at SS on the same
``in_tvalid`` path (TNS −23.4 ps) and hold +8.1 ps at FF, against sign-off's
−2.8 ps and +7.2 ps. The views are thus within 1 ps of sign-off on both.

The register-file ports of the tile meet setup at SS by 23.7 ps
(``rd_update``) and more, and hold at FF by 16.9 ps (``rd_update``) and
more, on sign-off's parasitics (r06c). The tile's Liberty views agree with
flat timing of the tile edges within 0.6 ps on every functional path (r06c).

Open items
==========

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - top setup at SS
     - −2.8 ps on 26 ``in_*`` port paths, TNS −25.8 ps (r06c)
     - the router's repair reads these paths met, and sign-off's extraction
       reads them a few ps slower
   * - utilization
     - tile 56.7% against 68 ± 2, top 57.8% against 62 ± 2 (r06c)
     - r06c was built at the larger outline. The frozen outline (tile
       53.730 × 91.800 um, top 477.144 × 298.35 um) is derived for the
       bands and is being built.
   * - flat timing of the top
     - setup −99.4 ps at SS on ``in_*`` paths, hold −25.4 ps at SS and
       −19.1 ps at FF on port paths (r06c)
     - the flat mean clock arrival takes in the tile registers, about
       120 ps after the spine's, while the port budgets count from the
       top's own registers. Every tile-edge path meets setup and hold.
   * - clock alignment of tile and spine registers
     - tile registers about 120 ps after the spine's at SS (r06c)
     - the trunk reaches the tile pins later than planned, and delaying the
       spine's tree would add to every port path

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
  and on the same SPEF its timer read the tile's output port paths up to
  33 ps apart from the router's timer (r06c), so sign-off's figures are the
  ones that count.

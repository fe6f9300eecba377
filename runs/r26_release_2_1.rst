==============================
r26: the release run of 2.1
==============================

Run r26 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 925f35e, with an empty build folder, the locked files beside the
clone and an empty HOME, on 8 threads. It rebuilt both levels from
synthesis, ran the four sign-off configurations one after the other and
then the project's own checks. In the same clone we then ran ``signoff run
--release`` on the two 1.5 GHz configurations, ``make equivalence``, ``make
handoff``, ``make sta-handoff`` and ``make sta-edges``. Commit 925f35e
changes no input of the layout against commit 1433096: the final DEFs of
both levels are byte-identical to those that run r25 timed in the working
build (``runs/r23_exact_position.rst``).

Sign-off
========

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS
     - hold at FF
     - power at TT (clock network)
     - static IR, worst rail
   * - ``attn_tile_1500``
     - SIGNOFF PASS, 27 passed
     - +25.1 ps
     - +9.1 ps
     - 9.38 mW (1.96)
     - 0.36% (VDD)
   * - ``attn_tile``
     - SIGNOFF PASS, 27 passed
     - +55.2 ps
     - +9.1 ps
     - 8.83 mW (1.84)
     - 0.34% (VDD)
   * - ``daejeon_attn_1500``
     - SIGNOFF PASS, 29 passed
     - +0.5 ps (``in_tdata[17]``)
     - +4.2 ps (``in_tdata[38]``)
     - 234.5 mW (11.6)
     - 1.82% (VSS)
   * - ``daejeon_attn``
     - SIGNOFF PASS, 29 passed
     - +15.5 ps (``in_tdata[17]``)
     - +4.2 ps (``in_tdata[38]``)
     - 223.9 mW (10.9)
     - 1.73% (VSS)

The items not applicable were frozen, antenna, rebuilt, faults and record
at both levels, and macros and levels at the tile. Each top counts its 16
tiles with the power of the tile's run at the same period. From the top's
report at 667 ps::

    PASS  slack        39 of 39 items passed, 429 s
    PASS  ir           2 of 2 items passed, 1055 s
    PASS  clocks       16 of 16 items passed, 1184 s
    PASS  drc          3 of 3 items passed, 1858 s
    drop/VDD: 1.699 % (at most 2.2), 11.9 mV at clkbuf_leaf_10_clkspine_tap_0_net (99.9, 140.67)
    drop/VSS: 1.819 % (at most 2.2), 12.7 mV at clkbuf_leaf_8_clkspine_tap_2_net (392.04, 149.04)
    port_skew/func/SS/clk: 0.019491 ns (at most 0.03335), u_egress.out_tdata[170]$_DFF_P_/CLK at 0.4877, mean 0.4682; 0 of 438 port registers over
    SIGNOFF PASS daejeon_attn_1500: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the tiles' power counted, the worst VSS drop no longer lies at
``clkspine_tap_3``, which runs r23 and r24 read at 2.80% before commit
1433096 moved it onto its stripe, but at a leaf buffer of ``clkspine_tap_2``
at (392.04, 149.04) um, in the row of the moved tap, at 1.82% against the
limit of 2.2%.

With ``--release``, ``attn_tile_1500`` passed 28 checks and
``daejeon_attn_1500`` 30, the record check among them (17 of 17 items
against the ``runs/signoff.csv`` that ``--record`` had written in the same
clone)::

    PASS  bench        16 of 16 items passed, 102 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS daejeon_attn_1500: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing of the top with its 16 tiles
     - 667 ps: setup at SS +4.76 ps (``u_egress.skid_count[0]`` to
       ``u_sequencer.chunk_start_open``), hold at FF +6.37 ps
       (``in_tdata[38]``); 709 ps: +28.65 ps (``in_tdata[17]``), +6.37 ps;
       shift mode met (setup +4,645.6 ps, hold +10.3 ps)
   * - register-file ports of the tile
     - worst setup at SS +26.18 ps at 667 ps and +55.20 ps at 709 ps,
       worst hold at FF +17.72 ps (``rd_update``)
   * - area and SLVT share
     - tile 68.3% (67.7% without its 192 spare cells), SLVT 19.8% of
       cells; top 63.0% (62.8% without its 912), SLVT 2.7% of cells
   * - clocks
     - top registers' mean at SS 465.2 ps (446.3 to 487.0), at FF 284.8 ps
       (266.6 to 312.0); tiles' clock pins 179.8 ps and SRAMs 40.9 ps
       ahead of the registers' mean at SS
   * - outline
     - tile core 53.406 × 91.530 um at 67.9%, top 61.9% of the core less
       the tiles, die 1.599:1
   * - scan shift
     - top chains 13,317 to 13,318 flops, tile chains 1,299 to 1,302, every
       chain shifted through
   * - four-state reset
     - RTL: 417 items at the top and 13 at the tile, none unknown; both
       netlists pass at the ports
   * - equivalence (``make equivalence``)
     - EQUIVALENT for both levels (tile and top, final netlists against
       the RTL, ``scan_en`` held at 0)
   * - hand-off views timed alone (``make sta-handoff``)
     - 667 ps: setup at SS +1.61 ps (``in_tdata[17]``), hold at FF
       +4.11 ps (``in_tdata[38]``); 709 ps: +16.61 ps and +4.11 ps. The
       views' manifest names commit 925f35e "with local changes", which
       are the figures that ``--record`` wrote into ``runs/signoff.csv``
   * - tile edges inside the top, flat against the views (``make sta-edges``)
     - flat against views at 667 ps: functional inputs' setup +10.57 /
       +9.34 ps, outputs' +20.35 / +20.18 ps, scan inputs' +47.95 /
       +45.00 ps; hold at FF within 1.0 ps of flat on every edge; the
       scan outputs read 0.00 ps of setup at the borrowing lockup latches

The flat timing script reads the stream inputs with more setup than
sign-off's slack check does (+28.65 against +15.5 ps on ``in_tdata[17]`` at
709 ps). The cause of that difference was not
examined in this run; sign-off's check is the one that decides.

Time
====

``make signoff`` took 106 minutes (04:00 to 05:47): both flows to the final
GDS in 15 minutes, the tile's two runs in 9, the top's in 31 (667 ps) and
32 (709 ps), then the own checks in 19. The
release runs took 4.3 minutes (tile) and 34 minutes (top), ``make
equivalence`` 34 s, ``make handoff`` 8.0 minutes, ``make sta-handoff`` 5.0
minutes and ``make sta-edges`` 1.0 minute. The whole run ended at 06:40,
2 hours 40 minutes after it started.

Not run here: the mutant draws with other seeds.

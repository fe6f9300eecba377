==================================================================
r27: the seed access against a reseed, and the release run of 2.2
==================================================================

Release 2.1 could hang its APB port. A seed access that the ``clk`` side
accepted in the very cycle in which the RoPE decided a row's reseed went on
to wait for that reseed's 32 reads, since ``rope_open`` was still true in
that cycle and ``seed_req``, which holds reseeds back, rose one cycle later.
The reads advance only with the RoPE's output, so when the row was then held
at the CHUNK_LEN limit, at a Q set or behind an egress stall, the access
never ended. Every later access waited behind ``seed_pending``, and after a
minimum-length ``presetn`` the next access took the old one's acknowledge
and returned a seed word.

The mend is in ``rope_open`` (commit 609a642). It is now false while a first
beat waits at the RoPE's input, and its WINDOW_WAIT term also asks that no
WINDOW_BASE re-evaluation is due and that the reseed sequence is idle. A
seed access is therefore accepted only in a cycle in which no reseed can
start, finds the seed port free, holds every reseed back from the next cycle
on and raises its acknowledge 6 ``clk`` cycles after acceptance. Step word
and WINDOW_BASE accesses take the same acceptance rule; they never waited,
since they are acknowledged in the cycle after acceptance. An access that
meets a first beat at the RoPE's input ends with PSLVERR.

The seed race testbench
=======================

``daejeon_attn_seed_race_tb`` (commit dbb1ad9) runs two tests from vectors
that ``scripts/gen_seed_race_vectors.py`` builds from the model.
``seed_hold`` sweeps a seed read or write-back over 50 start offsets against
the K row that opens the next chunk and is then held at the CHUNK_LEN limit,
four times with ``pclk`` moved between sweeps, and after CHUNK_BASE and
chunk_start checks the Q rows' outputs. ``seed_preset`` sweeps a seed read
over 20 offsets against a Q row at 64 that waits for its Q set behind a
stopped egress, twice, then pulses ``presetn`` for 8 ``pclk`` cycles and
reads CHUNK_LEN in the first ``pclk`` cycle after it. A sweep that shows one
outcome only has missed the decision cycle, and fails.

.. list-table::
   :header-rows: 1

   * - RTL, 12 rows, 709 ps
     - ``seed_hold``
     - ``seed_preset``
   * - 816d0e0 (release 2.1)
     - BENCH FAIL: 124 accesses ended without PSLVERR, 71 with, 5 timed out
     - BENCH FAIL: 27, 10 and 3 timed out; the CHUNK_LEN read returned
       0x000015ed where 0x040 was expected
   * - 609a642
     - BENCH PASS: 126 without PSLVERR, 74 with, none timed out, longest
       7 ``pclk`` cycles
     - BENCH PASS: 27 and 13, every read after ``presetn`` 0x040

On release 2.1's RTL the sweeps read ``eeeeeeeeeeeeeeeeeeH...`` by offset
(``e`` PSLVERR, ``H`` hung, ``.`` served): the hang lies exactly between the
accesses that met the row in the RoPE and those that came before it. A probe
in a copy of the bench on ``u_csr.execute`` and ``u_rope.decide`` found 5
accesses of ``seed_hold`` and 3 of ``seed_preset`` accepted in the decision
cycle; every one hung on the old RTL and ended with PSLVERR on the new. Both
tests also pass at 667 ps and, through ``scripts/run_rows4.sh``, at 4
resident rows. A flipped expected word, a changed CHUNK_LEN and a sweep that
misses the decision cycle each ended BENCH FAIL. The WINDOW_WAIT terms of
the new rule are not exercised by a test.

The layout
==========

``make`` laid the top out again from the changed RTL. Its route stage first
stopped in the clock repeaters (``RSZ-3006``): the tree builder had hung two
SRAM trunk buffers, which are dont_touch, and 16 branch buffers on
``clkspine_tap_3_net``, and the net was routed to 435 um, over the 380 um at
which a clock net takes repeaters (r26: 364 um). The buffer insertion
refuses a net with any dont_touch cell on it, so commit cad0000 frees those
cells for the insertion alone. The net took a west repeater for 5 loads and
an east one for 13.

.. list-table::
   :header-rows: 1

   * - top at 667 ps
     - r26 (release 2.1)
     - r27
   * - stream port hold after the routed pad (router's extraction)
     - +0.8 ps
     - +9.1 ps
   * - timing ECO on sign-off's parasitics, before / after
     - setup +1.5 / +1.5 ps, hold +0.6 / +4.1 ps (18 port paths slowed)
     - setup -0.3 / -0.3 ps, hold +7.7 / +7.7 ps (no cell changed)
   * - sign-off setup at SS
     - +0.5 ps (``in_tdata[17]``)
     - +1.1 ps (``in_tdata[41]``)
   * - sign-off hold at FF, stream inputs
     - +4.2 ps (``in_tdata[38]``)
     - +9.5 ps (``in_tuser[12]``)
   * - global-routing cells over capacity
     - 11, worst 133%
     - 31, one with no capacity, the others at most 117%

The top's worst hold at FF is now +7.7 ps on a scan path inside the ingress
(``u_ingress.pin_user[3]`` to ``pin_user[5]``), so the +5 ps aim on the
stream inputs is met on this layout. The flow's own check of the routed top
before the ECO no longer fails on the stream inputs but on the output path
of ``in_tready`` (-5.8 ps at SS by its extraction, +53.9 ps by sign-off);
``signoff/pending`` names that path now. The final DEF of the working build
and that of the release run are byte-identical, and the tile's is release
2.0's.

Sign-off
========

Run r27 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit dbb1ad9, with an empty build folder, the locked files beside the
clone and an empty HOME, on 8 threads. It rebuilt both levels from
synthesis, ran the four sign-off configurations one after the other and
then the project's own checks. In the same clone we then ran ``signoff run
--release`` on the two 1.5 GHz configurations, ``make equivalence``, ``make
handoff``, ``make sta-handoff`` and ``make sta-edges``.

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
     - +1.1 ps (``in_tdata[41]``)
     - +7.7 ps (a scan path in the ingress)
     - 234.2 mW (11.1)
     - 1.75% (VSS)
   * - ``daejeon_attn``
     - SIGNOFF PASS, 29 passed
     - +16.1 ps (``in_tdata[41]``)
     - +7.7 ps
     - 223.7 mW (10.5)
     - 1.66% (VSS)

The items not applicable were frozen, antenna, rebuilt, faults and record
at both levels, and macros and levels at the tile. Each top counts its 16
tiles with the power of the tile's run at the same period. The seed race
testbench ran in the top's coverage and mutant checks, and the mutant draw
caught 29 of 30 (96.7%), its one survivor release 1.1's in the tile's clock
gate. From the top's report at 667 ps::

    PASS  slack        39 of 39 items passed, 508 s
    PASS  ir           2 of 2 items passed, 999 s
    PASS  clocks       16 of 16 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 1883 s
    drop/VDD: 1.7237 % (at most 2.2), 12.1 mV at clkbuf_leaf_1_clkspine_tap_0_net (99.846, 169.29)
    drop/VSS: 1.7466 % (at most 2.2), 12.2 mV at clktrunk_sram_2 (99.738, 169.02)
    port_skew/func/SS/clk: 0.027959 ns (at most 0.03335), u_egress.out_tuser[23]$_DFF_P_/CLK at 0.4951, mean 0.4672; 0 of 438 port registers over
    SIGNOFF PASS daejeon_attn_1500: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst drop now lies at the west end of the spine, by the SRAM trunk
buffer of ``clkspine_tap_0``, and the register spread at the ports has grown
from 19.5 to 28.0 ps of the 33.35 ps allowed.

With ``--release``, ``attn_tile_1500`` passed 28 checks and
``daejeon_attn_1500`` 30, the record check among them (17 of 17 items
against the ``runs/signoff.csv`` that ``--record`` had written in the same
clone)::

    PASS  bench        16 of 16 items passed, 104 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS daejeon_attn_1500: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing of the top with its 16 tiles
     - 667 ps: setup at SS +9.86 ps (``u_sequencer.popped_data[0]`` to
       ``u_kv_store.g_group[3].g_quarter[2].data[0]``), hold +7.23 ps at SS
       (``in_tuser[12]``) and +7.73 ps at FF; 709 ps: setup +26.94 ps
       (``in_tdata[41]``), hold as at 667 ps; shift mode met (setup
       +4,620.8 ps, hold +11.2 ps)
   * - register-file ports of the tile
     - worst setup at SS +26.18 ps at 667 ps and +55.20 ps at 709 ps,
       worst hold at FF +17.72 ps (``rd_update``), as in r26
   * - area and SLVT share
     - tile 68.3% (67.7% without its 192 spare cells), SLVT 19.8% of
       cells; top 62.9%, SLVT 2.7% of cells
   * - clocks
     - top registers' mean at SS 458.2 ps (440.4 to 486.0), at FF 280.4 ps
       (264.8 to 308.3); tiles' clock pins 178.3 ps and SRAMs 35.7 ps
       ahead of the registers' mean at SS
   * - outline
     - tile core 53.406 × 91.530 um at 67.9%, top 62.0% of the core less
       the tiles, die 1.600:1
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
     - 667 ps: setup at SS +2.81 ps (``in_tdata[41]``), hold at FF
       +7.73 ps (the scan path of the sign-off figure); 709 ps: +17.81 ps
       and +7.73 ps. The views' manifest names commit dbb1ad9 "with local
       changes", which are the figures that ``--record`` wrote into
       ``runs/signoff.csv``
   * - tile edges inside the top, flat against the views (``make sta-edges``)
     - flat against views at 667 ps: functional inputs' setup +14.24 /
       +14.22 ps, outputs' +21.99 / +21.51 ps, scan inputs' +70.50 /
       +67.54 ps; hold at FF within 1.4 ps of flat on every edge; the
       scan outputs read 0.00 ps of setup at the borrowing lockup latches

Time
====

``make signoff`` took 116 minutes (08:50 to 10:46): both flows to the final
GDS in 21 minutes, the tile's two runs in 14, the top's in 31 (667 ps) and
31 (709 ps), then the own checks in 19. The release runs took 4.7 minutes
(tile) and 32 minutes (top), ``make equivalence`` 37 s, ``make handoff``
7.7 minutes, ``make sta-handoff`` 5.2 minutes and ``make sta-edges`` 1.1
minutes. The whole run ended at 11:38, 2 hours 48 minutes after it started.

Not run here: the mutant draws with other seeds, and a test of the
WINDOW_WAIT terms of the RoPE's open rule.

======================================
r21 and r22: the release runs of 2.0
======================================

Runs r21 and r22 are each ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone, with an empty build folder, the locked files beside the clone
and an empty HOME, on 8 threads: r21 of commit 39d8825 and r22 of commit
b7e3dc3. Each rebuilt both levels from synthesis, ran the four sign-off
configurations one after the other and then the project's own checks. In
the same clone we then ran ``signoff run --release`` on the two 1.5 GHz
configurations, ``make equivalence``, ``make handoff`` and ``make
sta-handoff``. Run r22 is the release run.

Run r21 passed ``make signoff`` (88 minutes, all four configurations SIGNOFF
PASS, every own check passing) and the tile's release run, but the top's
release run at 667 ps failed its record check::

    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 234.63, recorded as 225.81 (within 4.52)

The top counts each tile with the power of the tile's own sign-off run.
Without a named report it took the latest tile run under ``build/signoff``:
in ``make signoff`` that was the 709 ps run (8.83 mW a tile), since the
tiles run in the order 667, 709, and in the release run the 667 ps one
(9.38 mW). The recorded 225.8 mW of the 1.5 GHz top, and run r20's figure
with it, therefore counted the tiles at 709 ps. Commit b7e3dc3 gives each
grade's configuration its own ``[[macro]]`` for the tile, whose report is the
tile's run at the same period. A power-only sign-off run of the 1.5 GHz top
on run r20's layout then read 234.6 mW, and the 709 ps top keeps 224.1 mW.
Nothing else changed between r21 and r22.

What changed in the layout since run r20
========================================

Run r20 signed off the same layouts in a working build folder, with hold
at FF +4.5 ps on ``in_tuser[6]`` against the aim of +5 ps on every port.
That path had 15.4 ps of setup at SS, so the window was wide enough and
only its place in it was wrong. The top's timing ECO now ends with a step
on the input port paths (commit 39d8825): a path whose hold at FF reads
under 6 ps in the ECO's session takes the slower twin of one data cell at a
time, from the register back, while its own setup stays at 6 ps or more and
the block's worst setup and hold get no worse. The twins have the same footprint, so no cell or
wire moves and sign-off's parasitics stay valid.

From the ECO's log in r22::

    [INFO FLW-0975] port budgets' origin u_kv_store.g_group[3].value_read_word[96]$_DFF_P_/CLK: offset from the mean 0.23 ps for hold at the fast corner, 0.18 ps for setup at the slow one
    [INFO FLW-0974] 3 of 4 input port paths under 6.0 ps of hold raised to it, 3 cells slowed; setup -2.5 ps, hold 5.7 ps

.. list-table::
   :header-rows: 1

   * - stream input (sign-off, 667 ps)
     - hold at FF, r20
     - hold at FF, r22
     - setup at SS, r20
     - setup at SS, r22
   * - ``in_tuser[6]``
     - +4.5 ps
     - +5.7 ps
     - +15.4 ps
     - +12.1 ps
   * - ``in_tdata[47]``
     - +4.6 ps
     - +5.7 ps
     - +15.2 ps
     - +11.7 ps
   * - ``in_tuser[10]``
     - +4.9 ps
     - +6.5 ps
     - +16.2 ps
     - +10.5 ps
   * - ``in_tuser[8]`` (worst in r22, left alone: its setup read 6.0 ps in the ECO)
     - +5.2 ps
     - +5.2 ps
     - +9.7 ps
     - +9.7 ps
   * - worst of all 87 stream inputs
     - +4.5 ps
     - +5.2 ps
     - +1.3 ps (``in_tuser[12]``)
     - +1.3 ps (``in_tuser[12]``)

The ECO's session read the worst port's hold 0.7 ps above sign-off
(``in_tuser[8]``, 5.9 against 5.2 ps), and the port paths' setup 4 to 7 ps
below it. The offsets of the budgets' origin from each corner's mean
(0.2 ps) account for little of that, so the margin of 1 ps over the aim is
kept and the setup floor errs on the safe side.

Sign-off
========

Every stage of both levels was rebuilt: the databases up to the top's
routed layout and the tile's final layout are byte-identical to run r20's,
and the top's final layout differs in the three cells above. Run r22's
final DEFs of both levels are byte-identical to run r21's.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS
     - hold at FF
     - power at TT (clock network)
   * - ``attn_tile_1500``
     - SIGNOFF PASS, 27 passed
     - +25.1 ps
     - +9.1 ps
     - 9.38 mW (1.96)
   * - ``attn_tile``
     - SIGNOFF PASS, 27 passed
     - +55.2 ps
     - +9.1 ps
     - 8.83 mW (1.84)
   * - ``daejeon_attn_1500``
     - SIGNOFF PASS, 29 passed
     - +1.3 ps
     - +5.2 ps
     - 234.6 mW (11.2)
   * - ``daejeon_attn``
     - SIGNOFF PASS, 29 passed
     - +16.3 ps
     - +5.2 ps
     - 224.1 mW (10.6)

The items not applicable were frozen, antenna, rebuilt, faults and record
at both levels, and macros and levels at the tile. From the top's report at
667 ps in r22::

    PASS  slack        39 of 39 items passed, 480 s
    PASS  ir           2 of 2 items passed, 849 s
    PASS  clocks       16 of 16 items passed, 988 s
    PASS  drc          3 of 3 items passed, 1586 s
    port_skew/func/SS/clk: 0.022863 ns (at most 0.03335), u_ingress.pin_valid$_DFF_P_/CLK at 0.4491, mean 0.4719
    drop/VSS: 1.665 % (at most 2.2), 11.7 mV at clkbuf_1_0_0_clkspine_tap_1_net (151.308, 149.04)
    SIGNOFF PASS daejeon_attn_1500: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--release``, ``attn_tile_1500`` passed 28 checks and
``daejeon_attn_1500`` 30.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing of the top with its 16 tiles
     - 667 ps: setup at SS +3.04 ps (score tree), hold at FF +6.09 ps
       (``in_tuser[8]``); 709 ps: +26.42 ps, +6.09 ps; shift mode met
   * - register-file ports
     - worst setup at SS +26.18 ps at 667 ps (``rd_update``), worst hold
       at FF +17.72 ps
   * - area and SLVT share
     - tile 68.3% (67.7% without its 192 spare cells), SLVT 19.8% of
       cells; top 63.3% (63.1% without its 912), SLVT 2.1%
   * - clocks
     - top registers' mean at SS 463.4 ps (435.0 to 489.0), at FF 284.3 ps
   * - scan shift
     - top chains 13,317 to 13,318 flops, tile chains 1,299 to 1,302, every
       chain shifted through
   * - four-state reset
     - RTL: 417 items at the top and 13 at the tile, none unknown; both
       netlists pass at the ports
   * - equivalence (``make equivalence``)
     - EQUIVALENT
   * - hand-off views timed alone (``make sta-handoff``)
     - 667 ps: setup at SS +2.93 ps (``in_tuser[12]``), hold at FF
       +5.24 ps (``in_tuser[8]``); 709 ps: +17.93 ps and +5.24 ps. The
       views' manifest names commit b7e3dc3 "with local changes", which
       are the figures that ``--record`` wrote into ``runs/signoff.csv``

Time
====

``make signoff`` took 87 minutes in r22 (5,215 s; r21 5,299 s): both
flows to the final GDS in 15 minutes, the four sign-off runs one after the
other (the tile 4 minutes at each grade, the top 27 and 23), then the own
checks four at a time in 14 minutes. The
release runs took 3.4 minutes (tile) and 27.7 minutes (top), ``make
equivalence`` 25 s, ``make handoff`` 6.3 minutes and ``make sta-handoff``
3.9 minutes.

Not run here: ``make sta-edges`` (the tile edges inside the top, flat
against views) and the mutant draws with other seeds. The global-routing
congestion figure (106% in one area) is the flow's own report of this
run's global route, which is byte-identical to run r20's.

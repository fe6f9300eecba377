=====================================================================
r06: the top's clock trunk, the routed top, and its whole sign-off run
=====================================================================

This pass carried the top from placement to GDS and signed off both levels
whole in both modes. The tile's run (the r05 layout, rebuilt unchanged from
commit 12a7c6a) ended SIGNOFF PASS, 26 checks passed. The top's first whole
run (r06a, layout of commit 9a75a5c) passed 25 checks and failed four, and
the fixes for those went into the layout of the second run (r06b, commit
8e40f50), which failed slack alone. The third run (r06c, commit cd65261) is
of the same flow rebuilt from synthesis, as a clean checkout builds it, and
ends SIGNOFF OPEN with slack its only open item. Each run wrote its figures to
``signoff.csv``, r06c last.

Clock tree
----------

The first top tree, built by the tree builder with the tile and SRAM clock
pins on it, spread from 423 to 841 ps at SS with 70 mm of clock wire and took
15,500 hold buffers. Two things caused most of it. The default BUFx4 buffers
made the register tree alone 586 to 617 ps deep (12 levels), and the builder
balanced the tiles and SRAMs on a macro tree of their own, far from the spine
registers. With BUFx12f and BUFx16f leaves, a BUFx24 root and a 25 ps skew
bound, the register tree alone is 401 to 439 ps.

The tiles now get a trunk of their own. An entry buffer above the ``clk`` pin
drives the register tree's root and an H-tree over the eight tile columns
(``flow/daejeon_attn/cts_trunk.tcl``). Each SRAM gate is moved beside its
macro's clock pin and clocked from the tree net whose arrival puts the SRAM
about 60 ps ahead of the spine registers, through a small buffer so that no
long stub loads the upper tree. The register tree's root is then delayed one
buffer at a time until hold into the tiles is met at the fast corner. With the
r05 tile, whose insertion fell from 323 to 254 ps, that took none to two
buffers from one build to the next, against seven with the r04 tile. After the tree the scan chains are
stitched again by clock leaf, which took the tree step's hold buffers from
13,900 to about 1,500. From the flow log of r06c::

  [INFO FLW-0945] 0 delay buffers at the register tree root, worst hold into the tiles 3.3 ps
  [INFO FLW-0946] registers  22600 pins, 472.1 to 505.4 ps, mean 489.8
  [INFO FLW-0947] tiles         16 pins, 328.7 to 330.3 ps, mean 329.5
  [INFO FLW-0948] SRAMs         17 pins, 378.2 to 444.4 ps, mean 425.5

Timed on extracted wires by ``make sta-clocks`` (r06c), the registers arrive
at 422 ps (SS) and 260 ps (FF) on average, the tile pins at 286 and 176 ps,
and the SRAMs 53 and 47 ps ahead of the registers. The tile registers
therefore stand about 120 ps behind the spine registers at SS, not level with
them as planned. Every tile-edge path still meets setup and hold when timed flat.

Die and routing
---------------

On the 494 × 309 um die the spine was over 64% full and global routing
overflowed by 22,700 tracks, all of it horizontal in a strip at x = 150 to
225 um where the RoPE's cells sit in the columns between SRAMs, crossing the
SRAMs on M4 and M6 alone. The repair after global routing then added 36,000
buffers to nets over the tiles for sharper edges, which no limit asks for, and
the overflow grew to 138,000. The die is now 509.76 × 318.6 um, with 4.75 um
channels and the tile origins on a 0.432 um grid so that their M5 pins meet
the top's tracks, and the top skips that repair. Overflow fell to 874 tracks
and the detailed router ended with 0 violations (1,261 tracks and 0 in
r06c).

Sign-off
--------

r06a failed these checks::

  FAIL  slack  setup/func/SS: -0.001282 ns, g_tile[0].u_tile/score_valid to u_score_tree.g_pair[0].u_capture_gate.u_icg/ENA; 10 of 50193 endpoints miss
  FAIL  electrical  slew/func/SS: 164 pins over; worst max_length13505/A 0.4115 ns (at most 0.32), u_softmax.round_integer[15]$_DFF_P_/SE 0.4088 ns
  ERROR equiv, rtl  [[inserted]] ports: g_tile*.u_tile/scan_in* matches no port of the final netlist

The slew misses were all on the ``scan_en`` tree, which the repair leaves
alone under its case analysis. Its tree is now built with the case lifted and
made of BUFx6f buffers. The setup miss was 1 ps of extraction against the
router's estimate, and the tree step now repairs setup to +5 ps. The tiles'
scan inputs, which the chains drive and the RTL ties low, are held at 0 for
equivalence instead of being named as ports.

Earlier whole runs on the same layout had shown the other classes, each
fixed before r06a: every netlist run of the bench failed at cycle 1 because
the egress sink counted a beat from the random start while ``rst_n`` was low;
shift-mode hold missed by up to 235 ps on 1,000 functional D inputs and clock
gate enables between the ``clk`` and ``pclk`` trees, which capture nothing
while shifting; ``out_tready`` met logic with no buffer; the IR check had no
source until the bumps were given; and the crossings, the 17 lockup latches
and the registers that the RTL check cannot pair were not yet listed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first tree (before)
     - r06a
     - r06b
     - r06c
   * - register tree at SS, flow estimate (ps)
     - 423 to 841 with the macros
     - 474 to 517
     - 474 to 513
     - 472 to 505
   * - hold buffers in the tree step
     - 15,554
     - 1,609
     - 1,834
     - 1,525
   * - global route overflow (tracks)
     - 22,727 (494 × 309 um die)
     - 874
     - 783
     - 1,261
   * - router DRC
     - not routed
     - 0
     - 0
     - 0
   * - setup, SS, sign-off (ps)
     - not routed
     - −1.3
     - −5.4
     - −2.8
   * - hold, FF, sign-off (ps)
     - not routed
     - +6.6
     - +3.3
     - +7.2
   * - static IR drop, VDD / VSS (limit 2.2%)
     - not run
     - 1.90% / 1.80%
     - 1.90% / 2.02%
     - 1.59% / 1.69%
   * - power at TT, workload (mW)
     - not run
     - 213.4
     - 213.3
     - 213.5
   * - checks failed
     - 
     - slack, electrical, equiv, rtl
     - slack
     - none (slack open)

The own checks of r06c (``make sim-checks sta-checks``): scan shift passes on
every chain (tile 1,299 to 1,302 flops, top 12,249 to 14,894 through the
tiles) and the reset runs pass at both levels on RTL and netlist. The
register-file ports meet setup at SS by 48.7 ps (``rd_drain``) and more, and
hold at FF by 31.2 ps (``wr_update``) and more. SLVT is 12.4% of the tile's
cells and 9.4% of the top's. Utilization is 56.7% in the tile and 57.8% in
the top, outside both bands. Flat timing of the top with all sixteen tiles
fails: setup at SS by 99.4 ps on the ``in_*`` port paths and hold by 19.1 to
25.4 ps on port paths, because in the flat design the mean clock arrival
that the port budgets count from takes in the 83,000 tile registers, about
120 ps later than the spine's. The tile-edge paths close flat: into the tiles
setup +126.6 ps (SS) and hold +15.0 ps (FF), out of them setup +0.0 ps into
the lockup latches and +53.9 ps elsewhere (SS) and hold +45.6 ps (FF).

r06b passed 28 checks and failed slack alone: setup at SS missed by 5.4 ps
on one score capture gate, whose enable comes from a tile's ``score_valid``
about 390 ps after the tile's clock pin and crosses 280 ps of spine. Its
TNS is the same 5.4 ps. A side build that clocks the four capture gates one
buffer later met that gate but missed by 2.3 ps on 21 ``in_*`` port paths
(sign-off's slack check alone, not committed), so the change was left out.
The flow's own timing of r06b read setup −1.7 ps at SS on the ``in_*``
paths.

r06b's layout had started its placement from the floorplan of an earlier
build, and the same committed flow rebuilt from synthesis gives a slightly
different top (1,173 buffers in the scan_en tree against 1,115, no root delay
buffer against one). r06c is that rebuild, and a clean checkout in CI
reproduced its flow figures (setup 0.0 ps at slow, hold +2.3 ps at fast).
Its one open item is setup at SS, −2.8 ps on 26 ``in_*`` port paths (worst
``in_tvalid`` to ``u_ingress.pin_valid``, TNS −25.8 ps), where the router's
repair read them met. These misses lie within the few picoseconds that
separate the router's repair from sign-off's extraction, and an ECO on the
routed database with sign-off's parasitics is the next step.

Not checked
-----------

The tile registers' alignment with the spine registers is measured, not
mended. The flat port misses are not judged by sign-off, whose port budgets
count from the top's own registers. Top mutants 16 and 18 survive, as before.

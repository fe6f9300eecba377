===================================================
r04: tile routed to GDS, and its first sign-off run
===================================================

The tile was carried through the clock tree, routing and GDS at commit f7cb09b
(the same RTL as r02). On extracted wires it meets setup at SS by +18.7 ps and
hold by +17.4 ps at SS and +10.1 ps at FF, with no router violation, no antenna
violation and an overflow of 0. Cells grew to 17,496 (3,250 um², 56% after
routing).

Two changes decided it. The tree first spent skew on setup and spread the
registers by 100 to 120 ps, so every scan hop needed hold buffers. Built for
skew alone it gave 50 ps of skew and 310 to 359 ps of latency. The chains were
then stitched again by clock leaf after the tree, which cut hold buffers from
5,346 to 1,221.

The first whole sign-off run of the tile (both modes) passed lock, design,
bench, coverage, mutants, size, structure, crossings, gatesim, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
slack, electrical, sdc, constrained and exceptions. Figures from it:
setup_slack_ns = 0.023, hold_slack_ns = 0.0098, power_mw = 8.119. Open::

  equiv   5205 of 5205 registers' next states differ (scan not declared under [[inserted]])
  rtl     the same cause
  clocks  port_skew/func/SS/clk: 0.039173 ns (at most 0.03545), 106 of 315 port registers over
  record  runs/signoff.csv has no row yet

The top's clock tree is not done. Its first trees were 415 to 841 ps deep with
about 70 mm of clock wire and clocked the SRAMs after the registers; the likely
cause is a trunk from the south pin that goes round the south tiles instead of
crossing them on M7. Not run: the top past placement, and any top sign-off
beyond lock, design, bench, mutants and the early run.

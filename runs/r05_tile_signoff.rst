=================================================
r05: tile clock trunk, and its whole sign-off run
=================================================

The tile was rebuilt from the clock tree step on, with the RTL, synthesis,
floorplan and placement of r04, and then signed off whole in both modes. The
run ended with SIGNOFF PASS: 25 checks passed and the rest had nothing to
judge. The layout came from commit 0009ae8 with the changes of this record,
which were then committed as 12a7c6a. The tile's rows in ``signoff.csv`` are
from the run of r06, made again on the same tile from the main build, which
also passed whole.

Two checks had failed in r04. Equivalence (``equiv`` and ``rtl``) failed on
every register, because the layout swaps each flop for a scan flop and stitches
four chains, which the RTL does not have. The tile's sign-off configuration now
declares that scan under ``[[inserted]]`` (``scan_en`` held at 0, ``scan_in``
and ``scan_out`` rewired, added in layout). Both checks then proved all 5,205
registers and 169 outputs without falling back on random runs. The top's
configuration got the same entry for its own chains.

The other failure was the skew of the port registers. At SS, 106 of the 315
registers on port paths clocked more than 35.45 ps (5% of the period) before the
mean arrival, the worst 39.2 ps. All of them were ``u_ctrl`` registers on the
14 leaves in the pin-edge strip that no clock gate precedes. Below the second
level of the tree such a leaf has two buffers ahead of its registers, while a
gated leaf has the clock gate and two buffers, and the tree builder made up for
the gate only in part. At the tree step the gated leaves lay within about 12 ps
of the mean and the free ones 26 to 40 ps before it.

Tracing the tree also showed where its latency went. The pin's buffer and the
first branch buffer below it were BUFx4 cells, and the branch buffer stood 63 um
up the channel between the middle slices although four of its five loads sit in
the strip. These two stages took 140 ps of the 310 to 360 ps. The new step
``flow/attn_tile/cts_balance.tcl`` runs behind the tree, ahead of the scan
restitch and timing repair. It makes both trunk buffers BUFx16f, moves the
branch buffer to the median of its driver and loads, and then gives each leaf
whose last register is more than 12 ps before the mean a BUFx2 ahead of its
driver, up to two. That took 27 buffers on the 14 free leaves. From the flow log::

  [INFO FLW-0963] clkbuf_1_0__f_clk: BUFx4_ASAP7_75t_R to BUFx16f_ASAP7_75t_R
  [INFO FLW-0964] clkbuf_1_0__f_clk to (26.7, 24.4)
  [INFO FLW-0961] clknet_leaf_24_clk: last register 44.0 ps before the mean, buffer 1 ahead
  [INFO FLW-0962] 27 delay buffers ahead of early leaves (mean arrival 279.0 ps over 5205 registers)

and from the sign-off run::

  port_skew/func/SS/clk pass 0.015761 ns (at most 0.03545), u_score_lane.score[7]$_DFF_P_/CLK at 0.2374, mean 0.2531; 0 of 315 port registers over
  port_skew/func/FF/clk pass 0.012841 ns (at most 0.03545), u_score_lane.score[7]$_DFF_P_/CLK at 0.1261, mean 0.1389; 0 of 315 port registers over
  SIGNOFF PASS attn_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

Results
-------

Figures of the sign-off runs, r04's (before) and this one (after). Slack is on
extracted wires.

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - equiv, rtl
     - 5,205 registers differ
     - all proved
   * - worst port register skew, SS / TT / FF (ps)
     - 39.2 / 28.8 / 22.8
     - 15.8 / 13.3 / 12.8
   * - clock skew (ps)
     - 53.9
     - 34.8
   * - mean clock arrival, SS / TT / FF (ps)
     - 326.1 / 228.6 / 174.6
     - 253.1 / 179.8 / 138.9
   * - setup slack at SS (ps)
     - +23.0
     - +23.7
   * - hold slack at SS / FF (ps)
     - +17.3 / +9.8
     - +22.7 / +8.6
   * - hold buffers of the tree step
     - 765
     - 780
   * - cells, cell area (um²)
     - 17,496, 3,250
     - 17,722, 3,270
   * - power, of it clock (mW)
     - 8.12, 1.27
     - 8.23, 1.33
   * - static drop (%)
     - 0.36
     - 0.48
   * - router violations
     - 0
     - 0

The top's tree leads the tile pins by the insertion delay of the tile's views,
which fell by 79 ps at SS. Each figure is the first entry of its table
(smallest input slew), derates included.

.. list-table::
   :header-rows: 1

   * - view
     - r04 min / max clock tree path (ps)
     - r05 min / max clock tree path (ps)
   * - SS
     - 269.9 / 346.3
     - 212.0 / 267.4
   * - TT
     - 188.9 / 245.6
     - 149.6 / 187.3
   * - FF
     - 143.8 / 191.7
     - 114.1 / 149.7

The flow's own check of the final layout reads setup +17.7 ps at SS and hold
+9.5 ps at FF. The picture of this run, drawn at the outline of the time (58.752 × 100.44
um), is no longer kept. ``attn_tile_routed.png`` now shows the released tile
at the frozen outline (see the r07 record), drawn the same way by
``scripts/layout_picture.py build/attn_tile/eco/results/6_final.def
runs/attn_tile_routed.png --columns --no-fill --clock --width 300``.

Not checked
-----------

- ``lock`` had nothing to compare in this run, since the work tree it ran in
  has no lock folder beside it. A run from the main checkout judges it.
- ``drc`` ran the deck on 36 of the die's 66 windows, and 20,124 markers of the
  10 rules that stock blocks break too were not judged.
- Scan shift itself was not simulated. Sign-off compares the netlist with
  ``scan_en`` at 0 only and does not trace the chains.
- The top's ``[[inserted]]`` entry has not run, since the top has no routed
  netlist yet. At the top the tiles' ``scan_in`` pins are rewired too, which the
  entry does not name. The top has not been rebuilt against the new tile views.
- The top's design, bench and mutants checks were run once with the new entry
  and passed. Control mutant 108 (``u_rope.data_valid`` stuck at 1 in
  ``hold_load``) survived the top's bench in the run before, and is now set
  aside by sign-off's rules, without proof, since ``scan_en`` is held at 0. The
  bench still does not catch it, so it stays a known weakness of the top's
  bench.
- The trunk could lose more latency. The register file's row gates are still
  driven from three buffers in the strip, 40 to 55 um below them.

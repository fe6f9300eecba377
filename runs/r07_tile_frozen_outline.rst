=========================================================
r07: the tile at its frozen outline, with a shallower tree
=========================================================

The tile was built from synthesis to GDS at the outline frozen for RTL
freeze, 53.730 × 91.800 um, and signed off whole twice. Run r07a is the layout
of commit 277a449, with the lower pin-edge strip and the clock tree of r05.
Run r07b is the layout of commit bd1996e, with the new tree, and ended SIGNOFF
PASS with 27 checks passed. Its figures were written to ``signoff.csv`` by
that run. The r07a run passed every check but ``record``, which compared it
with the r07b figures already written and found its power 3.5% lower. Once
the figures and this record were committed (955de14), the tile was rebuilt
from synthesis into the same layout and signed off whole again, and all 28
checks passed, ``record`` among them.

Floorplan
---------

At the old height the strip along the pin edge was 24.3 um high and held
only about 180 um² of the score sum and control logic, 14% of its rows, which
left the nearly empty band at the south end of the r05 picture. The strip is
now 20 rows (5.4 um) high and the slices run north from it over 85.86 um. The
density, channels and slice seeds stayed as they were. The strip, slices and
channels then fill to 55%, 68% and 60%, and the router ended with no violations
after a global route that overflowed by 6 tracks. From the project's area
check on the routed layout of r07b::

  attn_tile     6_final    17103   2521    14.7       9.2           67.2
    attn_tile: cells 3267 um2 and SRAMs 0 um2 over 4864 um2 of core less blocks

The picture ``attn_tile_r07_routed.png`` shows the routed cells by column
slice without fill, and the clock cells in dark blue. It was drawn by
``scripts/layout_picture.py build/attn_tile/results/6_final.def
runs/attn_tile_r07_routed.png --columns --no-fill --clock --width 300``.

Clock tree
----------

With the r05 tree at the new outline, the registers clocked 234.9 ps after the
pin at SS. Traced on the routed layout (late arrivals at SS, derates
included), a path to an output row register left the root at 49 ps, a first
buffer in the strip at 82 ps, a clock gate up to 60 um north of it at 141 to
153 ps, a branch buffer at 190 to 198 ps and a leaf buffer at 252 to 270 ps.
Every clock buffer was RVT, and 241 of the 477 were BUFx2 to BUFx4f. The gate
and leaf stages took 60 to 75 ps each, since the first buffers drove gates far
up the core with slow edges and the leaf buffers were weak.

The tree builder now takes SLVT buffers from BUFx6f to BUFx16f, and the 69
clock gates are made SLVT before the tree is built. With these buffers the
builder keeps the same stages but places its root near the middle of its
loads, about 50 um up the core, where the port's driver charges the whole wire
and the root's output came 90 ps after the pin. The hook behind the tree
therefore makes the root a BUFx24 in SLVT and places it in the row above the
``clk`` pin, so that the root drives the long wires itself. It no longer
moves the root to the middle of its loads as the r05 hook did. Traced at SS
without derates on the extracted layout of r07b, a path to an output row
register now takes about 9 ps to the root, 25 ps through the root, 10 ps of
wire, 29 ps through the first buffer, 20 ps through the gate, 30 ps through
the branch buffer and 35 ps through the leaf buffer. The free leaves needed 32
delay buffers against 12 before. From the flow log::

  [INFO FLW-0966] 69 clock gates to ICGx2_ASAP7_75t_SL
  [INFO FLW-0964] clkbuf_0_clk: BUFx24_ASAP7_75t_SL above the clk pin at x 19.2
  [INFO FLW-0962] 32 delay buffers ahead of early leaves (mean arrival 169.5 ps over 5205 registers)

and from the sign-off run of r07b::

  port_skew/func/SS/clk pass 0.015583 ns (at most 0.03545), u_ctrl.value_data[22]$_DFF_P_/CLK at 0.14, mean 0.1556; 0 of 316 port registers over
  port_skew/func/FF/clk pass 0.012121 ns (at most 0.03545), u_score_lane.pair_high_3[20]$_DFF_P_/CLK at 0.08827, mean 0.1004; 0 of 316 port registers over
  slew/func/TT pass 33.283 ps (at most 60), u_regfile.g_set[0].g_row[4].output_row[107]$_DFF_P_/CLK; 0 of 5205 pins over
  SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Several other trees were built up to the tree step and judged by their mean
arrival there, and none was kept. Naming a root cell for the builder, with
SLVT buffers or with strong LVT ones, put the root in the middle of the core
and left 130 to 170 ps of skew. Clock gates stronger than ICGx2 do not fit the
1.08 um channels, and with 1.35 um channels and ICGx5 gates the tree came out
3 ps slower. Leaves of 10, 12 or 24 registers in place of 16 were 5 to 13 ps
slower, and double-width trunk wires gained nothing once extracted.

Results
-------

Figures of the whole sign-off runs, on extracted wires. Insertion is the mean
arrival at the 5,205 registers after the ``clk`` pin, midway between the early
and late arrival, with the spread in brackets. The r05 column is from its
record, at the old outline.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r07a
     - r07b
   * - die (um)
     - 58.752 × 100.44
     - 53.730 × 91.800
     - 53.730 × 91.800
   * - utilization (area check)
     - 56.7%
     - 67.6%
     - 67.2%
   * - insertion at SS (ps)
     - 253.1
     - 234.9 (220.5 to 247.9)
     - 155.6 (140.0 to 165.5)
   * - insertion at FF (ps)
     - 138.9
     - 131.6 (111.8 to 147.4)
     - 100.4 (88.1 to 110.6)
   * - worst port register skew, SS / FF (ps)
     - 15.8 / 12.8
     - 14.4 / 19.7
     - 15.6 / 12.1
   * - clock skew (ps)
     - 34.8
     - 35.5
     - 25.5
   * - clock-pin slew at TT (ps)
     -
     - 39.6
     - 33.3
   * - setup slack at SS (ps)
     - +23.7
     - +22.7
     - +30.7
   * - hold slack at FF (ps)
     - +8.6
     - +10.8
     - +10.7
   * - static drop (%)
     - 0.48
     - 0.45
     - 0.35
   * - cells, cell area (um²)
     - 17,722, 3,270
     - 17,563, 3,259
     - 17,103, 3,237
   * - power, of it clock (mW)
     - 8.23, 1.33
     - 8.24, 1.34
     - 8.54, 1.74
   * - router violations
     - 0
     - 0
     - 0

The timing views that the top reads, written by ``make attn_tile-abstract``
from the r07b layout, give these clock tree paths (first entry of each table,
derates included):

.. list-table::
   :header-rows: 1

   * - view
     - r05 min / max clock tree path (ps)
     - r07b min / max clock tree path (ps)
   * - SS
     - 212.0 / 267.4
     - 124.0 / 158.4
   * - TT
     - 149.6 / 187.3
     - 95.8 / 123.3
   * - FF
     - 114.1 / 149.7
     - 80.7 / 106.9

The flow's own check of the final layout reads setup +27.8 ps at SS and hold
+11.0 ps at FF.

Not checked
-----------

- The top was not rebuilt. Its trunk leads the tile pins by the tile's
  insertion, which fell by about 100 ps at SS, so the top's tree and its flat
  timing must be redone against the new views.
- The stronger SLVT tree raised clock power from 1.34 to 1.74 mW and leakage
  from 0.045 to 0.054 mW at TT. No limit bounds either.
- The project's own timing, port and clock checks (``make sta-checks``) were
  not run, since they need the routed top.
- ``drc`` ran the deck on 36 of the die's 60 windows, and 18,547 markers of the
  10 rules that stock blocks break too were not judged.
- Scan shift was not simulated. Sign-off compares the netlist with
  ``scan_en`` at 0 only and does not trace the chains.

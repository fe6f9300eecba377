===========================
r02: placement of the tile
===========================

The tile placed from commit 9699976 with WNS +29.3 ps and TNS 0 at SS, so the
trial-netlist target (WNS at least −35 ps) is met with room. Placement ended at
an overflow of 0.096. The closest paths are update-lane stage 2 to 3
(``small_aligned_2`` to ``leading_zeros_3``), the key register into ``product_2``,
and ``pair_high_3`` into ``score``.

Two settings decided this result during bring-up.

* The stock repair placed thin ``xp`` cells, because the floorplan and detailed
  placement repairs ran without the dont-use list. We now set the list ahead of
  the floorplan and again before placement repair (+27.8 to +28.9 ps).
* The four column slices first stopped global placement with GPL-0303, since the
  placer treats each region as an exclusive fence and the repair buffers had no
  rows left. The slices are now seeded with each column's registers by name and
  pull in logic by connectivity (nets of 12 pins or fewer), with a 24.3 um strip
  along the pin edge and 1.08 um channels between slices (+29.3 ps).

The picture ``attn_tile_placed.png`` shows the four slices in colour.

Open: utilization is 53.4% (3,113 um² of cells in 58.3 x 99.9 um), against the
plan's 68 ± 2. The outline is not frozen yet. It is set from the routed cell
area, which the tree and repair will raise. Hold (−8.7 ps) is not repaired
before the tree.

==========================================
r06c: tile views against flat tile timing
==========================================

The top places the tile by its Liberty view, so every tile-edge path that the
top's flow and sign-off time rests on that view. We timed the routed top of
run r06c twice at each corner, once flat with all sixteen tiles read as their
own netlist and parasitics, and once with the tile's Liberty view of the
corner in their place (``make sta-edges``, ``scripts/sta_edges.tcl``). Both
read the same top netlist, the top's extracted SPEF and the functional SDC,
with propagated clocks, in the router's timer. ``make sta-edges`` read the
views that the hand-off rules wrote from the r06c tile. The views that the
top's sign-off run read (same digests as in its report) differ from them only
in the fourth decimal of some table indices, and gave the same figures in a
second pair of sessions. The tile's netlist and SPEF come from the same
routed tile.

Paths are grouped by the tile pin that they cross: functional pins, and the
scan pins, which meet lockup latches on the spine.

.. list-table::
   :header-rows: 1

   * - path
     - check
     - flat (ps)
     - view (ps)
     - view − flat (ps)
   * - spine to tile, functional
     - setup SS
     - +194.09
     - +194.02
     - −0.07
   * - tile to spine, functional
     - setup SS
     - +53.89
     - +53.30
     - −0.59
   * - spine to tile, functional
     - hold FF
     - +15.01
     - +14.94
     - −0.07
   * - tile to spine, functional
     - hold FF
     - +45.56
     - +46.00
     - +0.44
   * - spine to tile, scan
     - setup SS
     - +126.60
     - +126.44
     - −0.16
   * - tile to lockup latch, scan
     - setup SS
     - 0.00
     - 0.00
     - 0
   * - tile to tile chain joint, scan
     - hold FF
     - +120.88
     - +115.86
     - −5.02

The worst paths are the same in both: the V entry of tile 4 from its K/V
store port (setup in), ``score_valid`` of tile 0 into the score tree's capture
gate (setup out), the Q row index of tile 6 (hold in) and the partial score
of tile 2 (hold out). On functional paths the views lie within 0.6 ps of flat
timing, pessimistic except for hold out of the tile, where the view reads
0.44 ps more slack. The scan joint between two chains of one tile reads 5 ps
less slack on the view. The lockup latches borrow, so both give 0.00 there.

One kind of path differs by far: from a tile register to a top port. The
tile's last flop of chain 3 to ``scan_out[4]`` reads +97.0 ps hold flat and
+135.3 ps on the view. The difference is in the port delay, not the view,
because the port budgets count from the mean clock arrival of the top's
registers, and flat that mean takes in the 83,000 tile registers, which are
clocked about 120 ps after the spine's (see ``r06_top_routed_signoff.rst``).
Such paths are left out of the table.

Not checked: the TT view and the shift mode.

=====================================
r01: first synthesis of both levels
=====================================

We synthesized the tile alone at each value of ``RESIDENT_ROWS`` and then both
levels at full size from commit 9699976, against the SS Liberty of LVT, RVT and
SLVT cells with a 709 ps clock. Flops are held to LVT.

.. list-table::
   :header-rows: 1

   * - level
     - RESIDENT_ROWS
     - cells
     - registers
     - area (um²)
   * - attn_tile (trial)
     - 4
     - 9,413
     - 2,641
     -
   * - attn_tile (trial)
     - 8
     - 12,142
     - 3,921
     -
   * - attn_tile (trial)
     - 12
     - 14,143
     - 5,201
     -
   * - attn_tile (flow)
     - 12
     - 14,465
     - 5,205
     - 2,592
   * - daejeon_attn (flow)
     - 12
     - 65,515
     - 22,499
     - 83,039 with macros

The plan sizes the tile at about 19,000 cells and the top's own logic at 38,000.
At 12 the tile comes to 14,465 cells, the nearest of the three values, so we kept
``RESIDENT_ROWS`` at 12. At 4 the tile is 33% smaller than at 12, as the plan
expects.

The top's own logic comes to about 65,480 cells, far above the plan's 38,000 and
our estimate of 40,000 to 43,000. Unit by unit (each synthesized alone), the RoPE
takes 27,996 cells, the egress 10,405, the K/V store 7,563, the sequencer 7,487,
the softmax 5,640, the CSR 3,951, the score tree 3,033 and the ingress 956. The
RoPE's 18x18 step products and 8x18 rotation products account for most of the
excess. The sign-off size bar admits 1.5 times the limits' 76,000, so this is an
overrun against the plan, not a failure, and the RoPE's products are the first
place to cut.

Not checked in this run: timing after layout (see r02 and r03).

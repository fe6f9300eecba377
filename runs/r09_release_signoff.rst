=====================================================
r09: make signoff from a clean checkout, release 1.0
=====================================================

Commit 574c7ac was cloned beside a copy of the locked limits, and ``make
signoff SIGNOFF_ARGS=--record`` ran in the clone with an empty build folder.
It built both levels from synthesis to GDS, ran the timing ECO of each level
on sign-off's parasitics, signed off the tile and then the top, and ran the
project's own checks. It took 50 minutes on 8 threads. Its sign-off figures
were written to ``signoff.csv``, so its ``record`` check compared nothing.
The layouts are the same as those of run r08 after the revised ECO: every
figure that r08 measured came out the same.

::

  SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN daejeon_attn (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's two open items are listed in ``signoff/pending``::

  OPEN  slack        38 of 39 items passed, 310 s
          fail setup/func/SS: -0.005455 ns (at least 0), u_rope.s1_stream$_DFF_P_/QN to u_rope.s2_cos[0][13]$_DFF_P_/D; 2 of 50193 endpoints miss, by 0.008583 ns in all
  OPEN  electrical   11 of 13 items passed, 246 s
          fail slew/func/FF: 3 pins over; worst clkbuf_leaf_2__027722_/A 0.3272 ns (at most 0.32), clkbuf_leaf_0__027722_/A 0.3267 ns (at most 0.32)

The two setup endpoints are ``u_rope.s2_cos[0][13]`` (−5.5 ps), from the
routed clock tree of the spine as run r08 found, and ``u_softmax.round_up``
from ``u_score_tree.sum[40]`` (−3.1 ps), which was not diagnosed. The ECO
took setup from −29.2 to −5.5 ps. The timing ECO of the tile found setup
and hold within their margins on sign-off's parasitics and left the layout
as it was.

Own checks
----------

Scan shift through every chain and the four-state reset checks on the RTL
and the netlists of both levels passed, as did the register-file ports, the
area and SLVT share, the clock groups and the outline. Flat timing failed on
setup at SS::

  func   ss     setup     -15.99      -58.47     83.06      0.00
  FAIL: func ss: setup slack -15.99 ps
    func ss setup -15.99 u_csr.ctrl_abort$_DFF_P_/QN -> u_kv_store.value_fill[9]$_DFFE_PP_/D

The flat failures are top-internal paths and one port path::

    func ss setup -15.99 u_csr.ctrl_abort$_DFF_P_/QN -> u_kv_store.value_fill[9]$_DFFE_PP_/D
    func ss setup -9.26 u_score_tree.sum[40]$_DFF_P_/QN -> u_softmax.round_up$_DFF_P_/D
    func ss setup -7.27 u_ingress.in_tready$_DFF_P_/QN -> in_tready
    func ss setup -5.91 u_rope.s1_stream$_DFF_P_/QN -> u_rope.s2_cos[0][13]$_DFF_P_/D

On the same parasitics the top's sign-off run finds only the RoPE and softmax
endpoints failing, and reads ``in_tready`` at +46.7 ps. The 54 ps between the
two readings of ``in_tready`` were not diagnosed; the flat run takes its mean
clock arrival over the tile registers too, and its timer is not sign-off's.
Every path across a tile edge meets (into the tiles +83.1 ps setup at SS and
+24.3 ps hold at FF, out of them 0.0 ps setup into the lockup latches, which
borrow, and +16.2 ps hold at FF).

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS, ps
     - +30.7
     - −5.5
   * - hold at FF, ps
     - +10.7
     - +2.5
   * - clock insertion at SS / FF, ps
     - 155.6 / 100.4
     - 434.5 / 268.2
   * - port register skew, ps
     - 15.6
     - 25.2
   * - IR drop
     - 0.35%
     - 1.93%
   * - power at TT, mW
     - 8.54
     - 219.7 (tiles included)
   * - placed cells
     - 17,103
     - 90,467
   * - utilization (own area check)
     - 67.2%
     - 62.9%
   * - lines and branches covered
     - 100%, 100%
     - 99.7%, 99.3%

Register-file ports of the tile, on sign-off's parasitics of r09
(``make sta-ports``):

.. list-table::
   :header-rows: 1

   * - port
     - setup at SS, ps
     - hold at FF, ps
   * - ``rd_score``
     - +48.4
     - +45.6
   * - ``rd_update``
     - +40.2
     - +28.3
   * - ``rd_drain``
     - +59.0
     - +41.6
   * - ``wr_update``
     - +30.7
     - +33.4
   * - ``wr_load``
     - +247.4
     - +28.8

Hand-off and release runs
-------------------------

``make handoff`` then ran in the same clone, in 37 s, and wrote every view of
both levels into ``build/LEVEL/handoff``: GDS (the top's with the tiles
merged), LEF, Liberty at SS, FF and TT, SPEF at SS and FF, the netlists for
timing and for LVS, the SDC of both modes and a manifest. The manifest names
commit 574c7ac "with local changes", which are the figures that the
recording run wrote to ``signoff.csv``.

``signoff run --release`` on the tile, in the same clone::

  SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and on the top, where the release bars let nothing stay open, so the two
pending items fail::

  SIGNOFF FAIL daejeon_attn (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

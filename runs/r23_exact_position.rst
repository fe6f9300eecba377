================================================================
r23 to r25: the exact position check, and the top laid out again
================================================================

Release 2.1 changes one comparison in the RTL. ``attn_kv_store`` formed
CHUNK_BASE + slot on 16 bits, so a K or V row at 0x0000 that fills a slot
whose exact position is 0x10000 passed the position check: STATUS.kv_position
stayed clear and the slot was not marked bad. The sum and the comparison now
take 17 bits (commit cc7c4db). The RoPE's next-position test takes 17 bits
too, which changes no outcome, since its 16-bit wrap lands on a multiple of
64 and the reseed rule comes first.

The new top case ``kv_wrap`` (``scripts/gen_vectors.py``) sets CHUNK_BASE to
0xFFF8 and CHUNK_LEN to 16, sends V rows at 0xFFF8 to 0xFFFF and 0x0000 to
0x0007, and reads STATUS, then does the same with K rows. On the previous
RTL it stopped at its first STATUS read::

    status: 0x00000002 (pslverr 0) after 4000 pclk cycles, waiting for 0x00000802 under mask 0xffffffff

and the K part alone read 0x202 where the model gives 0xa02. On this RTL it
passes. The main bench holds its twelve runs, so the case runs as an extra
bench of ``daejeon_attn_tb``, in sign-off's coverage and mutant checks, and
in ``scripts/run_rows4.sh``. An extra bench is not run by ``--release``.

The tile's RTL did not change, and its layout is byte-identical to release
2.0's. The top was laid out again by ``make`` (run r23), and the
stream inputs' window moved, as run record r19 warned.

The stream inputs
=================

With the changed RTL alone the top's timing ECO read setup -31.9 ps at
667 ps on the stream inputs, with hold at +5.0 ps. Release 2.0's layout,
rebuilt from commit b7e3dc3 beside it, read -2.5 ps in the same session,
as in run r22. Each port's window (setup at SS plus hold at FF, from
sign-off's own tables) was 20 to 30 ps narrower than release 2.0's, for three
reasons seen on the worst paths:

* Ten of the 88 input registers were RVT flops after the ECO. The ECO could
  not take them to SLVT, which needs 3 ps more hold, and an RVT register
  needs 36 to 51 ps of setup time at SS against 14 to 25 ps.
* The routed pad used RVT BUFx2 and BUFx4, whose delay at SS is about 2.2
  times their delay at FF, and it needed 15 ps more than on release 2.0's
  layout, since the input registers' clock came later at FF (hold before the
  pad -22.8 ps against -8.2 ps).
* The port repeaters, BUFx2 at the pins driving 20 to 40 um of wire to the
  registers, were slew-bound and 2.6 to 3.1 times slower at SS than at FF
  (``input336``: 59.7 ps at SS, 19.3 ps at FF).

Each fix went into the routed repair's last step
(``flow/daejeon_attn/route_port_hold.tcl``) and was judged by sign-off's
slack check on the layout after the ECO, at 667 ps:

.. list-table::
   :header-rows: 1

   * - layout
     - setup at SS
     - hold at FF
     - failing endpoints
     - narrowest window
   * - changed RTL alone (ECO session)
     - -31.9 ps
     - +5.0 ps
     -
     -
   * - input registers on SLVT, pad with SLVT buffers
     - -19.4 ps (``in_tuser[14]``)
     - +5.0 ps
     - 76
     - -10.2 ps
   * - and the repeaters and hold buffers ahead of them on SLVT
     - -16.3 ps (``in_tuser[19]``)
     - +4.1 ps
     - 51
     - -3.8 ps
   * - and a BUFx4f for a repeater on 20 um of wire or more, pad aimed at 3 ps
     - +1.3 ps
     - +1.1 ps
     - 0
     - +8.1 ps
   * - and the ECO's port step down to 2 ps of setup (commit 7574be1)
     - +1.3 ps
     - +2.3 ps
     - 0
     - +4.9 ps

The SLVT steps alone left the pad overshooting: one SLVT pad buffer adds
about 10 ps at FF, and sign-off read the port paths' hold at 4.1 to 14.8 ps
where 5 was aimed at. So the pad now aims at 3 ps on the router's
extraction, and the ECO's port step, which puts data cells on slower twins
of the same footprint, makes up the rest in steps of a few ps, down to 2 ps
of setup on that path (``ECO_PORT_SETUP_FLOOR``). A rule in the clock
balance that would have put the input registers' own branch on SLVT was
tried as well. It changed no cell on this layout and was taken out.

Static IR
=========

The first clean run of the new top, ``make signoff`` from a clone of commit
ca129b9 (run r23), passed both tiles and every check of
``daejeon_attn_1500`` but one::

    FAIL  ir           1 of 2 items passed, 899 s
            fail drop/VSS: 2.8024 % (at most 2.2), 19.6 mV at clkspine_tap_3 (399.168, 149.04)

The spine tap stands in a channel of rows 8.6 um wide between SRAM walls,
and the tree builder had placed ``clkbuf_0__028228_``, the BUFx24 behind egress
column 6's chain gate, two rows below it. We took that for the cause, and
the routed repair's last step moved any other BUFx24 clock buffer within
four rows and 2 um of a spine tap ten rows away
(``flow/daejeon_attn/route_tap_rails.tcl``, commit cae99f3). The run was
stopped there, and CI passed 14 of 14 on commit ca129b9 in a clean clone
(31 minutes).

Run r24, ``make signoff`` from a clean clone of commit cae99f3, read the
same drop at the same tap (2.7994%), with setup +1.7 ps and hold +3.4 ps at
667 ps. Sign-off's current map then showed the real cause. The tap draws
83 uW, the most of the four (the others 23 to 52 uW), and the rails of its
channel reach the grid only through the via stack under the M5 VSS stripe
at x = 395.6 um, 3.6 um from the tap, so about 120 uA ran along one thin M1
and M2 rail. Commit 1433096 moves a spine tap that stands more than 2 um
from the nearest VSS stripe in its rows onto that stripe:
``clkspine_tap_3`` to x = 394.8 um and ``clkspine_tap_1`` to 189.6 um. The
move of the other BUFx24 stays, although it did not lower the drop. Run
r24 was stopped after the top's 667 ps configuration.

Sign-off
========

Run r25 signed off the final layout of commit 1433096 in the working build.
Its two top configurations first ran side by side together with ``make
equivalence`` and were killed by the kernel for lack of memory; they were
run again one after the other. The tiles' figures are run r24's.

From the top's report at 667 ps::

    PASS  slack        39 of 39 items passed, 406 s
    PASS  ir           2 of 2 items passed, 991 s
    PASS  drc          3 of 3 items passed, 1787 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail attn_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL daejeon_attn_1500 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The tile's sign-off folders had been copied from run r24's clone to save
its runs, so the top found no tile run of this build's GDS, and it counted
no tile power either: 84.3 mW where r24 read 234.5 mW, and a worst VSS drop
of 1.76% that is therefore no measure. The top's own rails near the moved
tap now carry its current straight to the via, but the drop with the tiles'
power was not measured.

.. list-table::
   :header-rows: 1

   * - figure (667 ps)
     - r23
     - r24
     - r25
   * - setup at SS
     - +1.3 ps
     - +1.7 ps
     - +0.5 ps (``in_tdata[17]``)
   * - hold at FF
     - +2.3 ps
     - +3.4 ps
     - +4.2 ps (``in_tdata[38]``)
   * - static IR, VSS
     - 2.80%
     - 2.80%
     - 1.76%, without tile power
   * - checks passed / failed
     - 28 / ir
     - 28 / ir
     - 28 / levels

Not run in r25: the 709 ps configuration of the top, a top run with the
tile signed off in the same build, ``--release``, the own checks (flat
timing, register-file ports, area, clocks, scan trace) and the hand-off
views. ``make equivalence`` gave EQUIVALENT for both levels. Run r26, the
release run of commit 925f35e from a clean clone, made all of them on the
same final layout (``runs/r26_release_2_1.rst``). With
``RESIDENT_ROWS`` = 4, ``scripts/run_rows4.sh`` passed every run but the
top's ``+test=apb`` (44 beats left on the ingress after 200,000 cycles),
which fails on release 2.0's RTL too.

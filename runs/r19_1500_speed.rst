=========================================
r19: toward the 1.5 GHz grade (667 ps)
=========================================

The 1.5 GHz grade asks for the same layouts to close at 667 ps at SS with
21 ps of setup uncertainty, and the stream ports keep their shares of the
cycle (ingress 434 ps outside, egress 267 ps). These runs were made in a
working build folder on the commits named, and timed by hand with the
committed constraints of each grade on sign-off's parasitics of the layout
(one session a corner, as sign-off times). None of them is a sign-off run.

Release 1.2 at 667 ps
=====================

We first timed release 1.2's layouts (run r18) at 667 ps: the top after the
SPAN ECO flat with its sixteen tiles at SS, on sign-off's netlists and
parasitics. 1,753 endpoints fail, by 30.6 ps at worst.

.. list-table::
   :header-rows: 1

   * - class
     - failing endpoints
     - worst (ps)
     - cause
   * - tile inside (16 tiles alike)
     - 944
     - −11.3
     - the update lanes' last stage into the register-file rows: three
       FAx1 carries in RVT, then a fan-out of 24
   * - spine pipeline (RoPE, softmax, score sum, store, sequencer, egress)
     - 769
     - −30.6
     - logic closed at 709 ps with 12 to 40 ps in hand, mostly in LVT and
       RVT; 1.7% of the top's cells were SLVT
   * - CSR (request and response words, clk side)
     - 28
     - −26.2
     - the crossing bound of one ``clk`` period shrinks with the period
   * - tile ports, spine to tile
     - 2
     - −6.3
     - the V store's port flops to the tiles' value registers
   * - stream inputs
     - 1
     - −0.8
     - see below: the class that decides the grade

Every class but the stream ports was a logic-and-flavour class: the
paths were not deeper than 667 ps allows, they had been repaired only as far
as 709 ps. So the first attempt changed no RTL and set the flows' target.

Attempt 1: both flows at 667 ps
===============================

Commit 8f96ebe, release 1.2's RTL with both flows on the 1.5 GHz
constraints. The tile closed on its own: +15.4 ps of setup and +10.4 ps of
hold on sign-off's parasitics after its timing ECO. At the top every
internal path closed. What failed at SS were the stream ports alone:

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS (ps)
     - cause
   * - ``in_tready`` (output)
     - −10.6
     - RVT port flop (91 ps clock to output) on the far half from the
       budget's origin
   * - ``out_tready`` to the egress skid clock gates
     - −5.9
     - the gate's clock sits at its tap, 190 ps ahead of the registers,
       and ``out_tready`` reached its enable through four gates
   * - stream inputs to their port registers
     - −5.5
     - see below

The skid gates' enable was taken off ``out_tready`` in the RTL (commit
a036d51): the gate now opens on every incoming beat, pushed or not. A beat
that goes straight out only writes the free entry that ``skid_write`` points
at, which nothing reads while ``skid_count`` is 0; the design review worked
it through against the old RTL cycle by cycle (D17). On the layout of this
landing, timed as below, ``in_tready`` meets setup at SS at 667 ps by
47.5 ps and the paths from ``out_tready`` by 9.8 ps.

The stream inputs
=================

Their setup at SS and hold at FF count from the register nearest the mean
clock arrival, chosen at each corner on its own. No clock path is shared
with that origin in the timer's sense (an input's budget carries no common
path credit), so the 5% derates act on the whole depth of the tree at both
corners, about 46 ps at SS and 29 ps at FF. Hold buffers cost about 2.2
times their FF delay at SS (RVT BUFx2), so every ps of hold bought by a
buffer takes 2.2 ps of setup. The window of the worst input register,
setup at SS plus hold at FF, was −1.0 ps in attempt 1.

Attempt 2 (commit 32155ff, taken out in commit 67f82fd) put the cells that
clock only the input registers on their RVT twins, to make their clock later
at SS than at FF. Forced on a copy, it widened the window of the gated
registers by 5 to 13 ps, but the flow's guard against the skew limit gave
every cell back, and the design review found the reasoning incomplete: RVT
cells are later at both corners, and hold at SS, which counts from the same
origin, loses what setup gains (design review D18).

Attempt 3 (commit ac1f2d9, taken out in b8e97ca) put a BUFx12f at the
clock pin ahead of the spine's root, for a shallower tree and less derate.
The tree estimate read the registers' mean arrival 12 ps later instead. The
same commit let the routed repair's hold pass cost setup everywhere, which
padded internal paths to −44.7 ps after routing.

The flow now pads only the stream input paths for hold after the routed
repair, at their setup's cost (``flow/daejeon_attn/route_port_hold.tcl``),
since both grades need hold. Timed by hand on sign-off's parasitics, one
corner a session, two builds with that step gave:

.. list-table::
   :header-rows: 1

   * - figure (worst stream input register)
     - SPAN merged, no spare cells yet
     - commit 5e1267a (spare cells, balanced chains)
   * - setup at SS at 667 ps
     - −32.5 ps
     - +2.9 ps
   * - setup at SS at 709 ps
     - −17.5 ps
     - +17.9 ps
   * - hold at FF
     - +4.7 ps
     - +4.0 ps
   * - window (setup at SS at 667 ps plus hold at FF)
     - −25.8 ps
     - +10.4 ps

The first build's window was 23 ps narrower than release 1.2's 12.3 ps at
709 ps. Three causes were seen on its worst register: the tree is deeper
(the registers' mean arrival at SS about 465 to 515 ps against 436 in release
1.2), the balance step sped the input registers' branch to SLVT for hold at
FF, which left it 29 ps ahead of the origin at SS, and the repairs took eight
input registers to RVT flops (36 ps of setup time against 22). The second
build, whose differences are the spare cells of both levels and the
balanced chains, placed and clocked the ingress differently and kept a window of 10.4 ps.
Its layout is run r20's, which sign-off passes at 667 ps (setup +1.3 ps,
hold at FF +4.5 ps) once the lockup latches' setup is left out of the
functional mode (commit c473144: their outputs reach scan inputs alone). A
rebuild from the committed files repeats it exactly (CI's clean clone wrote
the same final databases), but a change anywhere in the top's placement can
move this window by more than 10 ps either way (our builds read
−3.6 to +10.4 ps), so the stream inputs are
closed by this layout rather than by their structure.

What remains open
=================

The stream inputs' window is what decides the 1.5 GHz grade, and on run
r20's layout it is met with little in hand: hold at FF is +4.5 ps against the
aim of +5 ps on every port. The worst port had 15 ps of setup, so the timing
ECO now slows the data cells of input port paths under 6 ps of hold, which
took it to +5.2 ps in the release run r21 (``runs/r21_release_2_0.rst``). The levers left act on the window itself rather
than trading within it: a shallower tree (the tiles' insertion of 184 ps and
the three trunk delay buffers that match it set the depth), hold delay in
wire rather than in cells (the port registers 30 um inside the core already
take some), and input registers held to a fast flavour. The pclk lockup
latch would best move to the sending end of its hop, near the east tile,
which would let its setup be checked again.

=============================================================
r08: the top at its frozen outline, clocks and the timing ECO
=============================================================

The top was built at the outline frozen for RTL freeze, 477.144 × 298.35 um,
with the tile of r07 (53.730 × 91.800 um, insertion 156 ps at SS). Run r08a
is the layout of commit de0e3b4, whose timing ECO swaps cells to SLVT in
judged rounds, signed off whole. It ended SIGNOFF FAIL with
25 checks passed. The failures and what followed are below.

Floorplan
---------

The SRAM groups of r06, spread under their column pairs, did not fit the
narrower spine: the seed SRAM overlapped group 0 (``MPL-0041``). Three
arrangements were then tried, each with a reason from the routing of r06,
where only M6 crosses an upright SRAM from west to east and the cells standing
between SRAMs had overflowed the horizontal layers.

.. list-table::
   :header-rows: 1

   * - arrangement
     - reason
     - result
   * - A: the four groups packed into two walls of two groups, 10.8 um pin
       channels, 27 um at the center, walls centred (kept)
     - cells between SRAMs reach their neighbours only through the bands;
       packing leaves three open regions of full height
     - global route overflow 2,057 tracks with the r05 tile and 3,334 with
       the r07 tile, detailed route clean; placed setup 0.0 ps
   * - B: A with inclusive regions for the RoPE (west region and the bands of
       the west wall) and for the score tree and softmax (center)
     - the RoPE had spread through the pin channels and the center
     - placed setup −87.6 ps against 0.0 ps: the regions took 7,273 RoPE
       cells seeded by name, and its clock gates and much of its logic stayed
       outside; stopped at placement
   * - C: A with both walls 10 um east and the SRAMs one 2.16 um step north
     - a wider RoPE region and a wider south band, which carried most of the
       overflow of A
     - routed setup −228 ps on RoPE paths (flow's extraction); rejected

The congestion of A lies mostly in the band under the west wall. From the
global route of the r08a layout::

  Total          8193863       1997214           24.37%            10 /  8 / 3334
  [INFO GRT-9011] Tightest area (150.5, 103.7) (152.8, 106.0) um: 117% of what detailed routing can fill; 0.8% of the die is above 100%.

Clocks
------

The tile of r07 clocks its registers 156 ps after its pin at SS (100 ps at
FF), against 254 ps before. The top's trunk step now lines the tile registers
up with the spine registers at the slow corner: it compares the tile pins'
arrival plus the view's insertion with the registers' mean and delays
whichever side is early by one buffer at a time. Estimated wires read the
top's trees about 16% slower than extraction (r06c: 490 against 422 ps at the
registers), so the view's insertion is scaled by 1.16 in that comparison.
With the r05 tile (240 ps in its view) the alignment took six delay buffers
at the register root and placed the top with setup at −69 ps, since every
port and SRAM path then had 90 ps more clock. With the r07 tile it takes one
or two buffers. From the flow log of r08a::

  [INFO FLW-0945] 1 delay buffers at the register tree root, 0 at the trunk root; tile registers -4.8 ps from the spine registers
  [INFO FLW-0946] registers  22600 pins, 485.5 to 522.2 ps, mean 503.0
  [INFO FLW-0947] tiles         16 pins, 322.7 to 324.2 ps, mean 323.4
  [INFO FLW-0948] SRAMs         17 pins, 414.0 to 464.5 ps, mean 441.0

Three changes to the top's own tree were tried and taken back. Leaves of 32
registers in place of 16 (their slew was 18 to 21 ps, a third of the aim)
made the builder's tree 9 to 11 levels deep instead of 7 to 10. Driving the
tile pins from the four column-pair buffers, without the entry and pin
buffers, made the pins later (354 against 324 ps in the estimate) and spread
them over 43 ps. Evening out the routed tree (run in the router's repair step)
found 178 ps of skew on extracted wires and undid its only round, which made
it 180 ps, and its reroute left the design's setup at −56 ps.

Timing
------

The routed tree is less even than the estimate that built it. Routes round
the crowded band stretch some leaves, so that on sign-off's parasitics the
RoPE's ``s1_stream`` register is clocked at 480 ps, behind two leaf buffers
and the stage-1 clock gate, and the ``s2_cos`` and ``s2_sin`` registers that
it feeds at 401 ps behind the stage-2 gate. The 79 ps of skew leaves those
paths short, though all their cells but the registers are already SLVT.

The timing ECO (``flow/common/eco.tcl``, a make stage after routing) runs
sign-off's extraction of the routed layout and swaps cells on failing paths
for their SLVT twins of the same footprint, so that no cell moves and no wire
changes. A first version resized and buffered and routed the changes
incrementally; the incremental route on the crowded spine left 1,198 markers,
so that version was dropped. Cells within 4 ps of their hold margin keep
their flavour, and a round is undone where setup does not gain or hold falls
below the margin. Swapping the clock buffers ahead of an early capture register to RVT, as a
second kind of round, made setup −54.3 ps and hold −33.9 ps in its first
round and was undone. Scan flops may swap flavour too, since they are barred
only from synthesis and repair. From the ECO log of r08a::

  [INFO FLW-0960] before the ECO: setup -29.2 ps, hold 6.5 ps, on sign-off's parasitics
  [INFO FLW-0961] round 1 kept: 167 cells swapped to SLVT; setup -16.0 ps, hold 5.2 ps
  [INFO FLW-0961] round 2 undone: setup -9.3 ps, hold 1.1 ps

From the sign-off run of r08a::

  OPEN  slack        38 of 39 items passed, 306 s
          fail setup/func/SS: -0.008907 ns (at least 0), u_rope.s1_stream$_DFF_P_/QN to u_rope.s2_cos[0][13]$_DFF_P_/D; 5 of 50193 endpoints miss, by 0.02235 ns in all
  FAIL  electrical   9 of 13 items passed, 292 s
          fail slew/func/TT: 2 pins over; worst clkbuf_leaf_2__027722_/A 0.321 ns (at most 0.32), clkbuf_leaf_0__027722_/A 0.3206 ns (at most 0.32)
  FAIL  rtl          5 of 6 items passed, 1283 s
          fail registers: 1 of 22900 registers' next states differ from the RTL: u_egress.command_valid[7][0]
  FAIL  levels       0 of 1 items passed, 0 s
          fail attn_tile: no run of its own has judged this GDS; see 'signoff help levels'

The slew is on one gated branch of the sequencer (``u_popped_gate``), whose
BUFx24 at x = 180 um drives leaves from 71 to 292 um along the crowded top
band. The ECO now also gives a clock driver its SLVT twin where a load's slew
passes 250 ps, which brought the slew at TT under the limit but left 327 ps
at FF. A buffer on every clock wire longer than 60 um after the tree
(``repair_clock_nets``) put 193 buffers into 83 nets, tile trunk and SRAM
taps among them, and the routed top then read setup at −159 ps and hold at
−125 ps, so it was taken back. The ``rtl`` item is the register of the last egress column
whose second stage left the RTL at this freeze; it joins the ``[[retimed]]``
groups that the equivalence run proves. ``levels`` wants the tile's own
sign-off run on the same GDS first, as ``make signoff`` runs it. DRC, LVS,
IR, clocks, power, crossings, equivalence and the bench passed.

======================================================
r12: the top's clock as an H-tree, the spine uncrowded
======================================================

Release 1.0 closed the top on a register tree that the tree builder chose
(7 to 10 buffers, 89 ps of spread at SS on extracted wires) and a spine that
overflowed global routing by 3,334 tracks under the west wall. Runs r12a to
r12g replace the tree's upper levels with an H-tree along the spine, move the
RoPE out from under the west wall, and even out the routed tree. The RTL, the
constraints, the outline and the tile are those of release 1.0.

Congestion
----------

On the global route of r11, 88% of the overflow lay between x = 140 and
170 um, over group 1's key SRAMs and in the bands above and below them, and
2,079 of the 3,334 tracks were on M6, the only horizontal layer over an SRAM.
Tracing the nets of the overflowing cells through the unnamed logic to their
named registers sorted them as follows (nets in cells at x = 140 to 170 um):

.. list-table::
   :header-rows: 1

   * - class
     - nets
   * - inside the RoPE (state registers, stages, step products)
     - about 1,400
   * - egress drain chain
     - 641
   * - K/V store to and from the SRAM pins
     - about 500
   * - clock nets into the RoPE's state registers
     - about 220
   * - sequencer, tile to egress, tile to score tree
     - about 500

The RoPE (about 4,900 um² of cells) did not fit the 29 um west region, so
its 2,304 state registers stood at x = 80 to 200 um in the bands of the west
wall. Its recurrence multiplier stood at the center beside the 64 step words,
which sit in the APB registers near the APB pins, so the state and the step
words crossed the wall. The softmax had settled at the east end. The placed
register locations of r11, by 40 um bins from the west edge::

  u_rope          3870   1003  900  432  138  108  589  667   33    0 ...
  u_rope state    2304      0    0  447 1149  708    0    0    0    0 ...
  u_softmax       1798      0 ...                                 46 371 1380

Ten floorplans were judged at global routing. The kept one (commit 2da8d23):

* the walls stand as far east as the egress output stages allow (14 um at
  the east end), which leaves 62 um for the RoPE region;
* the RoPE, the APB registers and the ingress, each with the logic that
  feeds only them, are held in the west region while the cells spread, and
  are free again for repair, legalization and the tree;
* the south pins stand in the channel between tile columns 3 and 4 on M5
  and M7, with ``clk`` at the die's middle. Behind tile 7 they had only the
  1.08 um under the tile to leave by (the pin placer's warning for 57 pins).

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow (M2 / M4 / M6)
     - tightest
     - above 100%
     - setup placed / after the tree
   * - r11
     - 3,334 (502 / 694 / 2,079)
     - 117%
     - 0.8%
     - 0.0 / 0.0 ps
   * - walls east only
     - 2,428
     - 133%
     - 0.8%
     - 0.0 / 0.0 ps
   * - + RoPE region kept through the flow
     - global route failed (21,264)
     - 151%
     - 1.6%
     - −35.8 / −169.6 ps
   * - + RoPE region for global placement only
     - 1,045
     - 112%
     - 0.3%
     - −10.3 / −9.6 ps
   * - + south pins in the center channel (kept)
     - 483 (138 / 239 / 106)
     - 106%
     - 0.1%
     - 0.0 / 0.0 ps
   * - kept, + 50% partial blockages in the wall bands
     - 394
     - 104%
     - 0.1%
     - −33.8 / −73.1 ps
   * - kept, SRAMs 2.16 um south
     - 1,191
     - 112%
     - 0.3%
     - −98.7 / −133.9 ps

A region kept through the whole flow failed global routing every time,
because global placement keeps every other cell out of a region's box and the
RoPE's repair and clock buffers then stood outside it. The other variants
(east region 11 um, 8.64 um pin channels, tile column 0's logic in the region)
gave 469 to 611 tracks, with up to −14.3 ps of setup after the tree. These
figures are with the tree builder's clock of release 1.0. With the spine tree
below, the same floorplan routes globally with 13 to 18 tracks of overflow
(run r12e: M2 3, M4 6, M6 4), its tightest area at 104 to 106% and no share of
the die above 100% to one decimal.

Clock
-----

The new distribution is described in *Daejeon-ATTN specification*, section
"Top clock distribution". Runs r12a and r12b are on the floorplan of release
1.0, the rest on the kept one. The clock figures are the project's clock
check (``scripts/sta_clocks.tcl``) on the flow's extraction of the routed
layout, midway between early and late arrival. The pre-ECO figures are the
timing ECO's reading on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - SS mean, spread (ps)
     - FF mean, spread (ps)
     - tile registers from the spine mean, SS / FF (ps)
     - setup / hold before the ECO (ps)
   * - r11
     - the builder's tree
     - 434, 89
     - 267, 62
     - +6 / +12
     - −29.3 / +5.4
   * - r12a
     - H-tree to four taps, the builder below, leaf trim at 45 ps
     - 445.6, 76.4
     - 282.2, 63.7
     - −1.6 / −4.3
     - not run
   * - r12b
     - and a balance of the routed tree, port registers to the mean, center on
       tap 2
     - 443.3, 45.9
     - 278.6, 47.8
     - −5.4 / −2.2
     - not run
   * - r12c
     - kept floorplan, tile trunk with an entry buffer
     - route stopped: an SRAM gate tapped 380 um away
     -
     -
     -
   * - r12d
     - tile trunk from the port, SRAM taps within 60 um
     - 446.2, 40.8
     - 274.0, 35.7
     - −5.0 / +4.9
     - −8.6 / −8.1
   * - r12e
     - tile pins on the spine's halves
     - 423.3, 41.8
     - 259.6, 48.7
     - +8.3 / +10.9
     - −0.0 / −1.5
   * - r12f
     - input registers' leaves moved up the tree
     - not measured: the moves crossed gated domains
     -
     -
     - −5.3 / −1.9
   * - r12i
     - registers at the mean again, constraints read again before the repair
     - not measured
     -
     -
     - −0.0 / −2.6
   * - r12k
     - input registers 30 um inside the core
     - not measured
     -
     -
     - −1.5 / +0.3
   * - r12l
     - input registers 40 um inside the core
     - not measured
     -
     -
     - −1.1 / −8.6
   * - r13
     - r12k with the ECO's hold step at its margin
     - 426.4, 44.8
     - 260.8, 57.5
     - −0.3 / +5.8
     - −1.5 / +0.3
   * - r14
     - column-pair buffers 20 um north of the taps
     - 435.0, 45.2
     - 265.1, 57.3
     - +2.6 / +8.7
     - −2.8 / +1.2

The H-tree alone (r12a) took the spread at SS from 89 to 76 ps but not to
50: the tree was trimmed on estimated wires, which read single leaves up to
30 ps apart from extraction, and the late tail sat in gated branches routed
round the crowded band. The balance step on the routed tree (r12b) swaps late
leaves to SLVT and gives early ones a delay cell, which brought the spread to
46 ps at SS. Its first form delayed 1,206 leaves, because it measured the
window from the latest register before the late swaps; the late swaps now
run first. From the balance log of r12b::

  [INFO FLW-0985] before the balance: registers 447.8 to 509.9 ps at the slow corner (late), mean 478.0; ...
  [INFO FLW-0985] round 3, 4 clock cells to SLVT: registers 447.8 to 497.8 ps at the slow corner (late), ...

On the kept floorplan the builder's tree came out 60 ps faster in the
estimate (latest register 470 against 530 ps), and the tile pins, still on a
trunk of their own from the port, came 42 to 45 ps after the alignment point.
The alignment then delayed every register by three buffers (r12c, r12d: spine
mean 446 ps). In r12c the SRAM taps chose tree nets up to 380 um from their
gate, whose slew broke the limit, and the repeater step stopped on the tap's
kept net; taps now look within 60 um. Hanging the column-pair buffers on the
spine's halves (r12e) made the pins 37 ps earlier, one delay cell ahead of
the taps aligns them, and the mean at SS came to 423 ps, below r11's 434.

The stream input registers then decided the rest. Their budget counts from
the register at the mean arrival (the origin that the port budgets name) with
no delay outside the block, so their hold at FF and their setup at SS leave a
narrow window. In r12e sign-off read hold at FF −1.1 ps on eight
``in_tdata`` paths, while the repair on extracted wires read +4.0 ps. The
saved constraints name the origin as the tree estimate chose it
(``u_rope.s7_carry``); sign-off, reading them on the routed tree, chose
``u_ingress.pin_data[20]``. The route stage now reads the constraints again
after the balance (r12h on). Two tries to move the input registers ahead of
the mean in the tree (r12f, r12h) failed: the first moved leaves out of their
clock gate's domain, which broke the workload on the final netlist
(sign-off's power check stopped on a wrong egress row); the second, moving
the gate itself, put the registers 22 ps ahead of the origin at SS and after
it at FF, so the hold cells that FF asked for broke setup at SS (−17.7 ps).
With the registers left where the builder puts them (r12i), the repair could
not pad the last nine paths without breaking setup at SS::

  Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
          0 |       0 |       0 |            0 |    +0.0% |  -3.094 | -18.129 | u_ingress.pin_data\[29\]$_DFF_P_/D
      final |       0 |       0 |            0 |    +0.0% |  -3.094 | -18.129 | u_ingress.pin_data\[29\]$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Sign-off's timing of r12i shows why. Against the origin
(``u_rope.s8_significand[4][2]``) the input registers' branch is about 25 ps
early at SS and 11 ps late at FF, since it runs along the west edge on long
wires, which slow less than cells from SS to FF. ``in_tdata[27]`` then has
28.9 ps of setup at SS and −2.6 ps of hold at FF, and the smallest hold cell
costs about 12 ps at FF and 30 ps at SS. The timing ECO's new hold step,
which clocks a failing hold endpoint earlier through an SLVT twin, found the
gain (+1.1 ps on the branch buffer) but took setup to −1.6 ps elsewhere and
kept nothing.

Standing the input registers 30 um inside the core, with their input buffer
still at the pin (r12k), puts wire between them, which costs about the same
at both corners where a hold cell costs about 2.5 times its FF delay at SS.
Sign-off then read hold at FF −0.3 ps on two paths. At 40 um (r12l) the
registers' clock branch was placed worse and hold missed by 8.6 ps, so 30 um
stays. The ECO's hold step, now taking every endpoint under its hold margin,
clocked two cells earlier and brought the ECO's reading from +0.3 to +1.2 ps.

Release runs
------------

Run r13 was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
42e896c. The tile signed off; the top failed two checks, ``slack`` only on
its pending row with nothing left under it and ``ir`` on the drop at one
spot::

  FAIL  ir           1 of 2 items passed, 769 s
          fail drop/VDD: 2.6127 % (at most 2.2), 18.3 mV at clktrunk_pair_3 (399.384, 149.31)

The column-pair buffer and the tap of each quarter stood at the same place,
since a column pair's centre is its quarter's centre, and both were legalized
into one spot in the middle of a pin channel, the weakest point of the grid.
The five lowest supply points were ``clktrunk_pair_3``, its row ends and
``clkspine_tap_3``. With the pair buffers 20 um north of the taps the drop
fell to 1.77% (r12m, then r14). The tile pins spread a little more, since the
south pins are now further from their pair buffer (tile clock pins 266 to
297 ps at SS against 261 to 279 ps in r13).

Run r14 was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
04875cd with an empty build folder and the locked files beside it. Both
levels signed off, and every own check passed::

  SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS daejeon_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  flat: pass
  ports: pass
  area: pass
  clocks: pass
  outline: pass

In the same clone ``signoff run --release`` passed on the tile (28 checks)
and on the top (30 checks). From its layout, against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure (top)
     - r11
     - r14
   * - spine registers at SS: mean, spread (ps)
     - 436, 89
     - 435.0, 45.2
   * - spine registers at FF: mean, spread (ps)
     - 267, 62
     - 265.1, 57.3
   * - clock buffers of the builder; cells placed by the hooks
     - 2,420; 42 trunk and taps, 4 repeaters
     - 2,333; 9 spine, 39 trunk and taps, 782 trim cells
   * - global routing overflow, tightest area
     - 3,334 tracks, 117%
     - 15 tracks, 106%
   * - clock nets without their spacing rule, taper wire
     - 174 nets, 680.6 um
     - 0 nets, 288 um
   * - setup at SS before the ECO, ECO swaps
     - −29.3 ps, 238
     - −2.8 ps, 80
   * - setup past the lockup latches, hold at FF
     - +1.1 ps, +4.7 ps
     - +4.9 ps, +0.9 ps
   * - power at TT, of which the clock network
     - 219.7 mW, 10.1 mW
     - 219.1 mW, 10.4 mW
   * - SLVT share, IR drop
     - 12.5%, 1.93%
     - 18.0%, 1.77%

The setup figure past the latches is the router's timer on sign-off's
parasitics, since sign-off reports the latches (0.0 ps, borrowing) first.
Every clock net above the leaves kept its spacing rule through global
routing. The 288 um written as taper are the rule's wires where they reach
pins, which the router draws at the default spacing (14.3 um of 40 nets could
not keep the rule away from their pins).

Not checked
-----------

The hand-off views (``make handoff``), ``make sta-handoff`` and
``make sta-edges`` were not run on r14. ``make equivalence`` was run on
r14's final netlists in the same clone, and the equivalence check proved both
equal to the RTL. The scan chains grew with the RoPE's move west: chain 0 has
16,186 flops against 14,348 for the longest of r11.

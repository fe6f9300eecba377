==============================
Daejeon-ATTN integration guide
==============================

Daejeon-ATTN is delivered as one hardened block, ``daejeon_attn``, built on
ASAP7 at SS, 0.63 V and 100 C. Inside it, sixteen hardened tiles
``attn_tile`` stand in two rows around a spine that holds the ingress, the
K/V store in 17 SRAMs, the softmax and the egress. The chip team places the
block, feeds its clocks, resets and supplies, and closes timing to its ports
with the views below. The ports and registers are specified in
*Daejeon-ATTN interface*, and the design in *Daejeon-ATTN specification*.

One layout serves two speed grades. It is closed at 667 ps, the 1.5 GHz
grade, and parts that miss that period at test ship at 709 ps, the 1.41 GHz
grade. Both grades keep the same clock uncertainty, the same shares of the
cycle at the stream ports, the same scan shift and the same corners, and
each has its own constraints (*Daejeon-ATTN specification*, section "Speed
grades"). The chip team reads the constraints of the grade that it builds
for. Nothing else in the block changes between the grades.

This guide describes release 2.2, the block of commit dbb1ad9, whose
layout is that of commit cad0000. It mends one hang of release 2.1 (commit
925f35e), in which a seed access could wait forever behind a reseed. Step,
seed and WINDOW_BASE accesses are now taken only while the RoPE is open, so
an accepted seed access ends 6 ``clk`` cycles after acceptance whatever the
streams do, and one that meets a row's first beat at the RoPE's input ends
with PSLVERR (*Daejeon-ATTN release notes*, section "Release 2.2"). The
tile is unchanged and its layout is release 2.0's. The top was laid out
again.

Every measured figure below comes from run r27, ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit dbb1ad9 with an empty
build folder, unless it names another run. All four configurations ended
SIGNOFF PASS (the tile with 27 checks at each grade, the top with 29), every
own check passed, and ``signoff run --release`` passed the tile (28) and
the top (30) at 667 ps. The hand-off views below were written and timed in
the same clone. What remains open is listed at the end.

Against release 2.1 the block keeps its ports, registers, outline, the edges
and bands of its pins and both speed grades. The top's layout is new, and
the pin positions inside their bands and every timing figure of the top
have moved with it. Release 2.0 had added to release 1.2 (commit f0acb6e,
signed off at 709 ps alone) the 1.5 GHz grade, SPAN in the RTL, spare cells
in both levels for metal-only ECOs and eight balanced scan chains.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - item
     - top (r27)
     - tile (r27)
   * - die, um
     - 477.144 × 298.35
     - 53.730 × 91.800
   * - routing layers
     - M2 to M7 for signals, M8 and M9 for power
     - M2 to M6
   * - spare cells, groups of 12
     - 912 in 76 groups
     - 192 in 16 groups

The block is a 1.6:1 rectangle whose origin is its lower-left corner. Its
pins sit on three edges, each group inside a band of its edge. Inside a band
the pin placer chooses the positions, so the bits of a bus do not keep their
order, and the LEF abstract is the only record of where each pin lies. The
positions can move with every layout. Those below are pin centres in the
final DEF that run r27 signed off.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - band, um
     - r27, um
   * - west
     - ``in_tvalid``, ``in_tlast``, ``in_tready``, ``in_tuser``, ``in_tdata``
       (88)
     - M4 and M6
     - y 101.44 to 196.91 (34% to 66% of the die height)
     - y 165.78 to 196.91
   * - east
     - ``out_tvalid``, ``out_tlast``, ``out_tready``, ``out_tuser``,
       ``out_tdata`` (342)
     - M4 and M6
     - as the west pins
     - y 101.48 to 196.91
   * - south
     - ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out`` (103)
     - M5 and M7
     - x 235.37 to 241.29 (the channel between tile columns 3 and 4)
     - x 235.40 to 241.26

The ``clk`` pin lies at the die's middle, x = 238.544 um on M7, and the
``pclk`` pin at x = 239.724 um on M5. The south pins stand in the channel so
that their wires leave the edge there rather than under a tile. The north
edge has no pins.

Inside the block each tile has its 321 signal pins on its own south edge,
which faces the spine, on M5 from x = 3.56 to 43.88 um (r27). They stand in
groups from west to east (query, issue, value, control, probability, score,
drain), and the bits of each bus are in rising order. This matters only for
a tile view used on its own.

The spare cells serve the block's own metal-only ECOs (*Daejeon-ATTN
specification*, section "Spare cells"). Their inputs are tied low, their
outputs are open, and the spare flops are on no scan chain and take no
clock.

Clocks
======

``clk`` clocks the whole engine at the grade's period, and ``pclk`` (5 ns,
asynchronous to ``clk``) only the APB side. Both enter on the south edge.
Inside the block ``clk`` rises to an H-tree along the spine, which clocks
the spine registers through four regional taps and the sixteen tile clock
pins through its two halves, early enough that the tile registers are
clocked together with the spine registers. The mean arrival at the spine
registers is the reference of every port budget, and sign-off's clocks check
measures it. The tree belongs to the layout and is the same at both
grades.

.. list-table::
   :header-rows: 1

   * - insertion delay after the pin, mean (r27)
     - SS, ps
     - FF, ps
   * - ``clk`` to the spine registers, sign-off's mean arrival (the
       reference)
     - 467.2
     - 286.1
   * - ``clk`` to the spine registers (23,178), own clock check
     - 458.2 (440.4 to 486.0)
     - 280.4 (264.8 to 308.3)
   * - ``clk`` to the tile clock pins (16)
     - 279.9 (265.2 to 296.0)
     - 173.4 (160.5 to 188.0)
   * - ``clk`` to the tile registers, the pins' arrival plus the tile's own
       mean arrival (176.6 and 114.9 ps)
     - 456.5
     - 288.3
   * - ``clk`` to the SRAM clock pins (17)
     - 422.5 (409.7 to 438.0)
     - 251.6 (240.1 to 270.5)
   * - ``pclk`` to its registers (89), sign-off's mean arrival
     - 254.3
     - 160.8

The spread is given in brackets. The skew of the ``clk`` port registers is
limited to 5% of the period (33.35 ps at 667 ps and 35.45 ps at 709 ps).
Every one of the 438 ``clk`` port registers lies within 28.0 ps of the mean
arrival at SS and 17.8 ps at FF, and every ``pclk`` port register within
4.0 ps (r27).

The chip's tree must treat the ``clk`` pin as a sink whose own insertion is
the reference figure, so that the block's port registers and the chip's
registers on the far side of each port are clocked together at both corners.
For example, where the chip's registers that drive ``in_*`` are clocked at
900 ps at SS, the chip's clock must reach the ``clk`` pin at 900 ps less
the block's mean arrival at SS, and at FF the same holds with the block's
mean arrival at FF. The port budgets below assume this alignment, and any
offset moves the budgets of the ports on that clock by the same amount. ``pclk`` is balanced the same way with its
own figure. No path between ``clk`` and ``pclk`` needs to be balanced, since
the block bounds every crossing itself.

Resets
======

Both resets are active low, assert asynchronously and release synchronously
inside the block, through a synchronizer and two flops.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 32 ``clk`` cycles at both grades
     - the ``clk`` domain: CTRL.enable, both RoPE states, the K and V counts
       and bad marks, the Q sets, blocks in flight and the egress. The
       registers take their reset values, and the step words and seed table
       keep their contents. ``in_tready`` and ``out_tvalid`` are low during
       the reset, and APB accesses end with PSLVERR.
   * - ``presetn``
     - 8 ``pclk`` cycles
     - the APB side and its half of the crossing. A pending access is
       abandoned without a false write, and the ``clk`` domain keeps running.

The minimum lengths are derived in *Daejeon-ATTN specification*, section
"Minimum lengths". The ``rst_n`` minimum covers the reset's way through the
crossing to the ``pclk`` side and back. At 709 ps the 32 cycles leave about
1.3 ns to spare, but at 667 ps the same steps take 31.985 cycles, which
leaves 10 ps. Both minimum lengths hold for a ``pclk`` period of 0.79 to
5.00 ns at both grades, which contains the specified 5 ns. Either reset may
come alone or with the other, in any state.

Registers
=========

The registers are specified in *Daejeon-ATTN interface*, section "Register
map". SPAN (0x014, bits 15:0, reset 0) came in release 1.2 as a functional
ECO on the routed top. Release 2.0 carries it in the RTL, and the block
has one build and one set of views. For sliding-window layers SPAN limits each
query row to the keys at its own position and the SPAN − 1 positions below
it, and 0 keeps full causal attention. Software that leaves SPAN at 0 needs
no change. Software that sets it waits for STATUS.idle, writes SPAN together
with CHUNK_BASE and CHUNK_LEN before ``CTRL.chunk_start``, and holds the
next pass until the write has ended without PSLVERR (*Daejeon-ATTN
interface*, section "Changing SPAN").

Port budgets
============

Every budget counts from the mean clock arrival at the block's registers
(the reference above), not from the clock pin. The outside figure is the
time that the chip may use from its launching register's clock edge to the
pin, or from the pin to its capturing register's setup, on the same
mean-arrival reference. The block holds the inside part. The minimum delay
outside is 0 ps on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - 667 ps, outside / inside (ps)
     - 709 ps, outside / inside (ps)
   * - ``in_*`` inputs and ``in_tready``
     - ``clk``
     - 434 / 212
     - 461 / 227
   * - ``out_*`` outputs and ``out_tready``
     - ``clk``
     - 267 / 379
     - 284 / 404
   * - ``apb_*``
     - ``pclk``
     - 2,500 / 2,479
     - 2,500 / 2,479

The inside figure is the period less the outside figure and the 21 ps of
setup uncertainty. Inputs are timed with a BUFx2 driver and outputs with a
10 fF load. At sign-off of r27 every port path meets its budget at both
grades.

.. list-table::
   :header-rows: 1

   * - worst port path, sign-off of r27
     - 667 ps
     - 709 ps
   * - ``in_*`` inputs, setup at SS
     - +1.1 ps (``in_tdata[41]``)
     - +16.1 ps (``in_tdata[41]``)
   * - ``out_tready`` input, setup at SS
     - +19.3 ps (to ``u_egress.bus_sequence[1]``)
     - +44.3 ps (to ``u_egress.bus_sequence[1]``)
   * - outputs (``in_tready`` and ``out_*``), setup at SS
     - +53.9 ps (``in_tready``)
     - +68.9 ps (``in_tready``)
   * - ``in_*`` inputs, hold at FF
     - +9.5 ps (``in_tuser[12]``)
     - +9.5 ps (``in_tuser[12]``)
   * - ``out_tready`` input, hold at FF
     - +34.0 ps
     - +34.0 ps
   * - outputs (``in_tready`` and ``out_*``), hold at FF
     - +52.8 ps (``in_tready``)
     - +52.8 ps (``in_tready``)

The worst setup of the whole block lies on these stream input paths. The
worst hold, +7.7 ps at FF at both grades, lies on a scan path between two of
the registers behind them (``u_ingress.pin_user[3]`` to the scan input of
``u_ingress.pin_user[5]``).

The stream input window is narrow at both ends. The budget counts from the
mean arrival with 0 ps of minimum delay outside, so hold at FF needs delay
inside that setup at SS can barely spare. The registers behind ``in_*``
stand 30 um inside the block, behind an input buffer at the pin. The
routed repair puts these registers and the repeaters and hold buffers in
front of them on SLVT cells, drives a wire of 20 um or more with a BUFx4f,
and pads only these paths for hold, at their setup's cost. The top's timing
ECO then moves the data cells of every input port path whose hold at FF
reads under 6 ps onto slower twins of the same footprint, as long as the
path keeps 2 ps of setup at SS (*Daejeon-ATTN specification*, section "Port
budgets"). In r27 it found no such path and slowed no cell. At sign-off
every stream input keeps the aim of +5 ps of hold at FF, the worst
``in_tuser[12]`` at +9.49 ps. The own flat check, which times the top flat
with its tiles on sign-off's parasitics, reads hold at FF +7.73 ps on the
scan path above and, at 709 ps, setup at SS +26.94 ps on ``in_tdata[41]``.

Scan and test
=============

The block has eight scan chains, ``scan_in[c]`` to ``scan_out[c]``. Chain c
runs through a share of the top's own flops, cut by position from west to
east, and then through the four chains of tiles 2c and 2c+1. A lockup latch
sits wherever a chain passes from one clock tree to another, on the way into
each tile (16 latches), and chain 7 ends in the ``pclk`` flops behind one
more. In r27 the chains held 13,317 to 13,318 flops each (2,907 or 2,908
of the top's own, the rest in the tiles), and the own shift simulation
passed a pattern through every chain of the final netlist. Chain 7 passes an odd number of inverting hops, and
``scan_out[7]`` gives its bits inverted.

In the shift mode both clocks run at 100 MHz (10 ns) at both grades,
``pclk`` in phase with ``clk``, and the tester holds ``scan_en`` at 1,
``test_mode`` at 1 and both resets at 1. ``scan_en`` selects the scan inputs
and opens every clock gate. ``test_mode`` hands the reset pins straight to
the logic past the synchronizers. The shift mode gives the stream, APB and
scan ports 3 ns outside. In functional operation ``scan_en`` and
``test_mode`` must be 0, because with every gate open each register-file row
would take the broadcast write data in every cycle.

The functional mode does not check setup into the lockup latches' D pins.
Each latch drives scan inputs alone, which ``scan_en`` at 0 leaves
unselected, and the own scan trace fails if a latch drives anything else. At
667 ps the hop from the east tile into the ``pclk`` latch read 3.9 ps short
without this exception (run r20). Hold into the latches is still checked,
and the shift mode times the same hops at 10 ns. The hand-off's functional
constraints of both grades carry the exception.

Power
=====

The block has one supply pair, VDD and VSS, at 0.63 V (SS). Its grid runs
rails on M1 and M2, straps on M5 and M6 over the spine, M7 straps over the
whole block and an M8/M9 mesh on top (1.6 um straps at a 20 um pitch). The
chip connects to the M9 straps, and the block's IR analysis takes one bump
for each rail every 40 um in both directions, VSS half a pitch from VDD (84
points a rail, listed in the top's sign-off configuration). The tiles take
their supply from the M7 straps over their M6 pins, the SRAMs from the M5
straps over their M4 pins.

The static drop limit of 3% per rail is shared, with 0.8% inside a tile and
2.2% in the top's grid. The analysis adds 3 mW for every 256x128 SRAM, all
counted as active, and 2 mW for the seed SRAM to what the SRAM Liberty
gives, which errs high.

.. list-table::
   :header-rows: 1

   * - figure
     - 667 ps
     - 709 ps
   * - static IR drop, tile (r27)
     - 0.36% VDD, 0.33% VSS (2.55 mV at most)
     - 0.34% VDD, 0.31% VSS (2.40 mV at most)
   * - static IR drop, top (r27)
     - 1.72% VDD, 1.75% VSS (12.2 mV at most)
     - 1.64% VDD, 1.66% VSS (11.6 mV at most)
   * - power of the workload run, one tile (r27)
     - 9.38 mW, of which 1.96 mW in the clock
     - 8.83 mW, of which 1.84 mW in the clock
   * - power of the workload run, top with its 16 tiles (r27)
     - 234.2 mW, of which 11.1 mW in the top's clock network
     - 223.7 mW, of which 10.5 mW in the top's clock network

The top's worst drop on both rails lies among the spine's clock buffers
near (99.8, 169.2) um, on VDD at a leaf buffer of ``clkspine_tap_0`` and on
VSS at the SRAM clock trunk buffer ``clktrunk_sram_2``.

Power and drop are taken at TT, where the supply is 0.7 V, with the workload
run clocked near the grade's period (0.668 ns and 0.71 ns in the bench). The
tiles' Liberty views carry no power. At each grade the top's analysis counts
every tile with the power of the tile's own sign-off run at the same period.

Hand-off views
==============

``make handoff`` writes the views of both levels from their final layouts
into ``build/attn_tile/handoff`` and ``build/daejeon_attn/handoff``. The
chip team needs the top's. The tile's are used inside the top and are given
for reference.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - layout, the top's with the tiles merged in
   * - ``LEVEL.lef``
     - abstract with pins and blockages
   * - ``LEVEL_ss.lib``, ``LEVEL_ff.lib``, ``LEVEL_tt.lib``
     - timing model at each corner, from the final layout on that corner's
       extracted SPEF. One set serves both grades, since a model holds no
       clock period.
   * - ``LEVEL_ss.spef``, ``LEVEL_ff.spef``
     - extracted parasitics, max RC for SS and min RC for FF
   * - ``LEVEL.v``
     - netlist for timing and equivalence, without physical-only cells
   * - ``LEVEL.lvs.v``
     - netlist with taps, fill and decap cells and the supply pins, for LVS
   * - ``LEVEL_1500.func.sdc``, ``LEVEL_1500.shift.sdc``
     - constraints of each mode at 667 ps as timed on the final layout, port
       delays with their reference pins
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the same at 709 ps
   * - ``manifest.txt``
     - the commit, the digest of the final DEF and of every view

The two grades' shift constraints have the same content, since both grades
shift at 10 ns.

The top's SPEF is sign-off's own extraction of its final layout, taken by a
parasitics-only sign-off run, and its Liberty models are written on it, one
corner a session, so that the views time as the block was signed off.
Sign-off's extraction uses one set of RC rules for every corner, so the SS
and FF SPEF carry the same values. The tile's views are the ones that the
top's layout and sign-off read, from the router's extraction with the
platform's rules. The constraints are written with the slow and the fast
corner loaded together. Each clock's port budgets then count from one
register, the one nearest the registers' mean at both corners, where
sign-off takes each corner's own.

``make sta-handoff`` times the top from these files alone, as the chip team
will read them, with the functional constraints of each grade. The views of
r27 read as follows.

.. list-table::
   :header-rows: 1

   * - reading of the top (r27)
     - setup at SS
     - hold at FF
   * - views, 667 ps (``daejeon_attn_1500.func.sdc``)
     - +2.8 ps (``in_tdata[41]``)
     - +7.7 ps (``u_ingress.pin_user[5]``, scan input)
   * - views, 709 ps (``daejeon_attn.func.sdc``)
     - +17.8 ps (``in_tdata[41]``)
     - +7.7 ps (``u_ingress.pin_user[5]``, scan input)
   * - sign-off, 667 ps
     - +1.1 ps (``in_tdata[41]``)
     - +7.7 ps (``u_ingress.pin_user[5]``, scan input)
   * - sign-off, 709 ps
     - +16.1 ps (``in_tdata[41]``)
     - +7.7 ps (``u_ingress.pin_user[5]``, scan input)

The views read the same worst paths as sign-off, with setup at SS 1.7 ps
higher at both grades and hold at FF within 0.01 ps. The views' manifest
names commit dbb1ad9 "with local changes", which are the figures that
``--record`` wrote into ``runs/signoff.csv``.

``make sta-edges`` times the tile's edges inside the top at 667 ps, flat
with the tiles' netlists and again with their Liberty views, on the router's
extraction of the final layouts.

.. list-table::
   :header-rows: 1

   * - tile edge (r27)
     - flat
     - views
   * - functional inputs, setup at SS
     - +14.24 ps
     - +14.22 ps
   * - functional outputs, setup at SS
     - +21.99 ps
     - +21.51 ps
   * - scan inputs, setup at SS
     - +70.50 ps
     - +67.54 ps
   * - scan outputs, setup at SS
     - +0.00 ps
     - +0.00 ps
   * - functional inputs, hold at FF
     - +35.09 ps
     - +35.09 ps
   * - functional outputs, hold at FF
     - +21.80 ps
     - +21.70 ps
   * - scan inputs, hold at FF
     - +132.82 ps
     - +132.80 ps
   * - scan outputs, hold at FF
     - +118.09 ps
     - +119.45 ps

The views give the flat figures within 3.0 ps on every edge, and lower
than flat or equal on every setup edge. The scan outputs read 0.00 ps of setup
because their paths end at the lockup latches, which borrow. The sign-off
and hand-off constraints leave that setup out of the functional mode (see
"Scan and test"), but ``make sta-edges`` times on the flow's constraints,
which keep it.

Open items
==========

* The top's setup margin at 667 ps is thin (r27), +1.1 ps at SS on
  ``in_tdata[41]``, a stream input path. The aim of +5 ps of hold at FF on
  every stream input is met on this layout, the worst ``in_tuser[12]`` at
  +9.5 ps, and the top's worst hold, +7.7 ps, is a scan path inside the
  ingress. The stream input window holds on this layout rather than by its
  structure (run record *r19: toward the 1.5 GHz grade (667 ps)*, section
  "The stream inputs"), so any change of the layout must be signed off
  again at both grades.
* The setup of the lockup latches' D pins is left out of the functional
  mode. Moving the ``pclk`` lockup latch next to the east tile would let it
  be checked again.
* The SRAMs have a typical timing view only. Every corner times them with
  it, derated by 10%, and their power in the IR analysis is the specified
  figure above, not a measured one.

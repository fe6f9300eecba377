==============================
Daejeon-ATTN integration guide
==============================

Daejeon-ATTN is delivered as one hardened block, ``daejeon_attn``, built on
ASAP7 for 709 ps (1.41 GHz) at SS, 0.63 V and 100 C. Inside it, sixteen
hardened tiles ``attn_tile`` stand in two rows around a spine that holds the
ingress, the K/V store in 17 SRAMs, the softmax and the egress. The chip team
places the block, feeds its clocks, resets and supplies, and closes timing
to its ports with the views below. The ports and registers are specified in
*Daejeon-ATTN interface*, and the design in *Daejeon-ATTN specification*.

Every figure below comes from the layouts at the frozen outline and names
the run that measured it. The tile's own figures are from run r07b. The
top's are from run r16 (release 1.1), which rebuilt both levels and ran
``make signoff`` from a clean checkout of commit c89a3bf, and where both
levels ended SIGNOFF PASS. The tile that r16 built has the same final DEF as
r07b. What remains open is listed at the end.

This guide describes release 1.2, the release (commit f0acb6e), and its
``make`` targets are those of that commit. Main holds the next base, release
2.0, which is not stated yet. Its block keeps the ports, pins and outline,
carries SPAN in the RTL, and is signed off at 667 ps and at 709 ps on one
layout. Its ``make handoff`` writes the views of both levels with the
constraints of both grades (``LEVEL.func.sdc`` and ``LEVEL.shift.sdc`` at
709 ps, ``LEVEL_1500.func.sdc`` and ``LEVEL_1500.shift.sdc`` at 667 ps), and
``make sta-handoff`` times the top from them at both grades.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - top die, um
     - 477.144 × 298.35
     - r16
   * - tile die, um
     - 53.730 × 91.800
     - r07b
   * - routing layers
     - top M1 to M7 for signals, M8 and M9 for power; tile M1 to M6
     - r16, r07b

The block is a 1.6:1 rectangle whose origin is its lower-left corner. Its
pins sit on three edges, each group inside a band of its edge. Inside a band
the pin placer chooses the positions, so the bits of a bus do not keep their
order, and the LEF abstract is the only record of where each pin lies. The
positions can move with every layout. Those below are from the final DEF of
run r16.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - band, um
     - r16, um
   * - west
     - ``in_tvalid``, ``in_tlast``, ``in_tready``, ``in_tuser``, ``in_tdata``
       (88)
     - M4, M6
     - y 101.44 to 196.91 (34% to 66% of the die height)
     - y 116.75 to 196.91
   * - east
     - ``out_tvalid``, ``out_tlast``, ``out_tready``, ``out_tuser``,
       ``out_tdata`` (342)
     - M4, M6
     - as the west pins
     - y 101.48 to 196.91
   * - south
     - ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out`` (103)
     - M5, M7
     - x 235.37 to 241.29 (the channel between tile columns 3 and 4)
     - x 235.40 to 241.26

The ``clk`` pin lies at the die's middle, x = 238.544 um on M7, and the
``pclk`` pin at x = 239.724 um on M5. The south pins stand in the channel so
that their wires leave the edge there rather than under a tile. The north edge
has no pins.

Inside the block each tile has its 321 signal pins on its own south edge,
which faces the spine, on M5 from x = 3.56 to 43.88 um (r07b). They stand in
groups from west to east (query, issue, value, control, probability, score,
drain), and the bits of each bus are in rising order. This matters only for
a tile view used on its own.

Clocks
======

``clk`` (709 ps) clocks the whole engine, and ``pclk`` (5 ns, asynchronous
to ``clk``) only the APB side. Both enter on the south edge. Inside the block
``clk`` rises to an H-tree along the spine, which clocks the spine registers
through four regional taps and the sixteen tile clock pins through its two
halves, early enough that the tile registers are clocked together with the
spine registers. The mean arrival at the spine registers is the reference
of every port budget, and sign-off's clocks check measures it.

.. list-table::
   :header-rows: 1

   * - insertion delay after the pin, mean
     - SS, ps
     - FF, ps
     - run
   * - ``clk`` to the spine registers, sign-off's mean arrival (the
       reference)
     - 440.3
     - 269.7
     - r16
   * - ``clk`` to the spine registers (22,600), own clock check
     - 435.0 (415.6 to 460.9)
     - 265.1 (244.5 to 301.8)
     - r16
   * - ``clk`` to the tile clock pins (16)
     - 280.6 (266.5 to 297.1)
     - 172.8 (160.8 to 186.6)
     - r16
   * - ``clk`` to the tile registers, the pins' arrival plus the tile's own
       mean arrival (157 and 101 ps)
     - 437.5
     - 273.8
     - r16
   * - ``clk`` to the SRAM clock pins (17)
     - 394.6 (378.2 to 403.2)
     - 233.0 (217.0 to 243.0)
     - r16
   * - ``pclk`` to its registers (89), sign-off's mean arrival
     - 221.5
     - 135.2
     - r16

The spread is given in brackets. Every ``clk`` port register lies within
17.7 ps of the mean arrival at SS and 12.4 ps at FF (r16, limit 35.45 ps),
and every ``pclk`` port register within 0.9 ps.

The chip's tree must treat the ``clk`` pin as a sink whose own insertion is
the reference figure, so that the block's port registers and the chip's
registers on the far side of each port are clocked together at both corners.
For example, where the chip's registers that drive ``in_*`` are clocked at
900 ps at SS, the chip's clock must reach the ``clk`` pin at 459.7 ps, and at
FF the block's 269.7 ps must be matched in the same way. The port budgets
below assume this alignment, and any offset moves the budgets of the ports on
that clock by the same amount. ``pclk`` is balanced the same way with its own
figure. No path between ``clk`` and ``pclk`` needs to be balanced, since the
block bounds every crossing itself.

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
     - 32 ``clk`` cycles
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
"Resets". Either reset may come alone or with the other, in any state.

Registers
=========

The registers are specified in *Daejeon-ATTN interface*, section "Register
map". Release 1.2 adds one, SPAN (0x014, bits 15:0, reset 0), through a
functional ECO on the routed top. For sliding-window layers it limits each
query row to the keys at its own position and the SPAN − 1 positions below
it, and 0 keeps full causal attention. No port changes, and the cycle counts stay as
they were. Software that leaves SPAN at 0 needs no change. Software that sets
it waits for STATUS.idle, writes SPAN together with CHUNK_BASE and CHUNK_LEN
before ``CTRL.chunk_start``, and holds the next pass until the write has
ended without PSLVERR (*Daejeon-ATTN interface*, section "Changing SPAN").

``make handoff`` writes the views of the top after the ECO, which is the
release 1.2 block, to ``build/daejeon_attn_span/handoff``. They have the
same kinds and names as the release 1.1 views (``daejeon_attn.gds``,
``.lef``, ``_ss.lib``, ``_ff.lib``, ``_tt.lib``, ``_ss.spef``, ``_ff.spef``,
the netlists and the SDC of each mode), the same module, ports, pins and
outline, and a manifest with the commit and the layout's digest. The
release 1.1 top still builds from the same checkout, since its RTL,
constraints and flow are unchanged, and its views stay in
``build/daejeon_attn/handoff``. The figures in this guide are release 1.1's
unless a row names release 1.2; the ECO moved no start cell and no pin, and
its own figures are in *Daejeon-ATTN release notes*, section "Release 1.2".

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
     - outside, ps
     - inside, ps
   * - ``in_*`` inputs and ``in_tready``
     - ``clk``
     - 461
     - 227
   * - ``out_*`` outputs and ``out_tready``
     - ``clk``
     - 284
     - 404
   * - ``apb_*``
     - ``pclk``
     - 2,500
     - 2,479

The inside figure is the period less the outside figure and the 21 ps of
setup uncertainty. Inputs are timed with a BUFx2 driver and outputs with a
10 fF load. At sign-off of r16 every port path meets its budget. The worst
input setup is +5.7 ps at SS (``in_tdata[12]``), and the worst hold of the
whole block, +0.9 ps at FF, is an input port path (``in_tdata[9]``). The
input window is narrow: the budget counts from the mean arrival with 0 ps of
minimum delay outside, so the registers behind ``in_*`` stand 30 um inside
the block, behind an input buffer at the pin. Timed flat with the tiles,
every port path meets as well.

Scan and test
=============

The block has eight scan chains, ``scan_in[c]`` to ``scan_out[c]``. Chain c
runs through the top's own flops near tile column c and then through the four
chains of tiles 2c and 2c+1, with a lockup latch at every change of clock
tree. Chain 7 ends in the ``pclk`` flops behind one more lockup latch. In
run r16 the chains held 11,975 to 16,186 flops each, and the scan shift
simulation passed through all eight.

In the shift mode both clocks run at 100 MHz (10 ns), ``pclk`` in phase with
``clk``, and the tester holds ``scan_en`` at 1, ``test_mode`` at 1 and both
resets at 1. ``scan_en`` selects the scan inputs and opens every clock gate.
``test_mode`` hands the reset pins straight to the logic past the
synchronizers. The shift mode's ports have 3 ns outside on either side of
the mean arrival. In functional operation ``scan_en`` and ``test_mode`` must
be 0, because with every gate open each register-file row would take the
broadcast write data in every cycle.

Power
=====

The block has one supply pair, VDD and VSS, at 0.63 V (SS). Its grid runs
rails on M1 and M2, straps on M5 and M6 over the spine, M7 straps over the
whole block and an M8/M9 mesh on top (1.6 um straps at a 20 um pitch). The
chip connects to the M9 straps, and the block's IR analysis takes one bump
for each rail every 40 um in both directions, VSS half a pitch from VDD (the
points are listed in the top's sign-off configuration). The tiles take their
supply from the M7 straps over their M6 pins, the SRAMs from the M5 straps
over their M4 pins.

The static drop limit of 3% per rail is shared: 0.8% inside a tile and 2.2%
in the top's grid. The analysis adds 3 mW for every 256x128 SRAM, all counted
as active, and 2 mW for the seed SRAM to what the SRAM Liberty gives, which
errs high.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static IR drop, tile
     - 0.35% VDD and VSS (2.47 mV)
     - r07b
   * - static IR drop, top
     - 1.74% VDD, 1.77% VSS (12.4 mV on VSS)
     - r16
   * - power of the workload run, one tile
     - 8.54 mW, of which 1.74 mW in the clock
     - r07b
   * - power of the workload run, top
     - 218.7 mW, of which 190.7 mW in the tiles and SRAMs and 10.4 mW in the
       top's clock network
     - r16

Power and drop are taken at TT, where the supply is 0.7 V. The tiles'
Liberty views carry no power, so the top's analysis counts each tile with the
8.54 mW of its own sign-off run, and the SRAMs with the figures above.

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
     - layout; the top's has the tiles merged in
   * - ``LEVEL.lef``
     - abstract with pins and blockages
   * - ``LEVEL_ss.lib``, ``LEVEL_ff.lib``, ``LEVEL_tt.lib``
     - timing model at each corner, from the final layout on that corner's
       extracted SPEF
   * - ``LEVEL_ss.spef``, ``LEVEL_ff.spef``
     - extracted parasitics, max RC for SS and min RC for FF
   * - ``LEVEL.v``
     - netlist for timing and equivalence, without physical-only cells
   * - ``LEVEL.lvs.v``
     - netlist with taps, fill and decap cells and the supply pins, for LVS
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode as timed on the final layout, port delays
       with their reference pins
   * - ``manifest.txt``
     - the commit, the digest of the final DEF and of every view

The top's SPEF is sign-off's own extraction of its final layout, taken by a
parasitics-only sign-off run, and its Liberty models are written on it, one
corner a session, so that the views time as the block was signed off.
Sign-off's extraction uses one set of RC rules for every corner, so the SS
and FF SPEF carry the same values. The tile's views are the ones that the
top's layout and sign-off read, from the router's extraction with the
platform's rules. The constraints are written with the slow and the fast
corner loaded together: each clock's port budgets count from one register,
the one nearest the registers' mean at both corners, where sign-off takes
each corner's own.

``make sta-handoff`` times the top from these files alone, as the chip team
will read them. On r16's final layouts, with the views that ``make handoff``
wrote in r16's clone:

.. list-table::
   :header-rows: 1

   * - reading of the top's views
     - setup at SS
     - hold at FF
   * - sign-off's extraction, one port reference for both corners
     - 0.0 ps on the lockup latches, +11.5 ps past them
     - +1.2 ps (``in_tdata[9]``)
   * - the router's extraction, port reference of the slow corner (the
       views before commit 086c2a5, on r15's layouts)
     - −3.8 ps (score tree)
     - −4.1 ps (``in_tdata[9]``)

Sign-off reads the same layout at 0.0 ps past the latches' borrowing and
+0.9 ps of hold, so views from the router's extraction would have shown the
chip team misses that the signed-off block does not have.

``make sta-edges`` times the tile's edges inside the top, flat with the
tiles' netlists and with their Liberty views, on r16's layouts (r15's read
the same):

.. list-table::
   :header-rows: 1

   * - tile edge
     - flat
     - views
   * - functional inputs, setup at SS
     - +12.41 ps
     - +12.42 ps
   * - functional outputs, setup at SS
     - +65.06 ps
     - +64.81 ps
   * - scan inputs, setup at SS
     - +67.22 ps
     - +64.91 ps
   * - functional inputs, hold at FF
     - +41.05 ps
     - +41.04 ps
   * - functional outputs, hold at FF
     - +24.15 ps
     - +24.11 ps
   * - scan inputs, hold at FF
     - +134.59 ps
     - +134.80 ps

Open items
==========

* Both levels end SIGNOFF PASS (r16). The top's margins are thin: setup at
  SS is +5.7 ps after the lockup latches, which borrow, and hold at FF
  +0.9 ps, both on the stream input paths. Any change of the layout must be
  signed off again.
* Before its timing ECO the routed top reads hold at FF −6.7 ps by the flow's
  own extraction, on the same input paths. The ECO on sign-off's parasitics
  is part of ``make``, and the views are written after it.
* The views above were written by ``make handoff`` in r16's clone after its
  ``make signoff``; their manifest names commit c89a3bf "with local
  changes", which are the figures that ``--record`` wrote into
  ``runs/signoff.csv`` there.
* The SRAMs have a typical timing view only. Every corner times them with
  it, derated by 10%, and their power in the IR analysis is the specified
  figure above, not a measured one.

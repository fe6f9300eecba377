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

Figures below name the run that measured them. Run r06c is the last complete
layout, at the larger outline. The layout is being rebuilt at the frozen
outline, so every figure marked r06c will be measured again on it, and the
outline table gives both.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - item
     - frozen outline (to be built)
     - r06c layout
   * - top die, um
     - 477.144 × 298.35
     - 509.76 × 318.60
   * - tile die, um
     - 53.730 × 91.800
     - 58.752 × 100.44
   * - routing layers
     - M1 to M7 signals, M8 and M9 power
     - same

The block is a 1.6:1 rectangle whose origin is its lower-left corner. Its
pins sit on three edges, each group inside a band of its edge. Inside a band
the pin placer chooses the positions, so the bits of a bus do not keep their
order, and the LEF abstract is the only record of where each pin lies. The
positions move with every layout, and those below are from run r06c.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - band
     - r06c, um
   * - west
     - ``in_tvalid``, ``in_tlast``, ``in_tready``, ``in_tuser``, ``in_tdata``
       (88)
     - M4, M6
     - the spine's height, 34% to 66% of the die height
     - y 108.38 to 206.11
   * - east
     - ``out_tvalid``, ``out_tlast``, ``out_tready``, ``out_tuser``,
       ``out_tdata`` (342)
     - M4, M6
     - as the west pins
     - y 108.38 to 210.24
   * - south
     - ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out`` (103)
     - M7
     - within 40 um of the middle of the edge
     - x 214.91 to 294.78

The north edge has no pins. Inside the block each tile has its pins on its own
south edge, which faces the spine, on M5, in groups from west to east (query, issue, value, control,
probability, score, drain) with the bits of each bus in rising order. This
matters only for a tile view used on its own.

Clocks
======

``clk`` (709 ps) clocks the whole engine, and ``pclk`` (5 ns, asynchronous
to ``clk``) only the APB side. Both enter on the south edge. Inside the block
``clk`` rises to a trunk along the spine that also feeds the sixteen tile
clock pins. The insertion delay from the ``clk`` pin to the spine registers is
given below as the mean of their arrivals, which is the reference of every
port budget.

.. list-table::
   :header-rows: 1

   * - insertion delay, mean (spread)
     - SS, ps
     - FF, ps
     - run
   * - ``clk`` to the spine registers (22,600)
     - 422 (399 to 445)
     - 260 (246 to 277)
     - r06c
   * - ``clk`` to the SRAM clock pins
     - 369
     - 213
     - r06c
   * - ``clk`` to the tile clock pins
     - 286
     - 176
     - r06c
   * - ``pclk`` to its registers (89)
     - 147
     - 79
     - r06c

The chip's tree must treat the ``clk`` pin as a sink whose own insertion is
the mean figure, so that the block's port registers and the chip's registers
on the far side of each port are clocked together at both corners. For
example, where the chip's registers that drive ``in_*`` are clocked at 900 ps
at SS, the chip's clock must reach the ``clk`` pin at 478 ps, and at FF the
block's 260 ps must be matched in the same way. The port budgets below
assume this alignment, and any offset moves the budgets of the ports on that
clock by the same amount. ``pclk`` is balanced the same way with its own
figure. No path between ``clk`` and ``pclk`` needs to be balanced,
since the block bounds every crossing itself.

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

Port budgets
============

Every budget counts from the mean clock arrival at the block's registers
(the figure above), not from the clock pin. The outside figure is the time
that the chip may use from its launching register's clock edge to the pin,
or from the pin to its capturing register's setup, on the same mean-arrival
reference. The block holds the inside part. The minimum delay outside is
0 ps on every port.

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
10 fF load. The hand-off SDC gives every delay with its reference pin, as
timed on the final layout.

Scan and test
=============

The block has eight scan chains, ``scan_in[c]`` to ``scan_out[c]``. Chain c
runs through the top's own flops near tile column c and then through the four
chains of tiles 2c and 2c+1, with a lockup latch at every change of clock
tree. Chain 7 ends in the ``pclk`` flops behind one more lockup latch. In
run r06c the chains held 12,249 to 14,894 flops each.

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
     - 0.48% (3.4 mV)
     - r06c
   * - static IR drop, top
     - 1.59% VDD, 1.69% VSS (11.9 mV)
     - r06c
   * - power of the workload run, top
     - 213.5 mW, of which 185.6 mW in the SRAMs and tiles
     - r06c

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

``make sta-handoff`` times the top from these files alone, as the chip team
will read them. On run r06c it gave setup −3.5 ps at SS and hold +8.1 ps at
FF, within 1 ps of sign-off's −2.8 ps and +7.2 ps.

The Liberty and SPEF come from the router's extraction with the platform's
rules. ASAP7's rules hold one RC model, so the max, min and typical SPEF
carry the same values. The views of run r06c were written by ``make
handoff`` on the r06c layouts and will be written again on the final ones.

Open items and estimates
========================

* The top is not signed off. In run r06c setup at SS misses by 2.8 ps on 26
  ``in_*`` port paths, and the utilization of both levels lies below its
  band. The layout is being rebuilt at the frozen outline.
* The SRAMs have a typical timing view only. Every corner times them with
  it, derated by 10%, and their power in the IR analysis is the specified
  figure above, not a measured one.
* Every figure marked r06c is from the larger outline and is an estimate for
  the frozen one until the rebuild is signed off.
* The tile registers are clocked about 120 ps after the spine registers at
  SS (r06c). Timed flat with all sixteen tiles, every tile-edge path meets
  setup and hold, but a mean arrival taken over the tile registers would lie
  later than the figure above.

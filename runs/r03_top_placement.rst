==========================
r03: placement of the top
==========================

The top placed from commit 9699976 with the tile taken as a block from the placed
tile's abstract. Setup missed by 21.2 ps (TNS −256.3 ps) at SS; placement ended at
an overflow of 0.100 and a utilization of 65.3% as the plan defines it (13,697 um²
of cells and 23,174 um² of SRAM over 56,504 um² of core outside the tiles).

Two groups of paths fail.

::

  Startpoint: u_ingress.in_tready$_DFF_P_
  Endpoint: in_tready (output port clocked by clk)
    53.8  u_ingress.in_tready$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...   an inverter and five buffers
   248.2  in_tready (out)
   227.0  data required time (709 - 21 - 461)
   -21.2  slack (VIOLATED)

  Startpoint: u_rope.s2_step_sin[0][10]$_DFF_P_
  Endpoint: u_rope.s3_sin_partial[0][27]$_DFF_P_
   679.7  data arrival time (an AND row and eight full-adder levels)
   658.9  data required time
   -20.8  slack (VIOLATED)

The first is placement: the ``in_tready`` flop sits about 190 ps of buffers away
from its pin, while the ingress leaves only 227 ps inside the block. The fix is a
placement step that holds every ``in_`` and ``out_`` port flop at its pin. The
second is a RoPE stage with too many adder levels: the step products' partial
products and most of their carry-save reduction fall in one stage. About twenty
endpoints of that stage are under −5 ps.

Bring-up settings that this run depends on:

* The top's M7, M8 and M9 straps pass over the tiles, and the tiles and SRAMs only
  add vias (M6 to M7 at a 0.078 um cut pitch), after a first grid left each tile's
  supply cut off from the rest (PSM-9098).
* The rows of both tile bands are removed instead of blocked, after detailed
  placement failed check_placement on end caps under blockages in the 2.16 um
  channels (DPL-0033).

Open: both failing groups are being fixed; the tile abstract is from before the
tree; the top's scan chains are swapped but not stitched.

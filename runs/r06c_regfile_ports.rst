=======================================
r06c: register-file ports of the tile
=======================================

The worst slack of each register-file port of the tile signed off in run r06c
(layout of commit cd65261, sign-off verdict PASS), timed by ``make sta-ports``
on sign-off's extracted parasitics of that run in the functional mode: setup
at SS and hold at FF, with the committed constraints and propagated clocks.
Each path is assigned by where it ends or starts. A write port owns the paths
captured at its store rows (data) and at its row clock gates (decoded write
enable). A read port owns the paths captured at its read register and its
gate (row select, mux and the store flops behind them) and the paths launched
from its read register. Scan paths into SI pins are left out.

Excerpt of the judge's output::

  sign-off run of attn_tile: PASS
  port       flops gates  setup SS ps  hold FF ps
  rd_score      32     1        28.54       47.22
    setup SS: 28.54 u_regfile.rd_score_data[29]$_DFF_P_/QN -> u_score_lane.product_2[3][16]$_DFF_P_/D
  rd_update    128     1        23.72       16.92
    setup SS: 23.72 u_regfile.rd_update_data[119]$_DFF_P_/QN -> g_column[3].u_update_lane.small_aligned_2[4]$_DFF_P_/D
    hold FF: 16.92 u_regfile.rd_update_data[68]$_DFF_P_/QN -> g_column[2].u_update_lane.big_significand_2[4]$_DFF_P_/D
  rd_drain     128     1        58.22       45.30
  wr_update   3072    24        62.88       29.43
    hold FF: 29.43 g_column[2].u_update_lane.result_sign_3$_DFF_P_/QN -> u_regfile.g_set[1].g_row[5].output_row[95]$_DFF_P_/D
  wr_load      768    24       161.22       40.46
  ports: pass

The worst setup of the tile as a whole (23.7 ps, sign-off's slack check) is
the ``rd_update`` read register into the update lane of column 3. The
earlier form of this check gave 48.7 ps (``rd_drain``) as the worst port
setup on the same layout, because it took only the paths from the control
and store flops into each port's registers and left out the paths launched
from the read registers. It also read the flow's own extraction in the
router's timer, which on sign-off's SPEF put the read registers' paths to the
``drain_rdata`` ports 33 ps below sign-off's timer (32.5 against 65.8 ps). The
check now reads sign-off's SPEF in openroad, sign-off's timer.

The check fails when the sign-off report or a SPEF is missing, when a loaded
net has no parasitics (seen on a copy of the SS SPEF with 200 nets cut out:
``135 loaded nets have no parasitics``), when the DEF on disk is not the one
that sign-off read, or when a port's flop and gate counts differ from the
register file's. These figures are refreshed on the final layout.

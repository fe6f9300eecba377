========================================
r28: tests after release 2.2
========================================

Two tests changed after release 2.2, and nothing else that sign-off or the
flow builds from. The RTL, the constraints and both layouts are those of
release 2.2 (commit dbb1ad9), so its sign-off in run r27 stands.

The top's apb run at 4 resident rows
====================================

Since release 2.0, ``scripts/run_rows4.sh`` failed the top's ``+test=apb``
at 4 resident rows, with 44 beats left on the ingress after 200,000 cycles.
A copy of the testbench that printed the command index at the failure put
it at command 995 of 1,011, the ingress wait in the run's last part. There
the run writes ``CTRL.chunk_start``, sends the Q rows of positions 0 to 2 and
waits for the ingress to empty before it sends any key. At 12 resident rows
those rows are one block. At 4 they are three blocks, and the third waits
for a Q set until the first has issued its last row. The first waits for
its key, which comes only after the wait, so the ingress never empties.
This is the behaviour that *Daejeon-ATTN interface*, section "When
``in_tready`` is low", gives, and the design was not at fault.

The run now sends ``RESIDENT_ROWS / 4`` positions, one block at every size
(commit cd792dc). Its vectors at 12 rows came out byte-identical, as did
every other vector file of ``scripts/gen_vectors.py``.
``scripts/run_rows4.sh`` takes the size as a second argument (commit
b188ef8):

::

  bash scripts/run_rows4.sh /var/cache/daejeon/rows4f 4   # rows 4: 0 failed (20 runs, 2 min 51 s)
  bash scripts/run_rows4.sh /var/cache/daejeon/rows8s 8   # rows 8: 0 failed (20 runs, 3 min 2 s)

The WINDOW_WAIT race
====================

The seed race testbench has a third run, ``+test=window_hold`` (commit
b242e78). Each point resets the top, fills slot 0 of a one-slot chunk and
sends a K row at a position 512 to 960 whose reseed entry lies outside the
seed window, so that the row is held in WINDOW_WAIT. In four sweeps of 58
points the row's arrival is moved from the start of a WINDOW_BASE write that
releases it to 89 ``clk`` cycles after, and a seed read or write-back follows
the write. ``pclk`` moves by a third of a ``clk`` period between sweeps. Two
more sweeps of 16 points hold the row first, write a WINDOW_BASE that leaves
it held and read a seed word, then write the releasing WINDOW_BASE and a new
seed word 0 to 15 cycles later, which must end with PSLVERR. The four Q rows
of each point are checked against the model.

.. list-table::
   :header-rows: 1

   * - RTL, 12 rows
     - seed accesses taken / refused / hung
     - racing WINDOW_BASE writes taken / refused
     - result
   * - this release, 709 ps
     - 65 / 199 / 0
     - 227 / 5
     - BENCH PASS
   * - this release, 667 ps
     - 46 / 218 / 0
     - 229 / 3
     - BENCH PASS
   * - release 2.1's open rule, 709 ps
     - 60 / 200 / 4
     - 232 / 0
     - BENCH FAIL, 4 time-outs at offset 74 (a seed access in the held
       row's decide cycle)
   * - this release without ``!window_base_written``, without
       ``!release_pending``, or without both, at 709 and 667 ps
     - as this release
     - as this release
     - BENCH PASS

The last row is *Daejeon-ATTN design review*, D20: those two terms cannot
act at the top, so no run can show them. The run passed at 4 rows at both
periods, and in the simulator as well as in Verilator at 12 rows. It failed,
as it must, on a flipped bit in one expected row, on a taken access that the
vectors mark as refused, on a wrong expected read value, on a sweep whose
rows were all queued with the write (it does not cross), and on a sweep
with no access.

Sign-off's bench, coverage and mutant checks
============================================

The top's extra bench in ``signoff/daejeon_attn.layout.toml`` now runs
``+test=window_hold`` too. ``signoff run --only bench,coverage,mutants``
on the working build at commit b188ef8:

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - coverage (lines / branches)
     - mutants
   * - ``daejeon_attn_1500``
     - PASS, 16 of 16
     - PASS, 99.9% / 99.4%
     - PASS, 96.7% (29 of 30), survivor 16 as in r27
   * - ``daejeon_attn``
     - PASS, 16 of 16
     - PASS, 99.9% / 99.4%
     - PASS, 96.7% (29 of 30), survivor 16 as in r27

Coverage and the mutant score are those of run r27. Not run here: a whole
sign-off run, since no input of the layouts changed, and the mutant draws
with other seeds.

====
Runs
====

Each row is one run of the flow from committed files, at the commit named. Timing
is at SS (0.63 V, 100 C) with 5% derates and 21 ps of setup uncertainty, scan
flops in place and ideal clocks until the tree is built. Hold before the tree is
shown for information only. Areas are standard-cell areas without taps, fill or
decap. The records below give the paths, diagnosis and fix of each run that
decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um²)
     - cells
   * - r01
     - 9699976
     - attn_tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,592
     - 14,465
   * - r01
     - 9699976
     - daejeon_attn
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 65,515 (33 macros)
   * - r02
     - 9699976
     - attn_tile
     - placement
     - +29.3
     - 0
     - −8.7
     - 0.096
     - not routed
     - 3,113
     - 16,807 with taps
   * - r03
     - 9699976
     - daejeon_attn
     - placement
     - −21.2
     - −256.3
     - −18.6
     - 0.100
     - not routed
     - 13,697
     - 79,191 with taps

   * - r04
     - f7cb09b
     - attn_tile
     - GDS, first sign-off run
     - +18.7
     - 0
     - +10.1 at FF
     - 0
     - 0
     - 3,250
     - 17,496
   * - r05
     - 12a7c6a
     - attn_tile
     - GDS, whole sign-off run passed
     - +17.7
     - 0
     - +9.5 at FF
     - 0
     - 0
     - 3,270
     - 17,722
   * - r06a
     - 9a75a5c
     - daejeon_attn
     - GDS, whole sign-off run, 4 checks failed
     - −1.3
     - −4.8
     - +6.6 at FF
     - 874 tracks
     - 0
     - 14,728
     - 83,277 with taps
   * - r06b
     - 8e40f50
     - daejeon_attn
     - GDS, whole sign-off run, slack failed
     - −5.4
     - −5.4
     - +3.3 at FF
     - 783 tracks
     - 0
     - 14,790
     - 83,578 with taps
   * - r06c
     - cd65261
     - daejeon_attn
     - GDS, whole sign-off run OPEN on slack
     - −2.8
     - −25.8
     - +7.2 at FF
     - 1,261 tracks
     - 0
     - 14,778
     - 83,287 with taps
   * - r07a
     - 277a449
     - attn_tile
     - GDS at the frozen outline, whole sign-off run, all checks but record passed
     - +16.3
     - 0
     - +10.9 at FF
     - 4 tracks
     - 0
     - 3,259
     - 17,563
   * - r07b
     - bd1996e
     - attn_tile
     - GDS at the frozen outline with the shallower tree, whole sign-off run passed
     - +27.8
     - 0
     - +11.0 at FF
     - 6 tracks
     - 0
     - 3,237
     - 17,103
   * - r08 B
     - uncommitted variant
     - daejeon_attn
     - placement with RoPE and center regions, stopped
     - −87.6
     - −22,170
     - 
     - 
     - 
     - 
     - 
   * - r08 C
     - uncommitted variant
     - daejeon_attn
     - routed with the walls 10 um east, flow's extraction, rejected
     - −228.0
     - −32,911
     - 
     - 2,292 tracks
     - 0
     - 
     - 
   * - r08a
     - de0e3b4
     - daejeon_attn
     - GDS at the frozen outline with ECO, whole sign-off run FAIL (rtl, electrical, levels, record; slack open)
     - −8.9
     - −22.4
     - +2.1 at FF
     - 3,334 tracks
     - 0
     - 15,436
     - 90,467 with taps
   * - r09
     - 574c7ac
     - attn_tile
     - make signoff from a clean checkout: SIGNOFF PASS
     - +30.7
     - 0
     - +10.7 at FF
     - 6 tracks
     - 0
     - 3,237
     - 17,103
   * - r09
     - 574c7ac
     - daejeon_attn
     - make signoff from a clean checkout: SIGNOFF OPEN (slack, electrical)
     - −5.5
     - −8.6
     - +2.5 at FF
     - 3,334 tracks
     - 0
     - 15,436
     - 90,467 with taps
   * - r10
     - b6348e5
     - daejeon_attn
     - make signoff from a clean checkout: every check met, SIGNOFF FAIL only
       on two pending rows with nothing left under them
     - 0.0 (+1.1 past the lockup latches)
     - 0
     - +4.7 at FF
     - 3,334 tracks
     - 0
     - 15,438
     - 90,471 with taps
   * - r11
     - 7c94d5e
     - attn_tile
     - make signoff from a clean checkout: SIGNOFF PASS
     - +30.7
     - 0
     - +10.7 at FF
     - 6 tracks
     - 0
     - 3,237
     - 17,103
   * - r11
     - 7c94d5e
     - daejeon_attn
     - make signoff from a clean checkout: SIGNOFF PASS
     - 0.0 (+1.1 past the lockup latches)
     - 0
     - +4.7 at FF
     - 3,334 tracks
     - 0
     - 15,438
     - 90,471 with taps
   * - r12a
     - 749bf01
     - daejeon_attn
     - routed, H-tree clock on the release 1.0 floorplan
     - −33.3 (flow)
     -
     - +2.1 (flow)
     - 3,591 tracks
     - 0
     -
     -
   * - r12e
     - 22a8588
     - daejeon_attn
     - slack, electrical, clocks and power of sign-off: hold open
     - −0.0 before the ECO
     -
     - −1.1 at FF
     - 13 tracks
     - 0
     -
     -
   * - r12k
     - 9f58c4a, registers 30 um in
     - daejeon_attn
     - slack and electrical of sign-off: hold open
     - −1.5 before the ECO
     -
     - −0.3 at FF
     - 19 tracks
     - 0
     -
     -
   * - r13
     - 42e896c
     - daejeon_attn
     - make signoff from a clean checkout: SIGNOFF FAIL (IR drop 2.61%)
     - 0.0 (+ latches)
     - 0
     - +1.5 at FF
     - 19 tracks
     - 0
     - 14,823
     - 83,699 with taps
   * - r14
     - 04875cd
     - attn_tile
     - make signoff from a clean checkout: SIGNOFF PASS
     - +30.7
     - 0
     - +10.7 at FF
     - 6 tracks
     - 0
     - 3,237
     - 17,103
   * - r14
     - 04875cd
     - daejeon_attn
     - make signoff from a clean checkout: SIGNOFF PASS
     - 0.0 (+4.9 past the lockup latches)
     - 0
     - +0.9 at FF
     - 15 tracks
     - 0
     - 14,968
     - 84,451 with taps
   * - r15
     - e89a9f3
     - attn_tile
     - make signoff from a clean checkout: SIGNOFF PASS
     - +30.7
     - 0
     - +10.7 at FF
     - 6 tracks
     - 0
     - 3,237
     - 17,103
   * - r15
     - e89a9f3
     - daejeon_attn
     - make signoff from a clean checkout: SIGNOFF PASS
     - 0.0 (+5.7 past the lockup latches)
     - 0
     - +0.9 at FF
     - 15 tracks
     - 0
     - 14,968
     - 84,451 with taps
   * - r16
     - c89a3bf
     - attn_tile
     - make signoff from a clean checkout: SIGNOFF PASS
     - +30.7
     - 0
     - +10.7 at FF
     - 6 tracks
     - 0
     - 3,237
     - 17,103
   * - r16
     - c89a3bf
     - daejeon_attn
     - make signoff from a clean checkout: SIGNOFF PASS
     - 0.0 (+5.7 past the lockup latches)
     - 0
     - +0.9 at FF
     - 15 tracks
     - 0
     - 14,968
     - 84,451 with taps
   * - r17
     - 617052f
     - daejeon_attn_span
     - working build: functional ECO, timing ECO, sign-off (fails then fixed: structure, frozen, rtl)
     - 0.0 (+8.6 past the lockup latches)
     - 0
     - +2.4 at FF
     - 1 edge by 1 track (incremental)
     - 0
     - 15,393
     - 
   * - r18
     - cd5df93
     - attn_tile
     - make signoff from a clean checkout: SIGNOFF PASS
     - +30.7
     - 0
     - +10.7 at FF
     - 6 tracks
     - 0
     - 3,237
     - 17,103
   * - r18
     - cd5df93
     - daejeon_attn
     - make signoff from a clean checkout: SIGNOFF PASS (release 1.1's DEF)
     - 0.0 (+5.7 past the lockup latches)
     - 0
     - +0.9 at FF
     - 15 tracks
     - 0
     - 14,968
     - 84,451 with taps
   * - r18
     - cd5df93
     - daejeon_attn_span
     - make signoff from a clean checkout, SPAN ECO: SIGNOFF PASS
     - 0.0 (+8.6 past the lockup latches)
     - 0
     - +2.4 at FF
     - 1 edge by 1 track (incremental)
     - 0
     - 15,393
     - 87,467
   * - r19
     - 8f96ebe to 5e1267a
     - daejeon_attn
     - working build at 667 ps: the flows' target, then three attempts on the stream inputs (run record r19)
     - −12.4 to −2.5 after the timing ECO (flow's reading, stream inputs)
     - 
     - −14.0 to +5.0 at FF
     - 
     - 0
     - 
     - 
   * - r20
     - 5e1267a (layout), c473144
     - attn_tile
     - make signoff, both grades on one layout: SIGNOFF PASS at 667 and 709 ps
     - +25.1 at 667 ps, +55.2 at 709 ps
     - 0
     - +9.1 at FF
     - 
     - 0
     - 3,291
     - 17,586 placed
   * - r20
     - 5e1267a (layout), c473144
     - daejeon_attn
     - sign-off of both grades on one layout: SIGNOFF PASS at 667 and 709 ps
     - +1.3 at 667 ps, +16.3 at 709 ps
     - 
     - +4.5 at FF
     - 
     - 0
     - 15,661
     - 91,208 placed
   * - r21
     - 39d8825
     - daejeon_attn
     - make signoff from a clean checkout: SIGNOFF PASS at 667 and 709 ps; the 1.5 GHz release run failed record (power counted the tiles at 709 ps)
     - +1.3 at 667 ps, +16.3 at 709 ps
     - 0
     - +5.2 at FF
     - 106% in one area
     - 0
     - 15,661
     - 91,208 placed
   * - r22
     - b7e3dc3
     - attn_tile
     - make signoff from a clean checkout, release 2.0: SIGNOFF PASS at 667 and 709 ps
     - +25.1 at 667 ps, +55.2 at 709 ps
     - 0
     - +9.1 at FF
     - 
     - 0
     - 3,291
     - 17,586 placed
   * - r22
     - b7e3dc3
     - daejeon_attn
     - make signoff from a clean checkout, release 2.0: SIGNOFF PASS at 667 and 709 ps, --release 30 checks
     - +1.3 at 667 ps, +16.3 at 709 ps
     - 0
     - +5.2 at FF
     - 106% in one area
     - 0
     - 15,661
     - 91,208 placed
   * - r23
     - ca129b9
     - daejeon_attn
     - make signoff from a clean checkout, the changed RTL laid out again: daejeon_attn_1500 28 checks passed, static IR failed (VSS 2.80% at clkspine_tap_3); stopped there
     - +1.3 at 667 ps
     - 0
     - +2.3 at FF
     - 11 cells over capacity, worst 133%
     - 0
     - 15,479
     - 
   * - r24
     - cae99f3
     - attn_tile
     - make signoff from a clean checkout: SIGNOFF PASS at 667 and 709 ps (layout as in r22)
     - +25.1 at 667 ps, +55.2 at 709 ps
     - 0
     - +9.1 at FF
     - 
     - 0
     - 3,291
     - 17,586 placed
   * - r24
     - cae99f3
     - daejeon_attn
     - make signoff from a clean checkout: daejeon_attn_1500 28 checks passed, static IR failed again (VSS 2.80% at clkspine_tap_3); stopped there
     - +1.7 at 667 ps
     - 0
     - +3.4 at FF
     - 11 cells over capacity, worst 133%
     - 0
     - 15,479
     - 
   * - r25
     - 1433096
     - daejeon_attn
     - sign-off of the final layout in the working build, one configuration at a time: daejeon_attn_1500 28 checks passed, levels failed (tile reports copied from r24), no tile power counted; 709 ps not run
     - +0.5 at 667 ps
     - 0
     - +4.2 at FF
     - 11 cells over capacity, worst 133%
     - 0
     - 15,479
     - 
   * - r26
     - 925f35e
     - attn_tile
     - make signoff from a clean checkout, release 2.1: SIGNOFF PASS at 667 and 709 ps, --release 28 checks (layout as in r22)
     - +25.1 at 667 ps, +55.2 at 709 ps
     - 0
     - +9.1 at FF
     - 
     - 0
     - 3,291
     - 17,586 placed
   * - r26
     - 925f35e
     - daejeon_attn
     - make signoff from a clean checkout, release 2.1: SIGNOFF PASS at 667 and 709 ps, --release 30 checks (layout as in r25)
     - +0.5 at 667 ps, +15.5 at 709 ps
     - 0
     - +4.2 at FF
     - 11 cells over capacity, worst 133%
     - 0
     - 15,479
     - 88,962 placed
   * - r27
     - dbb1ad9
     - attn_tile
     - make signoff from a clean checkout, release 2.2: SIGNOFF PASS at 667 and 709 ps, --release 28 checks (layout as in r22)
     - +25.1 at 667 ps, +55.2 at 709 ps
     - 0
     - +9.1 at FF
     - 
     - 0
     - 3,291
     - 17,586 placed
   * - r27
     - dbb1ad9
     - daejeon_attn
     - make signoff from a clean checkout, release 2.2 (RoPE open rule, top laid out again): SIGNOFF PASS at 667 and 709 ps, --release 30 checks
     - +1.1 at 667 ps, +16.1 at 709 ps
     - 0
     - +7.7 at FF
     - 31 cells over capacity, one with no capacity, the others at most 117%
     - 0
     - 15,425
     - 87,891 placed

Records:

* `r01_first_synthesis.rst`: first synthesis counts and the choice of ``RESIDENT_ROWS``.
* `r02_tile_placement.rst`: the tile's placement, its column slices and the repair settings.
* `r03_top_placement.rst`: the top's placement, the grid over the tiles, and the two failing path groups.
* `r04_tile_routed_signoff.rst`: the routed tile and its first sign-off run.
* `r05_tile_signoff.rst`: scan declared to sign-off, the tile's clock trunk and free leaves, and its first passing sign-off run.
* `r06_top_routed_signoff.rst`: the top's clock trunk, the larger die, the routed top and the whole sign-off runs of both levels.
* `r06c_regfile_ports.rst`: worst slack of each register-file port of the signed-off tile.
* `r06_tile_views_vs_flat.rst`: the tile's Liberty views against flat timing at the tile edges.
* `r07_tile_frozen_outline.rst`: the tile at its frozen outline, its lower pin-edge strip and its shallower clock tree, signed off whole.
* `r08_top_frozen_outline.rst`: the top at its frozen outline, the three floorplans and the clock changes tried, and the timing ECO.
* `r09_release_signoff.rst`: make signoff from a clean checkout for release 1.0, with the register-file ports.
* `r10_top_closure.rst`: the top closed at its frozen outline, with repeaters on the routed tree, the revised ECO and flat timing in sign-off's timer (runs r10 and r11).
* `r12_top_clock_spine.rst`: the top's H-tree clock, the spine's congestion found and moved, the stream input window, and the first release run of 1.1 (runs r12a to r14).
* `r15_top_eco_leakage.rst`: the top's ECO judged past the lockup latches and SLVT taken back to LVT, the spread at FF traced by tap and flavour, the hand-off views on sign-off's extraction, and the release runs of 1.1 (runs r15 and r16).
* `r17_span_eco.rst`: the SPAN ECO on the released top, its plan by values, the layout trials, and the release run of 1.2 (runs r17 and r18).
* `r19_1500_speed.rst`: release 1.2 timed at 667 ps by class of failing path, the flows' target moved to 667 ps, the three attempts on the stream inputs and what stays open (runs r19 and r20).
* `r22_release_2_0.rst`: the release runs of 2.0 at both grades (runs r21 and r22), the timing ECO's hold step on the stream input paths, and the tile power that each grade's top counts.
* `r23_exact_position.rst`: the K and V position check on the exact sum, the top laid out again, its stream input paths closed at 667 ps by SLVT cells, strong repeaters and a low pad, the spine taps' rails, and the final layout's first sign-off (runs r23 to r25).
* `r26_release_2_1.rst`: the release run of 2.1 at both grades from a clean clone, with ``--release``, the own checks, equivalence and the hand-off views.
* `r27_release_2_2.rst`: the seed access that met a reseed decision, the RoPE's open rule and the seed race testbench, the top laid out again, and the release run of 2.2 at both grades from a clean clone.
* `r28_tests_after_2_2.rst`: the top's apb run mended at 4 resident rows, the WINDOW_WAIT race run of the seed race testbench, and sign-off's bench, coverage and mutant checks with it (no flow run).

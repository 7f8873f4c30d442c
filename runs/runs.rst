Runs
====

One row per run that reached a stage. ``signoff.csv`` holds the figures of r22 (revision 1.1) as ``signoff run --record`` wrote them, which r23's record repeats byte for byte, for the sign-off's record check. ``images/routed.png`` is generated: ``flow/picture.tcl`` (with ``QT_QPA_PLATFORM=offscreen``) draws the final database of r22 (r23's draws an identical file), and ``convert -resize 900x -strip -colors 128`` (ImageMagick) scales it. Slack is the worst at the slow corner for setup and at the fast corner for hold, in ns, over every clock of functional mode. Overflow is the global router's. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - r01
     - detailed placement, ideal clocks
     - -1.534
     - -16.57
     - not judged
     - 0
     - not run
     - 1.117
     - r01_first_placement.rst
   * - r02
     - detailed placement, ideal clocks
     - -0.031
     - -0.136
     - not judged
     - not run
     - not run
     - 1.088
     - r02_placement_after_fixes.rst
   * - r03
     - clock tree, placement parasitics
     - +0.010
     - 0
     - +0.028
     - not run
     - not run
     - 1.205
     - r03_clock_tree.rst
   * - r04
     - routed, fill, GDS; sign-off with extracted parasitics
     - -0.887
     - -17.03
     - -0.083
     - 0
     - 0 router markers; KLayout DRC not in this record
     - 1.210
     - r04_routed_signoff.rst
   * - r05
     - ECO on the routed database, fill, GDS
     - -0.335
     - -2.40
     - met
     - 0
     - 0 router markers, DRC clean (main rules), LVS clean
     - 1.212
     - r05_eco.rst
   * - r06
     - ECO development on a fresh routed database (stopped in the ECO)
     - -0.763 before the ECO
     - not read
     - -0.135 before the ECO
     - 0
     - 0 router markers
     - not read
     - r06_eco_on_extracted.rst
   * - r07
     - clean checkout of the frozen RTL to two ECO rounds, sign-off
     - -0.414
     - -3.26
     - met
     - 0
     - 0 router markers, DRC clean (main rules), LVS clean
     - 1.222
     - r07_clean_checkout_eco_rounds.rst
   * - r08
     - clean checkout to GDS, three ECO stages, sign-off and own checks
     - +0.099
     - 0
     - +0.051
     - 0
     - 0 router markers, DRC clean (main rules), LVS clean
     - 1.223
     - r08_signoff_pass.rst
   * - r09
     - parasitic correlation on a routed database of an earlier run (no new layout)
     - -0.763 extracted
     - not judged
     - not judged
     - not judged
     - not run
     - not judged
     - r09_rc_correlation.rst
   * - r10
     - clean checkout to GDS, sign-off and own checks; second invocation from the shift-mode hold stage
     - +0.059
     - 0
     - +0.031 (first invocation -0.007 in shift)
     - 0
     - 0 router markers, DRC clean (main rules), LVS clean
     - 1.237
     - r10_clean_checkout_fitted_parasitics.rst
   * - r11
     - clean checkout of 04f84bf in one invocation, stopped from outside in the ECO (same slack as r10 at every stage it reached)
     - -0.199 extracted
     - not judged
     - +0.001 extracted
     - 0
     - not run
     - not judged
     - r12_uninterrupted_signoff.rst
   * - r12
     - clean checkout of be29c9f to GDS, sign-off and own checks, in one invocation
     - +0.060
     - 0
     - +0.031
     - 0
     - 0 router markers, DRC clean (main rules), LVS clean
     - 1.237
     - r12_uninterrupted_signoff.rst
   * - r13
     - clean checkout of 693c763 (clk_link aimed at 2.28 ns), stopped in ECO round 2 by ODB-0269
     - -0.174 extracted
     - not judged
     - +0.008 extracted
     - 0
     - not run
     - not judged
     - r12_uninterrupted_signoff.rst
   * - r14
     - clean checkout of bccf4a9 (clk_link aimed at 2.28 ns, congestion report names held) to GDS, sign-off and own checks, in one invocation
     - +0.057
     - 0
     - +0.033
     - 0
     - 0 router markers, DRC clean (main rules), LVS clean
     - 1.237
     - r14_clk_link_centred.rst
   * - r15
     - working folder, the flow of 54d4dc7 (every triplicated group held apart, spare clusters) to the clock tree on the outline of 2,501.76 x 1,942.92 um; a first trial on 2,498.88 x 1,939.14 um reached detailed placement (2.439 mm2 of cells and macros, which set the outline), and the spare stage first stopped on the new outline (grid bisection, 51 clusters for 59)
     - +0.002
     - 0
     - +0.032
     - not run
     - not run
     - 1.250 (after the tree)
     - r17_release_1_0.rst
   * - r16
     - clean checkout of 54d4dc7 to GDS, sign-off and own checks, in one invocation; SIGNOFF FAIL on one SRAM pin's capacitance, own checks failing on the spare cells (floorplan, scan shift) and on the utilization twin
     - +0.074
     - 0
     - +0.032
     - 0
     - 0 router markers, DRC clean (main rules), LVS clean
     - 1.263
     - r17_release_1_0.rst
   * - r17
     - clean checkout of 3418a32 (the fixes of r16) to GDS, sign-off and own checks, in one invocation; SIGNOFF PASS, every own check passing but the utilization twin, whose script stopped on a spare buffer
     - +0.066
     - 0
     - +0.012
     - 0
     - 0 router markers, DRC clean (main rules), LVS clean
     - 1.264
     - r17_release_1_0.rst
   * - r18
     - release 1.0: clean checkout of 189211d to GDS, sign-off and own checks, in one invocation (10,593 s); SIGNOFF PASS and every own check passing, then ``--release`` passing; databases equal to r17's
     - +0.066
     - 0
     - +0.012
     - 0
     - 0 router markers, DRC clean (main rules), LVS clean
     - 1.264
     - r18_release_1_0.rst
   * - r19
     - metal-only ECO through five spare cells on r17's final database (``make spare-eco-signoff``), a trial that keeps the function; SIGNOFF PASS; two earlier trials failed sign-off on faults of the stage
     - +0.066
     - 0
     - +0.011
     - 0
     - 0 router markers, DRC clean (main rules), LVS clean
     - 1.264
     - r19_metal_only_eco.rst
   * - r20
     - release 1.0 rebuilt on a new machine (SIGNOFF PASS, every recorded figure equal), and revision 1.1 through spare cells on its final database: the patch derived and timed before routing; the routed trials stopped in the stage on nets over the antenna ratio
     - +0.066
     - 0
     - +0.012
     - 0
     - release 1.0: 0 router markers, DRC clean (main rules), LVS clean
     - 1.264
     - r20_revision_1_1.rst
   * - r21
     - revision 1.1 (mended RTL): clean checkout of d0160ca to GDS, sign-off and own checks in one invocation (6,532 s); SIGNOFF PASS, own floorplan check failed on utilization (52.01% on the old core)
     - +0.082
     - 0
     - +0.033
     - 0
     - 0 router markers, DRC clean (main rules), LVS clean
     - 1.272
     - r21_revision_1_1_layout.rst
   * - r22
     - revision 1.1: clean checkout of 7482375 (core two rows taller) to GDS, sign-off and own checks in one invocation (6,192 s); SIGNOFF PASS and every own check passing
     - +0.190
     - 0
     - +0.009
     - 0
     - 0 router markers, DRC clean (main rules), LVS clean
     - 1.271
     - r22_revision_1_1.rst
   * - r23
     - revision 1.1 with the bench mended for other seeds: clean checkout of f5f5224 to GDS, sign-off and own checks in one invocation (6,184 s); SIGNOFF PASS and every own check passing, the record equal to r22's; the bench over seeds 1 to 1,000 on the RTL
     - +0.190
     - 0
     - +0.009
     - 0
     - 0 router markers, DRC clean (main rules), LVS clean
     - 1.271
     - r23_bench_seeds.rst

r12: one uninterrupted clean-checkout sign-off
==============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit be29c9f with an empty HOME and an empty build folder, in one invocation from synthesis to the last own check: 8,603 s (2 h 23 min). Its flow files are those of commit 04f84bf, whose second invocation closed run r10; the commits between change documents and records only. Other clean-checkout runs shared the machine: r13 (below, four threads) in r12's first 78 minutes, a clean clone of a first version of the fix below (eight threads) from its 86th to its 102nd minute, and r14 (eight threads) from its 116th minute on.

Sign-off gave SIGNOFF PASS, and every own check passed on the same database:

::

  PASS  slack        57 of 57 items passed, 196 s
  PASS  drc          3 of 3 items passed, 780 s
  PASS  lvs          11 of 11 items passed, 793 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS tumen_dc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  PASS utilization: 51.90% (cells 1.237 mm2, macros 1.256 mm2, bounds 51.5% to 52.0%)
  FAIL utilization: 49.90% (...)  utilization check failed below its bounds, as it must
  FAIL utilization: 54.90% (...)  utilization check failed above its bounds, as it must
  clocks: 14 figures held to targets, 0 failed
  PASS four-state: cfg_ack, cfg_err, cfg_rdata and up_data known after every reset
  PASS occ pulses: two pulses per trigger in each fast domain, 6 triggers, none but scan_clk in shift
  PASS scan shift: 12 chains, 11385 flip-flops, every bit in order
  handoff sdc func, shift, capture: constraints as read equal the sign-off SDC's
  handoff read failed on the SDC that sources sdc.tcl, as it must

The clone lies outside the project's parent folder, so the lock check had no locked copy to compare and reads N/A. ``runs/signoff.csv`` was written by this run. It is identical, figure for figure, to the one that the second invocation of r10 wrote, and so is every stage slack below: the flow repeats exactly at a pinned thread count.

Release
-------

From the project's root at commit be29c9f, on this run's database and its ``runs/signoff.csv``: ``signoff run signoff/tumen_dc.toml -D flow=CLONE/build/flow --release --out build/release_r12 -j 4``. Here the locked limits were compared, and every check passed (1,486 s, beside r14 and CI):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tumen_dc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 113
   * - floorplan, macros, pins, scan, grid
     - 13
   * - global placement
     - 312
   * - chains, detailed placement with repair
     - 298
   * - clock tree, shift-mode hold
     - 273
   * - global route with repair and antenna diodes
     - 188
   * - detailed route
     - 1,843
   * - ECO, two rounds at extracted parasitics
     - 2,055
   * - last fixes
     - 960
   * - shift-mode hold on the routed database
     - 690
   * - finish, GDS
     - 19
   * - views (three corners, one session each) and hand-off SDCs
     - 360
   * - sign-off (``signoff run``, 8 threads)
     - 985
   * - own checks (floorplan and twins, clocks, four-state, pulses, scan, hand-off reads)
     - about 495
   * - total (``make signoff``)
     - 8,603

Setup and hold through the stages
---------------------------------

Worst slack in ns over functional mode, setup at slow and hold at either corner. Up to global routing the figures are the flow's estimates with ``flow/rc.tcl``; from detailed routing on they are at extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup
     - Hold
   * - detailed placement, after repair (ideal clocks)
     - +0.021
     - not judged
   * - clock tree, after repair
     - +0.004
     - +0.026
   * - global route, after repair
     - -0.030 (TNS -0.148)
     - +0.031
   * - detailed route, extracted
     - -0.199
     - +0.001
   * - ECO round 1, after repair
     - +0.061
     - +0.050
   * - ECO round 1 rerouted, extracted
     - +0.005
     - 0.000
   * - ECO round 2, after repair
     - +0.053
     - +0.051
   * - last fixes, extracted on entry
     - +0.059
     - -0.186
   * - shift-mode hold stage (shift constraints), on entry and after
     - +1.399
     - -0.009, then +0.031
   * - sign-off
     - +0.060
     - +0.031

The ECO rounds changed 519 and 234 cells and rerouted 1,392 and 354 nets, the last fixes 31 cells and 62 nets, and the shift-mode stage 3 cells and 6 nets, each with no router marker and no net over the antenna ratio. The worst paths of each mode and corner are those of r10, since the database is the same.

Clock insertion at slow, extracted: clk_link 2.384 to 2.663 ns (mean 2.470, skew 0.279), clk_core 2.094 to 2.464 ns (skew 0.369), clk_cfg skew 0.059 ns, scan_clk 0.373 ns.

A garbled file in the working folder
------------------------------------

During ECO round 2 the installed OpenROAD wrote a congestion report (one gcell at 1,375 x 713 um, 179 tracks over on the trim's trial net trim_pad_net31870) into the clone's root under a name of six unprintable bytes, as in r10. The run went on, and nothing reads the file. The cause is in the router, and r13 met it as a stop: see below.

r13 and r14: the clk_link aim, and the cause of the garbled name
----------------------------------------------------------------

In r10 and r12 the clock tree centres clk_link on 2.4 ns at placement parasitics, and the domain's midpoint then rises by 0.12 ns to 2.524 ns once extracted, 0.037 ns below the ceiling of 2.7 ns. Commit 693c763 aims the tree at 2.28 ns instead. r13, a clean clone of that commit on four threads started beside r12, placed clk_link's registers at 2.193 to 2.347 ns at the tree (2.329 to 2.483 ns in r12) with the same slack at every stage to global route, and read -0.174 ns setup and +0.008 ns hold once extracted after detailed routing (r12: -0.199 and +0.001).

r13 stopped in ECO round 2 with ``[ERROR ODB-0269] Unable to open <garbage> to write markers``. The installed global router keeps the congestion report's name as a pointer (``const char* congestion_file_name_`` in its GlobalRouter class, read in the public OpenROAD source) into the Tcl value that ``-congestion_report_file`` was given, and hands it again to every later global or incremental route of the session. The value is built on the fly and freed once the command returns, so a later route that meets congestion writes to whatever the freed memory holds: a garbage file name in r10 and r12, and a path with a slash in r13. ``congestion_report`` in ``flow/load.tcl`` now keeps each name in a session array, from which every stage passes it, so the pointer stays valid. That first version, never merged, put the call inside the braced command of ``tee`` in ``flow/global_route.tcl``. ``tee`` expands its command as a list without substitution, so its clean clone stopped at global route with STA-0564 after 16 minutes; the command is now built with ``list``. The same reading shows that the old braced form had given the router the literal name ``$report_dir/congestion.rpt``. Global route rerun with the corrected script on that clone's tree database (four threads) read -0.030 ns setup and +0.031 ns hold, as before.

r14 is a clean clone of commit bccf4a9 (the aim and the corrected fix) in one invocation, started while r12 was in its last-fixes stage.

r10: clean-checkout sign-off with fitted parasitics and the three-copy FIFO
============================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit cf00780 with an empty HOME, in one invocation from synthesis to the project's own checks (8,486 s). The design is the RTL with the three published pointer copies of each FIFO (review case N6). The flow has the wire parasitics of ``flow/rc.tcl`` (run r09) at every stage, a transition limit of 1.5 ns, buf_4 leaves in the clock tree, and the outline 2,486.40 x 1,931.58 um. CI (``make ci`` on four threads) ran beside it for its first 30 minutes. During detailed routing the clone was fast-forwarded to commit 408b7b5, which changed only ``checks/floorplan_bounds.tcl`` (the utilization twin above the bounds, read by the last step) and a comment of the Makefile, so every stage ran on the files of cf00780.

Sign-off gave SIGNOFF FAIL on one item: hold in shift mode at the fast corner missed by 7 ps on one endpoint of 23,278. Every other check passed, the die area goal among them, and so did every own check.

::

  FAIL  slack        56 of 57 items passed, 269 s
        fail hold/shift/fast_1p32V_m40C: -0.007264 ns (at least 0), uplink[1].u_uplink.u_fifo.rd_publish[2].gray_copy[2]$_DFFE_PN_/Q
        to uplink[1].u_uplink.u_fifo.rd_publish[2].u_sync.stage_a[2]$_DFF_PN0_/D; 1 of 23278 endpoints miss, by 0.007264 ns in all
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF FAIL tumen_dc (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record
  PASS utilization: 51.90% (cells 1.237 mm2, macros 1.256 mm2, bounds 51.5% to 52.0%)
  clocks: 14 figures held to targets, 0 failed

The clone lies outside the project's parent folder, so the lock check had no locked copy to compare and reads N/A. ``runs/signoff.csv`` was written by the second invocation (below).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 149
   * - floorplan, macros, pins, scan, grid
     - 11
   * - global placement
     - 310
   * - chains, detailed placement with repair
     - 339
   * - clock tree, shift-mode hold
     - 237
   * - global route with repair and antenna diodes
     - 225
   * - detailed route (6 threads)
     - 1,870
   * - ECO, two rounds at extracted parasitics
     - 2,075
   * - last fixes
     - 974
   * - finish, GDS
     - 23
   * - views (three corners) and hand-off SDCs
     - 373
   * - sign-off (``signoff run``, 8 threads) and own checks (floorplan, twins, clocks, simulations, hand-off reads)
     - 1,900
   * - total (``make signoff``)
     - 8,486

Setup and hold through the stages
---------------------------------

Worst slack over functional mode, setup at slow and hold at either corner, in ns. Up to global routing the figures are the flow's estimates with ``flow/rc.tcl``; from detailed routing on they are at the ECO's extraction, which equals sign-off's.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup
     - Hold
   * - detailed placement, after repair (placement estimate, ideal clocks)
     - +0.021
     - not judged
   * - clock tree, after repair (placement estimate)
     - +0.004
     - +0.026
   * - global route, after repair (global-route estimate)
     - -0.030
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
   * - ECO round 2 rerouted, extracted
     - +0.059
     - -0.186
   * - sign-off, after the last fixes
     - +0.059
     - +0.031 (func), -0.007 (shift)

From global route to detailed route setup lost 0.17 ns, against 0.6 to 0.9 ns in r07 and r08, so the flow now reaches routing with timing nearly met. For slew and capacitance the ECO upsized 54 drivers and inserted 58 buffers in its first round, and 8 and 8 in its second. The last fixes stage repaired the -0.186 ns hold miss that the second reroute left.

Worst paths at sign-off
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 33 33

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Worst setup path (class)
     - Worst hold path (class)
   * - func, slow
     - +0.059
     - +0.143
     - link[0] FIFO wr_halt[2] to link[3] FIFO wr_select (register to register, clk_link)
     - read_address[43] to bank 4 B_ADDR (register to SRAM, clk_core)
   * - func, fast
     - +2.352
     - +0.031
     - fc_l1a to u_fast_cmd.strobe_l1a (input to register)
     - u_compactor.write_data[131] to bank 4 A_DIN (register to SRAM)
   * - shift, slow
     - +2.447
     - +0.143
     - rst_link_n to a foreign reset synchronizer (input to register, max delay)
     - read_address[43] to bank 4 B_ADDR (register to SRAM)
   * - shift, fast
     - +4.814
     - -0.007
     - u_occ_link.gate_enable to the clock gate (clock gating)
     - uplink[1] FIFO rd_publish[2].gray_copy to its synchronizer (register to register, a crossing timed on scan_clk)
   * - capture, slow
     - +0.059
     - +0.143
     - as func, slow
     - as func, slow
   * - capture, fast
     - +2.352
     - +0.031
     - as func, fast
     - as func, fast

Cause of the miss
-----------------

In shift mode every clock is scan_clk, so each crossing of an asynchronous FIFO becomes a same-clock path from a published pointer copy to the first stage of its synchronizer. The ECO stages repair functional mode only, where these paths are asynchronous, and the shift-mode hold repair runs once after the clock tree. The three copies tripled these short paths, and after the last reroute one of them read 7 ps short at the fast corner. The fix is a stage after the last fixes, ``flow/eco_shift.tcl``, that loads the database with the shift constraints, extracts, repairs hold with delay cells under shift's case analysis and reroutes the touched nets. On this database it found three endpoints (worst -0.009 ns), added three cells and rerouted six nets.

Second invocation
-----------------

The clone was fast-forwarded to commit 04f84bf, which added the stage, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record -o build/flow/12_eco_final.odb`` ran the shift-mode hold stage, finish, GDS, views, sign-off and the own checks. The ``-o`` option keeps make from remaking the last-fixes database, since the commit also changed a comment in ``flow/floorplan.tcl``, whose hash would otherwise have rerun every stage. Sign-off then passed:

::

  PASS  slack        57 of 57 items passed, 244 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS tumen_dc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  PASS utilization: 51.90% (cells 1.237 mm2, macros 1.256 mm2, bounds 51.5% to 52.0%)

Setup is +0.060 ns (func and capture, slow), and the worst hold is +0.031 ns (fast, in func and in shift, a compactor register into bank 4's data input). After the stage clk_link reads 2.384 to 2.663 ns (skew 0.279 ns) and clk_core 2.094 to 2.464 ns (skew 0.369 ns) at slow, and the own checks all passed again, the hand-off reads among them. The second invocation took 3,023 s, of which the stage took 890 s. The stage took the shift-mode hold at fast from -0.009 to +0.031 ns with three delay cells, and the block holds 56,884 placed cells. ``runs/signoff.csv`` was written by this invocation. A full rerun of commit 04f84bf in one invocation was started afterwards and is not part of this record.

Release
-------

From the project's root, on the database of the second invocation and the recorded ``runs/signoff.csv``: ``signoff run signoff/tumen_dc.toml -D flow=CLONE/build/flow --release --out build/release -j 8``. Here the locked limits were compared, and every check passed.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tumen_dc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Clock insertion and area
------------------------

The tree centred clk_link on 2.4 ns at placement parasitics (the midpoint of its earliest and latest sink). Extracted, it lies at 2.382 to 2.663 ns at slow (mean 2.470 ns), 0.282 ns above the floor and 0.037 ns below the ceiling, so its midpoint came out 0.12 ns late. No ECO stage moved a domain: the trim left clk_link alone and delayed 7, then 101 and 66 early clk_core subtrees. clk_core reaches at most 2.463 ns, and skew is 0.281 ns (clk_link) and 0.369 ns (clk_core). Aiming the root at 2.28 ns at placement would centre the extracted window; no run has tried it.

.. list-table::
   :header-rows: 1

   * - Point
     - Cells and macros (mm2)
     - Utilization
   * - detailed placement
     - 2.416
     - 50.31%
   * - clock tree
     - 2.479
     - 51.62%
   * - global route
     - 2.484
     - 51.71%
   * - final
     - 2.493
     - 51.90%

repair_tie_fanout with -max_fanout 8 still inserted one tie a load at the floorplan (RSZ-0042, 10,043 ties), and detailed placement shared them by location (1,920 ties, up to eight loads each). The ECO's incremental global route wrote one congestion report into the working folder under an unreadable name (trim_pad_net31870, overflow 179 in one cell, gone after detailed routing). That is a defect of the installed OpenROAD; the file was moved aside before the second invocation.

Not checked in this run: DRC extra rules and density (left out at this size), the SRAMs beyond their abstract.

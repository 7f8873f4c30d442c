r14: uninterrupted sign-off with clk_link centred in its window
===============================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit bccf4a9 with an empty HOME and an empty build folder, in one invocation from synthesis to the last own check: 7,489 s (2 h 05 min). Against run r12 (commit be29c9f) the flow has two changes, both described in ``runs/r12_uninterrupted_signoff.rst``:

- ``flow/cts.tcl`` aims clk_link at 2.28 ns at placement parasitics instead of 2.4 ns, because the domain's midpoint rose by 0.12 ns from the tree to extraction in r10 and r12.
- ``congestion_report`` in ``flow/load.tcl`` holds each congestion report name for the whole session, since the installed global router writes later reports through a pointer into that name. ``flow/global_route.tcl`` builds its ``tee`` command as a list.

The RTL, constraints, floorplan and every other stage script are those of r12. r12 ran beside it for its first 27 minutes, and CI (``make ci`` on a clean clone of bccf4a9, four threads, 1,399 s, 9 of 9 steps) and the release run of r12 (four threads) from about its 32nd to its 57th minute.

Sign-off gave SIGNOFF PASS, and every own check passed on the same database:

::

  PASS  slack        57 of 57 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS tumen_dc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  PASS utilization: 51.91% (cells 1.237 mm2, macros 1.256 mm2, bounds 51.5% to 52.0%)
  utilization check failed below its bounds, as it must
  utilization check failed above its bounds, as it must
  clocks: 14 figures held to targets, 0 failed
  PASS four-state: cfg_ack, cfg_err, cfg_rdata and up_data known after every reset
  PASS occ pulses: two pulses per trigger in each fast domain, 6 triggers, none but scan_clk in shift
  PASS scan shift: 12 chains, 11385 flip-flops, every bit in order
  handoff sdc func, shift, capture: constraints as read equal the sign-off SDC's
  handoff read failed on the SDC that sources sdc.tcl, as it must

The clone lies outside the project's parent folder, so the lock check had no locked copy to compare and reads N/A; the release run below compares it. ``runs/signoff.csv`` was written by this run. No congestion report was written into the working folder: the clone's root held only its checked-out files at the end, where r10 and r12 each left one file under a garbage name.

Release
-------

From the project's root at the merge of bccf4a9, whose flow files are those of bccf4a9, on this run's database and its ``runs/signoff.csv``: ``signoff run signoff/tumen_dc.toml -D flow=CLONE/build/flow --release --out build/release_r14 -j 8``. Here the locked limits were compared, and every check passed (925 s):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tumen_dc: 30 passed; not applicable: frozen, rebuilt, levels, faults

clk_link in its window
----------------------

.. list-table::
   :header-rows: 1

   * - Point
     - r12 (aim 2.4 ns)
     - r14 (aim 2.28 ns)
   * - clock tree, placement parasitics: link registers min to max (mean)
     - 2.329 to 2.483 (2.380)
     - 2.193 to 2.347 (2.244)
   * - final database, extracted, slow: all 4,058 sinks min to max (mean)
     - 2.384 to 2.663 (2.470)
     - 2.245 to 2.530 (2.335)
   * - midpoint of earliest and latest, against the window's centre of 2.4 ns
     - 2.524 (0.124 late)
     - 2.388 (0.012 early)
   * - margin above the floor of 2.1 ns / below the ceiling of 2.7 ns
     - 0.284 / 0.037
     - 0.145 / 0.170
   * - skew
     - 0.279
     - 0.285

The midpoint rose by 0.12 ns from the tree to extraction, as in r12, so the aim carries over as planned. No ECO stage moved the domain: the window step of ``flow/eco.tcl`` moves it only when its midpoint lies below 2.35 ns. clk_core reads 2.101 to 2.459 ns (skew 0.358 ns), clk_cfg skew 0.058 ns and scan_clk in shift 0.365 ns. Typical and fast figures for every domain and mode stand in ``doc/integration.rst``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 123
   * - floorplan, macros, pins, scan, grid
     - 9
   * - global placement
     - 277
   * - chains, detailed placement with repair
     - 290
   * - clock tree, shift-mode hold
     - 245
   * - global route with repair and antenna diodes
     - 168
   * - detailed route
     - 1,536
   * - ECO, two rounds at extracted parasitics
     - 2,121
   * - last fixes
     - 490
   * - shift-mode hold on the routed database
     - 447
   * - finish, GDS
     - 17
   * - views (three corners, one session each) and hand-off SDCs
     - 313
   * - sign-off (``signoff run``, 8 threads)
     - 940
   * - own checks (floorplan and twins, clocks, four-state, pulses, scan, hand-off reads)
     - about 513
   * - total (``make signoff``)
     - 7,489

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
     - -0.174
     - +0.008
   * - ECO round 1, after repair
     - +0.057
     - +0.050
   * - ECO round 1 rerouted, extracted
     - +0.012
     - -0.003
   * - ECO round 2, after repair
     - +0.089
     - +0.050
   * - last fixes, extracted on entry
     - +0.053
     - -0.146
   * - shift-mode hold stage (shift constraints), on entry and after
     - +1.423
     - -0.003, then +0.033
   * - sign-off
     - +0.057
     - +0.033

The ECO rounds upsized 57 and 7 drivers for slew and capacitance, changed 526 and 241 cells in all and rerouted 1,408 and 375 nets; the last fixes changed 38 cells and 76 nets and the shift-mode stage 2 cells and 4 nets, each with no router marker and no net over the antenna ratio.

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
     - +0.057
     - +0.095
     - uplink[5] serializer copy_c[1] to uplink[5] FIFO rd_select[6] (register to register, clk_link)
     - u_compactor.write_data[111] to bank 3 A_DIN[15] (register to SRAM, clk_core)
   * - func, fast
     - +2.369
     - +0.033
     - fc_ecr to u_fast_cmd.strobe_ecr (input to register)
     - u_compactor.write_data[183] to bank 5 A_DIN[23] (register to SRAM)
   * - shift, slow
     - +2.479
     - +0.095
     - rst_link_n to a foreign reset synchronizer (input to register, max delay)
     - as func, slow
   * - shift, fast
     - +4.820
     - +0.033
     - u_occ_link.gate_enable to the clock gate (clock gating)
     - as func, fast
   * - capture, slow
     - +0.057
     - +0.095
     - as func, slow
     - as func, slow
   * - capture, fast
     - +2.369
     - +0.033
     - as func, fast
     - as func, fast

Other figures of the run: 56,887 placed cells, utilization 51.91%, die 4.861 mm2 (goal 4.70 to 4.92), static IR drop 0.20% (2.45 mV on each rail) at 115.2 mW, DRC clean on the kit's main rules and LVS 11 of 11, 478,898 vias and 5.313 m of wire on Metal2 to Metal5. Not checked in this run: DRC extra rules and density (left out at this size), the SRAMs beyond their abstract.

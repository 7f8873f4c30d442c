r18: release 1.0
================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit 189211d, with an empty build folder and an empty HOME, in one invocation from synthesis to the last own check: 08:53 to 11:50, **10,593 s**, exit status 0. The flow's inputs are those of the release candidate r17 (commit 3418a32); the commits between change the utilization twin's script (d4d1e11) and documents. r17's record (``r17_release_1_0.rst``) gives what the flow does against run r14 and why.

Result
------

Sign-off gave SIGNOFF PASS (28 checks; lock and record read N/A in the clone, which lies outside the project's parent folder), and every own check of the same invocation passed:

::

  PASS  electrical   28 of 28 items passed
  PASS  slack        57 of 57 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS tumen_dc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  PASS utilization: 51.83% (cells 1.264 mm2, macros 1.256 mm2, bounds 51.5% to 52.0%)
  FAIL utilization: 49.83% (cells 1.167 mm2, macros 1.256 mm2, bounds 51.5% to 52.0%)
  utilization check failed below its bounds, as it must
  FAIL utilization: 54.83% (cells 1.410 mm2, macros 1.256 mm2, bounds 51.5% to 52.0%)
  utilization check failed above its bounds, as it must
  clocks: 14 figures held to targets, 0 failed
  PASS four-state: cfg_ack, cfg_err, cfg_rdata and up_data known after every reset
  PASS occ pulses: two pulses per trigger in each fast domain, 6 triggers, none but scan_clk in shift
  PASS scan shift: 12 chains, 11489 flip-flops, every bit in order
  handoff sdc func: constraints as read equal the sign-off SDC's
  handoff sdc shift: constraints as read equal the sign-off SDC's
  handoff sdc capture: constraints as read equal the sign-off SDC's
  handoff read failed on the SDC that sources sdc.tcl, as it must

The floorplan check passed every item, among them:

::

  PASS aspect: core 2501.8 x 1942.9 um, 1.288:1 (at most 1.3)
  PASS triplicated registers: 619 groups, 0 pairs closer than 10 um, 0 incomplete, nearest 10.1 um
  PASS triplicated reset synchronizers: 10 groups, 0 pairs closer than 10 um, 0 incomplete, nearest 10.3 um
  PASS triplicated halt flags: 2 groups, 0 pairs closer than 10 um, 0 incomplete, nearest 10.3 um
  PASS triplicated published pointers: 416 groups, 0 pairs closer than 10 um, 0 incomplete, nearest 10.1 um
  PASS copy resets: 1857 triplicated flip-flops traced, 0 not reset by their own synchronizer
  PASS spare clusters: 63 clusters, 0 faulty, 13488 um2, 1.08% of the other standard cells
  PASS chain coverage: 11489 of 11489 scan flip-flops on a chain, 126 spare flip-flops off the chains

``signoff/pending`` is empty, and ``runs/signoff.csv`` is the one that this run's ``--record`` wrote (equal, figure for figure, to r17's).

Repeatability. Every stage's database of r18, from ``1_floorplan.odb`` to ``12_eco_shift.odb`` and ``final/tumen_dc.odb``, is byte for byte r17's, and so are the synthesized netlist, the hand-off netlist and the slow Liberty view; the GDS differs only as a file (it carries its date). The repair and trim lines of the tree stage, both ECO rounds, the last fixes and the shift-mode stage, the worst paths of every mode and corner, and the clock table of ``checks/clocks.tcl`` read the same in both runs. The tables below are read from r18's logs and sign-off tables; they equal r17's.

Release run
-----------

From the project's root at commit 3cb4f95, which differs from 189211d only in the Makefile's CI lanes, the spare ECO stage and its trial patch, the floorplan check's count of spares in use, and documents; none of these is read by ``signoff run``, on r18's database with the ``runs/signoff.csv`` it recorded: ``signoff run signoff/tumen_dc.toml -D flow=CLONE/build/flow --release --out build/release_r18 -j 8``. Here the locked limits were compared, and every check passed (about 1,200 s, beside CI):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   28 of 28 items passed, 246 s
  PASS  slack        57 of 57 items passed, 250 s
  PASS  lvs          11 of 11 items passed, 1093 s
  PASS  drc          3 of 3 items passed, 1100 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tumen_dc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 120
   * - floorplan, macros, pins, scan, grid
     - 12
   * - global placement
     - 370
   * - chains, spares, detailed placement with repair
     - 312
   * - clock tree, shift-mode hold
     - 314
   * - global route with repair and antenna diodes
     - 203
   * - detailed route
     - 2,949
   * - ECO, two rounds at extracted parasitics
     - 2,654
   * - last fixes
     - 556
   * - shift-mode hold on the routed database
     - 820
   * - finish, GDS
     - 20
   * - views (three corners, one session each)
     - 268
   * - sign-off (``signoff run``, 8 threads)
     - about 1,140
   * - hand-off SDCs and own checks
     - about 830
   * - total (``make signoff``)
     - 10,593

The stages ran 13% longer than r17's (9,338 s): CI at four threads, a metal-only ECO trial and its sign-off at four threads (run r19) ran beside it, so that at times more threads ran than the machine's 15 cores. With the thread counts pinned the results did not change.

Setup and hold through the stages
---------------------------------

Worst slack in ns over functional mode, setup at slow and hold at either corner. Up to global routing the figures are the flow's estimates with ``flow/rc.tcl``; from detailed routing on they are at extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup
     - Hold
   * - detailed placement, after repair (ideal clocks)
     - +0.006
     - not judged
   * - clock tree, after repair
     - +0.002
     - +0.032
   * - global route, after repair
     - +0.064
     - +0.034
   * - detailed route, extracted
     - -0.186
     - -0.010
   * - ECO round 1, after repair
     - +0.034
     - +0.051
   * - ECO round 1 rerouted, extracted
     - +0.069
     - -0.003
   * - ECO round 2, after repair
     - +0.069
     - +0.050
   * - last fixes, extracted on entry
     - -0.262
     - -0.035
   * - shift-mode hold stage (shift constraints), on entry and after
     - +1.679
     - +0.007, then +0.032
   * - sign-off
     - +0.066
     - +0.012

In r18 as in r17, the last fixes met entry slew misses of up to 1.73 ns on one wide net and SRAM outputs over their load; they buffered or upsized 2 drivers, changed 31 cells, inserted 7 hold buffers and rerouted 62 nets. The ECO rounds changed 474 and 225 cells and rerouted 1,284 and 390 nets, and the shift-mode stage added 2 cells on 4 nets, each with no router marker and no net over the antenna ratio. ECO round 1 buffered the outputs of bank 5 B_DOUT[8] and of the threshold SRAM's A_DOUT[3], [39] and [41], which were over their 64 fF at extracted parasitics.

Clock trim
----------

The tree stage trims the region trees at placement parasitics; its log gives the spread of the region trees' latencies, not each domain's. Each ECO round trims each domain at extracted parasitics, and its log gives the domain's earliest and latest sink; the skew below is their difference.

.. list-table::
   :header-rows: 1

   * - Round
     - Subtrees delayed
     - Before
     - After
   * - tree stage, pass 0 (region trees, all domains)
     - 35
     - trees 1.422 to 1.770 ns (spread 0.348)
     - trees 1.587 to 1.770 ns (spread 0.183)
   * - tree stage, pass 1
     - 0
     - spread 0.183
     - spread 0.183
   * - ECO round 1, clk_link, passes 0 and 1
     - 0, 0
     - 2.250 to 2.453 ns (skew 0.203)
     - unchanged
   * - ECO round 1, clk_core, passes 0 and 1
     - 6, 0
     - 1.796 to 2.372 ns (skew 0.576)
     - 1.989 to 2.371 ns (skew 0.382)
   * - ECO round 2, clk_link, passes 0 and 1
     - 0, 0
     - 2.250 to 2.590 ns (skew 0.340)
     - unchanged
   * - ECO round 2, clk_core, passes 0 and 1
     - 100, 37
     - 1.973 to 2.494 ns (skew 0.521)
     - 2.067 to 2.492 ns (skew 0.425)

At the end of the tree stage the registers read 2.204 to 2.346 ns in clk_link (mean 2.252), 2.026 to 2.164 ns in clk_core and 1.934 to 2.016 ns in clk_cfg, at placement parasitics. clk_cfg is not trimmed in the ECO rounds.

Worst paths at sign-off
-----------------------

From the sign-off timing tables of each mode and corner (worst over all path groups; recovery checks count as setup).

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 33 33

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Worst setup path (class)
     - Worst hold path (class)
   * - func, slow
     - +0.066
     - +0.141
     - uplink[1] FIFO wr_publish[0] synchronizer stage_b[0] to u_regs_link.mismatch_seen (register to register, clk_link)
     - u_compactor.write_address[42] to bank 4 A_ADDR[6] (register to SRAM, clk_core)
   * - func, fast
     - +2.312
     - +0.012
     - fc_ecr to u_fast_cmd.strobe_ecr (input to register)
     - as func, slow
   * - shift, slow
     - +1.679
     - +0.141
     - rst_link_n to link[0] FIFO rd_publish[0] synchronizer stage_b[0] RESET_B (recovery)
     - as func, slow, on scan_clk
   * - shift, fast
     - +4.504
     - +0.012
     - rst_link_n to u_regs_link.align_loss_count[83] RESET_B (recovery)
     - as func, slow, on scan_clk
   * - capture, slow
     - +0.066
     - +0.141
     - as func, slow
     - as func, slow
   * - capture, fast
     - +2.312
     - +0.012
     - as func, fast
     - as func, slow

The worst hold, +0.012 ns at fast, is 0.021 ns less than r14's; the shift-mode stage's own figure was +0.032 ns with the flow's parasitics. The hand-off SDCs, read alone in ``sta`` with the hand-off netlist and SPEF, gave the same setup and hold in each mode at slow and fast.

Triplicated groups and spares
-----------------------------

Detailed placement left every group at 10.11 um or more (registers and published pointers 10.11 um, reset synchronizers and halt flags 10.32 um), both ECO rounds and the last fixes found no group under 10 um before or after legalizing, and the final database reads the nearest figures above. The spare stage placed 63 clusters for 59 wanted, at 1.18% of the 1.140 mm2 of non-tie cells of that stage; on the final database they are 1.08% of the other standard cells.

Other figures of the run: 58,081 placed cells (57,325 without the 756 spare cells), utilization 51.83%, die 4.919 mm2 (goal 4.70 to 4.92), static IR drop 0.33% (3.96 mV) on VDD and 0.22% (2.59 mV) on VSS at 118.0 mW, DRC clean on the kit's main rules and LVS 11 of 11, 488,111 vias and 5.416 m of wire. Not checked in this run: DRC extra rules and density (left out at this size), the SRAMs beyond their abstract.

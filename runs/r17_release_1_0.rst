r16, r17: release candidate 1.0, with every triplicated group held apart and spare cells
========================================================================================

Two clean-checkout runs of ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, each in one invocation from synthesis to the last own check with an empty HOME and an empty build folder. Against run r14 (commit bccf4a9) the flow:

- keeps the FIFOs' ``wr_staged`` and ``rd_staged`` registers in synthesis, writes the list of triplicated groups there (1,047 groups: 619 ``tmr_reg`` register bits, 10 reset synchronizer stages, 2 FIFO halt flags, 416 published pointer bits with their staged registers and synchronizer stages), and holds every group at least 10 um apart in detailed placement, both ECO rounds and the last fixes, locking it in the shift-mode hold stage;
- places 63 spare clusters after stitching (``flow/spares.tcl``, stage ``7_spares``): 756 cells, 13,488 um2 at a grid pitch of 223.1 um, 42 clusters on clk_core, 19 on clk_link and 2 on clk_cfg;
- has a core of 2,501.76 x 1,942.92 um (die 4.919 mm2) for them.

The RTL and constraints are those of r14.

The first candidate: r16
------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit 54d4dc7 (the triplicated groups, the spare stage and the new outline) with an empty build folder, in one invocation: 8,087 s, **SIGNOFF FAIL**. Every check of ``signoff run`` passed but one: ``electrical`` failed on bank 5's B_DOUT[8], 66.49 fF against the SRAM's 64 fF at slow in each mode. Setup read +0.074 ns and hold +0.032 ns. Of the own checks, clocks (14 of 14), four-state, pulses, utilization (51.82%) and its twins, and the hand-off reads passed; the floorplan check failed on every spare cluster (no tie cells) and the scan shift check failed on the chain count. All 1,047 triplicated groups stood at least 10.1 um apart on its final database. The three causes, each fixed before r17:

- The ECO stage renames any cell that shares its name with a net, and the spare tie nets carried their tie cells' names, so every spare tie became ``spare_N_tie_a_cell``. The nets are now named ``spare_N_low_a`` to ``_c`` (commit 34702aa).
- The electrical step of the ECO and the last fixes upsizes standard cells only and skipped the SRAM pin. The capture register of that bit stood 190 um from the pin. ``buffer_macro_output`` in ``flow/load.tcl`` now puts a buf_2 on such a net 30 um from the pin (commit 34702aa). Run on r16's ECO database with four threads, the last-fixes stage then buffered the pin beside one standard-cell driver.
- The scan shift check counted the 126 spare flip-flops, which are off the chains by design; it now leaves them out and says so, and passed on r16's final netlist (commit 3418a32).

A fourth change came from reading r16's ECO log: in ECO round 1 a resized tmr_reg copy that had not been pushed was legalized 8.18 um from a sibling, since the rounds after the first legalizing measured only the pushed groups. Round 2 pushed it apart, but the last-fixes stage has no later stage to do so. Each round now measures every group (commit 67941ce).

r17
---

Commit 3418a32, which carries the four fixes above, from 05:41 to 08:17 (9,338 s). CI (``make ci``) ran beside it at four threads on clean clones of 3418a32 (1,385 s, 8 of 9 steps: the damaged step failed, see below) and of d4d1e11 (1,563 s, 9 of 9).

Sign-off gave SIGNOFF PASS (28 checks; the lock and record checks read N/A in the clone, which lies outside the project's parent folder). Every own check of the invocation passed but the utilization twin:

::

  PASS  electrical   28 of 28 items passed
  PASS  slack        57 of 57 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS tumen_dc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  PASS utilization: 51.83% (cells 1.264 mm2, macros 1.256 mm2, bounds 51.5% to 52.0%)
  make[1]: *** [Makefile:197: check-floorplan-bounds] Error 1
  clocks: 14 figures held to targets, 0 failed
  PASS four-state: cfg_ack, cfg_err, cfg_rdata and up_data known after every reset
  PASS occ pulses: two pulses per trigger in each fast domain, 6 triggers, none but scan_clk in shift
  PASS scan shift: 12 chains, 11489 flip-flops, every bit in order
  handoff sdc capture: constraints as read equal the sign-off SDC's
  handoff read failed on the SDC that sources sdc.tcl, as it must

The floorplan check passed every item, among them:

::

  PASS triplicated registers: 619 groups, 0 pairs closer than 10 um, 0 incomplete, nearest 10.1 um
  PASS triplicated reset synchronizers: 10 groups, 0 pairs closer than 10 um, 0 incomplete, nearest 10.3 um
  PASS triplicated halt flags: 2 groups, 0 pairs closer than 10 um, 0 incomplete, nearest 10.3 um
  PASS triplicated published pointers: 416 groups, 0 pairs closer than 10 um, 0 incomplete, nearest 10.1 um
  PASS spare clusters: 63 clusters, 0 faulty, 13488 um2, 1.08% of the other standard cells

The utilization twins failed to build: the below-bounds copy removes buffers until the cells lose 2% of the core, reached a spare buffer, which the database refuses to remove (ODB-0362), and stopped, as in r16. This is a fault of the check's script, not of the design; commit d4d1e11 makes it pass over dont_touch buffers. Run afterwards from the project's root on r17's final database, ``make check-floorplan-bounds`` gave ``FAIL utilization: 49.83%`` below and ``FAIL utilization: 54.83%`` above the bounds, each failing as it must. r17 is therefore a release candidate: its invocation did not pass every own check.

Release run
-----------

From the project's root at commit d4d1e11 plus the records, on r17's database and its ``runs/signoff.csv``: ``signoff run signoff/tumen_dc.toml -D flow=CLONE/build/flow --release --out build/release_r17 -j 8``, beside r17's own checks. Here the locked limits were compared, and every check passed (about 1,150 s):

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
     - 106
   * - floorplan, macros, pins, scan, grid
     - 8
   * - global placement
     - 275
   * - chains, spares, detailed placement with repair
     - 260
   * - clock tree, shift-mode hold
     - 244
   * - global route with repair and antenna diodes
     - 176
   * - detailed route
     - 2,674
   * - ECO, two rounds at extracted parasitics
     - 2,317
   * - last fixes
     - 530
   * - shift-mode hold on the routed database
     - 715
   * - finish, GDS
     - 17
   * - views (three corners, one session each) and hand-off SDCs
     - about 350
   * - sign-off (``signoff run``, 8 threads)
     - about 1,080
   * - own checks
     - about 700 (beside the release run below)
   * - total (``make signoff``)
     - 9,338

Detailed routing took 2,674 s against r14's 1,536 s; CI (four threads) ran beside it for 26 of those minutes, and r16's, with no other run beside it, took 2,460 s.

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

The last fixes met entry slew misses of up to 1.73 ns on one wide net and SRAM outputs over their load; they buffered or upsized 2 drivers, changed 31 cells, inserted 7 hold buffers and rerouted 62 nets. The ECO rounds changed 474 and 225 cells and rerouted 1,284 and 390 nets, and the shift-mode stage added 2 cells on 4 nets, each with no router marker and no net over the antenna ratio. ECO round 1 buffered the outputs of bank 5 B_DOUT[8] and of the threshold SRAM's A_DOUT[3], [39] and [41], which were over their 64 fF at extracted parasitics.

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

The worst hold, +0.012 ns at fast, is 0.021 ns less than r14's; the shift-mode stage's own figure was +0.032 ns with the flow's parasitics.

Triplicated groups and spares
-----------------------------

Detailed placement left every group at 10.11 um or more (registers and published pointers 10.11 um, reset synchronizers and halt flags 10.32 um), both ECO rounds and the last fixes found no group under 10 um before or after legalizing, and the final database reads the nearest figures above. The spare stage placed 63 clusters for 59 wanted, at 1.18% of the 1.140 mm2 of non-tie cells of that stage; on the final database they are 1.08% of the other standard cells.

Other figures of the run: 58,081 placed cells (57,325 without the 756 spare cells), utilization 51.83%, die 4.919 mm2 (goal 4.70 to 4.92), static IR drop 0.33% (3.96 mV) on VDD and 0.22% (2.59 mV) on VSS at 118.0 mW, DRC clean on the kit's main rules and LVS 11 of 11, 488,111 vias and 5.416 m of wire. Not checked in this run: DRC extra rules and density (left out at this size), the SRAMs beyond their abstract.

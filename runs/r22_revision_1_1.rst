r22: revision 1.1
=================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit 7482375, with an empty build folder and an empty HOME, in one invocation from synthesis to the last own check: 19:25 to 21:08, **6,192 s**, exit status 0. The RTL, testbench and constraints are those of run r21 (commit d0160ca). The outline differs: the top and bottom core margins are one row, and the core is two rows taller (2,501.76 x 1,950.48 um, 516 rows) in the same die of 2,512.32 x 1,958.04 um.

Result
------

Sign-off gave SIGNOFF PASS (29 checks, the lock among them; the record is written, not compared, in such a run), and every own check of the same invocation passed:

::

  PASS  lock         2 of 2 items passed
  PASS  bench        18 of 18 items passed
  PASS  antenna      1 of 1 items passed
  PASS  crossings    16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   28 of 28 items passed
  PASS  slack        57 of 57 items passed
  PASS  clocks       18 of 18 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          11 of 11 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS tumen_dc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS utilization: 51.79% (cells 1.271 mm2, macros 1.256 mm2, bounds 51.5% to 52.0%)
  FAIL utilization: 49.79% (cells 1.174 mm2, macros 1.256 mm2, bounds 51.5% to 52.0%)
  utilization check failed below its bounds, as it must
  FAIL utilization: 54.79% (cells 1.418 mm2, macros 1.256 mm2, bounds 51.5% to 52.0%)
  utilization check failed above its bounds, as it must
  clocks: 14 figures held to targets, 0 failed
  PASS four-state: cfg_ack, cfg_err, cfg_rdata and up_data known after every reset
  PASS occ pulses: two pulses per trigger in each fast domain, 6 triggers, none but scan_clk in shift
  PASS scan shift: 12 chains, 11534 flip-flops, every bit in order
  handoff sdc func: constraints as read equal the sign-off SDC's
  handoff sdc shift: constraints as read equal the sign-off SDC's
  handoff sdc capture: constraints as read equal the sign-off SDC's
  handoff read failed on the SDC that sources sdc.tcl, as it must

The floorplan check passed every item, among them:

::

  PASS aspect: core 2501.8 x 1950.5 um, 1.283:1 (at most 1.3)
  PASS triplicated registers: 631 groups, 0 pairs closer than 10 um, 0 incomplete, nearest 10.3 um
  PASS triplicated reset synchronizers: 12 groups, 0 pairs closer than 10 um, 0 incomplete, nearest 12.6 um
  PASS triplicated halt flags: 3 groups, 0 pairs closer than 10 um, 0 incomplete, nearest 13.5 um
  PASS triplicated published pointers: 416 groups, 0 pairs closer than 10 um, 0 incomplete, nearest 10.3 um
  PASS copy resets: 1893 triplicated flip-flops traced, 0 not reset by their own synchronizer
  PASS spare clusters: 63 clusters, 0 faulty, 0 spares in use, 13488 um2, 1.07% of the other standard cells
  PASS chain coverage: 11534 of 11534 scan flip-flops on a chain, 126 spare flip-flops off the chains

``signoff/pending`` is empty, and ``runs/signoff.csv`` is the one that this run's ``--record`` wrote.

Release run
-----------

From the project's root at commit e6ad4f1, which differs from 7482375 only in documents and run records, ``signoff run signoff/tumen_dc.toml --release -D flow=<r22's build>/flow`` judged r22's database against the committed ``runs/signoff.csv``:

::

  PASS  lock         2 of 2 items passed
  PASS  slack        57 of 57 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS tumen_dc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Stages
------

Global routing had no overflow and left +0.032 ns of setup and +0.033 ns of hold. The detailed route ended with 0 violations. The first ECO round added or resized 364 cells and rerouted 1,084 nets (+0.178 ns and +0.050 ns after it), and the shift-mode hold stage added 17 cells. Every ECO stage ended with 0 router markers and no net over the antenna ratio.

::

  synth 98 s   global_place 282 s   detail_place 220 s   cts 200 s   global_route 162 s
  detail_route 1677 s   eco 1666 s   eco_final 375 s   eco_shift 356 s   views 159 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (old core)
     - r22
   * - setup, slow, func and capture (ns)
     - +0.082
     - +0.190
   * - setup, slow, shift (ns)
     - +1.652
     - +2.071
   * - hold, worst (ns)
     - +0.033 (shift, fast)
     - +0.009 (func, fast)
   * - utilization
     - 52.01%
     - 51.79%
   * - standard-cell area (mm2)
     - 1.272
     - 1.271
   * - placed cells, spare cells included
     - 58,503
     - 58,217
   * - clk_link insertion, slow (ns)
     - 2.234 to 2.648
     - 2.260 to 2.512
   * - static IR drop, VDD and VSS
     - 0.25%, 0.20%
     - 0.27% (3.23 mV), 0.16% (1.94 mV)
   * - power, workload, typical (mW)
     - 119.1
     - 118.0

The hold margin of +0.009 ns lies on a functional path at the fast corner. It passes, but it is the thinnest figure of the run.

Not checked in this run: the kit's extra DRC rules and density (left out at this size), and the SRAMs beyond their abstract.

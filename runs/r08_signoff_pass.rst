r08: clean checkout to SIGNOFF PASS
===================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout with an empty HOME. The first invocation ran commit 830d2cd from synthesis to the ECO, which had been pulled up to commit 8f138ea before the stage began. It then stopped, because finish had meanwhile moved to the new last-fixes stage and the running make did not know that stage. The second invocation, on commit a786c05, ran the last-fixes stage, finish, GDS, the views, sign-off and the project's own checks. A third invocation on commit 146f76f reran finish onwards after the floorplan check found the macros unlocked (below). The third invocation gave the same sign-off figures as the second, and the floorplan check then failed on utilization alone. ``runs/signoff.csv`` was written by the third.

.. list-table::
   :header-rows: 1

   * - Invocation
     - Stages
     - Wall time
   * - first
     - synthesis to the two ECO rounds
     - 6,530 s
   * - second
     - last fixes, finish, GDS, views, sign-off, own checks
     - 2,144 s
   * - third
     - finish, GDS, views, sign-off, own checks
     - 1,757 s

Another run shared the machine during the first invocation, so detailed routing (2,676 s) and the ECO (2,436 s) ran slower than alone.

Stages
------

Detailed placement left no triplicated bit under 10 um (closest 10.32 um). Global routing ended without overflow (25.7% of the resources used) and with -0.205 ns on its worst endpoint. Detailed routing ended with no marker after two antenna rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup before, own extraction
     - Hold before
     - Changes
   * - ECO round 1
     - -0.807 ns
     - -0.051 ns
     - clk_core trimmed (6 subtrees in the second pass) to 2.091 to 2.491 ns, clk_link moved up 0.114 ns to a predicted 2.135 to 2.534 ns, 65 drivers upsized, 451 cells changed, 974 nets rerouted
   * - ECO round 2
     - +0.022 ns
     - -0.318 ns
     - clk_link read 2.153 to 2.554 ns, 3 clk_link and 2 clk_core subtrees trimmed, 7 drivers upsized, 83 cells changed, 161 nets rerouted
   * - last fixes
     - -0.799 ns
     - +0.051 ns
     - 4 drivers upsized or buffered, 4 resizes and 1 pin swap for setup, 7 cells changed, 15 nets rerouted; repair's own estimate +0.099 ns

Each round ended with no router marker and no antenna violation.

Sign-off
--------

The sign-off verdict was ``SIGNOFF PASS tumen_dc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``. Record was not applicable because the run wrote ``runs/signoff.csv``. Lock was not applicable because the clean checkout had no locked limits beside it to compare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow, func and capture
     - +0.099 ns
   * - setup, slow, shift
     - +1.845 ns
   * - hold, worst over modes and corners
     - +0.051 ns (fast)
   * - slew, capacitance, fanout
     - no pin over
   * - clock latency and skew (sign-off)
     - 2.554 ns, 0.422 ns
   * - DRC (main rules), LVS
     - 0 markers, 11 of 11
   * - power over the workload's traffic window
     - 137.7 mW, 65.5 mW of it in the clock network
   * - static IR drop
     - 0.23% (2.78 mV)
   * - placed cells, cell area
     - 54,142, 1.223 mm2
   * - coverage, mutants
     - 97.5% of lines, 96.4% of branches; 29 of 30 and 19 of 20

Own checks
----------

``checks/clocks.tcl`` with the views' SPEF held all 14 figures to their targets:

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Insertion at slow, min / mean / max (ns)
     - Skew (ns)
   * - clk_link, func and capture
     - 2.132 / 2.292 / 2.554
     - 0.422
   * - clk_core, func and capture
     - 2.082 / 2.213 / 2.488
     - 0.407
   * - clk_cfg, func
     - 1.968 / 2.010 / 2.036
     - 0.069
   * - scan_clk, shift
     - 1.867 / 2.050 / 2.280
     - 0.413

The four-state, clock-controller and scan shift simulations passed, the last on the final netlist (12 chains, 10,631 flip-flops, every bit in order). In the second invocation ``checks/floorplan.tcl`` failed on two items: utilization read 52.04% (cells 1.223 mm2, macros 1.256 mm2) against the specification's 52%, and the nine macros were PLACED instead of locked, because the ECO stages release every locked cell while they legalize. finish now locks the macros again, and in the third invocation only the utilization item failed. That miss of about 1,900 um2 stays in ``signoff/pending``.

The clk_link domain sits 0.032 ns above its window floor at its earliest sink. The ECO centred it on 2.35 ns, and its routed wires moved it less than the 0.05 ns seen in r07.

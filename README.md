# Tumen-DC

Tumen-DC is the event data concentrator core of a calorimeter front-end readout ASIC in IHP SG13G2. Six front-end links of 8 bits at 160 MHz are aligned on one event, zero-suppressed against per-channel thresholds, compacted into an event buffer of eight SRAM banks with SEC-DED protection, and read out as packets striped over up to six 8-bit uplinks. The core runs at 115 MHz. Pointers, state machines and configuration registers are triplicated. The block is one flat level, `tumen_dc`, with nine SRAM macros, closed in functional, scan shift and at-speed capture modes.

![routed layout](runs/images/routed.png)

## Status

Figures below come from run r08: `make signoff` on a clean checkout, whose last invocation ran commit 146f76f (the flow of the current commit), and from the testbench at the current commit. **`signoff run` gave SIGNOFF PASS** on that database in all three modes at both corners, with DRC (the kit's main rules; its extra rules are left out above 10,000 cells, as at a release, and density is not checked) and LVS clean. The project's own checks pass, with one exception: utilization reads 52.04% against the specification's 52% (about 1,900 um2 of cells too many), which stands in `signoff/pending`. The design is therefore not signed off in full.

Closed: the specification, RTL, reference model and testbench (twelve runs, all passing on RTL and on the synthesized and final netlists, coverage 97.5% of lines and 96.4% of branches, 29 of 30 mutants caught over all modules and 19 of 20 in control logic, the two survivors explained in `doc/design_review.rst`); setup and hold in every mode and corner; slew, capacitance and fanout; the clock insertion windows and skew; the grid, IR drop, routing, antennas, DRC and LVS; the RTL-to-layout register match; the scan shift, four-state and clock-controller simulations.

Open: utilization 0.04 points over its target. A full `make signoff` in one uninterrupted invocation has not yet been timed: the r08 run took 6,530 s from synthesis to the ECO, 2,144 s from the last ECO stage to the end, and 1,757 s for finish onwards again after a fix to finish, in three invocations while its last stages were being written (see runs/r08). CI (`make ci`) took 20 minutes on four threads with another run beside it.

The RTL is frozen at commit f1d012b ("Declare the FIFO storage as a packed array"). Since then an RTL change needs a reason from a report, a review or a failing test, and CI runs coverage and mutants on every landing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, all modes, slow corner | no negative slack | +0.099 ns in func and capture, +1.845 ns in shift | r08 |
| Hold, slow and fast | no negative slack | +0.051 ns worst (fast), met in every mode and corner | r08 |
| clk_link insertion, func and capture, slow | 2.1 to 2.7 ns | 2.132 to 2.554 ns | r08 |
| clk_core insertion, slow | at most 2.7 ns | at most 2.488 ns | r08 |
| Skew in each domain, slow | at most 0.6 ns | clk_link 0.422, clk_core 0.407, clk_cfg 0.069, scan_clk 0.413 ns | r08 |
| Utilization | 52% | 52.04% (cells 1.223 mm2, macros 1.256 mm2): **missed by 0.04 points** | r08 |
| Aspect | at most 1.3:1 | 1.292:1 (2,480 x 1,920 um core) | r08 |
| Signal layers | Metal1 to Metal5 | nothing above Metal5 (sign-off routing check) | r08 |
| Power grid | Metal5, TopMetal1, TopMetal2 | grid check passes | r08 |
| Static IR drop | at most 3% per rail | 0.23% (2.78 mV) at 137.7 mW over the workload's sustained traffic | r08 |
| Zero-suppression cycles x lanes | at most 240 | 80 x 3 = 240 | bench, workload run |
| Clock controller pulses | two per trigger, none in shift | two per trigger in clk_link and clk_core, none but scan_clk in shift (zero-delay synthesized netlist) | r08, make check-occ |
| Scan shift | twelve chains | 12 chains of 237 to 960 flip-flops, 10,631 in all, every bit in order on the final netlist | r08, make check-scan |
| DRC, LVS | no marker, every pin on its net | DRC clean on the main rules, LVS 11 of 11 | r08 |
| Placed cells | about 32,000 (the plan's estimate) | 54,142 (the specification's locked limit is 64,000) | r08 |

## Documents

- `doc/plan.rst`: the design specification, with the floorplan, clocking, the outline from the measured areas, and the derivation of the main sizes and margins.
- `doc/interface.rst`: ports, packets, registers, resets and the outcome of requests that meet.
- `doc/integration.rst`: notes for chip integration, with the clock insertion windows.
- `doc/design_review.rst`: review findings and the run that covers each, and the weaknesses found since.
- `runs/`: the table of runs and a record of each run that decided something. `runs/signoff.csv` is written by `signoff run --record`, and `runs/images/routed.png` by `flow/picture.tcl`.

## Build and test

The tools are the ones installed on the project's machines: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog 13, KLayout, the IHP SG13G2 PDK under `$PDK_ROOT` and OpenROAD-flow-scripts' platform files under `$FLOW_HOME`. Sign-off is the installed `signoff` command (version 1.6d), which the project requires and does not contain.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the descriptor upset test, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check (also on a damaged copy, where it must fail), and the four-state, clock-controller and scan shift simulations (each also on a damaged input) |
| `make place` | synthesis, floorplan, macros, pins, scan, power grid, placement, chains, reports |
| `make cts clocks` | clock tree with repair, and the insertion and skew report |
| `make route gds views` | routing, the ECO on the routed database (two rounds, then a last-fixes stage), fill, GDS and the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF for each corner, the three-mode SDC) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks: floorplan and utilization, insertion delay and skew, four-state, clock-controller pulses and scan shift on the final netlist |
| `make check-scan`, `check-occ`, `check-four-state` | the own simulations alone, and with `-damaged` their failing twins |

`THREADS` (default 8) pins the thread count of every tool run. `build/` holds every output and is not committed. `FLOW_DIR` selects the build folder of the flow, and `signoff run ... -D flow=FOLDER` judges it.

The project's own scripts cover only what `signoff` does not measure: the scan shift simulation, the four-state simulation, the clock-controller pulse simulation, insertion delay and skew for each domain, mode and corner (`checks/clocks.tcl`), and utilization, aspect, keep-outs, pin sides, macro orientation, chains and routing layers (`checks/floorplan.tcl`). Each is seen to fail on a damaged input.

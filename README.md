# Tumen-DC

Tumen-DC is the event data concentrator core of a calorimeter front-end readout ASIC in IHP SG13G2. Six front-end links of 8 bits at 160 MHz are aligned on one event, zero-suppressed against per-channel thresholds, compacted into an event buffer of eight SRAM banks with SEC-DED protection, and read out as packets striped over up to six 8-bit uplinks. The core runs at 115 MHz. Pointers, state machines and configuration registers are triplicated. The block is one flat level, `tumen_dc`, with nine SRAM macros, closed in functional, scan shift and at-speed capture modes.

![routed layout](runs/images/routed.png)

## Status

Figures below come from run r14 (`runs/r14_clk_link_centred.rst`): `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of commit bccf4a9 with an empty build folder, in one invocation from synthesis to the last own check (7,489 s). Its flow files are those of every later commit; the commits after it change documents and records only. **`signoff run` gave SIGNOFF PASS** in all three modes at both corners, with DRC (the kit's main rules; its extra rules are left out above 10,000 cells, as at a release, and density is not checked) and LVS clean. Every own check passed on the same database: utilization 51.91% within 51.5% to 52% (its twins below and above the bounds failed, as they must), aspect, keep-outs and macros, insertion delay and skew for each domain, mode and corner, scan shift, four-state, clock-controller pulses and the stand-alone reads of the hand-off SDCs. `signoff/pending` is empty. `runs/signoff.csv` and `runs/images/routed.png` come from r14. `signoff run signoff/tumen_dc.toml --release` on r14's database, from the project's root, also gave SIGNOFF PASS (30 checks, the lock and the record among them, nothing open).

The run before it, r12 (`runs/r12_uninterrupted_signoff.rst`, commit be29c9f, 8,603 s in one invocation), also gave SIGNOFF PASS with every own check passing, and its release run passed too. r14 differs from it in two flow changes: the clock tree aims clk_link at 2.28 ns at placement, which centres the extracted domain in its window (2.245 to 2.530 ns, against 2.384 to 2.663 ns in r12), and the congestion report names are held for the whole session, which removes the garbage-named report that the installed router wrote in r10 and r12 and the stop that it caused in run r13. CI (`make ci`) passed 9 of 9 steps on a clean clone of bccf4a9 in 1,399 s (four threads, beside a full run), and on a clean clone of 6a32a2a, whose flow files are the same, in 1,461 s (eight threads).

Open: the published pointer copies of each FIFO, added for review case N6, are not held 10 um apart by placement as the other triplicated copies are, and the floorplan check does not count them (listed in `doc/design_review.rst`).

Closed: the specification, RTL, reference model and testbench (twelve runs, all passing on RTL and on the synthesized and final netlists, coverage 97.6% of lines and 96.4% of branches, 29 of 30 mutants caught over all modules and 19 of 20 in control logic); the FIFO unit bench with single upsets (`make test-fifo`); setup and hold in every mode and corner; slew, capacitance and fanout; the clock insertion windows and skew; the grid, IR drop, routing, antennas, DRC and LVS; the RTL-to-layout register match; the die area goal; the own simulations and the hand-off views.

The RTL was frozen at commit f1d012b. It has changed once since, for review case N6: each asynchronous FIFO publishes its Gray pointer as three copies, each through its own synchronizer, voted after them (commit 1501602), with `tests/async_fifo_tb.sv` failing on the earlier single register.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, all modes, slow corner | no negative slack | +0.057 ns in func and capture, +2.479 ns in shift | r14 |
| Hold, slow and fast | no negative slack | +0.033 ns worst (fast, func, shift and capture), met in every mode and corner | r14 |
| clk_link insertion, func and capture, slow | 2.1 to 2.7 ns | 2.245 to 2.530 ns (mean 2.335), 0.145 ns above the floor and 0.170 ns below the ceiling | r14 |
| clk_core insertion, slow | at most 2.7 ns | 2.101 to 2.459 ns | r14 |
| Skew in each domain, slow | at most 0.6 ns | clk_link 0.285, clk_core 0.358, clk_cfg 0.058, scan_clk 0.365 ns | r14 |
| Utilization | 51.5% to 52% | 51.91% (cells 1.237 mm2, macros 1.256 mm2) | r14 |
| Aspect | at most 1.3:1 | 1.287:1 (core 2,486.40 x 1,931.58 um) | r14 |
| Die area (goal of the locked limits) | 4.70 to 4.92 mm2 | 4.861 mm2 (2,496.96 x 1,946.70 um) | r14 |
| Signal layers | Metal1 to Metal5 | nothing above Metal5 (sign-off routing check) | r14 |
| Power grid | Metal5, TopMetal1, TopMetal2 | grid check passes, supply pins on TopMetal2 only | r14 |
| Static IR drop | at most 3% per rail | 0.20% (2.45 mV) at 115.2 mW over the workload's sustained traffic | r14 |
| Zero-suppression cycles x lanes | at most 240 | 80 x 3 = 240 | bench, workload run |
| Clock controller pulses | two per trigger, none in shift | two per trigger in clk_link and clk_core, none but scan_clk in shift | r14, make check-occ |
| Scan shift | twelve chains | 12 chains of 237 to 1,014 flip-flops, 11,385 in all, every bit in order on the final netlist | r14, make check-scan |
| DRC, LVS | no marker, every pin on its net | DRC clean on the main rules, LVS 11 of 11 | r14 |
| Placed cells | about 32,000 (the first estimate); corrected in `doc/plan.rst` | 56,887 (the specification's locked ceiling is 64,000) | r14 |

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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the descriptor and FIFO upset benches (the FIFO bench also on a twin without the vote, where it must fail), the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check (also on a damaged copy and on copies below and above the utilization bounds, where it must fail), and the four-state, clock-controller and scan shift simulations (each also on a damaged input) |
| `make place` | synthesis, floorplan, macros, pins, scan, power grid, placement, chains, reports |
| `make cts clocks` | clock tree with repair, and the insertion and skew report |
| `make route gds views` | routing, the ECO on the routed database (two rounds, a last-fixes stage and shift-mode hold), fill, GDS and the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF for each corner, a stand-alone SDC for each mode) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks: floorplan and utilization (with its twins below and above the bounds), insertion delay and skew, four-state, clock-controller pulses, scan shift on the final netlist, and the hand-off SDCs read alone in `sta` (with a copy that still sources the sign-off helper, which must fail) |
| `make check-scan`, `check-occ`, `check-four-state` | the own simulations alone, and with `-damaged` their failing twins |
| `make test-fifo`, `test-fifo-damaged` | the FIFO unit bench with single upsets, and its twin that must fail |
| `make check-handoff`, `check-handoff-damaged` | the hand-off SDCs read alone, and the copy that must fail |

`THREADS` (default 8) pins the thread count of every tool run. `build/` holds every output and is not committed. `FLOW_DIR` selects the build folder of the flow, and `signoff run ... -D flow=FOLDER` judges it.

The project's own scripts cover only what `signoff` does not measure: the scan shift simulation, the four-state simulation, the clock-controller pulse simulation, insertion delay and skew for each domain, mode and corner (`checks/clocks.tcl`), and utilization, aspect, keep-outs, pin sides, macro orientation, chains and routing layers (`checks/floorplan.tcl`). Each is seen to fail on a damaged input. `checks/handoff_read.tcl` reads each hand-off SDC alone with the hand-off netlist, SPEF and the kit's Liberty, which sign-off does not do, and `tests/` holds the unit benches of the descriptor queue and the FIFO.

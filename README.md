# Tumen-DC

Tumen-DC is the event data concentrator core of a calorimeter front-end readout ASIC in IHP SG13G2. Six front-end links of 8 bits at 160 MHz are aligned on one event, zero-suppressed against per-channel thresholds, compacted into an event buffer of eight SRAM banks with SEC-DED protection, and read out as packets striped over up to six 8-bit uplinks. The core runs at 115 MHz. Pointers, state machines and configuration registers are triplicated. The block is one flat level, `tumen_dc`, with nine SRAM macros, closed in functional, scan shift and at-speed capture modes.

![routed layout](runs/images/routed.png)

## Status

**Revision 1.1 is signed off at commit f5f5224, run r23** (`runs/r23_bench_seeds.rst`): `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of that commit with an empty build folder and an empty HOME, in one invocation from synthesis to the last own check (6,184 s). **`signoff run` gave SIGNOFF PASS** (29 checks, the lock among them) in all three modes at both corners, with DRC (the kit's main rules; its extra rules are left out above 10,000 cells, and density is not checked) and LVS clean. Every own check passed on the same database in the same invocation: the floorplan check (utilization 51.79%, every triplicated group at least 10 um apart, every spare cluster) and its twins below and above the utilization bounds, insertion delay and skew for each domain, mode and corner, scan shift on the final netlist, four-state, clock-controller pulses, and the stand-alone reads of the hand-off SDCs with their failing copy. `signoff/pending` is empty. `signoff run signoff/tumen_dc.toml --release` on r23's database, from the project's root at commit 0fe0268, also gave SIGNOFF PASS (30 checks, the lock and the record among them, nothing open). r23 differs from run r22 (commit 7482375, `runs/r22_revision_1_1.rst`) only in the testbench, whose timing races on seeds other than the listed ones are mended; r23's `--record` wrote a `runs/signoff.csv` equal to r22's byte for byte. The figures below, `runs/signoff.csv`, the hand-off views and the clock table of `doc/integration.rst` come from r22 and are equal in r23 where r23 measured them (its record and its own checks); `runs/images/routed.png`, drawn from r23's database, is identical to r22's.

Revision 1.1 (ID 0x7D0C0101) is a new layout of release 1.0 (commit 189211d, run r18, `runs/r18_release_1_0.rst`) with:
- the packet's uplink count in H2[31:29], covered by the trailer CRC;
- three mends of the RTL, each with a testbench case that fails before it (`doc/design_review.rst`, Revision 1.1): a packet cut by a full ingest FIFO now closes its event at once with the link's records up to the cut, a first header with another event number drains only its own packet, and the logic that drives the threshold SRAM takes a copy of rst_core_n that asserts at a clk_core edge, so that the thresholds survive the reset;
- the core two rows taller in the same 4.919 mm2 die (top and bottom margins of one row), since the mends' cells put the old core at 52.01% (run r21, `runs/r21_revision_1_1_layout.rst`).

The same function was first tried as a metal-only change of release 1.0 through the spare cells (run r20, `runs/r20_revision_1_1.rst`). None of its eight routed trials passed its stage (new branches over the Metal4 antenna ratio at small spare inputs), and the mends need flip-flops. Its patches and scripts (`eco/`, `flow/spare_timing.tcl`, `signoff/tumen_dc_eco1.toml`) stay in the tree outside the build and CI, and run at commit 26540ef (`make eco1-src`, `eco1-bench`, `eco1`, `signoff-run-eco1` there).

CI (`make ci`) passed 10 of 10 steps on a clean clone of 0fe0268 in 871 s (four threads, beside the release run below). Later commits change only documents.

Open:
- A metal-only patch with a spare flip-flop has not been tried.
- DRC's extra rules and density are not run at this size, and the SRAMs are seen through their abstract only (`doc/integration.rst`, Not run or estimated).
- The two survivors of sign-off's mutant draw (mutant 95 in a FIFO's read-side hold, mutant 8 a synchronizer copy without reset), which no port of the RTL can show (argued in full in `doc/design_review.rst`), and the other weaknesses listed there.
- The bench's runs on the synthesized and final netlists use the listed seeds only; other seeds run on the RTL (`make test-seeds`).
- Hold at the fast corner is met by +0.009 ns only (r22).

Closed: the specification, RTL, reference model and testbench (twelve runs, all passing on RTL and on the synthesized and final netlists, coverage 97.8% of lines and 96.7% of branches, 29 of 30 judged mutants caught over all modules and 19 of 20 in control logic, in r23 as in r22; the twelve tests over seeds 1 to 1,000 on the RTL with `make test-seeds`); the FIFO unit bench with single upsets (`make test-fifo`); setup and hold in every mode and corner; slew, capacitance and fanout; the clock insertion windows and skew; the grid, IR drop, routing, antennas, DRC and LVS; the RTL-to-layout register match; the die area goal; every triplicated group at least 10 um apart; the spare clusters; the own simulations and the hand-off views (all on r22, and again on r23); a metal-only change through the spares on release 1.0 (r19).

The RTL was frozen at commit f1d012b. It has changed since for review case N6 (each asynchronous FIFO publishes its Gray pointer as three copies, each through its own synchronizer, commit 1501602) and for revision 1.1 (commits 058a643 to 5e8c8c5).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, all modes, slow corner | no negative slack | +0.190 ns in func and capture, +2.071 ns in shift | r22 |
| Hold, slow and fast | no negative slack | +0.009 ns worst (fast, func), met in every mode and corner | r22 |
| clk_link insertion, func and capture, slow | 2.1 to 2.7 ns | 2.260 to 2.512 ns (mean 2.333), 0.160 ns above the floor and 0.188 ns below the ceiling | r22 |
| clk_core insertion, slow | at most 2.7 ns | 2.028 to 2.435 ns | r22 |
| Skew in each domain, slow | at most 0.6 ns | clk_link 0.253, clk_core 0.408, clk_cfg 0.051, scan_clk 0.408 ns | r22 |
| Utilization | 51.5% to 52% | 51.79% (cells 1.271 mm2, macros 1.256 mm2) | r22 |
| Aspect | at most 1.3:1 | 1.283:1 (core 2,501.76 x 1,950.48 um) | r22 |
| Die area (goal of the locked limits) | 4.70 to 4.92 mm2 | 4.919 mm2 (2,512.32 x 1,958.04 um) | r22 |
| Signal layers | Metal1 to Metal5 | nothing above Metal5 (sign-off routing check) | r22 |
| Power grid | Metal5, TopMetal1, TopMetal2 | grid check passes, supply pins on TopMetal2 only | r22 |
| Static IR drop | at most 3% per rail | 0.27% (3.23 mV) on VDD at 118.0 mW over the workload's sustained traffic | r22 |
| Zero-suppression cycles x lanes | at most 240 | 80 x 3 = 240 | bench, workload run |
| Clock controller pulses | two per trigger, none in shift | two per trigger in clk_link and clk_core, none but scan_clk in shift | r22, make check-occ |
| Scan shift | twelve chains | 12 chains of 237 to 1,031 flip-flops, 11,534 in all, every bit in order on the final netlist (the 126 spare flip-flops are off the chains) | r22, make check-scan |
| DRC, LVS | no marker, every pin on its net | DRC clean on the main rules, LVS 11 of 11 | r22 |
| Triplicated copies | copies of one bit at least 10 um apart | 1,062 groups of four kinds, nearest 10.3 um | r22, checks/floorplan.tcl |
| Placed cells | about 32,000 (the first estimate); corrected in `doc/plan.rst` | 58,217 with the 756 spare cells, 57,461 without (the specification's locked ceiling is 64,000) | r22 |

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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the descriptor and FIFO upset benches (the FIFO bench also on a twin without the vote, where it must fail), the system bench over seeds 1 to 50 (`make test-seeds`), the flow through global placement and stitching with its checks, `signoff run --early` on the stitched database, the spare stage and detailed placement, the floorplan and scan check (also on a damaged copy and on copies below and above the utilization bounds, where it must fail), and the four-state, clock-controller and scan shift simulations (each also on a damaged input); the steps run in three lanes side by side, each step's output printed whole with its time, and the last line counts the steps passed and failed |
| `make place` | synthesis, floorplan, macros, pins, scan, power grid, placement, chains, spare cells, detailed placement, reports |
| `make cts clocks` | clock tree with repair, and the insertion and skew report |
| `make route gds views` | routing, the ECO on the routed database (two rounds, a last-fixes stage and shift-mode hold), fill, GDS and the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF for each corner, a stand-alone SDC for each mode) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` beside the project's own checks on the final database: floorplan and utilization (with its twins below and above the bounds), insertion delay and skew, four-state, clock-controller pulses, scan shift on the final netlist, and the hand-off SDCs read alone in `sta` (with a copy that still sources the sign-off helper, which must fail) |
| `make check-scan`, `check-occ`, `check-four-state` | the own simulations alone, and with `-damaged` their failing twins |
| `make test-fifo`, `test-fifo-damaged` | the FIFO unit bench with single upsets, and its twin that must fail |
| `make test-seeds` | every test of the system bench over the seeds `SEEDS_FIRST` to `SEEDS_LAST` (default 1 to 100) on the RTL, built by Verilator with behavioural models of the two library cells that the RTL instantiates (`tests/cases/rtl_cells.sv`); fails on any failing run |
| `make signoff-run`, `checks-final` | each half of `make signoff` alone |
| `make check-handoff`, `check-handoff-damaged` | the hand-off SDCs read alone, and the copy that must fail |
| `make spare-eco`, `spare-eco-signoff` | a metal-only change through the spare cells on the final database (`flow/spare_eco.tcl`, the patch in `SPARE_ECO_PATCH`, by default the trial in `tests/cases/spare_eco_patch.tcl`), into `build/spare_eco`; then its GDS and `signoff run` on it |
| `make spare-eco-damaged` | the same stage on a patch that adds a cell and on one that moves a spare by a site, where it must stop |

`THREADS` (default 8) pins the thread count of every tool run. `build/` holds every output and is not committed. `FLOW_DIR` selects the build folder of the flow, and `signoff run ... -D flow=FOLDER` judges it.

The project's own scripts cover only what `signoff` does not measure: the scan shift simulation, the four-state simulation, the clock-controller pulse simulation, insertion delay and skew for each domain, mode and corner (`checks/clocks.tcl`), and utilization, aspect, keep-outs, pin sides, macro orientation, chains, routing layers, the 10 um spacing of triplicated copies and the spare clusters (`checks/floorplan.tcl`). Each is seen to fail on a damaged input. `checks/handoff_read.tcl` reads each hand-off SDC alone with the hand-off netlist, SPEF and the kit's Liberty, which sign-off does not do, and `tests/` holds the unit benches of the descriptor queue and the FIFO and the seed range of the system bench (`tests/seeds.mk`).

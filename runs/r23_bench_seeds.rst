r23: revision 1.1 with the bench mended for other seeds
=======================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit f5f5224, with an empty build folder and an empty HOME, in one invocation from synthesis to the last own check: 22:45 to 00:28, **6,184 s**, exit status 0. The RTL, constraints, flow and outline are those of run r22 (commit 7482375). Only the testbench differs (section Bench over other seeds).

Result
------

Sign-off gave SIGNOFF PASS (29 checks, the lock among them; the record is written, not compared, in such a run), and every own check of the same invocation passed:

::

  PASS  lock         2 of 2 items passed
  PASS  bench        18 of 18 items passed
  PASS  coverage     3 of 3 items passed
  PASS  slack        57 of 57 items passed
  PASS  clocks       18 of 18 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS tumen_dc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS utilization: 51.79% (cells 1.271 mm2, macros 1.256 mm2, bounds 51.5% to 52.0%)
  utilization check failed below its bounds, as it must
  utilization check failed above its bounds, as it must
  clocks: 14 figures held to targets, 0 failed
  PASS four-state: cfg_ack, cfg_err, cfg_rdata and up_data known after every reset
  PASS occ pulses: two pulses per trigger in each fast domain, 6 triggers, none but scan_clk in shift
  PASS scan shift: 12 chains, 11534 flip-flops, every bit in order
  handoff sdc func: constraints as read equal the sign-off SDC's
  handoff sdc shift: constraints as read equal the sign-off SDC's
  handoff sdc capture: constraints as read equal the sign-off SDC's
  handoff read failed on the SDC that sources sdc.tcl, as it must

The ``runs/signoff.csv`` that this run's ``--record`` wrote equals r22's byte for byte (setup +0.18973 ns, hold +0.008506 ns, 19 figures): with the thread count pinned the flow repeats, and global routing read +0.032 ns of setup and +0.033 ns of hold, as in r22. The bench figures that sign-off prints but does not record are those of the bench before the mends (workload traffic 52,773 to 76,814 ns, 2,765 core cycles, zero suppression 80 cycles on 3 lanes). ``signoff/pending`` is empty.

::

  synth 92 s   global_place 255 s   detail_place 191 s   cts 183 s   global_route 142 s
  detail_route 1734 s   eco 1645 s   eco_final 373 s   eco_shift 374 s   views 179 s

Release run
-----------

From the project's root at commit 0fe0268, which differs from f5f5224 only in documents, run records and the CI step list, ``signoff run signoff/tumen_dc.toml --release -D flow=<r23's build>/flow`` judged r23's database against the committed ``runs/signoff.csv``: SIGNOFF PASS, 30 checks passed (the lock and the record, 21 of 21 items, among them); not applicable: frozen, rebuilt, levels, faults.

Bench over other seeds
----------------------

Sign-off runs each of the bench's twelve tests with its listed seed. The bench was run with seeds other than the listed ones, built by Verilator from the RTL, the reference model and the bench files of ``design.json``, with behavioural models of the two library cells that the RTL instantiates (``tests/cases/rtl_cells.sv``). ``make test-seeds`` (``tests/seeds.mk``) does this for a seed range and fails on any failing run.

On the bench of commit 9885713, seeds 1 to 30 failed 30 of 360 runs: reset_core 18, one_uplink 6, striping 3, workload, reset_link and skew one each. Seeds 101 to 124 and 201 to 600, run the same way, added failures of the errors test. Every failure was traced to the bench, none to the block:

- A register check took its expected value from the model before it waited for the register port. When another thread (a CONTROL write under traffic in workload, skew, one_uplink and striping) held the port, the write went first and the read returned the new value against the old one expected (``CONTROL (2000) reads 000c063f, expected 000c013f``).
- The third link reset of reset_link ran while background accesses went on, because ``set_uplinks_idle`` had started them again; an access that met the reset was answered with cfg_err (``BUNCH reads 0``, ``read of OVERFLOW (1060) answered cfg_err``).
- In the errors test the background read ORBIT and BUNCH while the strobe checks sent BCR and OCR. The model's bunch counter is computed from the last BCR, so a read requested before a BCR was judged after it (``BUNCH reads 679, expected 4089 to 4096``, ``ORBIT (100c) reads 00000003, expected 00000002``).
- Counters read under traffic were judged at the end of the run against their final values, though a core reset had cleared them in between (``counter 2034 read 2 during traffic, above its final 1``, ``counter 2010 falls from 1 to 0``).
- The first reset of reset_core failed the run when the packet ahead of the last event had not been checked 450 ns after that event's start. It was checked 415 to 472 ns after it over seeds 1 to 30, depending on the link phases and skews.
- A burst of uplink_count writes may meet no packet's start, and the bench then fails, since H2[31:29] went unchecked at a change (one_uplink seeds 364 and 547, striping seeds 268 and 367, once the mends above were in).

Commit f5f5224 mends each: the expected value is taken once the port is free, background accesses stop before the third link reset and around the strobe checks, the counters read so far are checked before each reset, the first reset of reset_core waits for the packet ahead, and the burst of writes is sent again, up to four times, until a write meets a packet's start (with a watchdog of 150 us for those two tests). The checks of the block are unchanged. On f5f5224, ``make test-seeds SEEDS_FIRST=1 SEEDS_LAST=1000 THREADS=6`` passed 12,000 of 12,000 runs (1,000 for each test, 564 s), and the same target on the bench of 9885713 failed (``SEEDS FAIL``, the 30 runs above).

These runs are on the RTL only. Sign-off's runs on the synthesized and final netlists use the listed seeds.

r21: revision 1.1, first layout of the mended RTL
=================================================

Revision 1.1 carries the packet's uplink count in H2[31:29] (ID 0x7D0C0101) and mends three defects of release 1.0's RTL. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit d0160ca with an empty build folder and an empty HOME: 6,532 s from synthesis to the last own check, exit status 2.

The three mends
---------------

Each mend has a case in the testbench, written from the specification. On the RTL before the mends (commit 058a643, release 1.0's RTL with the H2 change) the skew, event_number and reset_core runs fail on them and the nine other runs pass:

::

  skew:          BENCH FAIL: 23707.2 ns: cut packet case A: event 14 (number 00e) not out 2000 ns after the last word of the other links
  skew:          BENCH FAIL: 28438.5 ns: packet 1 (event 16, number 001): 93 records, which leave -107 of the 40 records of cut link 2, not a prefix up to a cut
  event_number:  BENCH FAIL: 12963.5 ns: wrong first header, link 1 with N+1: event N+1 carries 40 records, expected 240 from all six links
  event_number:  BENCH FAIL: 12963.5 ns: wrong first header, link 1 with N+1: event N+1 absent mask 3d, expected 00
  reset_core:    BENCH FAIL: 101015.4 ns: tumen_dc_tb.dut.u_zs.u_thr.u_macro.setup_check: setup of 0.974 ns violated at the A_CLK edge of 101011.088 ns by A_MEN A_ADDR (A_MEN 0, A_WEN 0, A_ADDR 0)
  reset_core:    BENCH FAIL: 103504.1 ns: THRESHOLD 221 reads 0000fd8d after its write met a core reset, expected 042e or 1d4a

On commit 73e1d87, with the mends (``signoff run --only lock,design,bench,coverage,mutants``), all twelve runs pass:

::

  23904.1 ns: cut packet case A: event 13 without link 3, event 14 out 241 ns after the last word (bound 2000 ns) with link 3 cut, OVERFLOW 3 at 1: pass
  38529.1 ns: cut packet case B: event 15 without link 5, event 16 with link 5 cut, 10 later events whole, OVERFLOW 5 at 1: pass
  12963.5 ns: wrong first header, link 1 with N+1: first event 008 with link 1 alone, event N+1 (008) with all six links: pass
  16813.5 ns: wrong first header, link 4 with N+5: first event 00e with link 4 alone, event N+1 (00a) with all six links: pass
  20663.5 ns: wrong first header, link 0 with N+1000: first event 3f3 with link 0 alone, event N+1 (00c) with all six links: pass
  165104.1 ns: core reset phases: 12 resets, 452 enabled edges of the threshold macro checked for setup, 256 thresholds read back: pass
  PASS  mutants      2 of 2 items passed, 226 s
          note: survivor 8 (all): rtl/sync_bit.sv:15: link[5].u_ingest.u_fifo.rd_publish[1].u_sync.stage_b is never reset
          note: survivor 95 (control): rtl/sync_bit.sv:15: uplink[2].u_uplink.u_fifo.u_sync_rd_running.stage_b inverted

Cut packet. The ingest unit now ends a packet cut by a full FIFO with a trailer word marked bad as soon as the FIFO has room (a triplicated ``trailer_due`` bit in the ingest frame). The builder takes that trailer where the next channel word was due, sets the link's cut and CRC error bits and goes on, so the event closes once the groups already in the FIFOs are issued. A word that arrives while the trailer waits is refused and counted in OVERFLOW like a word that meets a full FIFO.

Wrong first header. The builder keeps a second per-link set, ``dropping``, for links whose header showed another event number in the window. Such a link pops words up to its next header and stops there. The drain by event number, against the last event whose window closed, is left to links that showed no header.

Core reset and the threshold SRAM. ``reset_sync`` takes a parameter ``ASSERT_AT_EDGE``, which makes its two stages a plain synchronizer of the pin. Three such copies (``reset_copy[*].u_reset_core_edge``) reset the event builder, zero suppression, the core register bank, the read sides of the ingest FIFOs and the synchronizer of the link reset into the core. Every flip-flop with a reset among the 137 that drive the threshold macro's pins is now on this copy, found by tracing the synthesized netlist back from the macro's pins (a scratch script, not kept). ``thr_we``, ``thr_position`` and ``thr_wdata`` have no reset and load only on an accept formed from those registers. Sign-off's crossing list has an entry for the new synchronizer.

A first clean run on commit 36c997c was stopped in clock tree synthesis, because CI on the same commit failed its simulation step: the macro model wrote package variables, which Icarus does not compile (``tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv:82: syntax error``), and the four-state and scan shift checks compile that model. Commit d0160ca reports through package functions instead, and CI then passed 9 of 9 steps in 932 s.

Layout
------

Placement on the old outline (the same RTL at commit 73e1d87, build of the working tree) read -0.113 ns of setup at slow with ideal clocks (clk_core, the packer's CRC), against -0.166 ns for the same RTL without the mends. Global routing had no overflow (Metal2 41%, Metal3 47%) and left +0.055 ns of setup and +0.031 ns of hold. The detailed route ended with 0 violations after three optimization passes, and the first ECO round left +0.101 ns and +0.051 ns.

::

  detail_route 1736.67 s   eco 1608.07 s   eco_final 375.12 s   eco_shift 655.80 s

Sign-off gave SIGNOFF PASS (29 checks, the lock among them): setup +0.082 ns, hold +0.033 ns, 92,989 synthesized cells, 1.272 mm2 of standard cells, 119.1 mW, with DRC and LVS clean. The clock check held all 14 figures (clk_link insertion 2.234 to 2.648 ns in capture at slow, skew at most 0.414 ns), and four-state, clock-controller pulses, scan shift (12 chains, 11,534 flip-flops), the hand-off reads and the floorplan items passed, with every triplicated group at least 10 um apart (12 reset synchronizer groups, nearest 10.3 um).

The floorplan check failed on utilization, and its twin below the bounds then failed on the same item and not on the one it damages:

::

  FAIL utilization: 52.00% (cells 1.272 mm2, macros 1.256 mm2, bounds 51.5% to 52.0%)

The routed cells grew from release 1.0's 1.264 mm2 to 1.272 mm2, which puts the design at 52.01% of the old core of 4.861 mm2. The die cannot grow, since 4.919 mm2 lies at the specification's goal of 4.92 mm2. The margins at the top and bottom of the core held two rows each but only the 0.72 um pins, so commit 7482375 makes them one row and the core two rows taller (2,501.76 x 1,950.48 um, 4.880 mm2, aspect 1.283:1) in the same die, for about 51.8%. Run r22 repeats the clean run with that outline.

r07: frozen RTL from a clean checkout, and the ECO rounds
=========================================================

``make signoff THREADS=8`` on a clean checkout of commit 6f1d99e, the first with the frozen RTL (packed FIFO storage). Synthesis to detailed routing ran from that commit in 4,308 s. Its ECO stopped twice on the faults listed in r06 and once more on an overlap, and each fix was committed and pulled before the ECO ran again; the later ECO stages were run by hand on the same routed database. The run served to close the ECO stages; the next run rebuilds all of it from one commit.

The last RTL change
-------------------

Sign-off's rtl check had failed since r04 on 822 of 10,615 registers, nearly all FIFO storage words, while equiv passed. Yosys inferred a memory for the unpacked ``storage`` array of ``rtl/async_fifo.sv`` and widened neighbouring words into rows before mapping them to flip-flops, so that the flop named ``storage[1][k]`` held word 4. The check pairs registers by name, and ``points.txt`` showed it::

  differs registers link[0].u_ingest.u_fifo.storage[1][0]
  only in the final netlist: link[0].u_ingest.u_fifo.storage[0][34]

Declared as a packed array, the storage infers no memory and every flop keeps the name of its word. The same flip-flop count came out, the bench, coverage and mutants were unchanged, and the rtl check passed on a synthesized and on a placed database, then on this run's routed one. This is the change at which the RTL was frozen (commit f1d012b).

Before the ECO
--------------

Stage times: synthesis 135 s, global placement 323 s, detailed placement 53 s, clock tree 924 s, global routing 278 s, detailed routing 2,391 s (six threads, with another run beside it). Global routing ended without overflow and with -0.224 ns on one endpoint. Detailed placement left two triplicated bits at 9.87 um, which the ECO then pushed apart. The extraction at the start of the ECO read -1.057 ns setup and -0.108 ns hold, clk_link at 1.957 to 2.356 ns and clk_core at 1.815 to 2.411 ns.

One ECO round (commit 1722624)
------------------------------

The trim left clk_link alone and delayed 21 clk_core subtrees; clk_link was moved up by 0.264 ns. Sign-off on the result:

- setup -0.169 ns on 32 endpoints, through the packer's issue state
- hold -0.047 ns on 5 SRAM data inputs
- 23 slew and 11 capacitance pins, most at SRAM inputs and on repair buffers
- clock slew 173.5 ps at the typical corner, against 150 ps, on seven uplink FIFO clock pins that a trim delay cell (``sg13g2_dlygate4sd1_1``) drove directly
- ``trim_pad_net29191`` without parasitics: the net had no route, because it was made and remade by the trim's trial cells and the incremental router never saw it

The other checks that ran passed. DRC and LVS had not finished when the run was stopped.

Two ECO rounds (commit 959b3c8)
-------------------------------

Each round now extracts again, upsizes the drivers of pins over the slew or capacitance limit at the extracted parasitics, buffers the clock pins behind trim delay cells, and makes a net that the incremental router missed afresh, which routed ``trim_pad_net29191``. Round 1 upsized 59 drivers, changed 374 cells and rerouted 3,568 nets; round 2 started from -0.230 ns setup and -0.280 ns hold, upsized 3 drivers, changed 88 cells and rerouted 172 nets. The router ended both rounds with no marker.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - One round
     - Two rounds
   * - setup, func and capture, slow
     - -0.169 ns, 32 endpoints
     - -0.414 ns, 15 endpoints (TNS -3.26)
   * - hold, every mode and corner
     - -0.047 ns, 5 endpoints
     - met (+0.029 ns at fast)
   * - slew and capacitance pins at slow
     - 23 and 11
     - 4 and 3
   * - clocks check (slew, latency, skew)
     - fails on clock slew
     - passes
   * - clk_link insertion, slow
     -
     - 2.297 to 2.699 ns (the ECO's own extraction)
   * - DRC, LVS, gatesim, IR drop
     - not reached
     - pass; IR drop 0.24% (2.84 mV), power 138.3 mW
   * - rtl
     - not reached
     - passes, so its pending row was removed

The new worst setup path runs through ``fanout29525``, a ``sg13g2_buf_1`` that round 2's repair_design placed from a placement estimate and that drives 329 fF once routed, with 2.07 ns of slew::

  u_packer.u_issue.u_state.copy_c[26]/Q -> ... fanout29525/X (1.635 ns) -> ... -> u_packer.u_issue.u_state.copy_c[34]/D  -0.414

Each round thus repairs what it can see and brings new nets that only the next extraction sees. The fix is a last stage (``flow/eco_final.tcl``) that adds no net that routing could lengthen: upsizing, one strong buffer where a driver has no stronger variant, setup repair by sizing and pin swaps only, and hold cells. On this database it upsized or buffered 4 drivers and repaired setup by one resize and one pin swap, to +0.069 ns by its own estimate, and hold by 2 cells; 7 cells changed and 17 nets were rerouted.

clk_link came out at 2.699 ns after the move of 0.264 ns that was meant to reach 2.653 ns, because the routed wires of the new cells added about 0.05 ns. The move now centres the domain on 2.35 ns.

Utilization on this database read 52.03% in sign-off's layout figures (cells 1.222 mm2, macros 1.256 mm2).

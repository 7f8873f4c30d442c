r20: release 1.0 rebuilt, and revision 1.1 through the spare cells
===================================================================

Revision 1.1 changes the block as a metal-only change of release 1.0's routed database: ID reads 0x7D0C0101, and H2[31:29] carries the uplink count of each packet, covered by the trailer CRC. The change is held in ``eco/`` as patches to the RTL, the reference model, the testbench and the interface document, applied by make to a copy in ``build/eco1/src``, and as the spare-cell patch ``eco/spares.tcl`` run by ``flow/spare_eco.tcl`` on release 1.0's final database.

Release 1.0 rebuilt
-------------------

``make route gds views THREADS=8`` from the project's root at commit 8f97109 rebuilt release 1.0's database on a new machine, then ``make signoff-run THREADS=6`` judged it at commit 102f676 (whose flow inputs are release 1.0's): SIGNOFF PASS, 30 checks, the record included. Every figure of ``runs/signoff.csv`` that the record compares came back equal (setup +0.066 ns, hold +0.012 ns, 58,081 cells, utilization 51.83%, IR 0.33%). The stages ran beside CI and the revision's work, so they took longer than r18's (detailed route 5,259 s against 2,949 s, the ECO rounds 3,183 s against 2,654 s). With the bench change for survivor 9 (commit fc2a208) sign-off's mutant draw caught 30 of 30 (100%) and 19 of 20 in control logic.

Deriving the patch
------------------

``eco/compare.py`` simulates two gate netlists over random vectors with the registers matched by name, and compares every register's next value. Release 1.0's synthesized netlist against the patched RTL's synthesis (4,096 vectors, the register port's address registers biased towards 0):

::

  DIFFERS cfg_rdata[0]: 66 of 2048 vectors (old 1 in 535, new 1 in 601)
  DIFFERS u_packer.u_buffer.storage[0][573]: 27 of 2048 vectors ...
  DIFFERS u_packer.u_buffer.storage[0][574] ...  [575] ...
  DIFFERS u_packer.u_crc.held[93]: 56 of 2048 vectors ...  [94] ...  [95] ...
  registers compared 11503, outputs 94, vectors 2048, differing 7

Synthesis built H2 twice: once for the CRC's registered input (``u_crc.held[93..95]``, each from a NOR with accept on one input) and once in the write data of the packet buffer's bank 2, which takes H2 at a packet's start (each bit from an a21oi with accept on B1). No net feeds both the CRC and the buffer, so each bit needs two terms, six in all, and each old net is 0 whenever accept is 1. The term search of ``eco/compare.py`` (``--term-all``) gave for each CRC bit the AND of accept and the voted uplink_count bit, and for ``cfg_rdata[0]`` 194 pairs of existing nets of the register port, of which the pair with the fewest sources (23, the address, write and state registers) was taken. The same comparison on release 1.0's final netlist with the patch applied in memory, against the patched synthesis, differs only at the scan outputs, which the synthesized netlist does not drive.

The patch puts each H2 term on the nearer of a spare a21o and a spare mux2 (S on accept, which forces the old net to 0), and the ID term on a spare a21o. accept is taken from a spare buffer beside its driver, because its own chain of buf_1 copies slowed by up to 1.5 ns when the terms loaded it (global-route trial). The voted uplink_count bits lie about 1 mm from the terms.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Change that followed
   * - AND-OR gates only, accept and the count bits through spare buffers beside their drivers; released extraction with estimates on the touched nets
     - worst term path +0.37 ns at the fitted RC, -1.19 ns at twice it: the a21oi of bank 2's write data drove 300 um to the nearest free a21o
     - the nearer of a spare a21o and mux2 for each H2 term (``select``), terms in order of released slack: +0.91 ns and -0.05 ns
   * - routed, count bits through spare buffers beside the voters
     - 0 router markers, 3 nets over the antenna ratio (the three count copies, Metal4 cumulative ratio about 202 against 200 at the spare inputs)
     - jumpers (``repair_antennas -jumper_only``) before the detailed route
   * - routed with jumpers
     - 2,243 router violations after the first passes, then DRT-1231 (a pin without access point); stopped
     - jumpers taken out; the count bits taken from the voters' nets directly
   * - routed, count bits from the voters' nets
     - 0 router markers, 2 nets over the antenna ratio (204 and 209 at two spare inputs)
     - the count bits taken from the buffers that carry them to the writer
   * - routed, count bits from the writer's buffers
     - 0 router markers, 2 nets over the antenna ratio (200.4 and 208.9 at two existing gates of those nets, which the stage routes again whole)
     - each count bit through a spare buffer about halfway (``copy`` with a place), cutting the wire in two
   * - routed, count bits through halfway spare buffers
     - 0 router markers, 2 nets over the antenna ratio (the halfway buffers' outputs, 207.3 at a spare a21o input)
     - jumpers again, but only on the nets that the routed wires show over the ratio, after the detailed route
   * - routed, with up to two rounds of jumpers after the detailed route
     - 0 router markers; the same 2 nets over the ratio after each round (the global router placed its jumpers, the detailed router gave back the same Metal4 runs); stopped in the second round
     - jumpers taken out again; each count bit through a spare mux2 wired as a buffer (S and A1 on the input, A0 held low) beside the terms, so that the long wire ends on three times a buffer's gate area (0.633 against 0.213 um2)
   * - routed, count bits through three spare mux2 wired as buffers beside the terms
     - 0 router markers, 2 nets over the antenna ratio: the multiplexers' inputs at the end of the long branches passed, but their outputs ran 450 to 660 um to small spare inputs (212.6 at an a21o input)
     - each term takes its count bit through the mux2 of its own cluster (``term_copied``), so that every long branch ends on a multiplexer's S and A1 and each term's input lies beside it; the terms spread over six clusters, and the estimate reads +0.659 ns at the fitted RC and -0.760 ns at twice it
   * - routed, each term with the mux2 of its own cluster
     - 0 router markers, 2 nets over the antenna ratio: the count bits passed, but the two terms that had moved 340 um from their nets now broke the ratio on their own inputs (233.8 on B1 of spare_47_andor, from the old driver; and the accept copy at A1 of spare_44 and spare_47)
     - none within this run

Each routed trial took about 1,100 s on four threads (incremental global route, the detailed router's pin access over the whole block, and its passes), and each stopped in the stage itself, which fails on a router marker or a net over the antenna ratio. No cell was added, removed, moved or resized in any trial.

Before routing
--------------

``make eco1-timing-before`` on the patch as committed (each term with its count bit through the multiplexer of its own cluster): release 1.0's database, its extraction on every net the patch leaves alone (21 of the 35 nets it touches are taken out), and placement estimates at 1, 2 and 4 times the flow's fitted wire RC on the touched nets. Worst slack in ns, func mode (capture reads the same at the slow corner, and shift more in setup). The released figures through the H2 cut pins come from the run of the earlier patch with the same cut pins, since this run's report did not list ``term_copied`` cuts (``flow/spare_timing.tcl`` now does):

.. list-table::
   :header-rows: 1

   * - Paths
     - released
     - x1
     - x2
     - x4
   * - setup through the cut pins and the spares, slow
     - +1.192
     - +0.659
     - -0.760
     - -4.777
   * - hold through them, fast
     - +0.293
     - +0.458
     - +0.564
     - +0.770
   * - setup, whole block, slow
     - +0.066
     - +0.066
     - -0.760
     - -4.777
   * - hold, whole block, fast
     - +0.012
     - +0.012
     - +0.012
     - +0.012

The slowest term paths run from the foreign reset synchronizer through accept and a bank 2 write-data or CRC-input term to the buffer's storage or the CRC register. The estimate of the touched wires may be about 1.5 times short before a term's path misses, and at the fitted RC the whole block's worst path stays where it was. With the count bits through spare buffers (trials 1 and 5) the terms' figures were +0.906, -0.047 and -2.088 ns: the terms now spread over six clusters, up to 345 um from their nets, so that each sits beside its own multiplexer. The released hold figure through the cut pins is the ID term's path from cfg_rdata[0] back to itself, which the patch lengthens.

Cause and next step
-------------------

Every routed trial had 0 router markers and two or three nets over the Metal4 cumulative antenna ratio (200.4 to 233.8 against 200). In each, the offending net was a new or rerouted wire of about 350 um or more that ended on a small gate (0.21 to 0.23 um2) with no diffusion near it: the router takes such a branch up to Metal4 and back through Metal5, so that about 200 um of Metal4 hangs on the gate alone. Moving the count bits removed their misses but pushed two terms 340 um from their nets, which then missed in the same way. The spare grid (clusters about 220 um apart, one a21o and one mux2 each) leaves seven terms and their copies no closer. Jumpers from the global router did not help: before the detailed route they caused 2,243 router violations and DRT-1231, and after it the detailed router gave back the same Metal4 runs. The next step is to route only the patch's nets in a scratch session from the DEF, with every other net held as special wiring and the patch's nets kept to Metal2 and Metal3, and splice their wiring back, which keeps Metal4 off the new branches.

Not done in this run
--------------------

The routed revision, its extraction, its sign-off and its own checks, and the clean-checkout ``make signoff`` of both configurations, wait for a trial that routes with no marker and no antenna miss.

Outcome
-------

The revision's function was laid out again together with three mends of the RTL, which add flip-flops (run r21). ``eco/`` and ``signoff/tumen_dc_eco1.toml`` stay in the tree outside the build and CI, and the stages above run at commit 26540ef.

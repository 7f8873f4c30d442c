r19: a metal-only ECO through the spare cells, signed off
=========================================================

A trial of ``flow/spare_eco.tcl`` (``make spare-eco spare-eco-signoff``) on the final database of run r17, whose flow inputs equal those of the release run r18. The trial patch, ``tests/cases/spare_eco_patch.tcl``, keeps the design's function, so that sign-off's equivalence check compares the patched layout with the synthesized netlist as it stands:

- before the output buffer of ``cfg_err``: a spare inverter, then a spare NAND with both inputs on the inverted signal;
- before the output buffer of ``cfg_rdata[0]``: two spare inverters;
- after the ``cfg_err`` register, on all its loads: a spare buffer.

Commands, from the project's root at commit 499ca70 with r17's build folder, four threads, beside the release run:

::

  make spare-eco-signoff FLOW_DIR=R17/flow SPARE_ECO_DIR=ECO THREADS=4

Result
------

The stage's report (``eco.txt``):

::

  splice net10254 -> spare_1_inv_b (231.8 um from the patch's centroid) -> spare_1_nand (230.2 um from the patch's centroid) -> output10254/A
  splice net10255 -> spare_1_inv_a (224.5 um from the patch's centroid) -> spare_0_inv_b (446.2 um from the patch's centroid) -> output10255/A
  splice cfg_err$_DFFE_PN0P_/Q -> spare_1_buf (103.0 um from the patch's centroid) -> net10254
  cells 227745, none added, removed, moved or resized
  nets rerouted 10, router markers 0, nets over the antenna ratio 0

The cell count includes fill. The stage compared every cell's master, place, orientation and placement status before the patch, after it and after routing. The incremental global route and the detailed route of the ten nets (the patched nets and the tie nets whose inputs were taken) took about 13 minutes, most of it the detailed router's pin access over the whole design. Both spare inverters of cluster 1 went to the first two patches, so the second inverter of the cfg_rdata[0] patch came from cluster 0, 446 um away: the ports lie on the die's edge and the nearest cluster stands about 225 um in.

``signoff run`` on the patched database and its GDS, against the synthesized netlist (about 1,800 s on four threads): **SIGNOFF PASS**, 30 checks, among them structure 6 of 6, equiv 6 of 6, electrical 28 of 28, slack 57 of 57, DRC 3 of 3 (main rules) and LVS 11 of 11. Setup +0.066 ns over the design as on r17's database, and hold +0.011 ns (0.01134 against r17's 0.01174); wire 5.417 m against 5.416 m. ``checks/floorplan.tcl`` on the patched database (commit 499ca70) passed every item and counted 5 spares in use: ``spare clusters: 63 clusters, 0 faulty, 5 spares in use``.

Attempts before it
------------------

Two earlier trials on the same database failed at sign-off, and each fault was fixed in the stage before this run:

- The first patch spliced two inverters in series as the roles ``inv_a inv_b`` and was then changed to ``inv inv``. The stage took the last spare of a chain to be the one whose role equals the last role named, so with ``inv inv`` the first inverter drove the port's net as well: structure failed on a net with two drivers and equiv on ``cfg_rdata[0]``. The chain now counts its position.
- The second patch put the spares after the port's output buffer, so that the NAND drove ``cfg_err`` directly: electrical failed (``port_buffers``: a port meeting logic with no buffer between). A port's net is now refused by ``splice``, and ``splice_port`` patches before the port's buffer, which stays the port's driver.

The stage's cell comparison was seen to stop on damaged patches on r18's final database (commit 288927c, ``make spare-eco-damaged``): one that adds a buffer (``metal-only: 227745 cells before the patch, 227746 after``) and one that moves spare_2_buf by one site (``metal-only: cell spare_2_buf changed``).

Not done: a patch with a spare flip-flop, and a patch that changes the function (which would be judged against corrected RTL).

r09: estimated wire parasitics against sign-off's extraction
==============================================================

In runs r07 and r08 setup went from about -0.2 ns at global routing to -1.06 and -0.81 ns at the first extraction. Drivers sized from estimates met 214 fF (r05) and 329 fF (r07) once routed, with 1.35 and 2.07 ns of slew, and clk_link came out early once extracted. This run measures how far the flow's estimates are from sign-off's extraction on one routed database, fits new wire figures to the extraction, and measures again. The database is the routed database of an earlier run of the same flow (pre-change RTL), with its global route beside it.

Commands
--------

The routed database was copied to ``build/rc/final/tumen_dc.odb``, and the global and detailed route databases to ``build/rc``. Sign-off's extraction and the two comparisons ran on four threads::

  signoff run signoff/tumen_dc.toml -D flow=build/rc --only parasitics --out build/rc/signoff -j 4
  FLOW_DIR=build/rc THREADS=4 SPEF_slow=build/rc/signoff/parasitics/slow_1p08V_125C.spef \
    SPEF_fast=build/rc/signoff/parasitics/fast_1p32V_m40C.spef openroad -no_init -exit flow/rc_compare.tcl
  RC_SETTINGS=flow/rc.tcl (same line again)

The parasitics check passed with every loaded net annotated::

  PASS  parasitics   3 of 3 items passed, 220 s
  0 of 52198 loaded nets have no or partial parasitics (unrouted or open?)

``flow/rc_compare.tcl`` times the functional mode three times: with sign-off's SPEF, with the placement estimate on the routed placement, and with the global routing estimate from the guides saved in the global route database. It compares the net capacitance and resistance of each net, the slack on the 200 worst setup endpoints at slow and the 200 worst hold endpoints at fast (both chosen by the extraction), and the insertion delay of each clock. Each comparison took about 3.5 minutes.

Cause
-----

Sign-off's SPEF is the flow's own ECO extraction: the files differ in their date line only. One nominal extraction is written for each corner, with capacitance scaled by 1.12 at slow and 0.88 at fast and resistance unscaled. The disagreement therefore lies in the estimates, which use the platform's figures. Those figures were correlated on other designs, and they differ from this extraction in two ways:

- Resistance. The platform's wire figures are 2.07 ohm/um for signals and 2.49 ohm/um for clocks, and its layer figures 0.63 to 2.54 ohm/um. The extraction gives 0.43 to 0.44 ohm/um on every routed metal, plus 20 ohm per via where the platform has 2 ohm. Long clock trunks were therefore slow in the estimates, and the tree, balanced on them, came out 0.19 to 0.29 ns early in mean insertion once extracted.
- Capacitance. The placement estimate has one figure for both corners, so it is 11% low at slow and 13% high at fast in total. The global routing estimate, scaled by 1.12, is right in total but 17% low at slow on nets over 50 fF and high on short ones. The platform's Metal5 capacitance, scaled, is 0.096 fF/um against 0.207 fF/um extracted, while Metal2 to Metal4 are 10 to 18% high, and the long nets run on Metal5. Drivers were thus sized against a low load on exactly the nets that carried the most.

Together these made both estimates 0.5 to 0.6 ns optimistic on the worst setup endpoints: the extraction reads -0.763 ns where both estimates read positive slack.

Fit
---

Wire length per metal and via count per cut layer were read from the routed wires of every net. Extracted capacitance (coupling grounded at full value) was fitted to the lengths, and extracted resistance to the lengths and via counts, by least squares through the origin. The fit was made at each corner, once for the 49,895 signal nets and once for the 2,303 clock nets (those driven from the clock network). The fitted via resistance came out at 20.0 to 20.1 ohm at every cut layer, which is sign-off's cut resistance. Metal1 carries no routed wire, because pins are reached by Via1 directly, and no signal uses TopMetal1, so neither is fitted.

.. list-table:: Fitted figures, signal nets (clock nets in parentheses)
   :header-rows: 1

   * - Layer
     - C slow (fF/um)
     - C fast (fF/um)
     - R (ohm/um)
   * - Metal2
     - 0.161 (0.167)
     - 0.126 (0.132)
     - 0.436
   * - Metal3
     - 0.184 (0.157)
     - 0.145 (0.123)
     - 0.441
   * - Metal4
     - 0.169 (0.192)
     - 0.133 (0.151)
     - 0.434
   * - Metal5
     - 0.207 (0.172)
     - 0.163 (0.135)
     - 0.440
   * - placement wire, signal
     - 0.201
     - 0.158
     - 0.472
   * - placement wire, clock
     - 0.166
     - 0.130
     - 0.433

``set_layer_rc`` has one figure per layer for all nets, so ``flow/rc.tcl`` takes the signal figures for the layers. The placement wire figures were fitted against the length that the placement estimate used. Their resistance was fitted to the metal alone, with the fitted via resistance taken off, because the estimate already puts one via at each pin and a leaf net's many vias lie in parallel branches. A first fit to the whole net resistance gave 2.1 ohm/um for clock wires, and with it the placement estimate still put the clocks 0.2 ns late.

Before and after
----------------

"Before" is the flow's figures (the platform's, with the 1.12 and 0.88 scaling for global routing), "after" is ``flow/rc.tcl``. Capacitance ratios are estimate over extraction, per net, for nets over 1 fF extracted, as mean (standard deviation).

.. list-table:: Net capacitance
   :header-rows: 1

   * - Nets, corner
     - Placement before
     - Placement after
     - Global routing before
     - Global routing after
   * - signal, slow
     - 0.935 (0.207)
     - 1.085 (0.240)
     - 1.258 (0.462)
     - 1.151 (0.373)
   * - signal, fast
     - 1.187 (0.252)
     - 1.082 (0.230)
     - 1.222 (0.399)
     - 1.125 (0.315)
   * - signal over 50 fF, slow / fast
     - 0.864 / 1.070
     - 1.002 / 0.975
     - 0.829 / 0.805
     - 1.005 / 0.995
   * - clock, slow
     - 0.936 (0.161)
     - 1.081 (0.188)
     - 1.300 (0.311)
     - 1.146 (0.266)
   * - clock, fast
     - 1.188 (0.200)
     - 1.078 (0.184)
     - 1.292 (0.286)
     - 1.139 (0.244)

Slack is the estimate's worst on the extraction's 200 worst endpoints, then the mean (standard deviation) of estimate minus extraction. Insertion is the mean over the sinks of each clock, estimate minus extraction.

.. list-table:: Timing on the same endpoints and sinks (ns)
   :header-rows: 1

   * - Figure
     - Extracted
     - Placement before
     - Placement after
     - Global routing before
     - Global routing after
   * - setup WNS, slow
     - -0.763
     - +0.017
     - -0.390
     - +0.050
     - -0.631
   * - setup difference, slow
     -
     - +0.586 (0.218)
     - +0.239 (0.194)
     - +0.514 (0.350)
     - +0.039 (0.169)
   * - hold WNS, fast
     - -0.094
     - +0.016
     - -0.072
     - +0.027
     - -0.035
   * - hold difference, fast
     -
     - +0.079 (0.065)
     - +0.016 (0.027)
     - +0.082 (0.065)
     - +0.031 (0.023)
   * - clk_link insertion, slow
     - 2.273
     - +0.216
     - -0.035
     - +0.162
     - +0.097
   * - clk_core insertion, slow
     - 2.174
     - +0.194
     - -0.036
     - +0.205
     - +0.096
   * - clk_link insertion, fast
     - 1.000
     - +0.291
     - -0.050
     - +0.098
     - +0.032
   * - clk_core insertion, fast
     - 0.954
     - +0.266
     - -0.047
     - +0.125
     - +0.031

The earliest clk_link sink, which sets the floor of the insertion window, reads 2.080 ns extracted. The placement estimate put it at 2.359 ns before and 2.043 ns after.

What remains
------------

The placement estimate stays 0.24 ns optimistic on the worst setup endpoints. The global routing estimate is within 0.04 ns in the mean, with a spread of 0.17 ns. On the worst path (to ``uplink[4].u_uplink.u_fifo.rd_select[4]``) the launching flip-flop drives 785 um of Metal5, with 215 fF of wire extracted. The estimates read 83 fF (global routing) and 140 fF (placement) before, and 172 and 162 fF after. The fitted figures give 169 fF for this net's routed lengths, so the rest comes from its neighbours, which no per-layer figure can predict. The fit itself spreads by 0.19 per net.

The global routing estimate still puts both clocks about 0.1 ns late at slow. Its resistance is 1.31 to 1.35 times the extraction on every class of net, most likely because it counts more vias than the router makes, and clock nets carry less capacitance per um on Metal3 than the signal figure that they get.

The flow does not load ``flow/rc.tcl`` yet. Once it does, the 1.12 and 0.88 scaling in the global route and ECO stages must go, because the file carries the corner spread itself. Note that ``flow/eco.tcl`` applies that scaling inside its round loop, so its second round estimated changed nets at 1.25 times the platform's capacitance at slow.

Not checked
-----------

- The flow was not rerun with the new figures, so their effect on the routed result (setup after detailed routing, the clk_link window) is not measured.
- The figures come from one database, whose RTL predates the current one.
- Only the functional mode was timed. The typical corner was not fitted, because the flow defines slow and fast only.
- The global routing estimate was made on the global route database, before the antenna diodes of detailed routing. Every endpoint and clock sink matched by name.

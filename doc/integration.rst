Tumen-DC integration
====================

Tumen-DC is handed to chip integration as the hard block ``tumen_dc``, placed and routed flat with its nine SRAM macros inside. It connects to the chip through signal pins on its four edges and supply pins on TopMetal2, and it is timed in functional, scan shift and at-speed capture modes. Its ports, packets and registers are specified in *Tumen-DC interface*, and its design, clocking and floorplan in *Tumen-DC design*.

The targets below are the specification's. Measured values come from the routed block of run r22, revision 1.1 (see ``runs/``), whose views ``make views`` writes.

Views
-----

All views are built by make from one routed database.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Content
     - Variants
   * - GDS
     - layout of the routed block with the standard cells and SRAMs merged
     -
   * - LEF
     - abstract with outline, signal pins, supply pins and obstructions
     -
   * - Liberty
     - timing model of the block at its ports
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - netlist
     - gate-level Verilog of the routed block
     -
   * - SPEF
     - parasitics extracted from the routed block
     - max RC (slow), nominal (typical), min RC (fast)
   * - SDC
     - constraints of the block, one file for each mode
     - func, shift, capture

The kit characterizes the SRAM macros at -55 C for the fast corner, while the standard cells use -40 C. The fast views of the block combine the two.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views/`` from the final database ``build/flow/final/tumen_dc.odb``. Every corner and every mode is written in an OpenROAD session of its own, because one session with several corners would give every view the slow corner's clock-to-output, and an SDC can't be unloaded. In run r23 the first point of the up_data[0] clock-to-output table reads 3.154 ns in the slow view, 2.009 ns in the typical and 1.356 ns in the fast.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Made by
     - Content
   * - GDS
     - ``make gds``, ``flow/gds.py``
     - the final DEF in KLayout with the kit's cell and SRAM layouts merged
   * - LEF
     - ``flow/views.tcl``, typical session
     - ``write_abstract_lef -bloat_occupied_layers``: outline, signal pins, VDD and VSS pins on the TopMetal2 straps, and an obstruction over the whole outline on Metal1 to TopMetal2
   * - Liberty
     - ``flow/views.tcl``, one session per corner
     - ``write_timing_model`` of the functional mode: setup and hold of each input against its clock, clock to output, and the minimum and maximum clock tree path (insertion delay) of clk_link, clk_core and clk_cfg
   * - netlist
     - ``flow/views.tcl``, typical session
     - Verilog of the final database without fill cells and without supply connections
   * - SPEF
     - ``flow/views.tcl``, one session per corner
     - OpenRCX extraction with the kit's rules, capacitance scaled by 1.12 at slow and 0.88 at fast
   * - SDC
     - ``flow/handoff_sdc.tcl``, one session per mode
     - stand-alone constraints of func, shift and capture

The Liberty models leave out port drivers, port loads and derates, so the chip applies its own. The test modes are described by their SDCs only.

The constraints in ``constraints/`` count the port budgets from the mean clock arrival at the registers through the sign-off tool's sdc.tcl, which they source and which the chip cannot read. ``flow/handoff_sdc.tcl`` reads each mode's SDC on the final database with the slow SPEF, so that ``at_mean_arrival`` picks for each clock the register nearest its mean arrival. The script then writes the mode's file with common.sdc in line, sdc.tcl left out and each budget given that register's clock pin as ``-reference_pin``. A comment beside each budget gives the mean arrival. Clocks, uncertainties, case analysis, derates, drivers, loads and exceptions are copied unchanged, and ``set_propagated_clock`` is added as in sign-off. The first lines of each file name the script and the database with its SHA-256. Note that the reference registers are chosen at the slow corner. At typical and fast, sign-off may pick another register near the mean, so the port slacks there can differ from sign-off by the spread between the two registers.

``make check-handoff`` reads each hand-off SDC in a fresh ``sta`` session with ``checks/handoff_read.tcl``. The session reads nothing but the hand-off netlist, one corner's SPEF, the kit's Liberty of that corner for the cells and both SRAMs, and the SDC. It fails on any warning or error while these are read, and on any ``source`` or ``proc`` in the SDC, and it reports the worst setup and hold slack of the mode at slow and at fast. At slow, the constraints as read (``write_sdc``) must equal those that the generator read from the sign-off SDC. ``make check-handoff-damaged`` runs the same read on the functional SDC as sign-off reads it, which still sources sdc.tcl, and succeeds only when that read fails.

The SRAMs are timed from the kit's Liberty at every corner. Extraction sees them only through the kit's abstract LEF, which gives their pins and obstructions but not their inner metal. The parasitics of the wires over and beside the macros are therefore estimates, and so are the slacks, port timing and insertion delays that include those wires.

Outline and pins
----------------

The core is 2,501.76 x 1,950.48 um (aspect 1.283:1) inside a die of 2,512.32 x 1,958.04 um (4.919 mm2), set from the measured cell area. The LEF gives the outline and the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - Edge
     - Ports
     - Pins
     - Position
   * - north
     - clk_link, clk_core, clk_cfg, scan_clk, rst_link_n, rst_core_n, rst_cfg_n
     - 7
     - above the central spine
   * - west
     - link_data[47:0]
     - 48
     - along the edge
   * - east
     - up_data[47:0]
     - 48
     - along the edge
   * - south
     - fc_l1a, fc_bcr, fc_ecr, fc_ocr, cfg_req, cfg_we, cfg_addr[15:0], cfg_wdata[31:0], cfg_ack, cfg_err, cfg_rdata[31:0]
     - 88
     - west end
   * - south
     - scan_en, test_mode, test_trigger, scan_in[11:0], scan_out[11:0]
     - 27
     - east end

The block routes its signals on Metal1 to Metal5 and carries its power grid on Metal5, TopMetal1 and TopMetal2, so chip signals are routed around it.

Ports are timed against the mean clock arrival at the registers of the block, with the budgets given in *Tumen-DC interface*, section Ports. These budgets assume the following drive and load at the pins. A stronger driver or a smaller load keeps the budgets, and anything else needs the timing of the block to be run again.

.. list-table::
   :header-rows: 1

   * - Pins
     - Assumed at the pin
   * - inputs other than clocks
     - driven by sg13g2_buf_2
   * - clk_link, clk_core, clk_cfg, scan_clk
     - driven by sg13g2_buf_8
   * - outputs
     - 30 fF of load

Clock budget
------------

The insertion delay of each clock is measured from the clock pin of the block to every register and SRAM clock pin, with extracted parasitics, in each mode. The targets bind at the slow corner (1.08 V, 125 C). Typical and fast figures are reported beside them and are expected near the values below, because cell delays scale by about 0.72 and 0.52 from slow.

.. list-table::
   :header-rows: 1

   * - Clock
     - Modes
     - Insertion at slow (target)
     - Skew at slow (target)
     - Typical (expected)
     - Fast (expected)
   * - clk_link
     - func, capture
     - 2.1 to 2.7 ns
     - 0.6 ns
     - 1.51 to 1.94 ns
     - 1.09 to 1.40 ns
   * - clk_core
     - func, capture
     - at most 2.7 ns
     - 0.6 ns
     - at most 1.94 ns
     - at most 1.40 ns
   * - clk_cfg
     - func
     - reported
     - 0.6 ns
     -
     -
   * - scan_clk
     - shift, capture
     - reported
     - 0.6 ns
     -
     -

Measured on the routed block with extracted parasitics (run r22, ``checks/clocks.tcl``). In shift mode clk_link and clk_core reach only the controllers' six registers each, since the muxes give every other register scan_clk. In capture mode scan_clk reaches the clk_cfg registers.

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 24 8 19 19

   * - Clock
     - Mode
     - Sinks
     - Slow, binding: min / mean / max (ns)
     - Slow skew (ns)
     - Typical: min / mean / max, skew
     - Fast: min / mean / max, skew
   * - clk_link
     - func
     - 4166
     - 2.260 / 2.333 / 2.512
     - 0.253
     - 1.454 / 1.511 / 1.632, 0.178
     - 0.992 / 1.043 / 1.128, 0.136
   * - clk_core
     - func
     - 7282
     - 2.028 / 2.142 / 2.435
     - 0.408
     - 1.293 / 1.377 / 1.563, 0.270
     - 0.873 / 0.943 / 1.066, 0.193
   * - clk_cfg
     - func
     - 241
     - 2.037 / 2.070 / 2.088
     - 0.051
     - 1.319 / 1.347 / 1.364, 0.045
     - 0.908 / 0.933 / 0.947, 0.039
   * - clk_link
     - shift
     - 6
     - 2.307 / 2.308 / 2.308
     - 0.001
     - 1.454 / 1.454 / 1.454, 0.001
     - 0.992 / 0.993 / 0.993, 0.001
   * - clk_core
     - shift
     - 6
     - 2.194 / 2.194 / 2.195
     - 0.001
     - 1.383 / 1.383 / 1.384, 0.001
     - 0.944 / 0.945 / 0.945, 0.001
   * - scan_clk
     - shift
     - 11677
     - 1.886 / 2.027 / 2.294
     - 0.408
     - 1.199 / 1.306 / 1.470, 0.270
     - 0.813 / 0.902 / 1.019, 0.206
   * - clk_link
     - capture
     - 4166
     - 2.260 / 2.333 / 2.512
     - 0.253
     - 1.454 / 1.511 / 1.632, 0.178
     - 0.992 / 1.043 / 1.128, 0.136
   * - clk_core
     - capture
     - 7282
     - 2.028 / 2.142 / 2.435
     - 0.408
     - 1.293 / 1.377 / 1.563, 0.270
     - 0.873 / 0.943 / 1.066, 0.193
   * - scan_clk
     - capture
     - 241
     - 2.044 / 2.076 / 2.095
     - 0.051
     - 1.320 / 1.348 / 1.365, 0.045
     - 0.912 / 0.936 / 0.950, 0.039

clk_link comes from the root that also clocks the receiver and serializer macros. The insertion window of the block stands for the internal clock delay of those macros, so the chip tree must bring the root to the clk_link pin of the block with the same delay as to the clock pins of the macros. The gates and muxes of the clock controllers sit inside the block at its clock roots and are part of the insertion delay. clk_core, clk_cfg and scan_clk are asynchronous to clk_link and to each other.

Each SDC creates the clocks on their ports under the port names, with no generated clocks. The crossings between domains carry the bounds given in *Tumen-DC design*, section Clocks. The port budgets count from the mean clock arrival at the block's registers. The files in constraints/ find it through the sign-off tool's sdc.tcl, and the hand-off SDCs name the register nearest that mean as reference pin (see Hand-off views).

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Ports constrained
   * - func
     - clk_link, clk_core, clk_cfg
     - test_mode = 0, scan_en = 0
     - link_data, up_data, fc_*, cfg_*
   * - shift
     - clk_link, clk_core, clk_cfg, scan_clk
     - test_mode = 1, scan_en = 1
     - scan_in, scan_out
   * - capture
     - clk_link, clk_core, clk_cfg, scan_clk
     - test_mode = 1, scan_en = 0
     - link_data, up_data, fc_*

Power
-----

The supply pins VDD and VSS are on TopMetal2, on horizontal straps across the block. The chip grid connects to them on TopMetal2. The SRAM array supply is joined to VDD inside the block.

The block takes a static IR drop of at most 3% of the supply on each rail, measured from its TopMetal2 pins held at the ideal supply, with the activity of the sustained workload. Run r22 read 0.27% (3.23 mV) on VDD and 0.16% (1.94 mV) on VSS at 118.0 mW at the typical corner. The drop of the chip grid up to these pins adds to this share and must be budgeted at chip level.

Reset and test sequencing
-------------------------

clk_link and clk_core must run whenever the block is in use, in the test modes too, because the clock controllers sample test_trigger on them. The minimum reset width is given in *Tumen-DC design*, section Resets.

Functional start:

#. Set test_mode and scan_en low and hold test_trigger low.
#. Assert rst_link_n, rst_core_n and rst_cfg_n for at least the minimum width, with the clocks running.
#. Release the three resets, in any order.
#. Send fc_bcr and fc_ecr before the first fc_l1a. An ECR is needed after each rst_link_n because the event counter restarts.
#. Write the thresholds of positions 0 to 239, then set CONTROL.zs_enable.

Scan test:

#. With the three resets asserted, set test_mode high. The clock muxes switch while the flip-flops are held in reset.
#. With scan_clk low, set scan_en high and release the resets. The reset pins now act on the flip-flops directly and must stay high during shift.
#. Shift with scan_clk at up to 25 MHz for the length of the longest chain.
#. Stop scan_clk low and set scan_en low.
#. Raise test_trigger and hold it for at least three clk_core periods (26.1 ns). Wait at least two scan_clk periods (80 ns) from its rising edge, which covers the two pulses in each fast domain.
#. Give one scan_clk pulse to capture the clk_cfg flip-flops.
#. Lower test_trigger, set scan_en high and shift the result out while the next pattern is shifted in. test_trigger must stay low for at least 26.1 ns before it rises again.

scan_en changes only while scan_clk is low and the fast clock gates are closed, because it switches the clock muxes.

Return to functional mode:

#. Stop scan_clk low, set scan_en low and assert the three resets.
#. Set test_mode low, then follow the functional start from its second step.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Each reset can be applied alone while the other domains run, with the pulse width given above. The table gives what the ports do while the reset is asserted and after its release. The foreign clear of the other domains acts two or three cycles of their own clock after the pin falls and ends as late after it rises.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During
     - After
   * - rst_link_n
     - up_data is zero. link_data and fc_* are ignored. The core domain closes its open event as truncated with every enabled link absent, and its open packet. The link counters read zero once released.
     - Each link hunts for its word boundary again, and each ingest FIFO accepts nothing until the next header. The event counter restarts, so the chip must send fc_ecr before the next fc_l1a.
   * - rst_core_n
     - The uplinks send idle words. The ingest FIFOs, the L1A queue and the uplink FIFOs are cleared on both sides, so link data and L1As that arrive meanwhile are dropped, and those L1As are counted in L1A_LOST. Register accesses to the core bank are answered with cfg_err.
     - The packet sequence number starts at 0, and the uplinks start at the next packet. Thresholds are held in the SRAM and survive the reset.
   * - rst_cfg_n
     - No cfg_ack is given. The link and core domains run on.
     - A request present at release is served.

Scan chains
~~~~~~~~~~~

test_mode selects scan_clk at the clock muxes of clk_link, clk_core and clk_cfg, and bypasses the reset synchronizers. scan_en selects the scan input of every flip-flop. The twelve chains below are stitched by location within one clock domain each, so that no chain crosses a domain in capture. In capture each controller passes two pulses of its fast clock after test_trigger rises, and none in shift. The clk_cfg flip-flops capture on a scan_clk pulse.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock in capture
     - Flip-flops each
     - Flip-flops
   * - 0
     - clk_cfg
     - 237
     - 237
   * - 1 to 7
     - clk_core
     - 1,025
     - 7,175
   * - 8 to 10
     - clk_link
     - 1,031
     - 3,093
   * - 11
     - clk_link
     - 1,029
     - 1,029
   * - all
     -
     -
     - 11,534

Chain i runs from scan_in[i] to scan_out[i] (run r22). A shift of the longest chain takes 1,031 scan_clk cycles, 41.2 us at 25 MHz. The 126 spare flip-flops are off the chains. The chains are stitched after placement (``flow/chains.tcl``), and their order is in the build's ``reports/chains.txt``, not in a committed file.

Spare cells
~~~~~~~~~~~

The block carries 63 clusters of spare cells (runs r16 to r22), each with two inverters, a NAND2, a NOR2, an a21o, a mux2, a buf_2, two scan flip-flops with reset and three tie-low cells, on a grid of 223.1 um over the standard-cell area: 13,488 um2 in all. Their inputs are tied low and their outputs are open. The flip-flops are held in reset and are on the clock tree of their region's domain (42 clusters on clk_core, 19 on clk_link, 2 on clk_cfg), off the scan chains. A logic change to the block can use them with new metal only, as described in *Tumen-DC design*, section Spare cells; ``flow/spare_eco.tcl`` (``make spare-eco``) wires a patch through them, and a trial patch on the routed block signed off (run r19). They are named ``spare_<cluster>_<role>`` in the netlist.

Not run or estimated
~~~~~~~~~~~~~~~~~~~~

- The kit characterizes the SRAMs' fast corner at -55 C and the cells' at -40 C. The fast views combine the two.
- Extraction sees the SRAMs through the kit's abstract LEF, so the parasitics over and beside them, and the slacks and insertion delays that include them, are estimates.
- DRC runs the kit's main rules. Its extra rules are left out at this size, as at a release, and density is not checked, since the block is not filled to density.
- The Liberty views model the functional mode only. Shift and capture are handed off as SDC and timed by the chip with the netlist and SPEF.
- Power is the sustained workload of the testbench at the typical corner, with activity from simulation.

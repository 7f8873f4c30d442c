Tumen-DC design
===============

Tumen-DC is the event data concentrator core of a calorimeter front-end readout chip in IHP SG13G2. Six front-end links deliver packets of 32-bit words. The block lines the packets of all links up on one event, compares each channel word with a per-channel threshold, writes the surviving channels contiguously into an event buffer of eight SRAM banks and reads each event out as one packet over up to six uplinks. The core runs at 115 MHz. The block is implemented flat, as the single level ``tumen_dc``, with nine SRAM macros. The plan estimated about 32,000 placed standard cells, and the first placements hold about 48,000 (the run records give the counts by unit).

The ports, the link and uplink packet formats, the register map and the outcome of requests that meet are specified in *Tumen-DC interface*.

Data flow
---------

A link packet is a header word, 40 channel words and a CRC trailer, so an event from six links holds 240 channel words. Each link has an ingest unit on clk_link, which finds the word boundary, assembles 32-bit words, checks the CRC and writes the words into an asynchronous FIFO. The event builder on clk_core reads the six FIFOs, pairs the event with an entry of the L1A queue and issues the channel words, LANES at a time, to the zero-suppression lanes. The lanes compare each word with its threshold and form a 26-bit record for every survivor. The compactor adds SEC-DED check bits and writes the records contiguously into the event buffer. When the last record of an event is in the buffer, its descriptor enters the descriptor queue. The packer then reads the records back, corrects them, adds the packet header and CRC trailer and stripes the packet words over the enabled uplinks. Each uplink takes its words back into clk_link through a FIFO and serializes them onto 8 bits.

.. list-table::
   :header-rows: 1
   :widths: 14 18 50 18

   * - Unit
     - Clock
     - Function
     - Storage
   * - ``ingest`` (6)
     - clk_link write, clk_core read
     - word alignment on the header marker, 32-bit assembly, CRC-32 check, write into the FIFO with Gray-coded pointers
     - 8 x 34-bit flip-flop FIFO
   * - ``fast_cmd``
     - clk_link
     - decodes fc_l1a, fc_bcr, fc_ecr and fc_ocr, keeps the bunch, event and orbit counters, pushes one entry per L1A into the L1A queue
     - 8-entry asynchronous FIFO
   * - ``event_builder``
     - clk_core
     - alignment window, absent-link draining, pairing with the L1A queue, group issue
     -
   * - ``zs``
     - clk_core
     - LANES lanes of threshold compare and record formation
     - threshold SRAM
   * - ``compactor``
     - clk_core
     - survivor count, triplicated write pointer, SEC-DED encode, write crossbar
     - write registers at each bank
   * - ``event_buffer``
     - clk_core
     - eight banks used as one circular buffer of 4,096 records, descriptor queue
     - 8 SRAMs, 16-entry descriptor queue
   * - ``packer``
     - clk_core
     - three records a cycle through the read crossbar, SEC-DED correction, packing, header and CRC-32 trailer, striping
     -
   * - ``uplink`` (6)
     - clk_core write, clk_link read
     - FIFO with an end-of-packet bit, 32-to-8 serializer, idle words between packets
     - 8 x 33-bit flip-flop FIFO
   * - ``cfg_bridge``
     - clk_cfg
     - request and acknowledge register port, carried into the register bank of each domain
     -
   * - ``occ`` (2)
     - clk_link, clk_core
     - on-chip clock controller for at-speed capture
     -

Event building
~~~~~~~~~~~~~~

Channel words are issued in position order. Word k of link j has position q = 6k + j, and a group is LANES consecutive positions. A group is issued only when all of its words are present, and the positions of an absent or disabled link are issued as empty lanes. At LANES = 4 a group can hold words of two word indices (positions 4 to 7 are word 0 of links 4 and 5 and word 1 of links 0 and 1). At LANES = 3 each group lies within one word index.

An event opens with the first header that reaches the head of the FIFO of an enabled link. Other links join it within the alignment window, held in CONTROL.window and limited to 12 core cycles. The builder registers its end-of-window decision before the first pop. A link that misses the window is absent for the event, and its FIFO is drained, its late header and packet included, up to a header with an event number later than that of the last event whose window has closed. A header that shows another event number inside the window is drained with its packet, so that it cannot open an event of its own. Under a plain rule of dropping words up to the next header, the late header of the absent event would open the next event and deliver its packet there.

The event is paired with the L1A queue by event number rather than by order. After a core reset, or after an L1A burst that overflowed the queue, an order-based pairing would stay one or more entries out of step for every later event. Older entries are discarded, a header without an entry closes as an event flagged mismatched, and L1As lost to a full queue are counted in L1A_LOST. The rules are given in *Tumen-DC interface*, section Event building.

Zero suppression
~~~~~~~~~~~~~~~~

The thresholds are stored by position in ``u_thr``, four 16-bit thresholds to a 64-bit word, 256 positions of which 240 are used. At LANES = 4 group g uses threshold word g, so one read serves one group. At LANES = 3 the lanes keep a window of two threshold words and read a new word in three cycles out of four. A threshold access from the register port waits until no event is in zero suppression. Otherwise, at LANES = 3, a write between two groups could miss the group that needs it because the old word is already in the window.

Event buffer
~~~~~~~~~~~~

The write and read pointers are 13 bits wide. Their low 12 bits are the record pointer p, and the top bit tells a full buffer from an empty one. Record p lies in bank p mod 8 at word p div 8. Survivors are written at consecutive pointer values, so the up to LANES records of one cycle fall in LANES different banks and no bank takes two writes in a cycle.

Each 32-bit bank word holds a 26-bit record and six check bits. A Hamming code over 26 data bits needs five check bits, because 2^5 = 32 is at least 26 + 5 + 1, and one overall parity bit adds double-error detection. Record and check bits therefore fill the 32-bit word.

The descriptor queue is a 16-entry flip-flop FIFO on clk_core. An entry holds the 59-bit descriptor of one event (event and bunch number, absent and CRC error masks, truncated and mismatched flags, start pointer and record count) and eight check bits. Seven Hamming bits cover 59 data bits (2^7 = 128 is at least 59 + 7 + 1), and the eighth is the overall parity. The entry is encoded when it is written and corrected before the packer uses it, and corrected and detected errors are counted in DESC_CORRECTED and DESC_DETECTED. Without the check bits an upset in a start pointer or a record count would place event data wrongly with nothing to show it. The queue pointers are triplicated.

An event that finds the descriptor queue full when it starts is dropped whole and counted in LOST_EVENTS. Records that find the buffer full are dropped and the event is marked truncated. The packer takes a descriptor from the queue when it starts the event, and the space of each record is freed when it is read.

Packer and uplinks
~~~~~~~~~~~~~~~~~~

The packer starts an event only when its descriptor is in the queue, so all of its records are already in the buffer. It reads up to three records a cycle. Records p, p + 1 and p + 2 lie in three different banks. Header and trailer words are formed without a read cycle. The packer stripes the packet words over CONTROL.uplink_count uplinks as given in *Tumen-DC interface*, section Striping, and stalls while the FIFO of the next uplink is full.

An uplink starts a packet only when it holds two words or the last word of the packet, which its FIFO marks with the end-of-packet bit. Packed records can take any 32-bit value, so an idle word inside a packet could not be told from data. The RTL asserts that no uplink runs empty inside a packet.

Core pipeline
-------------

The clk_core period is 8.695 ns. Setup uncertainty is 3% of the period (0.261 ns), and the slow corner adds 5% on-chip variation to cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Stage
     - Work
     - Notes
   * - C0
     - FIFO output registers, group select, threshold word of this group already held
     - the read for a group is issued one group ahead
   * - C1
     - compare with the held threshold, record formed and registered
     - 
   * - C2
     - popcount, pointer add, majority vote, SEC-DED encode
     - the pointer loop
   * - C3
     - write crossbar select, registered at the bank pins
     - bank (base + slot) mod 8
   * - C4
     - SRAM write
     -

A channel word must reach the event buffer within eight core cycles of leaving its FIFO, because the occupancy reported in the packet header counts the words in flight. The pipeline uses five, so up to three stages can be added for wire delay. Any added stage is counted in the occupancy like C0 to C4. An assertion in the RTL holds the eight-cycle rule.

The threshold SRAM's clock to output is 5.15 ns at slow, 5.41 ns with derate, which leaves 3.03 ns of the 8.434 ns after uncertainty. A 16-bit compare behind it did not fit once placed, so the builder reads the threshold word of the next group while the current one issues (and the first group's word while the headers are collected), and the SRAM output only loads a holding register. The compare in C1 then starts from that register. A threshold access from the register port still waits until no event is in zero suppression, so it never meets a read ahead.

Pointer loop
~~~~~~~~~~~~

The triplicated write pointer advances by the survivor count every cycle and sets the bank rotation of the next cycle, so the count, the add and the vote must close in one core cycle. The survivor flags are registered at the end of C1. In C2 the voted pointer is the base address of the group, and each of the three copies loads vote(a, b, c) + popcount(flags). The base's low three bits and each survivor's prefix count are registered for C3, where the crossbar selects bank (base + slot) mod 8 from registered values only. The loop is therefore one majority gate and one 13-bit add between registers. The 10 um spacing of the copies adds wire to it but no stage.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 30 16 38

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_thr``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 256 thresholds of 16 bits by position, single port on clk_core
   * - ``u_bank0`` to ``u_bank7``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - record and check bits, port A writes and port B reads, both on clk_core

Each macro sits behind a wrapper (``sram_thr``, ``sram_bank``). The BIST ports are tied off, A_DLY and B_DLY are tied high and unused controls are tied inactive. VDDARRAY! is joined to VDD. The SRAMs are not triplicated, and their contents are protected by the SEC-DED code.

The SRAM inputs need up to 1.05 ns of hold at the slow corner. The SRAM clock pins are placed on an early branch of the clk_core tree, about 0.3 ns ahead of the registers and inside the skew target. This helps the hold on the SRAM inputs and the bank read path together. Hold buffers are planned for the remaining input pins of all nine macros. DOUT is registered at each bank's pins, and the read crossbar and SEC-DED decoder follow in later cycles.

Upsets in buffered data are injected in simulation through the project's own model of each macro. The model has the module name and pins of the kit and the behaviour of the datasheet, and it flips stored bits on requests that the testbench places in a package. The testbench never names the design's hierarchy.

Triplication
------------

Pointers, state machines, the fast-command counters, the lost-event counter and the configuration registers are triplicated. Each copy loads from the vote of all three every cycle, so an upset is scrubbed at the next edge, and these registers are never clock-gated. Each voter flags a disagreement, which sets a sticky bit and counts in the voter register of its domain (LINK_VOTER, CORE_VOTER, CFG_VOTER).

Each domain has three reset synchronizers, one for each copy, so that an upset in a synchronizer resets one copy only and the vote restores it. The core domain's second set, which asserts at a clk_core edge (section Resets), is triplicated in the same way. A foreign reset that clears triplicated registers is synchronized three times in the same way. Each asynchronous FIFO publishes its Gray pointer in three copies, each staged, held and synchronized on its own and voted after the synchronizers, and halts each side by three flags, one for each reset copy.

Synthesis keeps the copies apart with keep attributes. The first published copy is staged in the FIFO's own ``wr_staged`` or ``rd_staged`` register, which has no keep of its own in the RTL; without one, synthesis folded it into the staged register of the third copy, so that one flip-flop fed two of the three published copies (104 pointer bits in all). flow/synth.tcl therefore holds those registers too, and writes the list of triplicated groups, found by name in the netlist: one group for each stage and bit, with its three copies. The four kinds are the ``copy_a``, ``copy_b`` and ``copy_c`` registers of ``tmr_reg``, the reset synchronizers (``reset_copy``, ``foreign_reset``), the FIFO halt flags (``wr_halt``, ``rd_halt``) and the published FIFO pointers (``wr_publish``, ``rd_publish``) with their staged registers and synchronizer stages. Synthesis stops on an incomplete group.

Placement keeps the copies of every group at least 10 um apart, centre to centre, so that one particle strike cannot flip two of them. A strike that flipped stage_b of two adjacent clk_core reset synchronizer copies would reset two of the three copies of every triplicated clk_core register for a cycle, and the vote would take the reset value; one that flipped the same bit of two published pointer copies, or of two of their synchronizers, would make an empty FIFO look non-empty. Detailed placement pushes copies 1 and 2 of each group to either side of copy 0 and legalizes; its first round moves every group, so that the stages of one synchronizer copy move by the same step and stay together. Groups that legalizing brings back together move again, further out, and a group once apart is locked. Both ECO rounds and the last-fixes stage push apart any copy that repair brought closer, and the shift-mode hold stage keeps them locked. checks/floorplan.tcl finds the groups by name in the database on its own, and fails on an incomplete group or a pair closer than 10 um.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - Clock
     - Period
     - Source
     - Sinks (estimate)
   * - clk_link
     - 6.25 ns
     - north pin, on the root shared with the receiver and serializer macros
     - 2,800
   * - clk_core
     - 8.695 ns
     - north pin, free running
     - 5,000 and 17 SRAM clock pins
   * - clk_cfg
     - 25 ns
     - north pin, slow-control neighbour
     - 300
   * - scan_clk
     - 40 ns
     - north pin, test pad
     - all flip-flops in shift

The three functional clocks are mutually asynchronous. Domains cross only through synchronizers and Gray-coded FIFO pointers, and each crossing is bounded to one period of the destination clock in all modes. Each clock is created on its port, under the name of the port, in the modes in which it runs, and there are no generated clocks.

The clk_link insertion delay must lie between 2.1 and 2.7 ns in functional and capture modes, to match the internal clock delay of the receiver and serializer macros on the shared root. The clk_core insertion delay is at most 2.7 ns, and the skew within each domain is at most 0.6 ns. These targets bind at the slow corner (1.08 V, 125 C), the corner of setup sign-off. They are measured by a script of the project with extracted parasitics, from the clock port to every sink (register and macro clock pins), in each mode, and the typical and fast figures are reported beside them. Cell delays scale by about 0.72 from slow to typical and 0.52 from slow to fast, so a tree that meets the targets at slow reads as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (binding)
     - Typical (about)
     - Fast (about)
   * - clk_link insertion
     - 2.1 to 2.7 ns
     - 1.51 to 1.94 ns
     - 1.09 to 1.40 ns
   * - clk_core insertion
     - at most 2.7 ns
     - at most 1.94 ns
     - at most 1.40 ns
   * - skew in each domain
     - 0.6 ns
     - 0.43 ns
     - 0.31 ns

The clock controllers' gating cells and muxes sit at the clock roots and count in the insertion delay.

The tree aims the midpoint of clk_link's earliest and latest sink at 2.28 ns with placement parasitics, 0.12 ns below the window's centre, because routing and extraction added 0.12 ns to that midpoint in runs r10, r12 and r14. Delay cells between the port buffer and the clock controller's gate set the aim. Run r14 read 2.245 to 2.530 ns once routed, 0.145 ns above the floor and 0.170 ns below the ceiling.

Resets
------

Each domain has an active-low reset (rst_link_n, rst_core_n, rst_cfg_n). In its domain a reset is asserted asynchronously and released through the three two-stage synchronizers of that domain's clock, so the release is seen two to three cycles after the pin rises. The thresholds must survive rst_core_n, but the threshold SRAM has no reset and its clock runs on, so an enable, write, address, mask or data input that moved inside its setup time could corrupt a word. The event builder, zero suppression, the core register bank, the read sides of the ingest FIFOs and the core's foreign clear therefore take a second set of three synchronizers without reset, which assert at a clk_core edge one to two cycles after the pin falls.

A domain that uses another domain's reset synchronizes it on both assertion and release and applies it as a synchronous clear. An asynchronous clear inside running logic of another domain would arrive at any point of that domain's cycle. All three copies of a triplicated pointer see the same edge, so a recovery or removal violation upsets them alike and the vote cannot restore them. The foreign reset acts two to three cycles of the receiving clock after it changes at the pin.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Received in
     - Used there for
   * - rst_link_n
     - clk_core
     - read sides of the ingest FIFOs and the L1A queue, write sides of the uplink FIFOs, closing the open event and the open packet
   * -
     - clk_cfg
     - the bridge's record of the link domain in reset
   * - rst_core_n
     - clk_link
     - write sides of the ingest FIFOs and the L1A queue, read sides of the uplink FIFOs
   * -
     - clk_cfg
     - the bridge's record of the core domain in reset
   * - rst_cfg_n
     - clk_link, clk_core
     - the target side of the register handshake

A reset therefore empties both sides of each asynchronous FIFO that it touches, and afterwards an ingest FIFO accepts nothing until the next link header. A reset must stay asserted for at least three clk_cfg periods (75 ns) with all clocks running, so that each receiving domain sees the assertion. While a domain is in reset no port accepts a transfer into it. The outcome of each reset at the ports and registers is given in *Tumen-DC interface*, section Resets.

In shift and capture the reset synchronizers of each domain are bypassed, so the tester drives each reset pin directly onto the flip-flops of its domain.

Modes and clock controllers
---------------------------

The block runs in three modes, selected by test_mode and scan_en as given in *Tumen-DC interface*, section Test modes. In functional mode each domain runs on its own clock. In scan shift all flip-flops are clocked by scan_clk through the clock controllers and the clock muxes. In at-speed capture the clk_link and clk_core flip-flops receive one launch and one capture pulse at their functional period after test_trigger rises, and the clk_cfg flip-flops capture on scan_clk.

Each fast domain has an ``occ`` at its clock root beside the north pin. It contains a two-stage synchronizer of test_trigger on the fast clock, a counter that opens a latch-based clock gate (sg13g2_lgcp_1) for exactly two fast cycles, and a clock mux that passes scan_clk in shift. The gate is held open in functional mode. The counter runs only in capture, so no pulse passes during shift. Both pulses are complete within eight cycles of the domain's clock after test_trigger rises. The clk_cfg root has a clock mux only, which passes scan_clk in shift and capture.

The registers of the OCC itself are clocked from the ungated fast clock through a branch padded to the domain's mean insertion delay, so that they fall inside the insertion window and the skew target. The gate enable then arrives about 2.9 ns after the clock edge, which is 3.35 ns ahead of the next rising edge of clk_link. They are not scanned, because a shifted-in state would change the number of capture pulses. Clock gates and clock muxes are instantiated through wrappers and are dont_touch. Clock-gating checks are met in all three modes, and a zero-delay simulation of the netlist shows two pulses per trigger in each fast domain and none during shift.

Scan
~~~~

The block has twelve scan chains from scan_in[11:0] to scan_out[11:0], shifted by scan_clk at 25 MHz. Each chain lies in one clock domain. No shift path crosses from one domain's tree into another, so no lockup latch is needed. The chains are balanced within each domain, and the number of chains per domain follows its flip-flop count. With the estimated counts this gives seven chains of about 714 flip-flops in clk_core, four of about 700 in clk_link and one of about 300 in clk_cfg, which is 28.6 us of shift for the longest chain. The split is set again from the synthesized counts.

No chain ends on the first stage of a synchronizer. The first stage would otherwise drive the route to a scan_out pin, and the extra load shortens its settling time.

Floorplan
---------

::

                north: clocks and resets at the spine, OCCs just inside
   +------------+-----------------------+-----+-----------------------+-------------+
   | west strip | B0  R0, pins down     |     | B1  R0, pins down     | east strip  |
   |            | channel A: write and read registers of B0 to B3     |             |
   | ingest 0-5 | B2  MX, pins up       |  s  | B3  MX, pins up       | uplink 0-5  |
   | fast_cmd   | thresholds, pins down |  p  |                       | FIFOs and   |
   | link pins  | builder, lanes,       |  i  | read crossbar,        | serializers |
   |            | compactor             |  n  | packer                | uplink pins |
   |            | B4  R0, pins down     |  e  | B5  R0, pins down     |             |
   |            | channel B: write and read registers of B4 to B7     |             |
   | cfg_bridge | B6  MX, pins up       |     | B7  MX, pins up       |             |
   +------------+-----------------------+-----+-----------------------+-------------+
        south: cfg_* and fc_* at the west end, scan_* and test_* at the east end

The data flow runs from west to east. Link inputs enter at the west edge next to the ingest units, and uplink outputs leave at the east edge next to the serializers. The central band between the two bank quads holds the builder, the lanes and the compactor in its west half and the read crossbar and the packer in its east half. Clocks and resets enter at the north edge above the spine, where the OCCs sit. The register port and the fast-command strobes are on the south edge at its west end, near the cfg_bridge and fast_cmd, and the scan and test ports at its east end.

All signal pins of an SRAM lie on one long edge. The banks therefore form two quads whose pin edges face a routing channel each. B0, B1, B4 and B5 are placed R0 with their pins down, and B2, B3, B6 and B7 are placed MX with their pins up. Each channel holds the write registers, DOUT capture registers and hold buffers of its four banks, together with the last 4:1 level of the write crossbar and the first level of the read crossbar. This is where the eight macros converge on the two crossbars. Write buses enter a channel from its west mouth and from the spine, and read buses leave it by its east mouth and the spine.

The spine between the two macro columns is 130 um wide, halos included, so that the clock trunks, the OCCs at its top and part of the crossbar buses fit. An 80 um spine offers about 200 usable vertical tracks against 225 to 260 wires for each channel half. The threshold SRAM is 99 um wider than a bank. It lies under B2 with its pins facing the lanes and is shifted 120 um into the west strip, so its east end stops 21 um short of the spine. Every macro has a halo of 20 to 40 um, and soft blockages keep the channel mouths free for routing.

Signals are routed on Metal1 to Metal5.

Power grid
~~~~~~~~~~

The standard-cell rows are fed by Metal1 rails. Horizontal Metal5 straps run across the whole core and cross the vertical Metal4 supply pins of the SRAMs, which they connect by vias. TopMetal1 straps run vertically and TopMetal2 straps horizontally, and the supply pins of the block (VDD, VSS) are on TopMetal2. Static IR drop is at most 3% of the supply on each rail (36 mV at 1.20 V). The block is one flat level and takes the whole 3%. In a hierarchy of several levels the drops would add, and the 3% would be shared out between the levels.

Sizes and margins
-----------------

Spare cells
~~~~~~~~~~~

A late logic fix to the released block should need new metal only, so the flow places clusters of spare cells after global placement and stitching (flow/spares.tcl, stage ``7_spares``). Each cluster holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Use in a patch
     - Area (um2, LEF)
   * - two sg13g2_inv_1
     - polarity of a term or an output; two make a buffer
     - 10.89
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - a gating or an added term; with the inverters, any two-input function
     - 14.52
   * - sg13g2_a21o_1 (AND-OR)
     - an enable or set term on an existing signal in one cell
     - 12.70
   * - sg13g2_mux2_1
     - a select, or a hold path for a register without an enable
     - 18.14
   * - sg13g2_buf_2
     - a stronger driver or a hold delay on a patched net
     - 9.07
   * - two sg13g2_sdfrbpq_1
     - an added pipeline stage or state bit, with reset, of the design's own flip-flop type
     - 127.01
   * - three sg13g2_tielo
     - hold every input low, at most eight loads each (the kit's fanout limit)
     - 21.77
   * - cluster
     -
     - 214.1

The flip-flops are held in reset (RESET_B low), are off the scan chains (SCE, SCD and D low) and take their clock from the root net of the domain of the nearest functional flip-flop, so that the tree builder balances them with the other sinks and a patch that uses one needs no clock wire of its own. The gates and ties are dont_touch; the flip-flops are left free, because a dont_touch sink stops the tree builder. Detailed placement shares the design's tie cells but leaves the spares' own ties alone.

Size. The clusters take 1.1% of the standard-cell area at the spare stage, tie cells aside. The clock tree, the repairs and the shared ties take the standard cells from 1.130 mm2 at that stage to 1.237 mm2 in the routed database of run r14, 9.5% more, so the spares come to about 1% of the routed cell area. With the kept staged registers the non-tie cells at that stage come to about 1.14 mm2, which asks for 59 clusters of 214.1 um2; the grid below gives a few more, and the run records give each run's count and area.

Spacing. The clusters stand on a square grid over the standard-cell area: the core less 10 um at its edges, less each macro with 50 um around it (the 20 um keep-out and half a cluster's width, rounded up) and less the placement blockages, all found by query. The grid pitch steps down by 0.5 um from twice the even spread over the whole core until the free grid points number the clusters wanted or a few more (the count does not fall steadily with the pitch), which gives about 223 um. A standard cell away from the macros then lies within half a pitch in x and in y of a grid point, at most about 223 um of Manhattan wire from the nearest spare of each kind. The channels between the banks hold no grid point, since no point lies 50 um clear of the macros there, so a patch in a channel takes its spares from the channel's mouth or the band beside it. The cluster's gates lie in one row at the grid point and its flip-flops and ties in the row below, before legalizing.

Finding a spare. The cells are named ``spare_<cluster>_<role>``, with the roles ``inv_a``, ``inv_b``, ``nand``, ``nor``, ``andor``, ``mux``, ``buf``, ``flop_a``, ``flop_b`` and ``tie_a`` to ``tie_c``. A spare is free while its output pin (Y, X or Q) has no net. An ECO script takes every cell whose name matches ``spare_*_<role>`` for the kind it needs, keeps the free ones, and picks the one with the smallest Manhattan distance from its centre to the centroid of the pins that the patch connects. It then disconnects the input pins it uses from the cluster's tie net, connects them and the output to the patch's nets, and routes the touched nets incrementally. A flip-flop's D, RESET_B and Q are taken that way; its clock stays on the tree. checks/floorplan.tcl checks each cluster: complete, placed, gates and ties dont_touch, flip-flops free and clocked, and every other input tied low by a tie of its own cluster; a spare whose output drives a net is counted as in use, and its inputs are the patch's. The spare flip-flops are the only scan flip-flops off the chains.

The metal-only ECO. ``flow/spare_eco.tcl`` does the above for gates on the final database (``make spare-eco``, with the patch in ``SPARE_ECO_PATCH``). A patch is a list of ``splice`` commands, each naming the output pin (or, with ``splice_port``, the output port) whose net is patched and the spare kinds to put in series after its driver: the driver moves to a net of its own, each spare takes every signal input on the net before it, and the last spare drives the old net, which keeps its name and loads. The stage records every cell's master, place and orientation before the patch and stops if any differs afterwards or after routing (``make spare-eco-damaged`` shows it stopping on a patch that adds a buffer and on one that moves a spare by one site); it routes the patched nets and the tie nets whose inputs it took incrementally, and fails on any router marker or net over the antenna ratio, which it reports and does not repair, since a diode would be a new cell. ``make spare-eco-signoff`` writes the GDS of the result and runs ``signoff run`` on it against the synthesized netlist. The trial patch in ``tests/cases/spare_eco_patch.tcl`` keeps the function (an inverter and a NAND with both inputs joined on ``cfg_err``, two inverters on ``cfg_rdata[0]``), so that sign-off's equivalence and structure checks still apply to it; a real fix changes the function and is judged against the corrected RTL. The runs that tried it are in the run records.

Alignment window
~~~~~~~~~~~~~~~~

While the builder waits for a late link, the FIFOs of the links that are already present keep filling. A link delivers one word every 25 ns, so an 8-word FIFO fills 200 ns after its header is written. Before that, the first header must reach clk_core, the window must expire, the first pop must happen and the freed entry must be seen back in clk_link. Each synchronizer takes up to three cycles of its destination clock.

.. list-table::
   :header-rows: 1

   * - Term
     - Time (ns)
   * - FIFO fill, 8 words at 25 ns
     - 200.00
   * - write-pointer synchronizer into clk_core, 3 x 8.695 ns
     - minus 26.09
   * - pop, one core cycle
     - minus 8.70
   * - read-pointer synchronizer into clk_link, 3 x 6.25 ns
     - minus 18.75
   * - group dependency at LANES = 4, one word
     - minus 25.00
   * - left for the window
     - 121.47

The 121.47 ns are 13.97 core cycles. Thirteen cycles would leave 8.4 ns, less than one core cycle for the builder's registered end-of-window decision. The window is therefore limited to 12 core cycles (104.34 ns), which leaves 17.1 ns. At LANES = 3 no group spans two word indices and the margin grows by 25 ns.

Any further register in this chain, such as a Gray-code register behind either pointer or a registered FIFO head, is counted against the 17.1 ns that remain. A registered head that frees its FIFO entry when it loads holds a ninth word and adds 25 ns to the fill time.

Buffer and descriptor queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An event holds at most 240 records. Sixteen full events need 16 x 240 = 3,840 records, fewer than the 4,096 of the buffer, so the descriptor queue fills first. An event with no survivors also takes a descriptor. When an event starts, at most 15 descriptors are queued (with 16 it is dropped), one event can be in readout and the new event is being written. The buffer then holds at most 17 x 240 = 4,080 records. With events of up to 240 channel words it cannot fill, and the truncation rule is a guard. The lanes do not stall on the buffer, and the ingest FIFOs do not overflow while the links are within the window.

Uplink bandwidth
~~~~~~~~~~~~~~~~

Six uplinks of 8 bits at 160 MHz send 7.68 Gb/s, which is 66.8 bits per core cycle. Three records a cycle are 78 bits, 17% more, so the packer stays ahead of six uplinks and they do not run dry inside a packet. Two records (52 bits) would fall short. A full event of 240 records packs into 6,240 bits, or 195 data words. With H0 on each of six uplinks, H1, H2 and the trailer, the packet is 204 words, 34 on each uplink, which take 850 ns. The links need 1,075 ns to deliver a packet and its idle word, so six uplinks keep up with back-to-back full events.

Zero-suppression throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group is issued in one cycle, so an event of 240 channel words takes 240 / LANES issue cycles, 60 at LANES = 4 and 80 at LANES = 3. The specification accepts three or four lanes and sets the count by size: the one nearer the planned 32,000 placed cells is taken. Synthesized with the same RTL, the block had 59,915 cells at LANES = 4 and 58,912 at LANES = 3 (before the floorplan stage removes mapping buffers), so LANES is 3. Both are far above the plan's estimate, and the run records give the counts by unit. The elapsed time of an event is set by the links. Word 39 of a link arrives 975 ns (112 core cycles) after word 0, so the lanes stand idle between groups for about half of an event. ZS_CYCLES therefore counts the issue cycles and the cycles in which a complete group was held back, and not the elapsed time. The goal for the workload run is ZS_CYCLES x LANES at most 240.

DOUT capture
~~~~~~~~~~~~

The clock-to-output delay of the two-port SRAM is 6.56 ns at slow, 6.89 ns with the 5% derate. The core period less setup uncertainty is 8.434 ns, which leaves 1.54 ns. The setup time of the capture register at slow (about 0.19 ns) and the derate on the unshared parts of the two clock paths (about 0.15 ns) leave about 1.2 ns for the wire from DOUT to the register. DOUT is therefore captured right at each bank's pins, and the 0.3 ns early branch of the SRAM clock adds to this margin.

Outline
~~~~~~~

The outline follows from a utilization of 51.5% to 52%, counted as standard cells and macros over the core area, in a rectangle of aspect at most 1.3:1, with the die area between 4.70 and 4.92 mm2. It was set from the areas that a run of the final RTL on a first outline of 2,500 x 1,940 um measured up to global routing, and from the growth seen in earlier runs from there to the routed database. The table gives the areas of run r10 on the chosen outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
     - Source
   * - eight banks, 8 x 685.49 x 219.77 um2
     - 1.205
     - LEF
   * - threshold SRAM, 784.48 x 64.36 um2
     - 0.050
     - LEF
   * - standard cells after scan, placement repair and tie cells
     - 1.160
     - detailed placement, run r10
   * - standard cells after the clock tree
     - 1.223
     - clock tree stage, run r10
   * - standard cells after global routing and its repair
     - 1.228
     - global route stage, run r10
   * - standard cells of the routed database, without fill
     - 1.237
     - final database, run r10
   * - core for 51.75%, with cells and macros of 2.489 mm2 expected
     - 4.810
     - 2.478 mm2 at global routing on the first outline, plus about 0.01 mm2 for the ECO, over 0.5175

The growth from placement to the routed database is 0.077 mm2, most of it in the clock tree (0.063 mm2 with buf_4 leaves, against 0.113 mm2 when the tree builder chose buf_16 for every leaf). The core of runs r10 to r14 was 2,486.40 x 1,931.58 um (5,180 sites by 511 rows), 4.803 mm2 with an aspect of 1.287:1, and the routed design of run r10 read 51.90%.

The spare clusters and the first published copy's staged register that synthesis now keeps for each FIFO pointer bit (104 flip-flops) add about 0.02 mm2. A trial on a core of 2,498.88 x 1,939.14 um (run r15) placed 2.439 mm2 of cells and macros, against 2.416 mm2 for r14 at the same stage, so with r14's growth of 0.077 mm2 to the routed database about 2.516 mm2 was expected. At 51.75% that asks for a core of 4.862 mm2, but the die, which adds the margins, must stay within the goal of 4.92 mm2. The die is therefore 2,512.32 x 1,958.04 um, 4.919 mm2. The core margins are 5.28 um at the sides and 3.78 um at the top and bottom, whole sites and rows that hold only the 0.72 um pins, which leaves a core of 2,501.76 x 1,950.48 um (5,212 sites by 516 rows), 4.880 mm2 with an aspect of 1.283:1. Revision 1.1's mends added about 0.008 mm2 of routed cells, which read 52.01% on the earlier core of 514 rows between margins of two rows (run r21). On the present core run r22 read 51.79%. Across the core, two banks and the spine take 1,501 um, which leaves 1,001 um for the outer halos and the two strips. Down it, four banks and the threshold SRAM take 943 um, which leaves 1,000 um for halos, the two channels and the central band. The first estimate of 0.86 mm2 of cells gave a core of 2,290 x 1,780 um, on which the first placement read 58.2% (run r01).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, first estimate
     - Cells, synthesized with the units apart, then placed
     - Flip-flops
   * - ingest x 6
     - 7,800
     - 13,722
     - 3,444
   * - fast_cmd and L1A queue
     - 900
     - 1,819
     - 495
   * - event_builder
     - 900
     - 3,200
     - 492
   * - zs lanes and threshold access
     - 1,100
     - 983
     - 205
   * - compactor and write crossbar
     - 2,300
     - 2,957
     - 652
   * - event_buffer control, descriptors, read crossbar and SEC-DED decode
     - 3,500
     - 7,423
     - 1,423
   * - packer
     - 3,500
     - 9,215
     - 1,369
   * - uplink x 6
     - 4,200
     - 10,479
     - 2,988
   * - cfg_bridge and register banks
     - 3,500
     - 4,230
     - 839
   * - occ, resets, clock muxes
     - 300
     - 118
     - 42
   * - logic of the flat netlist, without the mapping buffers that the floorplan stage removes
     - 28,000
     - 41,993
     - 11,385
   * - tie cells, shared by up to eight loads
     - 1,000
     - 1,920
     -
   * - clock tree, repair, hold and antenna cells at layout
     - 5,000
     - 12,971
     -
   * - placed cells
     - 34,000
     - 56,884
     - 11,397

The counts by unit come from a synthesis that keeps each unit of the top as a module of its own (``flow/synth_units.tcl``), without mapping buffers. The flat netlist merges logic across the units and holds 41,993 cells and 11,385 flip-flops once the floorplan stage has removed its 50,103 mapping buffers. The placed counts are those of the routed database of run r10. The first estimate of 32,000 placed cells counted each FIFO and queue as a few hundred cells, where the thirteen flip-flop FIFOs of eight words (about 1,100 cells each, with their triplicated pointers and published copies), the 16-entry descriptor queue with its check bits and the packer's 18-word output buffer take most of the difference. The corrected size of the block is 56,884 placed cells, below the specification's ceiling of 64,000. Each lane adds or removes about 600 cells, and LANES is 3, the count nearer the first estimate.

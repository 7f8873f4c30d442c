Tumen-DC design review
======================

The plan of Tumen-DC was reviewed against the requirements before design work began. Each finding below is a case that fails under the first plan, worked through with its numbers. The plan was then changed, and *Tumen-DC design* describes the result. Findings R1 to R16 come from the review, and N1 to N6 from a second reading of the corrected plan.

Each finding names the testbench run (a +test= value) or flow run that will cover it. The state says what the latest run of that test or flow stage showed on the current design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - The throughput figure counted cycles in which the lanes took words. Because a group is issued only when complete, this reads 240 / LANES whatever happens and cannot show an internal stall. Elapsed time per event, about 113 core cycles, is set by the links and says nothing about the lanes either.
     - serious
     - ZS_CYCLES counts, between the first and last group issue of an event, the cycles in which the builder was not waiting on an ingest FIFO. Elapsed time is stated as link-bound.
     - workload, with threshold writes and register traffic during events
     - passes: ZS_CYCLES reads 80 at LANES = 3, so 80 x 3 = 240
   * - R2
     - With two records a cycle the packer reads 52 bits while six uplinks send 66.8 bits a core cycle. Each uplink would run dry about nine times inside a full event, and the idle words it then sends cannot be told from packed data.
     - serious
     - The packer reads three records a cycle (78 bits). Header and trailer take no read cycle. An uplink starts a packet only with two words or the last word queued, and its FIFO carries an end-of-packet bit. An RTL assertion checks that no uplink runs empty inside a packet.
     - workload with all channels kept, one_uplink, the assertion in all runs
     - passes in workload, one_uplink and striping, with the assertion live
   * - R3
     - The window was 16 to 20 core cycles. The two pointer synchronizers add 39 to 54 ns to the 200 ns in which a FIFO fills, so with one link dead the FIFOs of the present links overflow while the builder waits.
     - serious
     - The window is limited to 12 core cycles, its reset value, and the design specification derives the bound.
     - skew, at the window limit, with a dead link and beyond the window
     - passes
   * - R4
     - Sixteen full events need 3,840 records, fewer than the 4,096 of the buffer, and an empty event also takes a descriptor. The queue therefore fills first, and the plan had no rule for the next event. Stalling the builder would overflow the ingest FIFOs within 200 ns.
     - serious
     - An event that finds the descriptor queue full when it starts is dropped whole. LOST_EVENTS counts it, and its low eight bits travel in the next packet header.
     - truncate, one uplink with back-to-back full events until events are lost
     - passes: four events lost, LOST_EVENTS and the next header checked
   * - R5
     - After rst_core_n alone the ingest FIFOs restart in mid-packet without a header, and the data path locks up. After rst_link_n alone the builder completes the open event with words of the next one.
     - serious
     - After either side's reset an ingest FIFO takes nothing until the next header. The other domain's synchronized reset closes the open event and the open packet and empties the L1A queue. An ECR must follow rst_link_n.
     - reset_link, reset_core
     - passes
   * - R6
     - With a single reset synchronizer per domain, one upset in it clears all three copies of each triplicated register at once, a silent return to reset values.
     - serious
     - Three reset synchronizers per domain, one for each copy.
     - placement check, tracing the reset of each copy to its own synchronizer, seen to fail once on a netlist with a shared synchronizer
     - passes in checks/floorplan.tcl (copy resets), which fails on a database with one shared synchronizer
   * - R7
     - The OCC registers on the ungated clock root see about 0.3 ns of insertion, far below the clk_link window of 2.1 ns and outside the 0.6 ns skew target, in both fast domains.
     - serious
     - The OCC registers are clocked through a branch padded to the mean insertion of the domain. The gate enable still arrives about 3.3 ns before the next gate edge.
     - insertion and skew report, over all sinks in each domain and mode
     - passes with extracted parasitics on the final database (r14, checks/clocks.tcl): clk_link 2.245 to 2.530 ns with 0.285 ns of skew, 0.145 ns above the floor and 0.170 ns below the ceiling, clk_core at most 2.459 ns with 0.358 ns. The tree aims clk_link at 2.28 ns at placement parasitics, since the domain rose by 0.12 ns from there to extraction in r10 and r12, and its midpoint lands about 0.01 ns below the window's centre without the ECO moving it.
   * - R8
     - An 80 um spine gives about 200 usable vertical tracks, while each half of a channel needs 225 to 260 wires (write and read buses, control, clock trunk and scan). No room is left for the OCCs between the halos.
     - serious
     - The spine is 130 um wide, halos included. Write buses also enter each channel by its west mouth, and read buses leave by its east mouth.
     - global route congestion map
     - no overflow at global route and no router marker after detailed routing and the ECO stages (r10, r12, r14)
   * - R9
     - A register access in flight when its target domain enters reset either hangs the port without an acknowledge, or performs a stale write after the reset and acknowledges the following access.
     - moderate
     - The bridge answers cfg_err for an access whose target reset it sees asserted. The target ignores a request already present when it leaves reset until the request is withdrawn.
     - reset_link, reset_core, reset_cfg, each with an access started a few cycles before the reset
     - passes
   * - R10
     - The three copies of a triplicated bit share the vote logic, so placement puts them within a few rows. One strike can flip two copies of a pointer bit, and the pointer jumps with no copy left to correct it.
     - moderate
     - The copies of one bit are placed at least 10 um apart.
     - placement check
     - passes on the final database of r22 (revision 1.1) for every triplicated group, of four kinds found by name: 631 tmr_reg register bits (nearest 10.3 um), 12 reset synchronizer stages (12.6 um), 3 FIFO halt flags (13.5 um) and 416 published FIFO pointer bits with their staged registers and synchronizer stages (10.3 um). Synthesis lists the groups and stops on an incomplete one; placement, both ECO rounds and the last fixes push apart and lock them, and the shift-mode hold stage keeps them locked. checks/floorplan.tcl counts each kind on its own and fails on an incomplete group or a pair under 10 um: it failed r14's database (reset synchronizers 3.8 um, halt flags 3.9 um, published pointers 255 pairs under 10 um and 104 incomplete groups) and fails a damaged copy with one reset synchronizer copy and one published pointer copy on a sibling (make check-floorplan-damaged).
   * - R11
     - The clk_link window of 2.1 to 2.7 ns holds at one corner only. Delays scale by about 0.72 to typical and 0.52 to fast, so a tree of 2.4 ns at slow reads about 1.25 ns at fast.
     - moderate
     - The window and the skew target bind at the slow corner, the corner of setup sign-off. Typical and fast figures are reported beside them, and the hand-off says so.
     - insertion and skew report, at all three corners
     - reported at all three corners with extracted parasitics in every mode (r14, doc/integration.rst)
   * - R12
     - A layout allowance of 4,000 cells is too small. The clock tree and repairs add 15 to 20% of the cell area in this kit, and about 1,000 tie cells are needed, which puts the first outline at 53 to 54% utilization.
     - moderate
     - The core is sized from the synthesized cell area plus 20%, about 4.1 mm2. The outline is set at RTL freeze from the measured area.
     - placement check, utilization and aspect
     - passes: 51.91% on the final database, within 51.5% to 52%, aspect 1.287:1 (r14; 51.90% in r10 and r12). The outline was set from the areas measured on the final RTL.
   * - R13
     - At LANES = 3 a threshold written between two groups can miss the group that uses it, because the old word is already in the two-word window.
     - minor
     - A threshold access waits until no event is in zero suppression, and a write takes effect from the next event.
     - workload, with threshold writes during traffic
     - passes
   * - R14
     - The SRAM model of the kit has no input for upsets, and a package cannot hold a reference into the design's hierarchy, so upsets could not be injected as planned.
     - minor
     - The project writes its own model of each macro, with the name and pins of the kit and the behaviour of the datasheet. It takes upset requests from a testbench package.
     - upsets, single-bit upsets corrected and counted, double-bit upsets detected and counted
     - passes: 12 single and 4 double upsets, counters exact
   * - R15
     - The threshold SRAM (784 um) is wider than a bank (685 um). Aligned under B2 it would close the spine.
     - minor
     - It is shifted about 120 um into the west strip.
     - placement check, floorplan
     - passes
   * - R16
     - The DOUT capture margin was stated as 1.5 ns. With the 5% derate at slow it is about 1.2 ns.
     - minor
     - The figure is corrected. DOUT is registered at the bank pins, so the margin is enough.
     - sign-off timing of the routed database, bank read paths
     - passes: setup is met on every path at slow in the final sign-off (+0.057 ns worst, r14), bank read paths included
   * - N1
     - A link that misses the alignment window is marked absent, but its late header and packet still arrive. Dropping words only up to the next header takes that late header as the start of the next event and puts the packet into it.
     - serious
     - The FIFO of an absent link is drained, its late header and packet included, up to a header with an event number later than that of the last event whose window has closed.
     - skew, with skew beyond the window
     - passes
   * - N2
     - After a core reset, or after an L1A burst that overflows the queue, the L1A queue and the link headers can lose step, and every later event gets the bunch number of another L1A.
     - serious
     - Events are paired with the queue by event number. Older entries are discarded, a header without an entry closes as an event flagged mismatched, and L1As lost to a full queue are counted.
     - reset_core, errors
     - passes in errors, event_number and reset_core
   * - N3
     - A reset of one domain used as an asynchronous clear inside running logic of another domain arrives at any point of that domain's cycle. All three copies of a triplicated pointer see the same edge, so a recovery or removal violation corrupts them alike.
     - serious
     - A foreign reset is synchronized on both assertion and release and acts as a synchronous clear.
     - reset_link, reset_core, reset_cfg, each with the voter registers read afterwards
     - reset runs pass, but RTL simulation cannot show the race, and no committed test models a slower clear
   * - N4
     - The descriptor queue is made of flip-flops without protection. An upset in a start pointer or a record count places event data wrongly, and nothing detects it.
     - moderate
     - Each descriptor entry carries SEC-DED check bits and is corrected before use. Corrected and detected errors are counted.
     - descriptor
     - passes: make test-descriptors, 640 descriptors, and fails on a broken decoder
   * - N5
     - With five or six uplinks the first word after H0 on the highest uplink in use is a record word, and the records can pack into the idle word 0x3C3C3C3C there. A receiver that finds the start of a part by its first non-idle word would drop that word and misalign every later word of the part.
     - moderate
     - H0 opens every uplink's part. The testbench receiver opens a part at H0 alone, takes as many words as H0's record count gives its uplink, and skips idle words only between parts.
     - striping, which drives records that place 0x3C3C3C3C right after H0 on the highest uplink at six and at five uplinks
     - passes: both packets decode word for word against the reference model, and a scratch receiver that skips idle words after H0 fails on them. With four or fewer uplinks the word after H0 is a header or cannot take the idle value.
   * - N6
     - Each asynchronous FIFO published its Gray pointer from one register through one synchronizer, reset by one reset copy. A single upset in that register or in a synchronizer stage makes an empty FIFO look non-empty for a cycle (or a full one look free), so the reader takes a stale word, or the writer overwrites an unread one, and the pointers never agree again.
     - serious
     - Each side publishes three copies, each loaded from its own staged register (the first from the staged register that the storage enables already use) and synchronized by its own synchronizer under its own reset copy. The three are voted after the synchronizers. A disagreement of the synchronized copies in two successive cycles is counted with the pointer voter mismatches, so the one-cycle spread of copies that resolve a changing bit apart is not counted.
     - make test-fifo (tests/async_fifo_tb.sv): three FIFOs with the ingest, L1A-queue and uplink parameters at the real clock periods, 132 trials each, with single upsets in every staged, published and synchronizer register of each copy, reset-copy glitches, one-sided resets with the other side's clear on time or a cycle late, and held upsets that must raise the mismatch outputs
     - passes on three seeds, and fails on a twin that takes the write pointer from one copy (make test-fifo-damaged). On the single-register FIFO 30 to 35 trials of 132 failed for each FIFO. In the layout the published copies, their staged registers and their synchronizer stages stand at least 10 um apart (416 groups, nearest 10.1 um on the final database of r18, release 1.0, as on r17's). Up to run r14 synthesis folded the first copy's staged register (wr_staged, rd_staged) into the third copy's in every FIFO, 104 bits, so that one flip-flop fed two published copies; the RTL bench cannot see this. flow/synth.tcl now keeps those registers and stops on an incomplete group. Not covered: two upsets at once, upsets during a freeze or a reset, upsets in the triplicated pointer registers, metastability and a real one-cycle spread of the copies, other clock ratios, and upsets on the synthesized netlist. The bench instantiates the FIFO alone, so it adds nothing to the sign-off's coverage and mutant checks.

Weaknesses found during implementation
--------------------------------------

These were found by reasoning, unit benches or the mutant runs after the review, and stay listed until a test or a change settles them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Weakness
     - State
   * - After one side of an asynchronous FIFO resets, the other side could see the published Gray pointer fall back a cycle before its own clear, and take a stale head word.
     - Each side freezes its published pointer for five clk_link or three clk_core cycles after its reset or clear. The argument rests on the 75 ns minimum reset pulse. The FIFO unit bench (make test-fifo) resets one side for 75 to 150 ns at every read-pointer position with the other side's clear on time or a cycle late, and no word is lost, repeated or stale. In scratch runs of that bench the clear could come up to four cycles late before a check failed.
   * - Truncation by a full buffer cannot be reached from the ports, because the descriptor queue fills first (at most 17 events of 240 records, 4,080 of 4,096).
     - The truncation logic stays as specified and is uncovered by the testbench.
   * - The voter disagreement counters cannot be moved from the ports in functional mode, because no port can upset one copy, and a copy that misses its reset is rewritten from the vote while its domain is still held.
     - The capture run resets the link and core domains in capture mode, where no clock runs until the trigger, and reads LINK_VOTER and CORE_VOTER after two pulses, so a copy that missed its reset is counted. This catches the mutant that removes the reset of one copy. The counters' increment lines stay uncovered, since a correct design never disagrees.
   * - Mutants in the FIFO pointer-freeze logic survived a mutant run.
     - A write pointer published too long after a link reset is caught by reset_link, which resets the link domain a few words into a packet. Two survivors remain, each unobservable at the ports. The rd_halted term of the uplink FIFO's read stop matters only when one reset synchronizer copy is upset. Applied by hand to the FIFO unit bench it is not caught, since it only adds a stall of one or two cycles after a reset-copy glitch. The other is mutant 95 of sign-off's mutant draw, the row below.
   * - Mutant 95 of sign-off's mutant draw survives the bench: stage_b of uplink 2's rd_running synchronizer inverted (uplink[2].u_uplink.u_fifo.u_sync_rd_running), so that the FIFO's published read pointer stays frozen for the whole read-side stop instead of five clk_link cycles after it, and loads 0 at the first clk_link edge after the stop ends.
     - No port can show it. Only the write side sees the published read pointer, through its synchronizers, and it uses it only for the full flag, which feeds only the packer, and for the storage write enable, which needs a push. The three copies are frozen and released together, so CORE_VOTER does not move. During a link reset the writer is held in its clear from two core edges after the reset (at most 17.4 ns), before the original's freeze ends (31.25 ns), and a core reset holds it in reset. After a link reset the writer's clear ends two core edges after the link reset synchronizer releases, and the read side loads 0 at the third link edge after it (18.75 ns), which the writer sees two core edges later, so the writer sees a stale pointer for at most three core cycles. In that window it can be refused as full with nothing written (old read position 8, as the FIFO unit bench shows with the mutation applied by hand). The packer is held by the same clear, takes a descriptor no earlier than the first cycle after it, and pushes H0 only once H1, H2 and three data words or the whole packet have come through its read pipeline: in all twelve runs its first push came exactly 8 core cycles after it took a descriptor, so the stale full flag is never consulted. After a core reset the descriptor queue is empty for well over 100 core cycles (one link packet takes 1,050 ns). In capture mode a reset leaves the published pointers as they were, and in shift mode the state is arbitrary. Port traces (every change of up_data, cfg_ack, cfg_err, cfg_rdata and scan_out with its time) were identical over the twelve runs with the mutation in uplink 2's FIFO and in all six uplink FIFOs. In reset_link uplink 2 was refused twice (21,686.2 and 21,694.9 ns) and the packer's first push still came at 21,755.7 ns, 8 cycles after it took the descriptor. Sign-off's count stays at 19 of 20 in control logic.
   * - Mutant 9 of sign-off's mutant draw (runs r17 and r18) survived the bench: the select of the link clock controller's output mux held at 0 (rtl/clock_mux.sv, u_occ_link.u_mux), so that clk_link never takes scan_clk in shift.
     - The capture run now ends in shift mode with a link reset, toggles every scan_in at each falling scan_clk edge, and requires up_data to leave zero within 1,200 scan_clk cycles of the reset's release and to change only at rising scan_clk edges. The RTL loads the idle byte at the first scan_clk edge. In the netlist the toggling scan_in reaches the uplink flip-flops once scan_clk has run longer than the longest chain (1,031 flip-flops in r22), so the check reads no chain contents. The mutant fails it ("up_data still zero 1200 scan_clk cycles after the link reset"), and sign-off's draw catches 30 of 30. The check passes on the RTL and, in sign-off's gate simulation, on the synthesized netlist and the scan-stitched placed netlist. A later floorplan with a chain longer than 1,200 flip-flops needs a larger limit in the task. The controller-pulse check (make check-occ) also fails on it, applied by hand to r18's synthesized netlist.
   * - Mutant 8 of sign-off's mutant draw on revision 1.1's RTL survives the bench: the reset of stage_b removed in copy 1 of link 5's published read pointer synchronizer (link[5].u_ingest.u_fifo.rd_publish[1].u_sync).
     - No port of the RTL can show it. The stage takes stage_a, which the same reset holds at zero, at the first clk_link edge, so the copy differs from the other two only until that edge: inside a functional reset pulse, which lasts at least 75 ns with the clocks running, or up to the first pulse after a reset in capture mode. The vote of the three copies masks one copy, and the FIFO's disagreement flag counts only a split seen in two successive cycles, so LINK_VOTER does not move either. The scan chains that would show the stage in shift mode exist only in the netlist. The mutant is left standing, and sign-off's count passes its bar (29 of the 30 judged mutants caught over all modules and 19 of 20 in control logic, commit 73e1d87).
   * - A link that stops inside a packet holds the event builder until its next header; there is no time-out inside a packet.
     - As specified.
   * - Capture mode gets no hold repair of its own, because adding modes in one OpenROAD session crashed while it set layer RC. Its constraints differ from functional mode only at the register and scan ports.
     - Sign-off times capture mode separately.
   * - The kit characterizes the SRAMs' fast corner at -55 C, the cells at -40 C.
     - Stated in the integration notes.
   * - Synthesis folded the staged register of each FIFO's first published pointer copy into the third copy's (104 bits), since only the other two carry keep in the RTL.
     - Found when the triplicated groups were first listed from the netlist. flow/synth.tcl keeps wr_staged and rd_staged and stops on an incomplete group; the RTL is unchanged.
   * - The separation rounds of the ECO and the last fixes measured again only the groups that they had pushed. In ECO round 1 of run r16 a resized tmr_reg copy that was not pushed was legalized 8.18 um from a sibling; round 2 pushed it apart.
     - Every group is measured after each legalizing since commit 67941ce (run r17).
   * - An SRAM output over its capacitance limit was left alone by the electrical step of the ECO and the last fixes, which only upsize standard cells. Run r16 failed sign-off on bank 5 B_DOUT[8] (66.49 fF against 64 fF at slow), whose capture register stood 190 um from the pin.
     - Such a net gets a buffer 30 um from the pin since commit 34702aa (run r17). The capture registers are not held beside their bank's pins by placement.
   * - The ECO stage renames a cell that shares its name with a net. The spare clusters' tie nets carried their tie cells' names, so every spare tie was renamed in run r16 and the floorplan check found no ties.
     - The tie nets are named spare_<cluster>_low_a to _c since commit 34702aa.
   * - The scan shift check counted the spare flip-flops, which are off the chains by design, and failed on run r16's final netlist.
     - It leaves out spare_<cluster>_flop_a and _b and reports how many; the floorplan check verifies their ties.
   * - The below-bounds twin of the utilization check removed buffers without regard to dont_touch and stopped on a spare buffer (ODB-0362), in make signoff of run r16 and in CI (and in r17, which ran before the fix).
     - It passes over dont_touch buffers since commit d4d1e11; on the final databases of r16 and r17 both twins then fail, as they must, and in make signoff of run r18 they failed as they must in the same invocation.
   * - The damaged floorplan copy found the published pointer copy to move by a name pattern that also matched a tie cell named after that flop, so in CI's placement it moved the tie and the pointer item did not fail.
     - Caught because make check-floorplan-damaged requires each damaged item to fail on its own; the copies are now taken from the flip-flops only.
   * - No metal-only change had been made with the spare cells. Their check covers contents, ties, placement, dont_touch and clocks, not an ECO that uses them. A spare flip-flop is on the tree of the domain of the nearest flip-flop, so a patch in another domain must reconnect its clock.
     - flow/spare_eco.tcl (make spare-eco) wires a patch through free spares and stops if any cell is added, removed, moved or resized. Run r19 patched r17's final database with a function-keeping trial (two output ports and one register output, five spares, ten nets rerouted) and gave SIGNOFF PASS, equivalence and structure included; its first two trials failed sign-off on faults of the stage (a chain of two spares of one kind, and a NAND put after a port's buffer), both fixed. Still open: a patch with a spare flip-flop, and one that changes the function.
   * - The floorplan check counts a spare whose output drives a net as in use and leaves its inputs unchecked, so a spare wired wrongly by hand would pass it.
     - Open. Sign-off's structure and equivalence checks judge the patched design (run r19).

Revision 1.1
------------

Revision 1.1 (ID 0x7D0C0101) is a new layout. It carries the packet's uplink count in H2[31:29] and mends three defects found against the specification after release 1.0. Each mend has a case in the testbench that fails on the RTL before the mends (commit 058a643, release 1.0 with the H2 change) and passes after them. The figures come from the bench runs of commit 73e1d87.

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - Case
     - Severity
     - Fix and test
     - State
   * - A packet cut by a full ingest FIFO leaves its event waiting for the dropped words. The builder holds every group that needs the cut link's next word, so the other links' FIFOs fill although they are inside the window, and under back-to-back traffic every later event is cut as well.
     - serious
     - The ingest unit ends a cut packet with a trailer marked bad as soon as the FIFO has room. skew run: link j absent from event N with its N+1 header 48 to 88 link cycles late, then nothing more (case A) or ten back-to-back events on all links (case B)
     - passes: the cut event comes out 241 ns after the other links' last word (bound 2,000 ns) with link j's records a prefix of its packet and its CRC error bit set, every later event whole, OVERFLOW j at 1. Before the mends case A never closes and case B gives 93 records with mask 0x3F
   * - When the first header carries another event number, the other links drain up to that number, so their next packets go too, and event N+1 comes out with that link alone.
     - serious
     - A link whose header shows another number in the window drops only that packet, up to its next header. The drain by number stays for links that show no header. event_number run, with N+1, N+5 and N+1000 in the first header
     - passes: event N+1 carries 240 records with absent mask 0x00 in all three variants. Before the mends it carries 40 records with mask 0x3D
   * - rst_core_n cleared the registers that drive the threshold SRAM at any point of the clk_core cycle, so its enable, write, address, mask or data could move inside its setup time and corrupt the thresholds that must survive the reset.
     - serious
     - Those registers, the core register bank and the builder take a copy of the reset that asserts at a clk_core edge. The bench's model of the macro checks every input against the Liberty setup of A_MEN at slow (0.974 ns) and scrambles the word on a violation. reset_core run: 12 core resets, half in the last nanosecond before an edge, during zero suppression and during threshold writes, then all 256 thresholds read back
     - passes: 452 enabled edges checked, every threshold as written. Before the mends the check fails at the first reset and threshold 221 reads back wrong
   * - A CONTROL write that meets a packet's start may take effect from that packet or the next. The packet must be striped over exactly the count in its H2.
     - minor
     - striping and one_uplink runs: bursts of packets with uplink_count rewritten at random times, every packet's H2[31:29] checked against the uplinks that carry its H0 and the counts written
     - passes in all twelve runs (striping: 5 packets met a write in flight, one_uplink: 5)

The same change was first tried as a metal-only change of release 1.0's routed database through the spare cells (``eco/``, run r20, at commit 26540ef). None of its eight routed trials passed the stage, because each left two or three new branches over the Metal4 antenna ratio at small spare inputs. The three mends above add flip-flops, which a metal-only change cannot take without spare registers, so revision 1.1 was laid out again instead.

Weaknesses of the bench found with these tests:

- Sign-off runs each test with its listed seed only. ``make test-seeds`` runs every test over a range of seeds on the RTL: seeds 1 to 1,000, 12,000 runs, all pass (run r23). The runs on the synthesized and final netlists use the listed seeds only. The failures that other seeds showed before (reset_core on seeds 21, 23 and 24 among them) were the bench's own timing and bookkeeping, each traced in the r23 record.
- The macro model checks setup only. The Liberty hold of A_ADDR reaches 0.85 ns and of A_DIN and A_BM about 1.05 ns, which only static timing covers.

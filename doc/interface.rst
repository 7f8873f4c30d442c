Tumen-DC interface
==================

Tumen-DC takes six front-end links of 8-bit words at 160 MHz, builds one event from one packet of every enabled link, keeps the channel words whose charge reaches their threshold, and sends the event as one packet striped over up to six 8-bit uplinks at 160 MHz. A register port on the slow-control clock configures the block and reads its status. This document gives everything that can be seen at the ports and registers.

Ports
-----

All inputs except the clocks are driven by sg13g2_buf_2, the clocks by sg13g2_buf_8, and every output drives 30 fF. Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
     - Edge
   * - clk_link
     - in
     - 1
     -
     - 6.25 ns period
     - north
   * - clk_core
     - in
     - 1
     -
     - 8.695 ns period
     - north
   * - clk_cfg
     - in
     - 1
     -
     - 25 ns period
     - north
   * - scan_clk
     - in
     - 1
     -
     - 40 ns period
     - north
   * - rst_link_n, rst_core_n, rst_cfg_n
     - in
     - 1 each
     - asynchronous
     - asserted low, asynchronous
     - north
   * - link_data
     - in
     - 48
     - clk_link
     - valid 2.5 ns after the clock, held 0.4 ns
     - west
   * - up_data
     - out
     - 48
     - clk_link
     - required 2.8 ns before the capturing edge
     - east
   * - fc_l1a, fc_bcr, fc_ecr, fc_ocr
     - in
     - 1 each
     - clk_link
     - input delay 3.1 ns, minimum 0
     - south
   * - cfg_req, cfg_we
     - in
     - 1 each
     - clk_cfg
     - input delay 10 ns
     - south
   * - cfg_addr
     - in
     - 16
     - clk_cfg
     - input delay 10 ns
     - south
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     - input delay 10 ns
     - south
   * - cfg_ack, cfg_err
     - out
     - 1 each
     - clk_cfg
     - output delay 12.5 ns
     - south
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - output delay 12.5 ns
     - south
   * - test_mode, scan_en
     - in
     - 1 each
     - static in each mode
     -
     - south
   * - test_trigger
     - in
     - 1
     - asynchronous
     - synchronized in each fast domain
     - south
   * - scan_in
     - in
     - 12
     - scan_clk
     - shift mode, valid 10 ns after the clock, held 0 ns
     - south
   * - scan_out
     - out
     - 12
     - scan_clk
     - shift mode, required 10 ns before the capturing edge
     - south

Link k uses link_data[8k+7:8k] and uplink k uses up_data[8k+7:8k]. Bytes travel most significant first, so a 32-bit word takes four clk_link cycles.

Link packets
------------

Every front-end link sends packets of 42 words separated by at least one idle word. The idle word is 0x3C3C3C3C.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header
     - [31:24]
     - marker 0xA5
   * -
     - [23:12]
     - bunch number
   * -
     - [11:0]
     - event number
   * - channel 0 to 39
     - [15:0]
     - charge, compared with the channel's threshold
   * -
     - [17:16]
     - flags, carried in the record
   * -
     - [31:18]
     - not forwarded
   * - trailer
     - [31:0]
     - CRC-32 of the header and the 40 channel words

The CRC is CRC-32/MPEG-2: polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection and no final inversion, taken one 32-bit word at a time from bit 31 down.

Word alignment
~~~~~~~~~~~~~~

After reset the ingest unit of each link hunts for the word boundary. It locks at the first marker byte 0xA5 that follows four idle bytes (0x3C). Once locked, it checks every word boundary outside a packet: an idle word keeps the lock, a header starts a packet, and any other word drops the lock. The loss is counted in ALIGN_LOSS and the hunt starts again. Inside a packet the 40 channel words and the trailer are taken by count, so data that looks like a marker has no effect. A packet whose trailer does not match the computed CRC is counted in CRC_ERRORS of its link and flagged in the uplink packet.

Each ingest unit holds eight words in an asynchronous FIFO and one more in the FIFO's output register. A word that finds the FIFO full is dropped together with the rest of its packet, the loss is counted in OVERFLOW, and writing resumes at the next header. A packet cut after its header is ended by a trailer marked bad as soon as the FIFO has room, and a word that arrives while that trailer waits is dropped too. The cut packet gives its event the link's records up to the cut and sets the link's bit in the CRC error mask, but is not counted in CRC_ERRORS. No FIFO overflows while every link is within the alignment window of the others.

Fast commands
-------------

The fast-command strobes are sampled on clk_link. Each is a one-cycle pulse. The bunch counter counts 40 MHz bunch crossings, so it advances on every fourth clk_link cycle and wraps from 3563 to 0.

.. list-table::
   :header-rows: 1

   * - Strobe
     - Action
   * - fc_bcr
     - bunch counter and its prescaler to 0, orbit counter plus 1
   * - fc_ocr
     - orbit counter to 0
   * - fc_ecr
     - event counter to 0
   * - fc_l1a
     - pushes (event counter, bunch counter) into the L1A queue, then event counter plus 1

When several strobes are set in one cycle they act in the order fc_ocr, fc_bcr, fc_ecr, fc_l1a, so an L1A with an ECR carries event number 0. An L1A carries the bunch counter as it stands before the advance of its own cycle. The L1A queue holds nine entries: eight in its FIFO and one in the FIFO's output register. An L1A that finds it full is lost and counted in L1A_LOST. The event number is 12 bits and the orbit number 16 bits, both wrapping.

Event building
--------------

An event starts when the first enabled link shows a header at the head of its FIFO. Its event number and bunch number are that header's. When several headers appear in the same cycle, the lowest link number gives them. Every other enabled link is present if its header shows the same event number and appears within the alignment window, which takes a header that reaches the head of its FIFO less than WINDOW core cycles after the first header. Seen at the pins, the edge moves by about one core cycle with the FIFO pointer synchronizer. The window closes early when every enabled link has shown its header.

An enabled link that misses the window, or whose header carries another event number, is absent. Its bit is set in the packet's absent mask and its positions give no records. A header that shows another event number within the window is drained together with its packet. The FIFO of a link that shows no header within the window is drained, its late header and packet included, until a header with an event number later than that of the last event whose window has closed reaches its head. That header then takes part in the next event. A link absent from the last event before an ECR is therefore also absent from the first event after it, unless that event's number is later. Event numbers are compared modulo 4,096, and a number is later when it lies 1 to 2,047 ahead. A disabled link gives no records, is never marked absent and its FIFO is drained continuously.

Channel words are issued by issue position. Word k of link j has position q = 6k + j, so the positions of one event run from 0 to 239. A group of LANES consecutive positions (three) is issued only when all of its words are present, so a six-link event takes 240 / LANES = 80 issue cycles. The positions of absent or disabled links are issued as empty lanes. The trailer of each present link is taken after its last channel word, and a CRC error sets the link's bit in the packet's CRC error mask.

The event is paired with the L1A queue by event number, as it starts, from the entries then in the queue. Entries older than the event number are discarded. An entry with the same number is taken and gives the check of the bunch number. If no entry has the event number, or the bunch numbers differ, the event is marked mismatched and counted in MISMATCH. No entry newer than the event is taken. The queue is read from its head: older entries are discarded and pairing stops at the first entry that is not older. An entry newer than the event at the head, such as one left by an L1A whose data never came before an ECR, leaves the following events mismatched until their numbers reach it.

Zero suppression
~~~~~~~~~~~~~~~~

With CONTROL.zs_enable at 0 every channel word of a present link becomes a record. With zs_enable at 1 a word survives when its charge is at least the threshold of its position. A surviving word becomes the 26-bit record {position[7:0], flags[1:0], charge[15:0]}. Records are kept in issue order.

Thresholds are held in an SRAM and are not set by reset: they must be written before zs_enable is set. A threshold access waits until no event is in zero suppression, so a write takes effect from the next event.

Buffer limits
~~~~~~~~~~~~~

The event buffer holds 4,096 records and the descriptor queue 16 events. Records that find the buffer full are dropped and the event is marked truncated and counted in TRUNCATED. The packer takes an event's descriptor from the queue when it starts its packet and frees each record as it reads it, so the buffer can fill only while sixteen events wait in the queue and two more are in readout and being written. An event that finds the descriptor queue full when it starts is dropped whole: its words are drained, no packet is sent, and LOST_EVENTS counts it. The low eight bits of LOST_EVENTS travel in the next packet header.

Records and descriptors carry SEC-DED check bits. A single-bit error is corrected before the packet is formed and counted in SRAM_CORRECTED or DESC_CORRECTED. A double-bit error in a record is counted in SRAM_DETECTED and the record is sent as read. A double-bit error in a descriptor is counted in DESC_DETECTED, and the event is sent with its descriptor as read.

Uplink packets
--------------

Each event gives one packet of three header words, the packed records and a trailer.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - H0
     - [31:24]
     - marker 0x5A
   * -
     - [23:12]
     - event number
   * -
     - [11:4]
     - record count, 0 to 240
   * -
     - [3]
     - truncated
   * -
     - [2]
     - mismatched
   * -
     - [1:0]
     - 0
   * - H1
     - [31:20]
     - bunch number
   * -
     - [19:14]
     - absent mask, bit k for link k
   * -
     - [13:8]
     - CRC error mask, bit k for link k
   * -
     - [7:0]
     - LOST_EVENTS[7:0]
   * - H2
     - [31:29]
     - uplinks that carry the packet: CONTROL.uplink_count as the packer takes it when the packet starts
   * -
     - [28:16]
     - occupancy when the packet starts
   * -
     - [15:0]
     - packet sequence number
   * - data
     - [31:0]
     - records packed as one bit string, most significant bit first, last word padded with zeros
   * - trailer
     - [31:0]
     - CRC-32/MPEG-2 of H0, H1, H2 and the data words

A packet of n records has ceil(26 n / 32) data words. The sequence number counts packets from 0 after a core reset. A packet lost from the uplink FIFOs to rst_link_n leaves a gap in the sequence numbers, and the open packet that the reset closes takes no number. Occupancy is the number of records in the buffer plus the channel words in the core pipeline between the ingest FIFOs and the buffer.

Striping
~~~~~~~~

UPLINKS = CONTROL.uplink_count (1 to 6) uplinks carry the packet. H0 is written to every one of them, then packet word i (counting H0 as word 0) goes to uplink i mod UPLINKS. The part of a packet on one uplink therefore always opens with H0, which gives every uplink its own start marker and the record count. An uplink starts sending its part only when it holds two words or the part's last word, so it never runs empty inside a packet and idle words (0x3C3C3C3C) appear only between packets. Uplinks above uplink_count send idle words. The uplinks send idle words while clk_core is in reset and zeros while clk_link is in reset.

Register port
-------------

The port is a four-phase request and acknowledge handshake on clk_cfg. The host asserts cfg_req with cfg_we, cfg_addr and cfg_wdata and holds them until cfg_ack is asserted. The block then holds cfg_ack, cfg_err and cfg_rdata until cfg_req is deasserted, and deasserts cfg_ack one or more cycles later. The next request may start once cfg_ack is low. cfg_rdata is zero for writes and for errors.

Addresses are byte addresses of 32-bit registers. An address that is not a multiple of four, an unmapped address, a write to a read-only register or a value outside a field's range is answered with cfg_err and changes nothing. Bits not listed read as zero and are ignored on writes. An access to the link or core domain is carried into that domain's own register bank, so it takes a few cycles of both clocks.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - clk_cfg
     - RO
     - 0x7D0C0101
     - [31:8] block identifier, [7:0] revision (section Revisions)
   * - 0x0004
     - SCRATCH
     - clk_cfg
     - RW
     - 0
     - [31:0] free for the host
   * - 0x0008
     - CFG_ERRORS
     - clk_cfg
     - RO
     - 0
     - [15:0] accesses answered with cfg_err
   * - 0x000C
     - CFG_VOTER
     - clk_cfg
     - RO
     - 0
     - [31] sticky disagreement, [15:0] cycles with a disagreement
   * - 0x1000
     - LINK_STATUS
     - clk_link
     - RO
     - 0
     - [5:0] word lock of each link
   * - 0x1004
     - BUNCH
     - clk_link
     - RO
     - 0
     - [11:0] bunch counter
   * - 0x1008
     - EVENT
     - clk_link
     - RO
     - 0
     - [11:0] event counter
   * - 0x100C
     - ORBIT
     - clk_link
     - RO
     - 0
     - [15:0] orbit counter
   * - 0x1010
     - L1A_LOST
     - clk_link
     - RO
     - 0
     - [15:0] L1As lost to a full queue or dropped while clk_core is in reset
   * - 0x1014
     - LINK_VOTER
     - clk_link
     - RO
     - 0
     - [31] sticky disagreement, [15:0] cycles with a disagreement
   * - 0x1020 + 4k
     - CRC_ERRORS k
     - clk_link
     - RO
     - 0
     - [15:0] packets of link k with a CRC error
   * - 0x1040 + 4k
     - ALIGN_LOSS k
     - clk_link
     - RO
     - 0
     - [15:0] losses of word lock on link k
   * - 0x1060 + 4k
     - OVERFLOW k
     - clk_link
     - RO
     - 0
     - [15:0] packets of link k cut by a full FIFO
   * - 0x2000
     - CONTROL
     - clk_core
     - RW
     - 0x000C063F
     - [5:0] link_enable, [10:8] uplink_count (1 to 6), [19:16] window (1 to 12 core cycles), [24] zs_enable
   * - 0x2004
     - CORE_STATUS
     - clk_core
     - RO
     - 0
     - [0] event in zero suppression, [1] packet in progress, [12:8] descriptors queued
   * - 0x2008
     - OCCUPANCY
     - clk_core
     - RO
     - 0
     - [12:0] records in the buffer and channel words in flight
   * - 0x200C
     - ZS_CYCLES
     - clk_core
     - RO
     - 0
     - [15:0] zero-suppression cycles of the last event
   * - 0x2010
     - EVENTS
     - clk_core
     - RO
     - 0
     - [15:0] events written to the buffer
   * - 0x2014
     - LOST_EVENTS
     - clk_core
     - RO
     - 0
     - [15:0] events lost to a full descriptor queue
   * - 0x2018
     - TRUNCATED
     - clk_core
     - RO
     - 0
     - [15:0] events marked truncated, by a full buffer or closed by rst_link_n
   * - 0x201C
     - SRAM_CORRECTED
     - clk_core
     - RO
     - 0
     - [15:0] records with a corrected single-bit error
   * - 0x2020
     - SRAM_DETECTED
     - clk_core
     - RO
     - 0
     - [15:0] records with a double-bit error
   * - 0x2024
     - DESC_CORRECTED
     - clk_core
     - RO
     - 0
     - [15:0] descriptors with a corrected single-bit error
   * - 0x2028
     - DESC_DETECTED
     - clk_core
     - RO
     - 0
     - [15:0] descriptors with a double-bit error
   * - 0x202C
     - MISMATCH
     - clk_core
     - RO
     - 0
     - [15:0] events without a matching L1A entry
   * - 0x2030
     - CORE_VOTER
     - clk_core
     - RO
     - 0
     - [31] sticky disagreement, [15:0] cycles with a disagreement
   * - 0x2034
     - PACKETS
     - clk_core
     - RO
     - 0
     - [15:0] packets numbered, a packet lost from the uplink FIFOs to rst_link_n included
   * - 0x2038
     - ABSENT
     - clk_core
     - RO
     - 0
     - [15:0] events with at least one absent link
   * - 0x3000 + 4q
     - THRESHOLD q
     - clk_core
     - RW
     - none
     - [15:0] threshold of issue position q (0 to 255)

Counters saturate at their largest value and are cleared only by the reset of their domain. ZS_CYCLES counts, for the last event that was issued, the cycles between its first and last group issue in which the builder was not waiting on an ingest FIFO: issue cycles plus cycles in which a complete group was held back. A six-link event therefore reads 80 when nothing holds the lanes back. An event closed by rst_link_n leaves ZS_CYCLES as it was. The voter registers count the cycles in which any triplicated register of the domain had copies that disagreed. Positions 240 to 255 have thresholds that no event uses.

Changes while traffic runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - CONTROL.link_enable, window or zs_enable written during an event
     - the event in progress keeps the old values, the next event uses the new ones
   * - CONTROL.uplink_count written during a packet
     - the packet in progress keeps the old striping and its H2[31:29], the next packet uses the new count and carries it in H2[31:29]; a write acknowledged as a packet starts may take effect from that packet or the next
   * - threshold write or read during an event
     - the access waits until no event is in zero suppression, then completes, so a write takes effect from the next event
   * - threshold accesses back to back
     - served in order, each acknowledged after its SRAM access
   * - any two accesses
     - the port serves one at a time in the order of the handshake
   * - counter read while it counts
     - returns the value before or after the increment, either may be seen

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released through synchronizers of its own clock. The core logic that drives the threshold SRAM and the core register bank take a copy of rst_core_n that asserts at a clk_core edge as well, so that the SRAM's inputs never change inside a cycle and the thresholds survive the reset. Another domain's reset is synchronized on both assertion and release before it acts, and acts there as a synchronous clear. That clear is the majority of three synchronizers, so that one upset in a synchronizer cannot clear a triplicated pointer. While a domain is in reset no port accepts a transfer into it.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - rst_link_n
     - clears the link-domain registers and counters, the fast-command counters and both sides of the ingest FIFOs, the L1A queue and the uplink FIFOs. The core domain closes its open event (truncated, every enabled link absent) and its open packet. up_data is zero during reset. Because the event counter restarts, the front end must send an ECR after rst_link_n.
   * - rst_core_n
     - clears the core-domain registers, counters, buffer pointers and descriptor queue, and both sides of the ingest FIFOs, the L1A queue and the uplink FIFOs. The uplinks send idle words during reset and start at the next packet.
   * - rst_cfg_n
     - clears the register port and the cfg-domain registers. No acknowledge is given while clk_cfg is in reset. A request present when the reset ends is served.

After either side's reset an ingest FIFO accepts nothing until the next link header.

A reset pulse must last at least 75 ns (three clk_cfg periods) with the clocks running, so that every domain that uses it sees the assertion.

Each domain's register bank keeps a ready level, cleared by the domain's reset and set once the bank is out of reset and sees no request. The register port reads it, synchronized into clk_cfg, three clk_cfg cycles after it takes a request. An access to a domain that is not ready at that point is answered with cfg_err. So is an access in flight when its domain's reset asserts. An access that the bank has taken before its reset asserts may still be answered normally, up to four clk_cfg cycles after the pin falls, and a write answered so is then cleared by the reset. A threshold write is not cleared, and one answered with cfg_err may still have taken effect. An access that starts in the first clk_cfg cycle after a reset pin rises, or later, is served normally. The domain ignores a request that is already present when it leaves reset until that request is withdrawn, so no stale write is performed. A reset pulse that ends before the bank has seen the request, which takes about one clk_cfg cycle and two cycles of the domain's clock after cfg_req rises, leaves no trace on the access: it is served after the reset.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the flip-flops
   * - functional
     - 0
     - 0
     - each domain on its own clock
   * - scan shift
     - 1
     - 1
     - every flip-flop on scan_clk, twelve chains from scan_in to scan_out
   * - at-speed capture
     - 1
     - 0
     - clk_link and clk_core flip-flops get exactly two pulses at their own period after each rising edge of test_trigger, clk_cfg flip-flops capture on scan_clk

In both test modes the reset synchronizers are bypassed, so the tester drives every reset directly. test_trigger must stay high or low for at least three periods of the slower fast clock. In functional mode scan_out shows the last flip-flop of each chain and carries no defined value. In capture mode no clock reaches the link and core flip-flops between triggers, so a reset applied there clears the reset flip-flops but leaves the published pointers of the asynchronous FIFOs, which have no reset, as they were.

Revisions
---------

The low byte of ID is the revision of the block, so that software can tell the parts apart.

.. list-table::
   :header-rows: 1

   * - Revision
     - ID
     - Change
   * - 1.0
     - 0x7D0C0100
     - first release; H2[31:29] reads 0
   * - 1.1
     - 0x7D0C0101
     - new layout: H2[31:29] carries the uplink count of the packet, covered by the trailer CRC; a packet cut by a full ingest FIFO closes its event; a first header with another event number drops only its own packet; the thresholds survive rst_core_n

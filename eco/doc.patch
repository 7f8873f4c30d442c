diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -253,7 +253,7 @@
      - LOST_EVENTS[7:0]
    * - H2
      - [31:29]
-     - 0
+     - uplinks that carry the packet: CONTROL.uplink_count as the packer takes it when the packet starts
    * -
      - [28:16]
      - occupancy when the packet starts
@@ -297,8 +297,8 @@
      - ID
      - clk_cfg
      - RO
-     - 0x7D0C0100
-     - [31:0] block identifier
+     - 0x7D0C0101
+     - [31:8] block identifier, [7:0] revision (section Revisions)
    * - 0x0004
      - SCRATCH
      - clk_cfg
@@ -481,7 +481,7 @@
    * - CONTROL.link_enable, window or zs_enable written during an event
      - the event in progress keeps the old values, the next event uses the new ones
    * - CONTROL.uplink_count written during a packet
-     - the packet in progress keeps the old striping, the next packet uses the new count
+     - the packet in progress keeps the old striping and its H2[31:29], the next packet uses the new count and carries it in H2[31:29]; a write acknowledged as a packet starts may take effect from that packet or the next
    * - threshold write or read during an event
      - the access waits until no event is in zero suppression, then completes, so a write takes effect from the next event
    * - threshold accesses back to back
@@ -538,3 +538,21 @@
      - clk_link and clk_core flip-flops get exactly two pulses at their own period after each rising edge of test_trigger, clk_cfg flip-flops capture on scan_clk
 
 In both test modes the reset synchronizers are bypassed, so the tester drives every reset directly. test_trigger must stay high or low for at least three periods of the slower fast clock. In functional mode scan_out shows the last flip-flop of each chain and carries no defined value. In capture mode no clock reaches the link and core flip-flops between triggers, so a reset applied there clears the reset flip-flops but leaves the published pointers of the asynchronous FIFOs, which have no reset, as they were.
+
+Revisions
+---------
+
+The low byte of ID is the revision of the block. Each revision made as a metal-only change of the released layout steps it, so that software can tell the parts apart.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Revision
+     - ID
+     - Change
+   * - 1.0
+     - 0x7D0C0100
+     - first release; H2[31:29] reads 0
+   * - 1.1
+     - 0x7D0C0101
+     - H2[31:29] carries the uplink count of the packet, and the trailer CRC covers it; made with spare cells and new metal only

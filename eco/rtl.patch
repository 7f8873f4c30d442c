diff -ru a/rtl/packer.sv b/rtl/packer.sv
--- a/rtl/packer.sv
+++ b/rtl/packer.sv
@@ -114,7 +114,8 @@
   // header words, formed as the descriptor is popped
   assign headers[0] = {PACKET_MARKER, desc.event_number, desc.count, desc.truncated, desc.mismatch, 2'b00};
   assign headers[1] = {desc.bunch, desc.absent, desc.crc_error, lost_events};
-  assign headers[2] = {3'b000, occupancy, control.number};
+  // H2[31:29]: the uplink count that the writer takes for this packet at the same edge
+  assign headers[2] = {uplink_count, occupancy, control.number};
 
   // read issue
   packer_issue #(.BUFFER_WORDS(BUFFER_WORDS)) u_issue (
diff -ru a/rtl/tumen_pkg.sv b/rtl/tumen_pkg.sv
--- a/rtl/tumen_pkg.sv
+++ b/rtl/tumen_pkg.sv
@@ -42,7 +42,7 @@
   localparam logic [2:0] UPLINK_COUNT_RESET = 3'd6;
   localparam logic [3:0] WINDOW_RESET = 4'd12;
   localparam logic [3:0] WINDOW_MAX = 4'd12;
-  localparam logic [31:0] ID_VALUE = 32'h7D0C_0100;
+  localparam logic [31:0] ID_VALUE = 32'h7D0C_0101;
 
   // ingest fifo word kinds
   localparam logic [1:0] KIND_CHANNEL = 2'b00;

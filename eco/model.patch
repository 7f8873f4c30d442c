diff -ru a/model/tumen_model_pkg.sv b/model/tumen_model_pkg.sv
--- a/model/tumen_model_pkg.sv
+++ b/model/tumen_model_pkg.sv
@@ -41,6 +41,19 @@
 
   localparam logic [31:0] CONTROL_RESET = 32'h000C063F;
 
+  // revision 1.1, held here and not taken from tumen_pkg, so that a wrong ID in the RTL shows
+  localparam logic [31:0] BLOCK_ID = 32'h7D0C_0101;
+
+  // A packet starts at most this long before its H0 leaves uplink 0, because H0 waits behind up to eight
+  // words of the previous packet in the uplink FIFO and for the first data words.
+  localparam real PACKET_LEAD_NS = 500.0;
+
+  typedef struct {
+    real request_ns;
+    real ack_ns;
+    int count;
+  } uplink_write_t;
+
   typedef enum int {
     CHANGE_CONTROL,
     CHANGE_THRESHOLD,
@@ -222,6 +235,10 @@
     function logic [31:0] h1(logic [7:0] lost);
       return {bunch, absent, crc_mask, lost};
     endfunction
+
+    function logic [31:0] h2(int uplinks, logic [12:0] occupancy, int sequence_number);
+      return {3'(uplinks), occupancy, 16'(sequence_number)};
+    endfunction
   endclass
 
   class config_change;
@@ -271,8 +288,7 @@
     event_record events[$];
     int next_event;
     int packets_checked;
-    int uplink_from[$];
-    int uplink_value[$];
+    uplink_write_t uplink_writes[$];
     int lost_events;
     bit sequence_open;
 
@@ -333,10 +349,8 @@
       sram_detected = 0;
       lost_events = 0;
       sequence_open = 0;
-      uplink_from.delete();
-      uplink_value.delete();
-      uplink_from.push_back(0);
-      uplink_value.push_back(UPLINK_COUNT_RESET);
+      uplink_writes.delete();
+      uplink_writes.push_back('{0.0, 0.0, UPLINK_COUNT_RESET});
     endfunction
 
     // fast commands in the order OCR, BCR, ECR, L1A
@@ -408,21 +422,22 @@
       cfg_errors = 0;
     endfunction
 
-    // uplink count by packet index
-    function void set_uplinks(int from_packet, int count);
-      uplink_from.push_back(from_packet);
-      uplink_value.push_back(count);
-    endfunction
-
-    function int uplinks_for(int packet);
-      int count;
-      count = uplink_value[0];
-      foreach (uplink_from[i]) begin
-        if (packet >= uplink_from[i]) begin
-          count = uplink_value[i];
+    // Uplink counts that a packet may carry, given when its H0 leaves uplink 0. A write requested after that
+    // is too late for the packet, one acknowledged PACKET_LEAD_NS before it is in time, and either value
+    // is taken from a write in between.
+    function void uplink_choices(real seen_ns, ref int choices[$]);
+      choices.delete();
+      foreach (uplink_writes[i]) begin
+        if (uplink_writes[i].request_ns >= seen_ns) begin
+          break;
+        end
+        if (uplink_writes[i].ack_ns < seen_ns - PACKET_LEAD_NS) begin
+          choices.delete();
+        end
+        if (choices.size() == 0 || choices[choices.size() - 1] != uplink_writes[i].count) begin
+          choices.push_back(uplink_writes[i].count);
         end
       end
-      return count;
     endfunction
 
     // register map
@@ -485,6 +500,7 @@
         scratch = data;
       end else if (address == ADDR_CONTROL) begin
         control_register = control_word(control_fields(data));
+        uplink_writes.push_back('{request_ns, ack_ns, int'(control_register[10:8])});
         change = new();
         change.kind = CHANGE_CONTROL;
         change.request_ns = request_ns;
@@ -520,7 +536,7 @@
       end
       link = (address[4:0]) / 4;
       case (address)
-        ADDR_ID: value.low = ID_VALUE;
+        ADDR_ID: value.low = BLOCK_ID;
         ADDR_SCRATCH: value.low = scratch;
         ADDR_CFG_ERRORS: value.low = saturate(cfg_errors);
         ADDR_EVENT: value.low = event_counter;

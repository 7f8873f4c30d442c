diff -ru a/tb/tumen_bench_pkg.sv b/tb/tumen_bench_pkg.sv
--- a/tb/tumen_bench_pkg.sv
+++ b/tb/tumen_bench_pkg.sv
@@ -9,6 +9,10 @@
   localparam int CFG_TIMEOUT_CYCLES = 2000;
   localparam int MAX_MESSAGES = 40;
 
+  // An uplink that carries a packet sends its H0 within this time of uplink 0, because that H0 is already in
+  // its FIFO, behind at most eight words of the previous packet, when uplink 0 starts.
+  localparam real PART_SPREAD_NS = 400.0;
+
   typedef enum int {
     SEND_NORMAL,
     SEND_NONE,
@@ -382,6 +386,54 @@
       end
     endtask
 
+    // popped through a local handle, because Verilator empties the whole queue on void'(stream[k].bytes.pop_front())
+    function void drop_bytes(int k, int count);
+      uplink_stream lane;
+      logic [7:0] value;
+      real seen_ns;
+      lane = stream[k];
+      repeat (count) begin
+        value = lane.bytes.pop_front();
+        seen_ns = lane.times.pop_front();
+      end
+    endfunction
+
+    // Whether uplink k opens its next part with h0 before limit_ns. Idle ahead of the part is taken off as
+    // wait_part_start would, and the part is left for it.
+    task opens_with(input int k, input logic [31:0] h0, input real limit_ns, output bit found);
+      uplink_stream lane;
+      logic [31:0] word;
+      lane = stream[k];
+      forever begin
+        if (hunting[k]) begin
+          while (lane.bytes.size() > 0 && (lane.bytes[0] == IDLE_WORD[7:0] || (settle[k] > 0 && lane.bytes[0] == 8'h00))) begin
+            if (settle[k] > 0) begin
+              settle[k]--;
+            end
+            drop_bytes(k, 1);
+          end
+        end else begin
+          while (lane.bytes.size() >= 4 && {lane.bytes[0], lane.bytes[1], lane.bytes[2], lane.bytes[3]} == IDLE_WORD) begin
+            drop_bytes(k, 4);
+          end
+        end
+        if (lane.bytes.size() > 0 && lane.times[0] > limit_ns) begin
+          found = 0;
+          return;
+        end
+        if (lane.bytes.size() >= 4) begin
+          word = {lane.bytes[0], lane.bytes[1], lane.bytes[2], lane.bytes[3]};
+          found = word == h0;
+          return;
+        end
+        if ($realtime > limit_ns + 4.0 * LINK_PERIOD_NS) begin
+          found = 0;
+          return;
+        end
+        @(negedge port.clk_link);
+      end
+    endtask
+
     function void check_idle();
       for (int k = 0; k < UPLINKS; k++) begin
         uplink_stream lane;
@@ -593,6 +645,8 @@
     logic [31:0] words[$];
     expected_packet current;
     int idle_openings;
+    logic [UPLINKS-1:0] carriers;
+    int uplink_changes_met;
 
     function new(tumen_model model, uplink_monitor uplinks, cfg_host cfg);
       this.model = model;
@@ -604,6 +658,8 @@
       waiting = 1;
       state = "idle";
       idle_openings = 0;
+      carriers = '0;
+      uplink_changes_met = 0;
     endfunction
 
     // truncation by a full buffer
@@ -674,6 +730,9 @@
       logic [31:0] h2;
       logic [31:0] crc;
       string name;
+      int choices[$];
+      string written;
+      bit allowed;
 
       if (model.sequence_open) begin
         model.settle_sequence(words[2][15:0]);
@@ -700,6 +759,29 @@
         end
       end
 
+      // striping, H2[31:29] and the uplink count written
+      model.uplink_choices(seen_ns, choices);
+      written = "";
+      allowed = 0;
+      foreach (choices[i]) begin
+        written = {written, i == 0 ? "" : " or ", $sformatf("%0d", choices[i])};
+        allowed |= choices[i] == uplink_count;
+      end
+      if (words[2][31:29] != uplink_count) begin
+        fail($sformatf("%s: H2[31:29] is %0d, H0 is on %0d uplinks", name, words[2][31:29], uplink_count));
+      end
+      if (carriers != UPLINKS'((1 << uplink_count) - 1)) begin
+        fail($sformatf("%s: H0 on uplinks %06b, which leaves a gap (H2[31:29] is %0d)", name, carriers, words[2][31:29]));
+      end
+      if (!allowed) begin
+        fail($sformatf("%s: H2[31:29] and the striping give %0d uplinks, CONTROL.uplink_count was %s", name,
+                       uplink_count, written));
+      end
+      if (choices.size() > 1) begin
+        uplink_changes_met++;
+        note($sformatf("%s: uplink count %s at the packet start, %0d taken", name, written, uplink_count));
+      end
+
       // the lost-event figure and the occupancy depend on timing, so any value within their bounds is taken
       h1 = words[1];
       h2 = words[2];
@@ -716,8 +798,7 @@
         fail($sformatf("%s: occupancy %0d outside %0d to %0d", name, h2[28:16], low, high));
         h2[28:16] = low;
       end
-      h2[31:29] = '0;
-      h2[15:0] = sequence_number % 65536;
+      h2 = expected.h2(uplink_count, h2[28:16], sequence_number);
       expected_words.push_back(expected.h0(count));
       if (expected.mismatch_free) begin
         expected_words[0][2] = words[0][2];
@@ -780,6 +861,7 @@
       real seen_ns;
       int uplink_count;
       int count;
+      bit carried;
       forever begin
         waiting = 1;
         current = null;
@@ -811,7 +893,13 @@
           fail($sformatf("packet %08h matches no event", h0));
           continue;
         end
-        uplink_count = model.uplinks_for(model.packets_checked);
+        state = $sformatf("looking for H0 %08h on uplinks 1 to %0d", h0, UPLINKS - 1);
+        carriers = 1;
+        for (int k = 1; k < UPLINKS; k++) begin
+          uplinks.opens_with(k, h0, seen_ns + PART_SPREAD_NS, carried);
+          carriers[k] = carried;
+        end
+        uplink_count = $countones(carriers);
         count = expected.prefix_only || truncation_allowed(expected, h0) ? int'(h0[11:4]) : expected.record.size();
         if (count > expected.record.size()) begin
           count = expected.record.size();
@@ -897,6 +985,7 @@
     bit background_running;
     counter_read_t counter_reads[$];
     int zs_cycles_max;
+    bit rewriting;
 
     function new(virtual tumen_dc_if port, real core_period_ns);
       this.port = port;
@@ -919,6 +1008,7 @@
       background_on = 0;
       background_running = 0;
       zs_cycles_max = 0;
+      rewriting = 0;
       for (int j = 0; j < LINKS; j++) begin
         lock_expected[j] = 0;
       end
@@ -1871,7 +1961,6 @@
       event_record first;
       real reset_ns;
       write_control(6'h3F, 4, 10, 0);
-      model.set_uplinks(0, 4);
       start_background();
       next_slot = links.slot_after($realtime + 800.0);
       reset_traffic(4, 40, record);
@@ -1968,8 +2057,14 @@
       bit err;
       real request_ns;
       real ack_ns;
+      // ID in the first cycle after the reset
+      port.rst_cfg_n = 1'b0;
+      ->port.update;
+      model.cfg_reset();
+      repeat (6) @(posedge port.clk_cfg);
+      release_with_access(0, ADDR_ID, BLOCK_ID, "ID");
+
       write_control(6'h3F, 5, 12, 0);
-      model.set_uplinks(0, 5);
       cfg.write(ADDR_SCRATCH, 32'hC0DE_0000 | random_range(1, 'hFFFF));
       write_thresholds(9, 9, 1);
       start_background();
@@ -2131,7 +2226,6 @@
       real request_ns;
       real ack_ns;
       write_control(6'h3F, 1, WINDOW_RESET, 0);
-      model.set_uplinks(0, 1);
       scoreboard.allow_loss = 1;
       queued_max = 0;
       next_slot = links.slot_after($realtime + 800.0);
@@ -2159,7 +2253,6 @@
       while (scoreboard.packet_seen_ns < since_ns || scoreboard.waiting) begin
         @(negedge port.clk_link);
       end
-      model.set_uplinks(scoreboard.packet_in_progress + 1, UPLINKS);
       write_control(6'h3F, UPLINKS, WINDOW_RESET, 0);
 
       // events lost at the end show only in a later packet, so the queue is watched instead of the packets
@@ -2186,7 +2279,6 @@
     task test_one_uplink();
       event_record record;
       write_control(6'h09, 1, WINDOW_RESET, 0);
-      model.set_uplinks(0, 1);
       start_background();
       next_slot = links.slot_after($realtime + 800.0);
       for (int i = 0; i < 6; i++) begin
@@ -2202,6 +2294,9 @@
         plan_random_skew(12);
         send_event(200, 1, record);
       end
+
+      // one uplink and six in turn, changing between queued packets
+      uplink_count_burst(4, '{6, 1});
       finish_run(20000.0);
     endtask
 
@@ -2212,16 +2307,51 @@
       while (model.next_event < record.index || scoreboard.waiting) begin
         @(negedge port.clk_link);
       end
-      model.set_uplinks(scoreboard.packet_in_progress + 1, uplink_count);
       control = control_fields(model.control_register);
       write_control(control.link_enable, uplink_count, control.window, control.zs_enable);
       start_background();
     endtask
 
+    // uplink count rewritten at random times, the other fields kept
+    task rewrite_uplinks(int counts[$]);
+      control_t control;
+      int next;
+      next = 0;
+      while (rewriting) begin
+        control = control_fields(model.control_register);
+        control.uplink_count = 3'(counts[next]);
+        cfg.write(ADDR_CONTROL, control_word(control));
+        next = (next + 1) % counts.size();
+        #(real'(random_range(0, 1200)));
+      end
+    endtask
+
+    // packets back to back while the uplink count changes under them
+    task uplink_count_burst(int events, int counts[$]);
+      event_record record;
+      int met;
+      met = scoreboard.uplink_changes_met;
+      rewriting = 1;
+      fork
+        begin
+          for (int i = 0; i < events; i++) begin
+            plan_clear();
+            plan_random_skew(12);
+            send_event(0, 1, record);
+          end
+          wait_checked(record.index);
+          rewriting = 0;
+        end
+        rewrite_uplinks(counts);
+      join
+      if (scoreboard.uplink_changes_met == met) begin
+        fail("bench: no packet met an uplink_count write, so H2[31:29] went unchecked at a change");
+      end
+    endtask
+
     task set_uplinks_idle(int uplink_count, logic [5:0] link_enable, bit zs_enable);
       stop_background();
       scoreboard.drain(20000.0);
-      model.set_uplinks(model.packets_checked, uplink_count);
       write_control(link_enable, uplink_count, WINDOW_RESET, zs_enable);
       start_background();
       next_slot = links.slot_after($realtime + 800.0);
@@ -2279,6 +2409,10 @@
       widen_during_packet(record, 4);
       plan_clear();
       send_event(30, 1, record);
+
+      // uplink count changes between packets
+      set_uplinks_idle(4, 6'h07, 0);
+      uplink_count_burst(6, '{1, 4, 2, 6, 3, 5});
       finish_run(20000.0);
     endtask
 
@@ -2316,7 +2450,6 @@
       // unlisted bits ignored, uplinks 5, window 11
       cfg.write(ADDR_CONTROL, 32'hFEFB_FDFF);
       cfg.check(ADDR_CONTROL, "CONTROL with unlisted bits");
-      model.set_uplinks(0, 5);
       cfg.write(ADDR_SCRATCH, 32'hFFFF_FFFF);
       cfg.check(ADDR_SCRATCH, "SCRATCH");
       cfg.write(ADDR_THRESHOLD + 16'h3FC, 32'hABCD_1234);
@@ -2325,7 +2458,6 @@
       cfg.check(ADDR_THRESHOLD, "THRESHOLD 0");
       cfg.check(ADDR_CFG_ERRORS, "CFG_ERRORS");
       write_control(6'h3F, UPLINKS, WINDOW_RESET, 0);
-      model.set_uplinks(0, UPLINKS);
 
       // full L1A queue
       for (int i = 0; i < L1A_ENTRIES + 1; i++) begin

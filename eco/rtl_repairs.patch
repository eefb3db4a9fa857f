RTL repairs carried by the frozen layout's functional patch: the layout's base is rtl/ with this patch taken back. Written by git diff 8629706 c6932db -- rtl

diff --git a/rtl/tc_apb.sv b/rtl/tc_apb.sv
index 5016822..d4b94d5 100644
--- a/rtl/tc_apb.sv
+++ b/rtl/tc_apb.sv
@@ -257,9 +257,13 @@ module tc_apb (
     end
   end
 
+  // The answer stays as it is while the acknowledge is high, in reset too: the pclk side samples
+  // it once it sees the acknowledge. A reset that comes after the answer leaves it unchanged.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      response_error <= 1'b1;
+      if (!acknowledge) begin
+        response_error <= 1'b1;
+      end
     end else if (complete) begin
       response_error <= 1'b0;
     end
diff --git a/rtl/tc_counters.sv b/rtl/tc_counters.sv
index 84fb9ac..5645288 100644
--- a/rtl/tc_counters.sv
+++ b/rtl/tc_counters.sv
@@ -18,20 +18,26 @@ module tc_counters (
   output logic [31:0] counter_value
 );
 
-  // Events registered here, since they come from across the block
+  // Events registered here, since they come from across the block. The reset clears them, so
+  // that an event of the cycle before a one-cycle reset is not counted after it.
   logic [7:0] event_reg;
   logic       second_store_hit;
 
   always_ff @(posedge clk) begin
-    event_reg[0] <= ev_lookup;
-    event_reg[1] <= ev_lookup_hit;
-    event_reg[2] <= ev_seq;
-    event_reg[3] <= ev_seq_miss;
-    event_reg[4] <= ev_install;
-    event_reg[5] <= ev_install_drop;
-    event_reg[6] <= |ev_store_hit;
-    event_reg[7] <= ev_line;
-    second_store_hit <= &ev_store_hit;
+    if (!rst_n) begin
+      event_reg <= 8'd0;
+      second_store_hit <= 1'b0;
+    end else begin
+      event_reg[0] <= ev_lookup;
+      event_reg[1] <= ev_lookup_hit;
+      event_reg[2] <= ev_seq;
+      event_reg[3] <= ev_seq_miss;
+      event_reg[4] <= ev_install;
+      event_reg[5] <= ev_install_drop;
+      event_reg[6] <= |ev_store_hit;
+      event_reg[7] <= ev_line;
+      second_store_hit <= &ev_store_hit;
+    end
   end
 
   logic [31:0] count [8];
diff --git a/rtl/tc_lookup.sv b/rtl/tc_lookup.sv
index 14ed3dc..16e43e8 100644
--- a/rtl/tc_lookup.sv
+++ b/rtl/tc_lookup.sv
@@ -166,8 +166,13 @@ module tc_lookup (
   assign slot_free = (request_kind == KIND_NONE) && !hold && !clear_busy;
   assign op_wants_slot = (op_state == STATE_CHECK_SLOT) || (op_state == STATE_WRITE_SLOT)
                       || (op_state == STATE_FENCE_SLOT);
-  assign op_grant = slot_free && op_wants_slot;
-  assign scrub_grant = slot_free && !op_wants_slot && scrub_request;
+  // An urgent scrub step goes before a waiting operation, so that a running scrub takes a slot
+  // at least every 8 cycles while fences follow the bumps.
+  logic scrub_first;
+
+  assign scrub_first = scrub_request && scrub_urgent;
+  assign op_grant = slot_free && op_wants_slot && !scrub_first;
+  assign scrub_grant = slot_free && scrub_request && (!op_wants_slot || scrub_first);
 
   // Cycle 1: tag read. A held stage reads the row of the slot it holds again, so that the
   // macro output is still that slot's when the pipeline moves.
@@ -417,11 +422,13 @@ module tc_lookup (
 
   assign beat_valid = is_request(s3_kind);
 
-  // Scrub-done flag: a completed scrub makes sequential fetches miss until the next lookup
-  // passes cycle 3. A completion in the same cycle as that lookup leaves the flag set.
+  // Scrub-done flag: a completed scrub or a core reset makes sequential fetches miss until the
+  // next lookup passes cycle 3. A completion in the same cycle as that lookup leaves the flag set.
+  // The reset sets every generation to 0 and disarms every page, so a translation continued from
+  // before it could match its page's generation again with no store able to bump it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      scrub_done_flag <= 1'b0;
+      scrub_done_flag <= 1'b1;
     end else if (scrub_complete) begin
       scrub_done_flag <= 1'b1;
     end else if (!hold && (s2_kind == KIND_LOOKUP)) begin
diff --git a/rtl/tc_tag_array.sv b/rtl/tc_tag_array.sv
index fa56833..6acaba5 100644
--- a/rtl/tc_tag_array.sv
+++ b/rtl/tc_tag_array.sv
@@ -78,7 +78,7 @@ module tc_tag_array (
   assign scrub_block = (scrub_state != SCRUB_IDLE) || scrub_want;
   assign scrub_request = (scrub_state == SCRUB_READ) || (scrub_state == SCRUB_WRITE);
   assign scrub_reading = (scrub_state == SCRUB_READ);
-  assign scrub_urgent = (wait_count >= 3'd6);
+  assign scrub_urgent = (wait_count >= 3'd5);
 
   // A set is done when its read finds nothing stale or when its write-back is granted
   assign set_done = ((scrub_state == SCRUB_WAIT) && scrub_result && (scrub_stale == 4'd0))
@@ -137,9 +137,11 @@ module tc_tag_array (
     end
   end
 
-  // Wait for a slot, so that a step which finds no free slot takes one
+  // Cycles since the last granted slot, so that a running scrub takes one at least every 8
+  // cycles: the count runs on while a step waits for its read's result, and the urgency at 5
+  // adds the steal cycle and the slot itself
   always_ff @(posedge clk) begin
-    if (!rst_n || !scrub_request || scrub_grant) begin
+    if (!rst_n || (scrub_state == SCRUB_IDLE) || scrub_grant) begin
       wait_count <= 3'd0;
     end else if (wait_count != 3'd7) begin
       wait_count <= wait_count + 3'd1;

# ------------------------------------------------------------------------
# dir_bank.patch  Self-deadlock nack in the bank decision
# ------------------------------------------------------------------------

--- a/rtl/dir_bank_lookup.sv
+++ b/rtl/dir_bank_lookup.sv
@@ -202,6 +202,7 @@
   } outcome_t;
 
   logic     [WAYS-1:0] way_hit;
+  logic     [WAYS-1:0] way_held;
   logic     [WAYS-1:0] way_open;
   logic     [WAYS-1:0] way_write;
   outcome_t [WAYS-1:0] way_outcome;
@@ -245,6 +246,7 @@
     // Only the select by the hit then remains on the loop.
     assign count_zero        = fields.count == '0;
     assign held_by_requester = (fields.state == LINE_HELD) & (fields.holder == d_agent);
+    assign way_held[way]     = held_by_requester;
 
     always_comb begin
       outcome                   = '0;
@@ -334,6 +336,16 @@
   assign pop        = outcome.release_pop | outcome.done_pop;
   assign nack       = d_bad | outcome.no_waiter | no_way | not_holder;
 
+  // A lock from the holder of the line that it hits is refused as
+  // SELF_DEADLOCK (section 12.2). The term reads the release check's compare
+  // of the hit way and overrides the lock's outcomes at W: no directory,
+  // waiter or free-list write is enabled, and the response is the nack.
+  // The decision's other outputs are left as computed, since nothing reads
+  // them without a write or a pop.
+  logic self_deadlock;
+
+  assign self_deadlock = d_lock & |(way_hit & way_held);
+
   // The causes of a nack exclude each other, and their codes are merged by OR.
   assign nack_status = ({STATUS_W{d_bad}}             & ST_BAD_OPCODE) |
                        ({STATUS_W{not_holder}}        & ST_NOT_HOLDER) |
@@ -381,11 +393,11 @@
       w_line_drop      <= 1'b0;
     end else begin
       w_valid          <= d_valid;
-      w_way_enable     <= next_way_enable;
+      w_way_enable     <= next_way_enable & ~{WAYS{self_deadlock}};
       w_pop            <= pop;
-      w_waiter_enable  <= outcome.first_waiter | outcome.append_waiter;
-      w_first_waiter   <= outcome.first_waiter;
-      w_response_valid <= d_release | d_bad | outcome.done_pop |
+      w_waiter_enable  <= (outcome.first_waiter | outcome.append_waiter) & ~self_deadlock;
+      w_first_waiter   <= outcome.first_waiter & ~self_deadlock;
+      w_response_valid <= d_release | d_bad | outcome.done_pop | self_deadlock |
                           (d_lock & ~outcome.first_waiter & ~outcome.append_waiter);
       w_line_drop      <= not_holder;
     end
@@ -403,8 +415,8 @@
     w_response_line      <= outcome.release_pop | outcome.release_writeback;
     w_response_writeback <= outcome.release_writeback;
     w_response_opcode    <= (outcome.release_pop | outcome.release_writeback) ? OP_GRANT_DATA :
-                            nack ? OP_NACK : OP_GRANT;
-    w_response_status    <= nack_status;
+                            (nack | self_deadlock) ? OP_NACK : OP_GRANT;
+    w_response_status    <= self_deadlock ? ST_SELF_DEADLOCK : nack_status;
   end
 
   // ----------------------------------------------------------------------------

# ------------------------------------------------------------------------
# dir_bank.patch  Self-deadlock nack in the bank decision
# ------------------------------------------------------------------------

--- a/rtl/dir_bank_lookup.sv
+++ b/rtl/dir_bank_lookup.sv
@@ -190,6 +190,7 @@
   // ----------------------------------------------------------------------------
 
   typedef struct packed {
+    logic                self_deadlock;
     logic                first_waiter;
     logic                append_waiter;
     logic                no_waiter;
@@ -213,6 +214,7 @@
     logic     tag_match;
     logic     count_zero;
     logic     held_by_requester;
+    logic     lock_joins;
     logic     done_free;
     logic     pop;
     outcome_t outcome;
@@ -245,12 +247,14 @@
     // Only the select by the hit then remains on the loop.
     assign count_zero        = fields.count == '0;
     assign held_by_requester = (fields.state == LINE_HELD) & (fields.holder == d_agent);
+    assign lock_joins        = d_lock & ~held_by_requester;
 
     always_comb begin
       outcome                   = '0;
-      outcome.first_waiter      = d_lock & count_zero & waiter_two_free;
-      outcome.append_waiter     = d_lock & ~count_zero & waiter_one_free;
-      outcome.no_waiter         = d_lock & (count_zero ? ~waiter_two_free : ~waiter_one_free);
+      outcome.self_deadlock     = d_lock & held_by_requester;
+      outcome.first_waiter      = lock_joins & count_zero & waiter_two_free;
+      outcome.append_waiter     = lock_joins & ~count_zero & waiter_one_free;
+      outcome.no_waiter         = lock_joins & (count_zero ? ~waiter_two_free : ~waiter_one_free);
       outcome.release_pop       = d_release & held_by_requester & ~count_zero;
       outcome.release_writeback = d_release & held_by_requester & count_zero;
       outcome.not_holder        = d_release & ~held_by_requester;
@@ -332,13 +336,14 @@
   assign no_way     = d_lock & ~hit & ~open;
   assign not_holder = outcome.not_holder | (d_release & ~hit);
   assign pop        = outcome.release_pop | outcome.done_pop;
-  assign nack       = d_bad | outcome.no_waiter | no_way | not_holder;
+  assign nack       = d_bad | outcome.self_deadlock | outcome.no_waiter | no_way | not_holder;
 
   // The causes of a nack exclude each other, and their codes are merged by OR.
-  assign nack_status = ({STATUS_W{d_bad}}             & ST_BAD_OPCODE) |
-                       ({STATUS_W{not_holder}}        & ST_NOT_HOLDER) |
-                       ({STATUS_W{no_way}}            & ST_NO_WAY)     |
-                       ({STATUS_W{outcome.no_waiter}} & ST_NO_WAITER);
+  assign nack_status = ({STATUS_W{d_bad}}                 & ST_BAD_OPCODE)    |
+                       ({STATUS_W{not_holder}}            & ST_NOT_HOLDER)    |
+                       ({STATUS_W{no_way}}                & ST_NO_WAY)        |
+                       ({STATUS_W{outcome.no_waiter}}     & ST_NO_WAITER)     |
+                       ({STATUS_W{outcome.self_deadlock}} & ST_SELF_DEADLOCK);
 
   // ----------------------------------------------------------------------------
   // D: next entry

--- a/rtl/ifu.sv
+++ b/rtl/ifu.sv
@@ -146,6 +146,7 @@
   logic [1:0]    queue_flush_by_issue;
   logic [1:0]    queue_discard_by_issue;
   logic          queue_full;
+  logic          credit_short;
   logic [7:0]    q_slot_valid;
   logic [255:0]  q_slot_insn;
   logic [23:1]   q_pc;
@@ -268,6 +269,7 @@
     .head_pred_target       (head_pred_target),
     .run                    (run),
     .queue_full             (queue_full),
+    .credit_short           (credit_short),
     .loop_en                (loop_en),
     .btb_en                 (btb_en),
     .flush_go_by_issue      (flush_go_by_issue),
@@ -326,6 +328,7 @@
     .dsp_loop_end       (dsp_loop_end),
     .dsp_error          (dsp_error),
     .dsp_credit         (dsp_credit),
+    .credit_short       (credit_short),
     .st_queued          (st_queued),
     .st_credits_in_hand (st_credits_in_hand),
     .st_credits         (st_credits),
--- a/rtl/ifu_aligner.sv
+++ b/rtl/ifu_aligner.sv
@@ -14,6 +14,7 @@
   // CONTROL
   input  logic               run,
   input  logic               queue_full,
+  input  logic               credit_short,     // fewer than two credits in hand, registered
   input  logic               loop_en,
   input  logic               btb_en,
   input  logic [1:0]         flush_go_by_issue,
@@ -147,7 +148,7 @@
   assign reach_two = |next[23:17];
   assign filled_ok = window_filled[0] & (~reach_one | window_filled[1]) & (~reach_two | window_filled[2]);
   assign error_packet = window_error[0] | (reach_one & window_error[1]) | (reach_two & window_error[2]);
-  assign issue = run & ~queue_full & filled_ok;
+  assign issue = run & ~queue_full & filled_ok & ~(q_loop_end & credit_short);
   assign issue_error_by_issue = {error_packet, 1'b0};
   assign switch_stream_by_issue = {delay_q == 3'd1, 1'b0};
   assign target_pending = (delay_q != 3'd0);
--- a/rtl/ifu_issue_queue.sv
+++ b/rtl/ifu_issue_queue.sv
@@ -35,6 +35,9 @@
   output logic          dsp_error,
   input  logic          dsp_credit,
 
+  // ALIGNER
+  output logic          credit_short,
+
   // STATUS
   output logic [2:0]    st_queued,
   output logic [3:0]    st_credits_in_hand,
@@ -65,6 +68,7 @@
   logic             head_valid_q;
   logic             full_q;
   logic [2:0]       credit_q;
+  logic             credit_return_q;           // dsp_credit, one cycle late
 
   logic [DEPTH-1:0] tail;
   logic [DEPTH-1:0] head_d;
@@ -186,13 +190,15 @@
       valid_q <= '0;
       head_valid_q <= 1'b0;
       full_q <= 1'b0;
-      credit_q <= 3'd4;
+      credit_q <= 3'd3;
+      credit_return_q <= 1'b0;
     end else begin
       head_q <= head_d;
       valid_q <= issue ? g_issue[1].valid_d : g_issue[0].valid_d;
       head_valid_q <= issue ? g_issue[1].head_valid_d : g_issue[0].head_valid_d;
       full_q <= issue ? g_issue[1].full_d : g_issue[0].full_d;
-      credit_q <= credit_q - 3'(send) + 3'(dsp_credit);
+      credit_q <= credit_q - 3'(send) + 3'(credit_return_q);
+      credit_return_q <= dsp_credit;
     end
   end
 
@@ -279,4 +285,9 @@
   assign ev_packet = send;
   assign ev_credit_stall = head_valid_q & (credit_q == 3'd0);
 
+  // CREDITS IN HAND FOR THE ALIGNER
+  // Fewer than two. The comparison reads registers only, so it settles early in the aligner's one-cycle
+  // loop and meets the late loop-end decision in a single gate.
+  assign credit_short = {1'b0, credit_q} < {1'b0, queued} + 4'd2;
+
 endmodule

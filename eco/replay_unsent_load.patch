Backlog fix: a first node's replay of unsent blocks checks the slot's sent bit in the
replay direction again at its load, as the load already does for finals

--- a/rtl/replay_seq.sv	2026-12-24 10:37:04.704667076 +0000
+++ b/rtl/replay_seq.sv	2026-12-24 10:37:04.924575192 +0000
@@ -83,8 +83,11 @@
 
   // The ingress can start the carrier's next block between the scan and the load. The slot then
   // holds a block that is being written, with no final sent, so it is skipped for this request.
+  // A live stream can also send the block in the replay direction after the scan has read its
+  // slot, so an unsent replay checks the sent bit again here.
   assign load_stale = (slot_state[best_slot] != SLOT_COMPLETE)
-    || ((kind == REPLAY_FINAL) && !slot_final_sent[best_slot]);
+    || ((kind == REPLAY_FINAL) && !slot_final_sent[best_slot])
+    || ((kind == REPLAY_UNSENT) && (dir ? slot_sent_w[best_slot] : slot_sent_e[best_slot]));
 
   // A new request restarts the sequence, so a later break always replaces an earlier one.
   always_ff @(posedge clk) begin

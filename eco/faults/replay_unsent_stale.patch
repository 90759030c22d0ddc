deliberate test bug: a first node's replay of unsent blocks trusts the sent bit that its scan read,
and offers a block that a live stream has sent since, as before the backlog fix

--- a/rtl/replay_seq.sv	2026-12-24 14:34:31.725860960 +0000
+++ b/rtl/replay_seq.sv	2026-12-24 14:34:31.872587699 +0000
@@ -86,8 +86,7 @@
   // A live stream can also send the block in the replay direction after the scan has read its
   // slot, so an unsent replay checks the sent bit again here.
   assign load_stale = (slot_state[best_slot] != SLOT_COMPLETE)
-    || ((kind == REPLAY_FINAL) && !slot_final_sent[best_slot])
-    || ((kind == REPLAY_UNSENT) && (dir ? slot_sent_w[best_slot] : slot_sent_e[best_slot]));
+    || ((kind == REPLAY_FINAL) && !slot_final_sent[best_slot]);
 
   // A new request restarts the sequence, so a later break always replaces an earlier one.
   always_ff @(posedge clk) begin

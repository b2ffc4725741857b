Release 1.1: assert the conditions that argued mutant survivors rest on

Some survivors of the mutant draws are argued to change no port only under
conditions that the bench never makes: two candidates taking one rank of the
sorter's list merge, an offer reaching a queue in the cut-off cycle, and the
event count at cycle 459 without the reopening allowed (which makes a stuck
low bit of the hold's cycle compare harmless). These assertions check the
conditions in every bench run. Synthesis reads no assertion, so the netlist
does not change.

--- a/rtl/bank_router.sv
+++ b/rtl/bank_router.sv
@@ -47,6 +47,11 @@
     end
   end
 
+  // Check that no offer arrives in the cut-off cycle
+  // Every track that arrives by cycle A is offered before the cut-off, so no
+  // queue takes or drops an offer in the cycle that empties it.
+  offer_before_cutoff_check: assert property (@(posedge clk) disable iff (reset) cutoff_q |-> offer_valid == 2'b00);
+
   // gather the offers
   always_comb begin
     for (int l = 0; l < 2; l++) begin
--- a/rtl/event_sequencer.sv
+++ b/rtl/event_sequencer.sv
@@ -95,6 +95,10 @@
   // hold ends in cycle L + 18 itself, so that a set that waited for the end of
   // the event is active for a start that opens the next event in that cycle.
   assign event_hold = opening || (event_open_q && !reopen_q && event_cycle_q != 9'(REOPEN_FIRST));
+
+  // Check that the reopening is allowed whenever the count passes cycle 458
+  // The hold above then needs no term for the cycles after 458.
+  reopen_after_hold_check: assert property (@(posedge clk) disable iff (reset) event_cycle_q == 9'(REOPEN_FIRST + 1) |-> reopen_q);
   assign window_end = window_q && event_cycle_q == 9'(WINDOW_LAST);
 
   // run the event time base
--- a/rtl/jet_sorter.sv
+++ b/rtl/jet_sorter.sv
@@ -249,6 +249,31 @@
     end
   end
 
+  // Check that each rank takes one candidate at most
+  // The merge ORs the candidates of a rank together, which is right only while
+  // the list and the new jets are both in descending order. The assertion
+  // checks it in every step that the list takes.
+  function automatic logic rank_taken_once(
+    input logic [LIST_LENGTH-1:0][JETS+1:0] list_edges,
+    input logic [JETS-1:0][LIST_LENGTH+1:0] new_edges
+  );
+    for (int k = 0; k < LIST_LENGTH; k++) begin
+      int takers = 0;
+      for (int m = 0; m <= JETS && m <= k; m++) begin
+        takers += int'(list_edges[k-m][m] && !list_edges[k-m][m+1]);
+      end
+      for (int j = 0; j < JETS && j <= k; j++) begin
+        takers += int'(new_edges[j][k-j] && !new_edges[j][k-j+1]);
+      end
+      if (takers > 1) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  rank_taken_once_check: assert property (@(posedge clk) disable iff (reset) step_b_q |-> rank_taken_once(list_edge, new_edge));
+
   // Update the working list and HT
   logic [23:0] ht_q;
   logic [2:0] list_slice_q;

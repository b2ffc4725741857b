Release 1.1: end the configuration hold in cycle L + 18

The hold on the active configuration lasted to cycle 459, so an event that a
lane opened early at exactly cycle 458 kept the set that was active before a
commit made in the event before it (bench run early_hold). The hold now ends in
cycle 458, where the event has sent its last result word.

--- a/rtl/event_sequencer.sv
+++ b/rtl/event_sequencer.sv
@@ -91,8 +91,10 @@
   assign accept[1] = member[1] && !full && !(accept[0] && last_track);
   assign dropped = valid & ~accept;
 
-  // hold the configuration from the opening word to the last result word
-  assign event_hold = opening || (event_open_q && !reopen_q);
+  // Hold the configuration from the opening word to the last result word. The
+  // hold ends in cycle L + 18 itself, so that a set that waited for the end of
+  // the event is active for a start that opens the next event in that cycle.
+  assign event_hold = opening || (event_open_q && !reopen_q && event_cycle_q != 9'(REOPEN_FIRST));
   assign window_end = window_q && event_cycle_q == 9'(WINDOW_LAST);
 
   // run the event time base

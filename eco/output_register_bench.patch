diff --git a/tb/sabf_tb.sv b/tb/sabf_tb.sv
index c6e0d2f..597ad8c 100644
--- a/tb/sabf_tb.sv
+++ b/tb/sabf_tb.sv
@@ -1138,7 +1138,7 @@ module sabf_tb;
 
     // Random line_tready goes into the drain, which takes no input: in a firing with input every
     // lost step adds to the backlog that the full-period stall has already left. The pauses at
-    // the end leave the last words in the output register and the skid register.
+    // the end hold the last words in the output register.
     stop_run();
     wait_words(1, 1);
     tready_mode = TREADY_MOSTLY;

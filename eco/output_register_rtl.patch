diff --git a/rtl/sabf.sv b/rtl/sabf.sv
index dd07f47..ea246e5 100644
--- a/rtl/sabf.sv
+++ b/rtl/sabf.sv
@@ -123,7 +123,6 @@ module sabf #(
   logic                        push;
   logic                        opening;
   logic [1:0]                  stream_user;
-  logic                        skid_valid;
   logic [24*LANES-1:0]         stream_data;
   logic                        stream_last;
 
@@ -447,7 +446,6 @@ module sabf #(
     .push_data    (stream_data),
     .push_last    (stream_last),
     .push_user    (stream_user),
-    .skid_valid   (skid_valid),
     .line_tdata   (line_tdata),
     .line_tvalid  (line_tvalid),
     .line_tlast   (line_tlast),
diff --git a/rtl/sabf_output_stage.sv b/rtl/sabf_output_stage.sv
index 5f115df..1eee7e8 100644
--- a/rtl/sabf_output_stage.sv
+++ b/rtl/sabf_output_stage.sv
@@ -1,4 +1,4 @@
-// Line stream output register with one skid register behind it.
+// Line stream output register.
 module sabf_output_stage #(
   parameter int LANES = 6
 ) (
@@ -9,7 +9,6 @@ module sabf_output_stage #(
   input  logic [24*LANES-1:0]  push_data,
   input  logic                 push_last,
   input  logic [1:0]           push_user,
-  output logic                 skid_valid,
 
   output logic [24*LANES-1:0]  line_tdata,
   output logic                 line_tvalid,
@@ -18,32 +17,18 @@ module sabf_output_stage #(
   input  logic                 line_tready
 );
 
-  logic [24*LANES-1:0] skid_data;
-  logic                skid_last;
-  logic [1:0]          skid_user;
-  logic                pop;
-  logic                load_output;
-  logic                load_skid;
-
-  // A push goes to the output register when it is free or moves at this edge, else to the skid register.
-  assign pop = line_tvalid & line_tready;
-  assign load_output = (push & (~line_tvalid | (pop & ~skid_valid))) | (pop & skid_valid);
-  assign load_skid = push & line_tvalid & (skid_valid | ~pop);
-
+  // A push loads the output register, which holds the word until line_tready takes it.
   always_ff @(posedge clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       line_tvalid <= 1'b0;
-      skid_valid <= 1'b0;
     end else begin
-      line_tvalid <= push | skid_valid | (line_tvalid & ~line_tready);
-      skid_valid <= load_skid | (skid_valid & ~pop);
+      line_tvalid <= push | (line_tvalid & ~line_tready);
     end
   end
 
-  // OUTPUT REGISTER
   always_ff @(posedge clk) begin
-    if (load_output) begin
-      line_tdata <= skid_valid ? skid_data : push_data;
+    if (push) begin
+      line_tdata <= push_data;
     end
   end
 
@@ -51,25 +36,16 @@ module sabf_output_stage #(
     if (!core_reset_n) begin
       line_tlast <= 1'b0;
       line_tuser <= 2'd0;
-    end else if (load_output) begin
-      line_tlast <= skid_valid ? skid_last : push_last;
-      line_tuser <= skid_valid ? skid_user : push_user;
-    end
-  end
-
-  // SKID REGISTER
-  always_ff @(posedge clk) begin
-    if (load_skid) begin
-      skid_data <= push_data;
-      skid_last <= push_last;
-      skid_user <= push_user;
+    end else if (push) begin
+      line_tlast <= push_last;
+      line_tuser <= push_user;
     end
   end
 
-  // The block enable lets a push in only while the skid register is free or empties at that edge.
+  // The block enable lets a push in only while the output register is empty (see sabf_sequencer, BLOCK ENABLE).
   always @(posedge clk) begin
     if (core_reset_n) begin
-      push_with_room: assert (!push || !skid_valid || line_tready);
+      push_into_empty: assert (!push || !line_tvalid);
     end
   end
 
diff --git a/rtl/sabf_sequencer.sv b/rtl/sabf_sequencer.sv
index 80059e1..e0b96f3 100644
--- a/rtl/sabf_sequencer.sv
+++ b/rtl/sabf_sequencer.sv
@@ -336,9 +336,10 @@ module sabf_sequencer #(
   // BLOCK ENABLE
   // The enable is computed for the coming cycle: a phase 1 cycle loads a sample, a phase 0 cycle may push a word.
   // In a pass that streams, the lanes advance only while line_tready is high or the output register is empty.
-  // line_tready enters through logic, so with a word held they stop on the second edge after it falls, and the
-  // skid register takes the word of a push already under way. A pass whose output register is empty runs until
-  // it offers a word, since a sink may wait for line_tvalid before it raises line_tready.
+  // A push comes only in an advancing phase 0 cycle, and the cycle before pushed nothing; the enable was
+  // registered in that cycle with the output register empty or its word moving, so every push finds it empty.
+  // With a word held the lanes stop on the second edge after line_tready falls. A pass whose output register is
+  // empty runs until it offers a word, since a sink may wait for line_tvalid before it raises line_tready.
   assign running_next = start | (running & ~completes);
   assign phase_next = advance ^ phase;
   assign step_next = (advance & phase) ? (completes ? 10'd0 : step + 10'd1) : step;

diff --git a/rtl/sabf.sv b/rtl/sabf.sv
index b3cca37..dd07f47 100644
--- a/rtl/sabf.sv
+++ b/rtl/sabf.sv
@@ -197,6 +197,8 @@ module sabf #(
     .table_upper       (table_upper),
     .table_done        (table_done),
     .table_read_data   (table_read_data),
+    .table_macro_enable(table_enable),
+    .table_macro_write (table_macro_write),
     .core_status       (core_status),
     .core_armed        (core_armed),
     .core_busy         (core_busy),
@@ -311,7 +313,6 @@ module sabf #(
     .opening           (opening),
     .stream_user       (stream_user),
     .out_valid         (line_tvalid),
-    .skid_valid        (skid_valid),
     .line_tready       (line_tready)
   );
 
diff --git a/rtl/sabf_crossing_bank.sv b/rtl/sabf_crossing_bank.sv
index 395b1a8..94303d7 100644
--- a/rtl/sabf_crossing_bank.sv
+++ b/rtl/sabf_crossing_bank.sv
@@ -32,7 +32,10 @@ module sabf_crossing_bank #(
   output logic [63:0]                        table_write_data,
   output logic                               table_upper,
   input  logic                               table_done,
-  input  logic [31:0]                        table_read_data
+  input  logic [31:0]                        table_read_data,
+  input  logic                               table_macro_enable,  // the pair-table macro's enable and write
+  input  logic                               table_macro_write,
+  output logic                               table_written
 );
 
   // RESET VIEWS
@@ -153,6 +156,20 @@ module sabf_crossing_bank #(
   assign core_status_clear = clear_launched ? clear_mask[3:0] : 4'b0;
   assign core_lost_clear = clear_launched && clear_mask[4];
 
+  // WRITE RECORD
+  // The toggle flips at the clk edge at which the pair-table macro takes a write, and takes no core
+  // reset, so that the port can tell whether a write under way when a core reset arrives reached the
+  // table. The configuration reset, seen on clk, clears it.
+  logic cfg_reset_seen;
+
+  always_ff @(posedge clk) begin
+    cfg_reset_seen <= !cfg_reset_n;
+    if (cfg_reset_seen)
+      table_written <= 1'b0;
+    else if (table_macro_enable && table_macro_write)
+      table_written <= !table_written;
+  end
+
   // READ DATA
   // No reset: a core reset that arrives after table_done but before the port has taken the
   // data must not change the data of an access that was answered.
diff --git a/rtl/sabf_register_port.sv b/rtl/sabf_register_port.sv
index 15781ee..8276104 100644
--- a/rtl/sabf_register_port.sv
+++ b/rtl/sabf_register_port.sv
@@ -42,6 +42,8 @@ module sabf_register_port #(
   output logic        table_upper,
   input  logic        table_done,
   input  logic [31:0] table_read_data,
+  input  logic        table_macro_enable,
+  input  logic        table_macro_write,
   input  logic [3:0]  core_status,
   input  logic        core_armed,
   input  logic        core_busy,
@@ -100,6 +102,10 @@ module sabf_register_port #(
   logic        request_done;
   logic        request_done_seen;
   logic        core_restarting;
+  logic        table_written;
+  logic        table_written_seen;
+  logic        table_written_start;
+  logic        write_landed;
   logic [31:0] table_read_hold;
 
   logic [3:0]  status_view;
@@ -164,13 +170,16 @@ module sabf_register_port #(
 
   assign decode_step = state == PORT_DECODE;
   assign core_refused = (decode_step && core_resource && core_in_reset)
-                        || (state == PORT_WAIT && core_in_reset);
+                        || (state == PORT_WAIT && core_in_reset && !write_landed);
   assign register_write = decode_step && access_write && !(core_resource && core_in_reset);
   assign start_request = decode_step && !core_in_reset
                          && ((select_table && (upper_word || !access_write))
                              || ((select_status || select_lost) && access_write));
   assign request_complete = request_done_seen == request_toggle;
 
+  // A table write has reached the macro once the write toggle differs from its value at the start.
+  assign write_landed = access_write && select_table && table_written_seen != table_written_start;
+
   // REGISTER READ DATA
   logic [31:0] register_data;
 
@@ -225,7 +234,7 @@ module sabf_register_port #(
     end
     if (state == PORT_WAIT) begin
       respond = core_in_reset || request_complete;
-      if (core_in_reset)
+      if (core_in_reset && !write_landed)
         response = SLVERR;
       else
         response_data = table_read_hold;
@@ -367,6 +376,20 @@ module sabf_register_port #(
       lower_stage <= access_data;
   end
 
+  // WRITE RECORD
+  // The toggle reaches the port no later than the core reset that follows the write, since both
+  // cross on one register and the toggle flips at the macro's edge.
+  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
+    if (!cfg_reset_n) begin
+      table_written_seen <= 1'b0;
+      table_written_start <= 1'b0;
+    end else begin
+      table_written_seen <= table_written;
+      if (start_request)
+        table_written_start <= table_written_seen;
+    end
+  end
+
   // CROSSING
   // The request toggle restarts at 0 whenever the port sees the core in reset, as the clk side
   // copies do, so no stale toggle starts an access after either reset.
@@ -414,7 +437,10 @@ module sabf_register_port #(
     .table_write_data(table_write_data),
     .table_upper(table_upper),
     .table_done(table_done),
-    .table_read_data(table_read_data)
+    .table_read_data(table_read_data),
+    .table_macro_enable(table_macro_enable),
+    .table_macro_write(table_macro_write),
+    .table_written(table_written)
   );
 
 endmodule
diff --git a/rtl/sabf_sequencer.sv b/rtl/sabf_sequencer.sv
index 6892cdc..80059e1 100644
--- a/rtl/sabf_sequencer.sv
+++ b/rtl/sabf_sequencer.sv
@@ -59,7 +59,6 @@ module sabf_sequencer #(
   output logic        opening,
   output logic [1:0]  stream_user,
   input  logic        out_valid,
-  input  logic        skid_valid,
   input  logic        line_tready
 );
 
@@ -336,8 +335,10 @@ module sabf_sequencer #(
 
   // BLOCK ENABLE
   // The enable is computed for the coming cycle: a phase 1 cycle loads a sample, a phase 0 cycle may push a word.
-  // line_tready enters through logic, so with the output and skid registers full the gated registers stop on
-  // the second edge after it falls; with room left they push at most two more words, within four cycles.
+  // In a pass that streams, the lanes advance only while line_tready is high or the output register is empty.
+  // line_tready enters through logic, so with a word held they stop on the second edge after it falls, and the
+  // skid register takes the word of a push already under way. A pass whose output register is empty runs until
+  // it offers a word, since a sink may wait for line_tvalid before it raises line_tready.
   assign running_next = start | (running & ~completes);
   assign phase_next = advance ^ phase;
   assign step_next = (advance & phase) ? (completes ? 10'd0 : step + 10'd1) : step;
@@ -346,7 +347,7 @@ module sabf_sequencer #(
   assign cut_next = ~start & (cut | cut_set);
   assign needs_sample_next = ~drain_next & ~cut_next & (step_next < {1'b0, echo_length});
   assign input_ready = ~phase_next | ~needs_sample_next | head_valid_next | (fifo_empty & ~capture_open);
-  assign output_ready = ~streaming_next | phase_next | ~skid_valid | line_tready;
+  assign output_ready = ~streaming_next | ~out_valid | line_tready;
   assign advance_next = running_next & input_ready & output_ready;
 
   always_ff @(posedge clk or negedge core_reset_n) begin
@@ -443,14 +444,15 @@ module sabf_sequencer #(
   assign core_lost = lost_firings;
 
   // ASSERTIONS
-  // The backpressure check keeps four cycles of line_tready holding back a word of a streaming firing.
+  // The backpressure check keeps four cycles of line_tready holding back a word in the output register; no
+  // pass that streams may then advance.
   logic [3:0] held_back;
 
   always_ff @(posedge clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       held_back <= 4'd0;
     end else begin
-      held_back <= {held_back[2:0], streaming & out_valid & ~line_tready};
+      held_back <= {held_back[2:0], out_valid & ~line_tready};
     end
   end
 
@@ -460,7 +462,7 @@ module sabf_sequencer #(
       load_when_idle: assert (!load_start || !load_busy);
       start_at_step_zero: assert (!(start && !running) || (step == 10'd0 && !phase));
       arm_with_empty_buffer: assert (!arm || (fifo_empty && !capture_active));
-      stop_on_backpressure: assert (!advance || held_back != 4'hf);
+      stop_on_backpressure: assert (!(advance && streaming) || held_back != 4'hf);
     end
   end
 

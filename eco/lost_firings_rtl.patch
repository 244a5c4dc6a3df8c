Lost-firing count (LOST_FIRINGS at 0x01C), the RTL part of ECO 1 on release 1.0.

diff -ru a/rtl/sabf.sv b/rtl/sabf.sv
--- a/rtl/sabf.sv	2026-12-21 00:04:09.650019415 +0000
+++ b/rtl/sabf.sv	2026-12-21 00:04:13.083464267 +0000
@@ -55,6 +55,7 @@
   logic                        core_run;
   logic [8:0]                  core_n_echo;
   logic [3:0]                  core_status_clear;
+  logic                        core_lost_clear;
   logic                        table_request;
   logic                        table_write;
   logic [INDEX_BITS-1:0]       table_index;
@@ -67,6 +68,7 @@
   logic                        core_busy;
   logic [31:0]                 core_firing;
   logic [15:0]                 core_period;
+  logic [15:0]                 core_lost;
 
   logic                        arm;
   logic                        accepting;
@@ -187,6 +189,7 @@
     .core_run          (core_run),
     .core_n_echo       (core_n_echo),
     .core_status_clear (core_status_clear),
+    .core_lost_clear   (core_lost_clear),
     .table_request     (table_request),
     .table_write       (table_write),
     .table_index       (table_index),
@@ -198,7 +201,8 @@
     .core_armed        (core_armed),
     .core_busy         (core_busy),
     .core_firing       (core_firing),
-    .core_period       (core_period)
+    .core_period       (core_period),
+    .core_lost         (core_lost)
   );
 
   // INPUT CAPTURE AND ECHO BUFFER
@@ -261,11 +265,13 @@
     .core_run          (core_run),
     .core_n_echo       (core_n_echo),
     .core_status_clear (core_status_clear),
+    .core_lost_clear   (core_lost_clear),
     .core_status       (core_status),
     .core_armed        (core_armed),
     .core_busy         (core_busy),
     .core_firing       (core_firing),
     .core_period       (core_period),
+    .core_lost         (core_lost),
     .capture_active    (capture_active),
     .capture_open      (capture_open),
     .overflow_event    (overflow_event),
diff -ru a/rtl/sabf_crossing_bank.sv b/rtl/sabf_crossing_bank.sv
--- a/rtl/sabf_crossing_bank.sv	2026-12-21 00:04:09.650171247 +0000
+++ b/rtl/sabf_crossing_bank.sv	2026-12-21 00:04:18.942179586 +0000
@@ -16,7 +16,7 @@
   input  logic [$clog2(64 * LANES) - 1:0]    request_index,
   input  logic                               request_upper,
   input  logic [63:0]                        request_data,
-  input  logic [3:0]                         request_clear,
+  input  logic [4:0]                         request_clear,       // [4] clears the lost-firing count
   output logic                               core_restarting,
   output logic                               request_done,
   output logic [31:0]                        read_data,
@@ -25,6 +25,7 @@
   output logic                               core_run,
   output logic [8:0]                         core_n_echo,
   output logic [3:0]                         core_status_clear,
+  output logic                               core_lost_clear,
   output logic                               table_request,
   output logic                               table_write,
   output logic [$clog2(64 * LANES) - 1:0]    table_index,
@@ -140,7 +141,7 @@
   end
 
   // status clear
-  logic [3:0] clear_mask;
+  logic [4:0] clear_mask;
 
   always_ff @(posedge clk or negedge core_reset_n) begin
     if (!core_reset_n)
@@ -149,7 +150,8 @@
       clear_mask <= request_clear;
   end
 
-  assign core_status_clear = clear_launched ? clear_mask : 4'b0;
+  assign core_status_clear = clear_launched ? clear_mask[3:0] : 4'b0;
+  assign core_lost_clear = clear_launched && clear_mask[4];
 
   // READ DATA
   // No reset: a core reset that arrives after table_done but before the port has taken the
diff -ru a/rtl/sabf_register_port.sv b/rtl/sabf_register_port.sv
--- a/rtl/sabf_register_port.sv	2026-12-21 00:04:09.650545460 +0000
+++ b/rtl/sabf_register_port.sv	2026-12-21 00:04:18.940924068 +0000
@@ -34,6 +34,7 @@
   output logic        core_run,
   output logic [8:0]  core_n_echo,
   output logic [3:0]  core_status_clear,
+  output logic        core_lost_clear,
   output logic        table_request,
   output logic        table_write,
   output logic [$clog2(64*LANES)-1:0] table_index,
@@ -47,7 +48,8 @@
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0] core_firing,         // bits 15:11 read 0
   /* verilator lint_on UNUSEDSIGNAL */
-  input  logic [15:0] core_period
+  input  logic [15:0] core_period,
+  input  logic [15:0] core_lost
 );
 
   localparam int INDEX_WIDTH = $clog2(64 * LANES);
@@ -65,6 +67,7 @@
   localparam logic [9:0] FIRING_WORD = 10'd4;
   localparam logic [9:0] PERIOD_WORD = 10'd5;
   localparam logic [9:0] ID_WORD = 10'd6;
+  localparam logic [9:0] LOST_FIRINGS_WORD = 10'd7;
 
   localparam logic [8:0] N_ECHO_DEFAULT = 9'd480;
   localparam logic [31:0] N_ECHO_LIMIT = 32'd496;
@@ -105,6 +108,7 @@
   logic [10:0] firing_number_view;
   logic [15:0] firing_count_view;
   logic [15:0] period_view;
+  logic [15:0] lost_view;
 
   assign axi_awready = write_ready;
   assign axi_wready = write_ready;
@@ -125,6 +129,7 @@
   logic       select_firing;
   logic       select_period;
   logic       select_id;
+  logic       select_lost;
   logic       select_table;
   logic       mapped;
   logic       core_resource;
@@ -142,11 +147,12 @@
   assign select_firing = !table_window && register_word == FIRING_WORD;
   assign select_period = !table_window && register_word == PERIOD_WORD;
   assign select_id = !table_window && register_word == ID_WORD;
+  assign select_lost = !table_window && register_word == LOST_FIRINGS_WORD;
   assign select_table = table_window && 32'(table_entry) < ENTRIES;
 
   assign mapped = select_ctrl || select_n_echo || select_status || select_port_status
-                  || select_firing || select_period || select_id || select_table;
-  assign core_resource = select_status || select_firing || select_period || select_table;
+                  || select_firing || select_period || select_id || select_lost || select_table;
+  assign core_resource = select_status || select_firing || select_period || select_lost || select_table;
   assign n_echo_legal = access_data != 32'd0 && access_data <= N_ECHO_LIMIT;
 
   // ACCESS STEPS
@@ -162,7 +168,7 @@
   assign register_write = decode_step && access_write && !(core_resource && core_in_reset);
   assign start_request = decode_step && !core_in_reset
                          && ((select_table && (upper_word || !access_write))
-                             || (select_status && access_write));
+                             || ((select_status || select_lost) && access_write));
   assign request_complete = request_done_seen == request_toggle;
 
   // REGISTER READ DATA
@@ -189,6 +195,8 @@
     end
     if (select_period)
       register_data[15:0] = period_view;
+    if (select_lost)
+      register_data[15:0] = lost_view;
     if (select_id) begin
       register_data[31:16] = ID_CODE;
       register_data[7:0] = 8'(LANES);
@@ -315,6 +323,7 @@
       firing_number_view <= '0;
       firing_count_view <= '0;
       period_view <= '0;
+      lost_view <= '0;
     end else if (read_taken) begin
       status_view <= core_status;
       armed_view <= core_armed;
@@ -322,6 +331,7 @@
       firing_number_view <= core_firing[10:0];
       firing_count_view <= core_firing[31:16];
       period_view <= core_period;
+      lost_view <= core_lost;
     end
   end
 
@@ -390,13 +400,14 @@
     .request_index(INDEX_WIDTH'(table_entry)),
     .request_upper(upper_word),
     .request_data({access_data, lower_stage}),
-    .request_clear(access_data[3:0]),
+    .request_clear({select_lost, select_status ? access_data[3:0] : 4'd0}),
     .core_restarting(core_restarting),
     .request_done(request_done),
     .read_data(table_read_hold),
     .core_run(core_run),
     .core_n_echo(core_n_echo),
     .core_status_clear(core_status_clear),
+    .core_lost_clear(core_lost_clear),
     .table_request(table_request),
     .table_write(table_write),
     .table_index(table_index),
diff -ru a/rtl/sabf_sequencer.sv b/rtl/sabf_sequencer.sv
--- a/rtl/sabf_sequencer.sv	2026-12-21 00:04:09.650638231 +0000
+++ b/rtl/sabf_sequencer.sv	2026-12-21 00:04:13.084625703 +0000
@@ -8,11 +8,13 @@
   input  logic        core_run,
   input  logic [8:0]  core_n_echo,
   input  logic [3:0]  core_status_clear,
+  input  logic        core_lost_clear,
   output logic [3:0]  core_status,
   output logic        core_armed,
   output logic        core_busy,
   output logic [31:0] core_firing,
   output logic [15:0] core_period,
+  output logic [15:0] core_lost,
 
   input  logic        capture_active,
   input  logic        capture_open,
@@ -388,6 +390,19 @@
     end
   end
 
+  // LOST FIRINGS
+  // A loss in the cycle of a clear is counted after the clear.
+  logic [15:0] lost_firings;
+
+  always_ff @(posedge clk or negedge core_reset_n) begin
+    if (!core_reset_n)
+      lost_firings <= 16'd0;
+    else if (core_lost_clear)
+      lost_firings <= {15'd0, overflow_event};
+    else if (overflow_event && lost_firings != 16'hffff)
+      lost_firings <= lost_firings + 16'd1;
+  end
+
   // FIRING AND PERIOD
   always_ff @(posedge clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
@@ -425,6 +440,7 @@
   assign core_busy = running;
   assign core_firing = {firing_count, 5'd0, last_firing};
   assign core_period = period;
+  assign core_lost = lost_firings;
 
   // ASSERTIONS
   // The backpressure check keeps four cycles of line_tready holding back a word of a streaming firing.

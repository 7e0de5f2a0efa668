diff --git a/rtl/cor_replica.sv b/rtl/cor_replica.sv
index 7a1803c..4ecb668 100644
--- a/rtl/cor_replica.sv
+++ b/rtl/cor_replica.sv
@@ -15,6 +15,8 @@ module cor_replica #(
   input  logic [7:0]                     code_wr_addr,
   input  logic [15:0]                    code_wr_data,
   output logic                           code_wr_ready,
+  output logic                           code_wr_held,
+  output logic [1:0]                     code_wr_code,
   output logic [2*4*4*LAGS_PER_PASS-1:0] weight
 );
 
@@ -261,6 +263,10 @@ module cor_replica #(
   assign writing = write_pending & !reading;
   assign code_wr_ready = !write_pending;
 
+  // A word that the port does not take in this cycle, and the code that it belongs to.
+  assign code_wr_held = write_pending & reading;
+  assign code_wr_code = write_address[7:6];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       turn <= '0;
diff --git a/rtl/cor_sequencer.sv b/rtl/cor_sequencer.sv
index 6e381aa..5c6db2c 100644
--- a/rtl/cor_sequencer.sv
+++ b/rtl/cor_sequencer.sv
@@ -27,6 +27,8 @@ module cor_sequencer
   input  logic        run,
   input  logic [1:0]  code_sel,
   input  logic [3:0]  code_loaded,
+  input  logic        code_wr_held,
+  input  logic [1:0]  code_wr_code,
 
   // STATUS AND EVENTS
   output logic        map_running,
@@ -139,9 +141,17 @@ module cor_sequencer
   end
 
   // MAP ADMISSION
+  // A map is refused when its code is not loaded, or when a word of its code still waits in the
+  // generator's write buffer at the map start and the port does not take it in that cycle: pass 0's
+  // preload would read the word's old contents. That is the only word of the map's code that can
+  // still be on its way, since the decoder handles the REG_WRITE of CODE_SEL only after its last
+  // code word has left for the buffer, and refuses code writes to the selected code.
   logic map_enabled;
   logic map_code_ready;
   logic map_accept;
+  logic code_late;
+
+  assign code_late = code_wr_held & (code_wr_code == code_sel);
 
   assign map_accept = interval_done & map_enabled & map_code_ready;
 
@@ -153,7 +163,7 @@ module cor_sequencer
     end else begin
       if (gen_map_start) begin
         map_enabled <= run;
-        map_code_ready <= code_loaded[code_sel];
+        map_code_ready <= code_loaded[code_sel] & ~code_late;
       end
       map_refuse_event <= interval_done & map_enabled & ~map_code_ready;
     end
diff --git a/rtl/cor_top.sv b/rtl/cor_top.sv
index 1172e6a..c521322 100644
--- a/rtl/cor_top.sv
+++ b/rtl/cor_top.sv
@@ -66,6 +66,8 @@ module cor_top
   logic                   run;
   logic [1:0]             code_sel;
   logic [3:0]             code_loaded;
+  logic                   code_wr_held;
+  logic [1:0]             code_wr_code;
   logic                   map_running;
   logic [2:0]             map_seq;
   logic                   abort_event;
@@ -93,6 +95,8 @@ module cor_top
     .run              (run),
     .code_sel         (code_sel),
     .code_loaded      (code_loaded),
+    .code_wr_held     (code_wr_held),
+    .code_wr_code     (code_wr_code),
     .map_running      (map_running),
     .map_seq          (map_seq),
     .abort_event      (abort_event),
@@ -162,6 +166,8 @@ module cor_top
     .code_wr_addr  (code_wr_addr),
     .code_wr_data  (code_wr_data),
     .code_wr_ready (code_wr_ready),
+    .code_wr_held  (code_wr_held),
+    .code_wr_code  (code_wr_code),
     .weight        (rep_weight)
   );
 

--- a/rtl/hib.sv
+++ b/rtl/hib.sv
@@ -233,6 +233,7 @@
   logic                marker_pending;
   logic                empty;
   logic                frame_done;
+  logic [15:0]         clip_flags;
   logic                bist_read;
   logic                bist_write;
   logic [8:0]          bist_addr;
@@ -256,6 +257,7 @@
     .empty          (empty),
     .resume         (resume),
     .frame_done     (frame_done),
+    .clip_flags     (clip_flags),
     .bist_en        (bist_en),
     .bist_read      (bist_read),
     .bist_write     (bist_write),
@@ -328,6 +330,7 @@
     .drain_busy        (drain_busy),
     .marker_pending    (marker_pending),
     .frame_done        (frame_done),
+    .clip_flags        (clip_flags),
     .mbist_busy        (mbist_busy),
     .mbist_done        (mbist_done),
     .mbist_refused     (mbist_refused),
--- a/rtl/hib_bank.sv
+++ b/rtl/hib_bank.sv
@@ -2,7 +2,8 @@
 // merge queue is read at the edge that loads the read stage, and its word is
 // registered beside the macro at the next edge. In the add stage the word plus
 // the increment goes to port B and is written at the edge after that. Sweeps
-// from frame control use the same stages to drain or clear a word.
+// from frame control use the same stages to drain or clear a word. A clipped
+// increment sets its view's saturation flag, and the frame's last beat clears it.
 module hib_bank
   import hib_pkg::*;
 #(
@@ -25,8 +26,10 @@
   input  logic                             bist_write,
   input  logic [ADDR_WIDTH-1:0]            bist_addr,
   input  logic [31:0]                      bist_wdata,
+  input  logic                             frame_done,
   output logic [31:0]                      read_data,
-  output logic                             busy
+  output logic                             busy,
+  output logic [1:0]                       clip_flags
 );
 
   logic                             start;
@@ -144,4 +147,23 @@
 
   assign busy = reading_valid | adding_valid;
 
+  // Saturation flags
+  // These run on the free clock, because the frame's last beat may be taken
+  // in a cycle in which none of the bank's gates is open.
+  logic [1:0] clipped;
+
+  for (genvar view = 0; view < 2; view++) begin : gen_clipped
+    assign clipped[view] = adding_valid & ~adding_zero & sum[view][16];
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_flags <= '0;
+    end else if (frame_done) begin
+      clip_flags <= '0;
+    end else begin
+      clip_flags <= clip_flags | clipped;
+    end
+  end
+
 endmodule
--- a/rtl/hib_bin.sv
+++ b/rtl/hib_bin.sv
@@ -18,6 +18,7 @@
   output logic              empty,
   output logic              resume,
   output logic              frame_done,
+  output logic [15:0]       clip_flags,
   input  logic              bist_en,
   input  logic              bist_read,
   input  logic              bist_write,
@@ -63,6 +64,7 @@
   logic [BANKS-1:0][1:0][FOLD_WIDTH-1:0]                 retire_hits;
   logic [BANKS-1:0][31:0]                                bank_data;
   logic [BANKS-1:0]                                      bank_busy;
+  logic [BANKS-1:0][1:0]                                 bank_clip_flags;
 
   // Frame control and readout
   logic [BANKS-1:0]                                      sweep_read;
@@ -153,9 +155,14 @@
       .bist_write  (bist_write),
       .bist_addr   (bist_addr),
       .bist_wdata  (bist_wdata),
+      .frame_done  (frame_done),
       .read_data   (bank_data[bank]),
-      .busy        (bank_busy[bank])
+      .busy        (bank_busy[bank]),
+      .clip_flags  (bank_clip_flags[bank])
     );
+
+    assign clip_flags[bank] = bank_clip_flags[bank][0];
+    assign clip_flags[BANKS + bank] = bank_clip_flags[bank][1];
   end
 
   assign bist_rdata = bank_data;
--- a/rtl/hib_regs.sv
+++ b/rtl/hib_regs.sv
@@ -33,6 +33,7 @@
   input  logic                      drain_busy,
   input  logic                      marker_pending,
   input  logic                      frame_done,
+  input  logic [15:0]               clip_flags,
 
   // Memory BIST
   input  logic                      mbist_busy,
@@ -57,6 +58,7 @@
   localparam logic [5:0] REG_MBIST_RESULT = 6'd4;
   localparam logic [5:0] REG_TABLE_SEL = 6'd5;
   localparam logic [5:0] REG_FRAMES = 6'd6;
+  localparam logic [5:0] REG_SATURATED = 6'd7;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -70,6 +72,7 @@
   logic        run;
   logic [2:0]  table_select;
   logic [31:0] frames;
+  logic [15:0] saturated;
 
   // Core reset state
   // A plain register tells the APB side that the core is out of reset, so the
@@ -104,10 +107,10 @@
 
   assign word = request_address[5:0];
   assign is_table = request_address[9];
-  assign is_local = (request_address[9:6] == 4'd0) && (word <= REG_FRAMES);
+  assign is_local = (request_address[9:6] == 4'd0) && (word <= REG_SATURATED);
   assign is_config = (request_address[9:6] == 4'd1) && (word <= 6'd8);
   assign is_counter = (request_address[9:6] == 4'd2) && (word[3:0] <= 4'd2);
-  assign is_read_only = is_counter || (is_local && ((word == REG_ID) || (word == REG_STATUS) || (word == REG_MBIST_RESULT) || (word == REG_FRAMES)));
+  assign is_read_only = is_counter || (is_local && ((word == REG_ID) || (word == REG_STATUS) || (word == REG_MBIST_RESULT) || (word == REG_FRAMES) || (word == REG_SATURATED)));
 
   assign access_error = !(is_table || is_local || is_config || is_counter) || (request_write && is_read_only) || (is_table && mbist_busy);
   assign lane_access = !access_error && !is_local;
@@ -208,6 +211,7 @@
       REG_MBIST_RESULT: local_rdata = {16'd0, mbist_result};
       REG_TABLE_SEL: local_rdata = {29'd0, table_select};
       REG_FRAMES: local_rdata = frames;
+      REG_SATURATED: local_rdata = {frames[15:0], saturated};
       default: local_rdata = '0;
     endcase
   end
@@ -288,4 +292,15 @@
     end
   end
 
+  // Saturation status
+  // The flags are taken at the edge at which the frame counter counts, so
+  // the upper half of the register is the counter's own low half.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated <= '0;
+    end else if (frame_done) begin
+      saturated <= clip_flags;
+    end
+  end
+
 endmodule

--- a/rtl/hib_lane.sv
+++ b/rtl/hib_lane.sv
@@ -59,6 +59,7 @@
   logic               lane_rst_n;
   logic               admit_event;
   logic               admit_marker;
+  logic               discard_delayed;
   logic [43:0]        head_event;
   logic               table_slot;
   logic               table_write;
@@ -114,6 +115,7 @@
     .evt_data        (evt_data),
     .csr_admit       (csr_admit),
     .csr_resume      (csr_resume),
+    .discard_delayed (discard_delayed),
     .table_slot      (table_slot),
     .table_busy_next (table_busy_next),
     .release_pop     (release_pop),
@@ -266,7 +268,8 @@
     .axial_origin    (axial_origin),
     .tof_scale       (tof_scale),
     .fov_min         (fov_min),
-    .vscale          (vscale)
+    .vscale          (vscale),
+    .discard_delayed (discard_delayed)
   );
 
   // Memory BIST
--- a/rtl/hib_lane_ingress.sv
+++ b/rtl/hib_lane_ingress.sv
@@ -6,7 +6,9 @@
 // access takes the cycle and the credit counter shows room in the egress
 // FIFO for everything in flight. A marker sets the frame hold until
 // csr_resume. csr_admit is registered here, so it takes effect one cycle
-// later, and csr_idle stays low while a waiting word can still get in.
+// later, and csr_idle stays low while a waiting word can still get in. With
+// discard_delayed set, an event word flagged in bit 45 leaves the head as if
+// admitted but takes no credit and makes no increment.
 module hib_lane_ingress #(
   parameter int CREDITS = 14
 ) (
@@ -18,6 +20,7 @@
   input  logic [47:0] evt_data,
   input  logic        csr_admit,
   input  logic        csr_resume,
+  input  logic        discard_delayed,
   input  logic        table_slot,
   input  logic        table_busy_next,
   input  logic        release_pop,
@@ -34,6 +37,8 @@
   logic                   skid_valid;
   logic [44:0]            head_word;
   logic [44:0]            skid_word;
+  logic                   head_delayed;
+  logic                   skid_delayed;
   logic                   admit_enable;
   logic                   hold;
   logic                   credit_ok;
@@ -41,6 +46,8 @@
 
   logic                   take;
   logic                   admit;
+  logic                   head_discard;
+  logic                   credit_used;
   logic                   head_free;
   logic                   head_valid_next;
   logic                   skid_valid_next;
@@ -49,11 +56,18 @@
   logic                   head_clk;
   logic                   skid_clk;
 
+  // Delayed-coincidence discard
+  // The term comes from registers alone and gates only the event and credit
+  // terms after admit, so the head, skid and evt_ready logic and the
+  // clock-gate enables keep their form and take stays off this path.
+  assign head_discard = discard_delayed & head_delayed & !head_word[44];
+
   // Handshake and admission
   assign take = evt_valid & evt_ready;
   assign admit = head_valid & admit_enable & !hold & !table_slot & credit_ok;
-  assign admit_event = admit & !head_word[44];
+  assign admit_event = admit & !head_word[44] & !head_discard;
   assign admit_marker = admit & head_word[44];
+  assign credit_used = admit & !head_discard;
   assign head_event = head_word[43:0];
 
   assign head_free = !head_valid | admit;
@@ -61,7 +75,7 @@
   assign skid_valid_next = !head_free & (skid_valid | take);
   assign hold_next = admit_marker | (hold & !csr_resume);
   assign in_flight_next = in_flight
-                        + COUNT_WIDTH'(admit)
+                        + COUNT_WIDTH'(credit_used)
                         - COUNT_WIDTH'(release_pop)
                         - COUNT_WIDTH'(release_drop);
 
@@ -114,4 +128,20 @@
     skid_word <= evt_data[44:0];
   end
 
+  // Delayed flags
+  // Bit 45 is kept raw on free-running flops whose enables leave out take,
+  // the last arrival on the event link. A flag loaded without its word is
+  // never read.
+  always_ff @(posedge clk) begin
+    if (head_free) begin
+      head_delayed <= skid_valid ? skid_delayed : evt_data[45];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!head_free & !skid_valid) begin
+      skid_delayed <= evt_data[45];
+    end
+  end
+
 endmodule
--- a/rtl/hib_lane_regs.sv
+++ b/rtl/hib_lane_regs.sv
@@ -28,7 +28,8 @@
   output logic [15:0]      axial_origin,
   output logic [15:0]      tof_scale,
   output logic [2:0][15:0] fov_min,
-  output logic [2:0][15:0] vscale
+  output logic [2:0][15:0] vscale,
+  output logic             discard_delayed
 );
 
   typedef enum logic [1:0] {
@@ -109,9 +110,9 @@
                          | (state_next == REQUEST_DATA);
 
   // Configuration
-  logic [8:0] config_write;
+  logic [9:0] config_write;
 
-  for (genvar register = 0; register < 9; register++) begin : g_config_write
+  for (genvar register = 0; register < 10; register++) begin : g_config_write
     assign config_write[register] = serve_register & request_write & (index == 5'(register));
   end
 
@@ -162,6 +163,18 @@
     );
   end
 
+  // Event filter
+  // A plain flop with a load enable rather than a gated register, because
+  // the metal change builds it from a spare scan flop on the ungated clock
+  // with a hold multiplexer on D.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      discard_delayed <= 1'b0;
+    end else if (config_write[9]) begin
+      discard_delayed <= request_wdata[0];
+    end
+  end
+
   // Counters
   hib_lane_counter u_events (
     .clk       (clk),
@@ -199,6 +212,7 @@
       5'd6:    register_data = {16'd0, vscale[0]};
       5'd7:    register_data = {16'd0, vscale[1]};
       5'd8:    register_data = {16'd0, vscale[2]};
+      5'd9:    register_data = {31'd0, discard_delayed};
       5'd16:   register_data = events;
       5'd17:   register_data = dropped;
       5'd18:   register_data = markers;
--- a/rtl/hib_regs.sv
+++ b/rtl/hib_regs.sv
@@ -108,7 +108,7 @@
   assign word = request_address[5:0];
   assign is_table = request_address[9];
   assign is_local = (request_address[9:6] == 4'd0) && (word <= REG_SATURATED);
-  assign is_config = (request_address[9:6] == 4'd1) && (word <= 6'd8);
+  assign is_config = (request_address[9:6] == 4'd1) && (word <= 6'd9);
   assign is_counter = (request_address[9:6] == 4'd2) && (word[3:0] <= 4'd2);
   assign is_read_only = is_counter || (is_local && ((word == REG_ID) || (word == REG_STATUS) || (word == REG_MBIST_RESULT) || (word == REG_FRAMES) || (word == REG_SATURATED)));
 

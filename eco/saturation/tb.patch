--- a/tb/hib_reference_pkg.sv
+++ b/tb/hib_reference_pkg.sv
@@ -177,6 +177,11 @@
     return (z << 8) | (y << 4) | x;
   endfunction
 
+  // Bank of a voxel, {z[0], y[0], x[0]}
+  function automatic int voxel_bank(input int voxel);
+    return (((voxel >> 8) & 1) << 2) | (((voxel >> 4) & 1) << 1) | (voxel & 1);
+  endfunction
+
   function automatic int result_voxel(input lane_result_t result);
     return voxel_index(result.x, result.y, result.z);
   endfunction
--- a/tb/hib_tb.sv
+++ b/tb/hib_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [11:0] REG_MBIST_RESULT = 12'h010;
   localparam logic [11:0] REG_TABLE_SEL = 12'h014;
   localparam logic [11:0] REG_FRAMES = 12'h018;
+  localparam logic [11:0] REG_SATURATED = 12'h01C;
   localparam logic [11:0] REG_CONFIG = 12'h100;
   localparam logic [11:0] REG_LANE = 12'h200;
   localparam logic [11:0] TABLE_WINDOW = 12'h800;
@@ -40,6 +41,7 @@
   localparam int RO_RANDOM = 1;
   localparam int RO_STALLS = 2;
   localparam int RO_HOLD = 3;
+  localparam int RO_END_STALLS = 4;
 
   localparam int APB_MAX_CYCLES = 9;
 
@@ -316,6 +318,9 @@
   longint last_event_cycle [4];
   longint first_accept_since_release = -1;
 
+  // SATURATED[15:0] as the last drained frame leaves it
+  logic [15:0] saturated_flags = '0;
+
   // Results of the last drained frame
   int last_frame_events = 0;
   longint last_frame_first_event = 0;
@@ -340,6 +345,7 @@
   int ro_stall_left = 0;
   int ro_beat = 0;
   bit ro_stall_pending = 1'b0;
+  bit ro_release = 1'b0;
   logic [63:0] ro_held_data;
   logic ro_held_last;
   bit first_valid_seen = 1'b0;
@@ -524,6 +530,7 @@
     config_shadow = '{default: 16'h0};
     run_shadow = 1'b0;
     frames_drained = 0;
+    saturated_flags = '0;
     ro_beat = 0;
     ro_stall_pending = 1'b0;
     first_valid_seen = 1'b0;
@@ -587,9 +594,22 @@
     return (count > COUNT_MAX) ? COUNT_MAX : count;
   endfunction
 
+  // A view's flag is set when the frame's increments of one of its counts add
+  // up to more than 65535, whatever their order and folding
+  function automatic logic [15:0] expected_flags();
+    logic [15:0] flags;
+    flags = '0;
+    for (int view = 0; view < 2; view++)
+      for (int voxel = 0; voxel < VOXELS; voxel++)
+        if (expected_count[view][voxel] > COUNT_MAX)
+          flags[8 * view + voxel_bank(voxel)] = 1'b1;
+    return flags;
+  endfunction
+
   function automatic void frame_done();
     int slot;
     slot = frames_drained & 3;
+    saturated_flags = expected_flags();
     if (frame_mismatches != 0)
       fail($sformatf("frame %0d: %0d voxel counts differ from the reference", frames_drained,
                      frame_mismatches));
@@ -655,6 +675,13 @@
         end
         return random_below(3) != 0;
       end
+      RO_END_STALLS: begin
+        if (ro_beat < FRAME_BEATS - 8)
+          return 1'b1;
+        if (ro_beat == FRAME_BEATS - 1)
+          return ro_release;
+        return random_below(8) == 0;
+      end
       default: return 1'b0;
     endcase
   endfunction
@@ -1033,6 +1060,7 @@
                    $sformatf("%s: DROPPED of lane %0d", where, lane));
     end
     apb_expect(REG_FRAMES, 32'(frames_drained), $sformatf("%s: FRAMES", where));
+    apb_expect(REG_SATURATED, {16'(frames_drained), saturated_flags}, $sformatf("%s: SATURATED", where));
   endtask
 
   // Resets
@@ -2068,6 +2096,170 @@
     check_counters("after the repeat hits", 1'b1);
   endtask
 
+  // Saturation status (release 1.1)
+
+  // Repeat hits on one count from all four lanes in the same cycles, so that
+  // the crossbar folds them. Lane l sends hits[l].
+  task automatic push_repeat_hits(input int voxel, input int view, input int hits [4]);
+    logic [47:0] words [4];
+    for (int variant = 0; variant < 4; variant++)
+      words[variant] = voxel_event(voxel & 15, (voxel >> 4) & 15, voxel >> 8, view, 1'b1);
+    for (int lane = 0; lane < 4; lane++)
+      for (int hit = 0; hit < hits[lane]; hit++)
+        push_event(lane, words[(hit + lane) % 4]);
+  endtask
+
+  // Reads SATURATED while the frame's last beat is held, and lets the beat be
+  // taken a number of clk cycles after the read's setup phase, or before it
+  // for a negative offset. The read must return the whole state before that
+  // edge or the whole state after it. The offset seen is returned, since a
+  // read waits for the next apb_pclk edge.
+  task automatic read_across_last_beat(input int offset, input string where, output bit after_edge,
+                                       output int offset_seen);
+    logic [31:0] data;
+    logic [31:0] state_before;
+    logic [31:0] state_after;
+    bit error;
+    bit completed;
+    int target;
+    longint release_at;
+    target = frames_drained + 1;
+    while (ro_beat != FRAME_BEATS - 1 || ro_valid !== 1'b1)
+      wait_cycles(1);
+    wait_cycles(8);
+    state_before = {16'(frames_drained), saturated_flags};
+    fork
+      begin
+        if (offset < 0) begin
+          wait (ro_release);
+          wait_cycles(-offset);
+        end
+        apb_access(1'b0, REG_SATURATED, 32'h0, 4'h0, data, error, completed);
+      end
+      begin
+        if (offset >= 0) begin
+          wait (apb_psel === 1'b1);
+          wait_cycles(offset);
+        end
+        #1ns;
+        release_at = cycle;
+        ro_release = 1'b1;
+      end
+    join
+    offset_seen = int'(release_at - apb_start_cycle);
+    wait_frames(target, 200);
+    ro_release = 1'b0;
+    state_after = {16'(frames_drained), saturated_flags};
+    after_edge = (data === state_after);
+    if (error || (data !== state_before && data !== state_after))
+      fail($sformatf("%s: SATURATED read with the last beat taken %0d cycles after its setup returned %h, expected %h before the beat or %h after it",
+                     where, offset, data, state_before, state_after));
+    apb_expect(REG_FRAMES, 32'(frames_drained), $sformatf("%s: FRAMES", where));
+    apb_expect(REG_SATURATED, state_after, $sformatf("%s: SATURATED", where));
+  endtask
+
+  task automatic test_saturation();
+    int first_voxel;
+    int second_voxel;
+    int bulk_clip [4];
+    int bulk_exact [4];
+    int final_hits [4];
+    int border;
+    int before_in_row;
+    int offset;
+    int offset_seen;
+    bit after_edge;
+    bit after_seen;
+    string outcomes;
+    watchdog_ns = now_ns() + 1.5e6;
+
+    // The 65,600 hits above clipped view 0 of bank 7
+    apb_expect(REG_SATURATED, {16'(frames_drained), 16'h0080}, "SATURATED after one count clipped in bank 7");
+
+    // The last beat taken from 3 cycles before the setup phase of a
+    // SATURATED read on, one cycle later in each frame, until four reads in a
+    // row come before the beat (design review E4)
+    ro_policy = RO_END_STALLS;
+    border = -1;
+    before_in_row = 0;
+    after_seen = 1'b0;
+    outcomes = "";
+    for (offset = -3; offset <= 24 && before_in_row < 4; offset++) begin
+      for (int index = 0; index < 12; index++)
+        push_event(index % 4, inside_event());
+      send_markers();
+      read_across_last_beat(offset, "read across the last beat", after_edge, offset_seen);
+      outcomes = {outcomes, $sformatf(" %0d:%s", offset_seen, after_edge ? "after" : "before")};
+      if (after_edge) begin
+        after_seen = 1'b1;
+        before_in_row = 0;
+      end else begin
+        before_in_row++;
+        if (border < 0)
+          border = offset;
+      end
+    end
+    $display("SATURATED reads by offset of the last beat from their setup phase:%s", outcomes);
+    if (!after_seen || before_in_row < 4)
+      fail("the reads across the last beat did not see both sides of the edge");
+
+    // Design review E5. In bank 5 view 0 clips by one and view 1 ends at
+    // exactly 65535, and in bank 2 the other way round. Every count gets
+    // 65528 or 65527 hits four lanes at a time, then 8 more in one burst.
+    first_voxel = voxel_index(5, 4, 3);
+    second_voxel = voxel_index(4, 5, 2);
+    bulk_clip = '{16382, 16382, 16382, 16382};
+    bulk_exact = '{16382, 16382, 16382, 16381};
+    push_repeat_hits(first_voxel, 0, bulk_clip);
+    push_repeat_hits(first_voxel, 1, bulk_exact);
+    push_repeat_hits(second_voxel, 1, bulk_clip);
+    push_repeat_hits(second_voxel, 0, bulk_exact);
+    wait_lanes_empty(70000);
+    wait_cycles(40);
+
+    // Both views of the first word in the same cycles, then the second word
+    // one view after the other
+    for (int cycle_index = 0; cycle_index < 4; cycle_index++)
+      for (int lane = 0; lane < 4; lane++)
+        push_event(lane, voxel_event(5, 4, 3, lane / 2, 1'b1));
+    final_hits = '{2, 2, 2, 2};
+    push_repeat_hits(second_voxel, 1, final_hits);
+    for (int lane = 0; lane < 4; lane++)
+      push_idle(lane, 10);
+    push_repeat_hits(second_voxel, 0, final_hits);
+    send_markers();
+    offset = border - 1;
+    read_across_last_beat(offset, "end of the clipping frame", after_edge, offset_seen);
+    $display("SATURATED read at the end of the clipping frame, offset %0d: %s", offset_seen,
+             after_edge ? "after" : "before");
+    apb_expect(REG_SATURATED, {16'(frames_drained), 16'h0420},
+               "SATURATED with one view clipped and the other at 65535 in banks 5 and 2");
+    for (int view = 0; view < 2; view++)
+      if (seen_count[view][first_voxel] != COUNT_MAX || seen_count[view][second_voxel] != COUNT_MAX)
+        fail($sformatf("clipping frame: view %0d counts %0d and %0d, expected 65535", view,
+                       seen_count[view][first_voxel], seen_count[view][second_voxel]));
+
+    // A write to SATURATED is refused and changes nothing
+    apb_expect_error(1'b1, REG_SATURATED, 32'hFFFF_FFFF, 4'hF, "write to SATURATED");
+    apb_expect_error(1'b1, REG_SATURATED, 32'h0, 4'hF, "write to SATURATED");
+    apb_expect(REG_SATURATED, {16'(frames_drained), 16'h0420}, "SATURATED after refused writes");
+
+    // A clean frame with hits on both words (design review E1)
+    for (int index = 0; index < 8; index++) begin
+      push_event(index % 4, voxel_event(5, 4, 3, index & 1, 1'b1));
+      push_event((index + 1) % 4, voxel_event(4, 5, 2, index & 1, 1'b1));
+    end
+    send_markers();
+    if (!after_edge)
+      offset--;
+    read_across_last_beat(offset, "end of the clean frame", after_edge, offset_seen);
+    $display("SATURATED read at the end of the clean frame, offset %0d: %s", offset_seen,
+             after_edge ? "after" : "before");
+    apb_expect(REG_SATURATED, {16'(frames_drained), 16'h0000}, "SATURATED after a clean frame");
+    ro_policy = RO_RANDOM;
+    check_counters("after the saturation frames", 1'b1);
+  endtask
+
   // Frame boundaries: each marker followed at once by the next frame's
   // events (design review R6)
   task automatic test_frames();
@@ -2339,6 +2531,7 @@
     apb_expect(REG_MBIST_RESULT, 32'h0, "MBIST_RESULT after reset");
     apb_expect(REG_TABLE_SEL, 32'h0, "TABLE_SEL after reset");
     apb_expect(REG_FRAMES, 32'h0, "FRAMES after reset");
+    apb_expect(REG_SATURATED, 32'h0, "SATURATED after reset");
     for (int index = 0; index < CFG_REGISTERS; index++)
       apb_expect(REG_CONFIG + 12'(4 * index), 32'h0, $sformatf("configuration %0d after reset", index));
     for (int lane = 0; lane < 4; lane++)
@@ -2374,18 +2567,19 @@
     // The byte offset of the address is ignored
     apb_expect(REG_ID | 12'h1, ID_VALUE, "ID at offset 1");
     apb_expect(REG_ID | 12'h3, ID_VALUE, "ID at offset 3");
+    apb_expect(REG_SATURATED | 12'h2, 32'h0, "SATURATED at offset 2");
     apb_write(REG_CONFIG + 12'h6, 32'h1234);
     apb_expect(REG_CONFIG + 12'h4, 32'h1234, "AXIAL_ORIGIN written at offset 2");
     rw_value[3] = 32'h1234;
 
     // Unmapped addresses, read-only registers and partial strobes
-    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h124, 12'h1FC, 12'h20C, 12'h23C, 12'h24C,
+    unmapped = '{12'h020, 12'h0FC, 12'h124, 12'h1FC, 12'h20C, 12'h23C, 12'h24C,
                  12'h2CC, 12'h2FC, 12'h300, 12'h400, 12'h7FC};
     foreach (unmapped[index]) begin
       apb_expect_error(1'b0, unmapped[index], 32'h0, 4'h0, "unmapped address");
       apb_expect_error(1'b1, unmapped[index], 32'hFFFF_FFFF, 4'hF, "unmapped address");
     end
-    read_only = '{REG_ID, REG_STATUS, REG_MBIST_RESULT, REG_FRAMES};
+    read_only = '{REG_ID, REG_STATUS, REG_MBIST_RESULT, REG_FRAMES, REG_SATURATED};
     for (int lane = 0; lane < 4; lane++)
       for (int index = 0; index < 3; index++)
         read_only.push_back(REG_LANE + 12'(64 * lane + 4 * index));
@@ -2402,6 +2596,7 @@
     for (int index = 0; index < 11; index++)
       apb_expect(rw_address[index], rw_value[index], "register after the refused writes");
     apb_expect(REG_STATUS, 32'h0, "STATUS after the refused writes");
+    apb_expect(REG_SATURATED, 32'h0, "SATURATED after the refused writes");
     for (int lane = 0; lane < 4; lane++)
       for (int index = 0; index < 3; index++)
         apb_expect(REG_LANE + 12'(64 * lane + 4 * index), 32'h0, "lane counter after the refused writes");
@@ -2431,6 +2626,7 @@
     apb_expect(REG_CTRL, 32'h0, "CTRL after the core reset");
     apb_expect(REG_CONFIG, 32'h0, "RING_PITCH after the core reset");
     apb_expect(REG_TABLE_SEL, 32'h0, "TABLE_SEL after the core reset");
+    apb_expect(REG_SATURATED, 32'h0, "SATURATED after the core reset");
 
     // TAP: IDCODE after the power-on reset, from the first cycle
     tap_idle(3);
@@ -2698,6 +2894,25 @@
     check_counters("after the starts beside a marker", 1'b0);
   endtask
 
+  // MBIST between frames sets no flag and leaves SATURATED as it stands
+  task automatic test_saturation_mbist();
+    logic [31:0] status;
+    watchdog_ns = now_ns() + 0.5e6;
+    ro_policy = RO_ALWAYS;
+    set_run(1'b0);
+    apb_write(REG_MBIST_CTRL, 32'h1);
+    wait_mbist_done(60000, status);
+    apb_expect(REG_MBIST_RESULT, 32'h0, "MBIST_RESULT between frames");
+    apb_expect(REG_SATURATED, {16'(frames_drained), 16'h0000}, "SATURATED after MBIST between frames");
+    mbist_wiped_tables();
+    load_pool(32);
+    set_run(1'b1);
+    feed_all(FEED_INSIDE);
+    wait_cycles(200);
+    end_frame(8000);
+    check_counters("after MBIST between frames", 1'b0);
+  endtask
+
   // One faulty memory in each MBIST run: the result must name that memory
   // alone, so the fifteen good ones pass beside it
   task automatic mbist_fault_run(input hib_sram_fault_pkg::fault_kind_t kind, input string target,
@@ -2942,6 +3157,93 @@
     check_counters("after a core reset mid-drain", 1'b1);
   endtask
 
+  // SATURATED after a core reset, from its first cycle until it is served
+  task automatic expect_saturated_cleared(input string where);
+    logic [31:0] data;
+    bit error;
+    bit completed;
+    for (int attempt = 0; attempt < 10; attempt++) begin
+      apb_access(1'b0, REG_SATURATED, 32'h0, 4'h0, data, error, completed);
+      if (completed && !error) begin
+        if (data !== 32'h0)
+          fail($sformatf("SATURATED after %s is %h, expected 0", where, data));
+        return;
+      end
+    end
+    fail($sformatf("SATURATED read refused ten times after %s", where));
+  endtask
+
+  // Loads the crystals of one voxel column, for both views
+  task automatic load_column(input int x, input int y);
+    for (int crystal = 16 * y + x; crystal < 512; crystal += 256)
+      if (!table_loaded[crystal] || table_shadow[crystal] !== grid_word(crystal))
+        table_write(crystal, grid_word(crystal));
+  endtask
+
+  // Core resets with flags set, in mid-frame and in mid-drain
+  task automatic test_saturation_resets();
+    int slot;
+    int hits [4];
+    watchdog_ns = now_ns() + 1.0e6;
+    ro_policy = RO_RANDOM;
+
+    // View 0 of bank 0 clips, and the reset comes while the hits go on
+    load_column(2, 2);
+    for (int lane = 0; lane < 4; lane++)
+      feed_word[lane] = voxel_event(2, 2, 2, 0, 1'b0);
+    slot = frames_drained & 3;
+    feed_all(FEED_FIXED);
+    while (frame_event_count[slot] < 65600)
+      wait_cycles(100);
+    wait_cycles(random_range(20, 60));
+    #(real'(random_below(8)) * 1ns);
+    core_reset_pulse(100.0);
+    expect_saturated_cleared("a core reset in mid-frame");
+    wait_clear_done();
+
+    // The first frame after it clips view 1 of bank 3 alone
+    write_config(grid_config());
+    load_column(3, 3);
+    set_run(1'b1);
+    hits = '{16384, 16384, 16384, 16384};
+    push_repeat_hits(voxel_index(3, 3, 2), 1, hits);
+    wait_lanes_empty(20000);
+    end_frame(8000);
+    apb_expect(REG_SATURATED, {16'd1, 16'h0800}, "SATURATED of the first frame after a core reset in mid-frame");
+    check_counters("after the first frame after a core reset", 1'b1);
+
+    // View 1 of bank 6 clips, and the reset cuts the drain
+    load_column(2, 3);
+    for (int lane = 0; lane < 4; lane++)
+      feed_word[lane] = voxel_event(2, 3, 5, 1, 1'b0);
+    slot = frames_drained & 3;
+    feed_all(FEED_FIXED);
+    while (frame_event_count[slot] < 65540)
+      wait_cycles(100);
+    stop_feed();
+    wait_lanes_empty(100);
+    ro_policy = RO_ALWAYS;
+    send_markers();
+    while (ro_beat < 900)
+      wait_cycles(1);
+    #2.3ns;
+    core_reset_pulse(100.0);
+    expect_saturated_cleared("a core reset in mid-drain");
+    wait_clear_done();
+    apb_expect(REG_FRAMES, 32'h0, "FRAMES after a core reset in mid-drain");
+
+    // A clean frame after it
+    write_config(grid_config());
+    load_pool(32);
+    set_run(1'b1);
+    ro_policy = RO_RANDOM;
+    feed_all(FEED_INSIDE);
+    wait_cycles(300);
+    end_frame(8000);
+    apb_expect(REG_SATURATED, {16'd1, 16'h0000}, "SATURATED of the first frame after a core reset in mid-drain");
+    check_counters("after a core reset in a clipping drain", 1'b1);
+  endtask
+
   // Each reset in each cycle of an APB transfer (design review R11), and a
   // core reset in each cycle of a table write (S4)
   task automatic test_apb_resets();
@@ -3045,14 +3347,23 @@
       "workload": test_workload();
       "latency": test_latency();
       "vectors": test_vectors();
-      "fold": test_fold();
+      "fold": begin
+        test_fold();
+        test_saturation();
+      end
       "frames": test_frames();
       "readout": test_readout();
       "tables": test_tables();
       "registers": test_registers();
-      "mbist": test_mbist();
+      "mbist": begin
+        test_mbist();
+        test_saturation_mbist();
+      end
       "mbist_faults": test_mbist_faults();
-      "resets": test_resets();
+      "resets": begin
+        test_resets();
+        test_saturation_resets();
+      end
       "apb_resets": test_apb_resets();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase

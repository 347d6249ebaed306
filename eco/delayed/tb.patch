--- a/tb/hib_reference_pkg.sv
+++ b/tb/hib_reference_pkg.sv
@@ -15,6 +15,11 @@
 
   typedef logic [15:0] lane_config_t [CFG_REGISTERS];
 
+  // Event flags and EVENT_FILTER
+  localparam int MARKER_BIT = 44;
+  localparam int DELAYED_BIT = 45;
+  localparam int DISCARD_DELAYED = 0;
+
   typedef struct packed {
     logic       outside;
     logic       view;
@@ -173,6 +178,11 @@
     return result;
   endfunction
 
+  // Delayed event kept out by the filter
+  function automatic bit discarded(input logic [47:0] word, input logic [31:0] event_filter);
+    return event_filter[DISCARD_DELAYED] && word[DELAYED_BIT] && !word[MARKER_BIT];
+  endfunction
+
   function automatic int voxel_index(input int x, input int y, input int z);
     return (z << 8) | (y << 4) | x;
   endfunction
--- a/tb/hib_tb.sv
+++ b/tb/hib_tb.sv
@@ -12,6 +12,7 @@
   localparam logic [11:0] REG_FRAMES = 12'h018;
   localparam logic [11:0] REG_SATURATED = 12'h01C;
   localparam logic [11:0] REG_CONFIG = 12'h100;
+  localparam logic [11:0] REG_EVENT_FILTER = 12'h124;
   localparam logic [11:0] REG_LANE = 12'h200;
   localparam logic [11:0] TABLE_WINDOW = 12'h800;
 
@@ -35,6 +36,7 @@
   localparam int FEED_WITH_DROPS = 3;
   localparam int FEED_FIXED = 4;
   localparam int FEED_LIST = 5;
+  localparam int FEED_OWN_BANKS = 6;
 
   // Readout back-pressure
   localparam int RO_ALWAYS = 0;
@@ -321,6 +323,22 @@
   // SATURATED[15:0] as the last drained frame leaves it
   logic [15:0] saturated_flags = '0;
 
+  // Delayed-coincidence filter (release 2.1)
+  // A delayed event taken while filter_window is set may meet either value
+  // of EVENT_FILTER, so it is kept apart and settled from the counters.
+  logic [31:0] filter_shadow = '0;
+  bit filter_window = 1'b0;
+  int delayed_percent = -1;
+  logic [47:0] frame_either [4][4][$];
+  int frame_words [4];
+  longint frame_first_word [4];
+  int events_either [4];
+  int dropped_either [4];
+  int discards [4];
+  int either_excess = 0;
+  int last_frame_words = 0;
+  longint last_frame_first_word = 0;
+
   // Results of the last drained frame
   int last_frame_events = 0;
   longint last_frame_first_event = 0;
@@ -329,6 +347,7 @@
 
   // Images
   int expected_count [2][VOXELS];
+  int either_count [2][VOXELS];
   int seen_count [2][VOXELS];
 
   // Lane drivers: bit 48 of an item marks an idle cycle
@@ -493,16 +512,46 @@
                       random_below(4) == 0 ? random_range(-2048, 2047) : random_range(-256, 255));
   endfunction
 
+  // Events of lane n on banks 2n and 2n + 1 alone
+  // Only the central columns have their view 1 crystals loaded.
+  function automatic logic [47:0] own_bank_event(input int lane);
+    logic [47:0] word;
+    int x;
+    int y;
+    int z;
+    int view;
+    x = random_below(16);
+    y = 2 * random_below(8) + (lane & 1);
+    z = 2 * random_below(8) + (lane >> 1);
+    view = (x >= 7 && x <= 8 && y >= 7 && y <= 8) ? random_below(2) : 0;
+    if (random_below(8) == 0) begin
+      word = event_word(16 * y + x, 8 * z + 3, 16 * y + x, 8 * z + 4, random_range(600, 2047));
+      if (expected_result(word).outside)
+        return word;
+    end
+    return voxel_event(x, y, z, view, 1'b1);
+  endfunction
+
   function automatic logic [47:0] feed_event(input int lane);
     case (feed_kind)
       FEED_HOTSPOT: return hotspot_event();
       FEED_WITH_DROPS: return event_with_drops();
       FEED_FIXED: return feed_word[lane];
       FEED_LIST: return feed_list[random_below(feed_list.size())];
+      FEED_OWN_BANKS: return own_bank_event(lane);
       default: return inside_event();
     endcase
   endfunction
 
+  // Feed word with bit 45 redrawn
+  function automatic logic [47:0] feed_delayed(input int lane);
+    logic [47:0] word;
+    word = feed_event(lane);
+    if (delayed_percent >= 0 && !word[MARKER_BIT])
+      word[DELAYED_BIT] = random_below(100) < delayed_percent;
+    return word;
+  endfunction
+
   // Bookkeeping of a core reset
   function automatic void core_reset_bookkeeping();
     for (int slot = 0; slot < 4; slot++) begin
@@ -514,8 +563,15 @@
       frame_event_count[slot] = 0;
       frame_first_event[slot] = -1;
       frame_last_marker[slot] = -1;
+      for (int lane = 0; lane < 4; lane++)
+        frame_either[slot][lane].delete();
+      frame_words[slot] = 0;
+      frame_first_word[slot] = -1;
     end
     for (int lane = 0; lane < 4; lane++) begin
+      events_either[lane] = 0;
+      dropped_either[lane] = 0;
+      discards[lane] = 0;
       lane_queue[lane].delete();
       feed_on[lane] = 1'b0;
       lane_frame[lane] = 0;
@@ -531,6 +587,9 @@
     run_shadow = 1'b0;
     frames_drained = 0;
     saturated_flags = '0;
+    filter_shadow = '0;
+    filter_window = 1'b0;
+    either_excess = 0;
     ro_beat = 0;
     ro_stall_pending = 1'b0;
     first_valid_seen = 1'b0;
@@ -560,11 +619,21 @@
       lane_frame[lane]++;
       holding_accepts[lane] = 0;
     end else begin
-      frame_events[slot][lane].push_back(word);
-      events_accepted[lane]++;
-      frame_event_count[slot]++;
-      if (frame_first_event[slot] < 0)
-        frame_first_event[slot] = cycle + 1;
+      frame_words[slot]++;
+      if (frame_first_word[slot] < 0)
+        frame_first_word[slot] = cycle + 1;
+      if (filter_window && discarded(word, 32'h1)) begin
+        frame_either[slot][lane].push_back(word);
+        events_either[lane]++;
+      end else if (discarded(word, filter_shadow))
+        discards[lane]++;
+      else begin
+        frame_events[slot][lane].push_back(word);
+        events_accepted[lane]++;
+        frame_event_count[slot]++;
+        if (frame_first_event[slot] < 0)
+          frame_first_event[slot] = cycle + 1;
+      end
     end
   endfunction
 
@@ -573,8 +642,18 @@
     lane_result_t result;
     logic [47:0] word;
     for (int view = 0; view < 2; view++)
-      for (int voxel = 0; voxel < VOXELS; voxel++)
+      for (int voxel = 0; voxel < VOXELS; voxel++) begin
         expected_count[view][voxel] = 0;
+        either_count[view][voxel] = 0;
+      end
+    for (int lane = 0; lane < 4; lane++)
+      foreach (frame_either[slot][lane][position]) begin
+        result = expected_result(frame_either[slot][lane][position]);
+        if (result.outside)
+          dropped_either[lane]++;
+        else
+          either_count[result.view][result_voxel(result)]++;
+      end
     for (int lane = 0; lane < 4; lane++) begin
       for (int position = frame_skip[slot][lane]; position < frame_events[slot][lane].size();
            position++) begin
@@ -617,8 +696,13 @@
     last_frame_first_event = frame_first_event[slot];
     last_frame_last_marker = frame_last_marker[slot];
     last_frame_first_valid = first_valid_cycle;
+    last_frame_words = frame_words[slot];
+    last_frame_first_word = frame_first_word[slot];
+    frame_words[slot] = 0;
+    frame_first_word[slot] = -1;
     for (int lane = 0; lane < 4; lane++) begin
       frame_events[slot][lane].delete();
+      frame_either[slot][lane].delete();
       frame_skip[slot][lane] = 0;
     end
     frame_custom[slot] = 1'b0;
@@ -644,13 +728,18 @@
       seen_count[0][voxel] = int'(word[15:0]);
       seen_count[1][voxel] = int'(word[31:16]);
       for (int view = 0; view < 2; view++) begin
-        if (!frame_custom[slot] && seen_count[view][voxel] != saturated(expected_count[view][voxel])) begin
+        if (!frame_custom[slot] && (seen_count[view][voxel] < saturated(expected_count[view][voxel])
+            || seen_count[view][voxel] > saturated(expected_count[view][voxel] + either_count[view][voxel]))) begin
           frame_mismatches++;
           if (frame_mismatches <= 6)
-            fail($sformatf("frame %0d beat %0d voxel (%0d,%0d,%0d) view %0d: expected %0d, seen %0d",
+            fail($sformatf("frame %0d beat %0d voxel (%0d,%0d,%0d) view %0d: expected %0d%s, seen %0d",
                            frames_drained, ro_beat, voxel & 15, (voxel >> 4) & 15, voxel >> 8, view,
-                           saturated(expected_count[view][voxel]), seen_count[view][voxel]));
-        end
+                           saturated(expected_count[view][voxel]),
+                           (either_count[view][voxel] == 0) ? "" : $sformatf(" to %0d",
+                           saturated(expected_count[view][voxel] + either_count[view][voxel])),
+                           seen_count[view][voxel]));
+        end else if (!frame_custom[slot] && either_count[view][voxel] != 0)
+          either_excess += seen_count[view][voxel] - expected_count[view][voxel];
       end
     end
     if (last !== (ro_beat == FRAME_BEATS - 1))
@@ -714,7 +803,7 @@
                        lane, cycle - release_cycle));
       if (feed_on[lane] && lane_queue[lane].size() == 0) begin
         previous = use_stream(STREAM_FEED + lane);
-        lane_queue[lane].push_back({1'b0, feed_event(lane)});
+        lane_queue[lane].push_back({1'b0, feed_delayed(lane)});
         void'(use_stream(previous));
       end
       if (lane_queue[lane].size() == 0 || lane_queue[lane][0][48]) begin
@@ -857,7 +946,6 @@
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             input logic [3:0] strobe, output logic [31:0] rdata,
                             output bit error, output bit completed);
-    int number;
     if (apb_busy) begin
       fail("bench started two APB transfers at once");
       finish_bench();
@@ -867,9 +955,11 @@
     request_address = address;
     request_wdata = wdata;
     request_strobe = strobe;
-    number = apb_request_number + 1;
-    apb_request_number = number;
-    wait (apb_done_number == number);
+    apb_request_number++;
+    // The wait names no local, so that the simulator's inlined copies of this
+    // task share one trigger. With one per call site, every cycle polled
+    // hundreds of them.
+    wait (apb_done_number == apb_request_number);
     rdata = result_rdata;
     error = result_error;
     completed = result_completed;
@@ -2573,7 +2663,7 @@
     rw_value[3] = 32'h1234;
 
     // Unmapped addresses, read-only registers and partial strobes
-    unmapped = '{12'h020, 12'h0FC, 12'h124, 12'h1FC, 12'h20C, 12'h23C, 12'h24C,
+    unmapped = '{12'h020, 12'h0FC, 12'h128, 12'h1FC, 12'h20C, 12'h23C, 12'h24C,
                  12'h2CC, 12'h2FC, 12'h300, 12'h400, 12'h7FC};
     foreach (unmapped[index]) begin
       apb_expect_error(1'b0, unmapped[index], 32'h0, 4'h0, "unmapped address");
@@ -3327,6 +3417,447 @@
     check_counters("after the resets during transfers", 1'b1);
   endtask
 
+  // Delayed-coincidence filter (release 2.1)
+
+  // Digest at the end of a run's release 2.0 tests
+  function automatic void release_digest();
+    $display("stimulus digest %016h after %0d draws of the stimulus stream, before the filter tests",
+             stimulus_digest, stimulus_draws);
+  endfunction
+
+  // EVENT_FILTER with no word in flight
+  task automatic write_filter(input logic [31:0] value);
+    apb_write(REG_EVENT_FILTER, value);
+    filter_shadow = value & 32'h1;
+  endtask
+
+  // EVENT_FILTER while events flow
+  // Delayed events taken from 40 cycles before the transfer until 2 cycles
+  // after it may meet either value.
+  task automatic write_filter_flowing(input logic [31:0] value);
+    filter_window = 1'b1;
+    wait_cycles(40);
+    apb_write(REG_EVENT_FILTER, value);
+    filter_shadow = value & 32'h1;
+    wait_cycles(2);
+    filter_window = 1'b0;
+  endtask
+
+  // Delayed events around filter writes
+  // Once their frames have drained, the counters tell how many each lane
+  // admitted, and those inside the field of view must be what the images
+  // held above the exact counts.
+  task automatic settle_either(input string where);
+    logic [31:0] events;
+    logic [31:0] dropped;
+    int admitted;
+    int admitted_dropped;
+    int admitted_inside;
+    int taken;
+    admitted_inside = 0;
+    taken = 0;
+    for (int slot = 0; slot < 4; slot++)
+      for (int lane = 0; lane < 4; lane++)
+        if (frame_either[slot][lane].size() != 0)
+          fail($sformatf("bench: %s: frame slot %0d still holds delayed events of lane %0d", where,
+                         slot, lane));
+    for (int lane = 0; lane < 4; lane++) begin
+      apb_read(REG_LANE + 12'(64 * lane), events);
+      apb_read(REG_LANE + 12'(64 * lane + 4), dropped);
+      admitted = int'(events) - events_accepted[lane];
+      admitted_dropped = int'(dropped) - dropped_expected[lane];
+      if (admitted < 0 || admitted > events_either[lane] || admitted_dropped < 0
+          || admitted_dropped > dropped_either[lane] || admitted_dropped > admitted)
+        fail($sformatf("%s: lane %0d counts EVENTS %0d and DROPPED %0d, expected %0d to %0d and %0d to %0d",
+                       where, lane, events, dropped, events_accepted[lane],
+                       events_accepted[lane] + events_either[lane], dropped_expected[lane],
+                       dropped_expected[lane] + dropped_either[lane]));
+      admitted_inside += admitted - admitted_dropped;
+      taken += events_either[lane];
+      events_accepted[lane] = int'(events);
+      dropped_expected[lane] = int'(dropped);
+      events_either[lane] = 0;
+      dropped_either[lane] = 0;
+    end
+    if (admitted_inside != either_excess)
+      fail($sformatf("%s: the counters admitted %0d delayed events inside the field of view, the images hold %0d",
+                     where, admitted_inside, either_excess));
+    $display("%s: %0d of %0d delayed events taken around filter writes were admitted", where,
+             admitted_inside, taken);
+    either_excess = 0;
+  endtask
+
+  function automatic logic [47:0] delayed_marker();
+    logic [47:0] word;
+    word = marker_word();
+    word[DELAYED_BIT] = 1'b1;
+    return word;
+  endfunction
+
+  function automatic logic [47:0] delayed_event();
+    logic [47:0] word;
+    word = inside_event();
+    word[DELAYED_BIT] = 1'b1;
+    return word;
+  endfunction
+
+  // Filter at full rate, and the filtered hot spot
+  task automatic test_filter_workload();
+    int taken [4];
+    int shares [3];
+    int words;
+    longint window_start;
+    real prompt_rate;
+    real link_rate;
+    string rates;
+    watchdog_ns = now_ns() + 0.5e6;
+    ro_policy = RO_ALWAYS;
+    write_filter(32'h1);
+    apb_expect(REG_EVENT_FILTER, 32'h1, "EVENT_FILTER");
+
+    // About half, all and none delayed
+    shares = '{-1, 100, 0};
+    feed_all(FEED_OWN_BANKS);
+    foreach (shares[index]) begin
+      delayed_percent = shares[index];
+      wait_cycles(20);
+      #1ns;
+      window_start = cycle;
+      for (int lane = 0; lane < 4; lane++)
+        taken[lane] = accepts_since_release[lane];
+      wait_cycles((index == 0) ? 1000 : 250);
+      #1ns;
+      rates = "";
+      for (int lane = 0; lane < 4; lane++) begin
+        words = accepts_since_release[lane] - taken[lane];
+        rates = {rates, $sformatf(" %0.3f", real'(words) / real'(cycle - window_start))};
+        if (words != int'(cycle - window_start))
+          fail($sformatf("lane %0d took %0d words in %0d cycles with DISCARD_DELAYED set",
+                         lane, words, cycle - window_start));
+      end
+      $display("link words per cycle and lane with DISCARD_DELAYED set, %s delayed:%s",
+               (shares[index] < 0) ? "about half" : $sformatf("%0d%%", shares[index]), rates);
+    end
+    delayed_percent = -1;
+    end_frame(8000);
+    for (int lane = 0; lane < 4; lane++)
+      if (discards[lane] == 0 || events_accepted[lane] == 0)
+        fail($sformatf("bench: lane %0d discarded %0d words and admitted %0d events", lane,
+                       discards[lane], events_accepted[lane]));
+    check_counters("after the filtered frame at full rate", 1'b1);
+
+    // Hot spot, a quarter delayed
+    delayed_percent = 25;
+    feed_all(FEED_HOTSPOT);
+    wait_cycles(4000);
+    end_frame(8000);
+    delayed_percent = -1;
+    prompt_rate = real'(last_frame_events) / real'(last_frame_last_marker - last_frame_first_word);
+    link_rate = real'(last_frame_words) / real'(last_frame_last_marker - last_frame_first_word);
+    $display("FIGURE hotspot_filtered_prompt_events_per_cycle %0.3f", prompt_rate);
+    $display("FIGURE hotspot_filtered_link_words_per_cycle %0.3f", link_rate);
+    if (link_rate < 3.5)
+      fail($sformatf("the links took %0.3f words per cycle in the filtered hot spot, below 3.5", link_rate));
+    check_counters("after the filtered hot spot", 1'b1);
+  endtask
+
+  // Model vectors with DISCARD_DELAYED set
+  task automatic test_filter_vectors();
+    logic [31:0] table_file [512];
+    logic [15:0] config_file [CFG_REGISTERS];
+    logic [63:0] event_file [1024];
+    lane_config_t config_regs;
+    logic [31:0] data;
+    int events_before [4];
+    int dropped_before [4];
+    int events_file [4];
+    int dropped_file [4];
+    int delayed;
+    int differences;
+    watchdog_ns = now_ns() + 0.5e6;
+    $readmemh("tests/cases/lane_table.hex", table_file);
+    $readmemh("tests/cases/lane_config.hex", config_file);
+    $readmemh("tests/cases/lane_events.hex", event_file);
+
+    // Model configuration and table again
+    for (int index = 0; index < CFG_REGISTERS; index++)
+      config_regs[index] = config_file[index];
+    write_config(config_regs);
+    for (int crystal = 0; crystal < 512; crystal++)
+      if (table_shadow[crystal] !== table_file[crystal])
+        table_write(crystal, table_file[crystal]);
+    write_filter(32'h1);
+
+    // Expected image and counts
+    for (int view = 0; view < 2; view++)
+      for (int voxel = 0; voxel < VOXELS; voxel++)
+        file_count[view][voxel] = 0;
+    delayed = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      events_file[lane] = 0;
+      dropped_file[lane] = 0;
+      apb_read(REG_LANE + 12'(64 * lane), data);
+      events_before[lane] = int'(data);
+      apb_read(REG_LANE + 12'(64 * lane + 4), data);
+      dropped_before[lane] = int'(data);
+    end
+    for (int index = 0; index < 1024; index++) begin
+      if (discarded(event_file[index][47:0], filter_shadow)) begin
+        delayed++;
+        continue;
+      end
+      events_file[index % 4]++;
+      if (event_file[index][63])
+        dropped_file[index % 4]++;
+      else
+        file_count[event_file[index][60]][voxel_index(event_file[index][51:48],
+                                                      event_file[index][55:52],
+                                                      event_file[index][59:56])]++;
+    end
+    if (delayed == 0)
+      fail("bench: no vector has bit 45 set");
+
+    frame_custom[frames_drained & 3] = 1'b1;
+    for (int index = 0; index < 1024; index++)
+      push_event(index % 4, event_file[index][47:0]);
+    wait_lanes_empty(4000);
+    end_frame(8000);
+
+    differences = 0;
+    for (int voxel = 0; voxel < VOXELS; voxel++)
+      for (int view = 0; view < 2; view++)
+        if (seen_count[view][voxel] != file_count[view][voxel]) begin
+          differences++;
+          if (differences <= 6)
+            fail($sformatf("filtered vectors: voxel (%0d,%0d,%0d) view %0d: model %0d, seen %0d",
+                           voxel & 15, (voxel >> 4) & 15, voxel >> 8, view,
+                           file_count[view][voxel], seen_count[view][voxel]));
+        end
+    if (differences != 0)
+      fail($sformatf("filtered vectors: %0d voxel counts differ from the model", differences));
+    for (int lane = 0; lane < 4; lane++) begin
+      apb_expect(REG_LANE + 12'(64 * lane), 32'(events_before[lane] + events_file[lane]),
+                 $sformatf("filtered vectors: EVENTS of lane %0d", lane));
+      apb_expect(REG_LANE + 12'(64 * lane + 4), 32'(dropped_before[lane] + dropped_file[lane]),
+                 $sformatf("filtered vectors: DROPPED of lane %0d", lane));
+    end
+    $display("filtered vectors: %0d of 1024 discarded", delayed);
+    check_counters("after the filtered vectors", 1'b1);
+  endtask
+
+  // Delayed markers, and filter writes while events flow
+  task automatic test_filter_frames();
+    int taken [4];
+    int crystal;
+    int target;
+    int words;
+    longint window_start;
+    bit holding;
+    watchdog_ns = now_ns() + 1.0e6;
+    ro_policy = RO_RANDOM;
+    wait_lanes_empty(1000);
+    write_filter(32'h1);
+
+    // Delayed words behind delayed markers
+    target = frames_drained + 2;
+    for (int frame = 0; frame < 2; frame++)
+      for (int lane = 0; lane < 4; lane++) begin
+        for (int index = 0; index < 24; index++)
+          push_event(lane, inside_event());
+        lane_queue[lane].push_back({1'b0, delayed_marker()});
+        for (int index = 0; index < 3; index++)
+          push_event(lane, delayed_event());
+        push_event(lane, inside_event());
+      end
+    wait_frames(target, 12000);
+    check_counters("after delayed markers behind the frame hold", 1'b1);
+
+    // Delayed markers under a flood of bank 7
+    // Every lane sends new voxels of bank 7, so inc_ready stays low and the
+    // credit runs out before the markers reach the heads.
+    feed_list.delete();
+    for (int column = 0; column < 16; column++) begin
+      crystal = 16 * (1 + 2 * (column / 4)) + 1 + 2 * (column % 4);
+      if (!table_loaded[crystal] || table_shadow[crystal] !== grid_word(crystal))
+        table_write(crystal, grid_word(crystal));
+      for (int z = 1; z < 16; z += 2)
+        feed_list.push_back(voxel_event(crystal % 16, crystal / 16, z, 0, 1'b1));
+    end
+    ro_policy = RO_ALWAYS;
+    feed_all(FEED_LIST);
+    wait_cycles(100);
+    #1ns;
+    window_start = cycle;
+    for (int lane = 0; lane < 4; lane++)
+      taken[lane] = accepts_since_release[lane];
+    wait_cycles(200);
+    #1ns;
+    words = 0;
+    for (int lane = 0; lane < 4; lane++)
+      words += accepts_since_release[lane] - taken[lane];
+    $display("flood of bank 7 with DISCARD_DELAYED set: %0.3f link words per cycle",
+             real'(words) / real'(cycle - window_start));
+    if (words > 3 * int'(cycle - window_start))
+      fail("bench: the flood of bank 7 did not hold the links back");
+    target = frames_drained + 1;
+    for (int lane = 0; lane < 4; lane++) begin
+      feed_on[lane] = 1'b0;
+      lane_queue[lane].push_back({1'b0, delayed_marker()});
+    end
+    wait_frames(target, 12000);
+    check_counters("after delayed markers under an exhausted credit count", 1'b1);
+
+    // Cleared and set again mid-frame
+    ro_policy = RO_RANDOM;
+    feed_all(FEED_INSIDE);
+    wait_cycles(200);
+    write_filter_flowing(32'h0);
+    wait_cycles(300);
+    write_filter_flowing(32'h1);
+    wait_cycles(300);
+
+    // Cleared during the frame hold
+    filter_window = 1'b1;
+    wait_cycles(40);
+    target = frames_drained + 1;
+    send_markers();
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int index = 0; index < 2; index++)
+        push_event(lane, delayed_event());
+      push_event(lane, inside_event());
+    end
+    holding = 1'b0;
+    while (!holding) begin
+      wait_cycles(1);
+      holding = 1'b1;
+      for (int lane = 0; lane < 4; lane++)
+        if (lane_frame[lane] < target)
+          holding = 1'b0;
+    end
+    apb_write(REG_EVENT_FILTER, 32'h0);
+    filter_shadow = '0;
+    if (frames_drained >= target)
+      fail("bench: the frame drained before EVENT_FILTER was written");
+    wait_frames(target, 12000);
+    wait_lanes_empty(1000);
+    wait_cycles(20);
+    filter_window = 1'b0;
+    feed_all(FEED_INSIDE);
+    wait_cycles(300);
+    end_frame(8000);
+    settle_either("after EVENT_FILTER writes while events flow");
+    check_counters("after EVENT_FILTER writes while events flow", 1'b1);
+  endtask
+
+  // Table accesses against discards
+  // Each lane stays on one voxel of a bank of its own, so an access costs its
+  // lane exactly one word, delayed or not.
+  task automatic test_filter_tables();
+    watchdog_ns = now_ns() + 0.5e6;
+    wait_lanes_empty(1000);
+    write_filter(32'h1);
+    for (int lane = 0; lane < 4; lane++)
+      feed_word[lane] = voxel_event(2 + lane % 2, 2 + lane / 2, 4, 0, 1'b0);
+    delayed_percent = 50;
+    feed_all(FEED_FIXED);
+    wait_cycles(100);
+    expect_admission_loss(0, 0, "no access, half the words delayed");
+    expect_admission_loss(4, 0, "a table write, half the words delayed");
+    expect_admission_loss(5, 1, "a table read of copy 1, half the words delayed");
+    expect_admission_loss(5, 6, "a table read of copy 6, half the words delayed");
+    apb_write(REG_TABLE_SEL, 32'h0);
+    delayed_percent = -1;
+    end_frame(8000);
+    for (int lane = 0; lane < 4; lane++)
+      if (discards[lane] == 0)
+        fail($sformatf("bench: lane %0d discarded no word", lane));
+    check_counters("after the filtered admission counts", 1'b0);
+  endtask
+
+  // EVENT_FILTER from APB
+  task automatic test_filter_register();
+    logic [31:0] value;
+    watchdog_ns = now_ns() + 0.5e6;
+    apb_expect(REG_EVENT_FILTER, 32'h0, "EVENT_FILTER after reset and MBIST");
+    for (int pattern = 0; pattern < 8; pattern++) begin
+      case (pattern)
+        0: value = 32'hFFFF_FFFF;
+        1: value = 32'h0;
+        2: value = 32'hFFFF_FFFE;
+        3: value = 32'h1;
+        default: value = random_word();
+      endcase
+      apb_write(REG_EVENT_FILTER, value);
+      apb_expect(REG_EVENT_FILTER, value & 32'h1, "EVENT_FILTER read-back");
+    end
+    apb_write(REG_EVENT_FILTER | 12'h2, 32'h1);
+    apb_expect(REG_EVENT_FILTER | 12'h1, 32'h1, "EVENT_FILTER written at offset 2");
+
+    // Refused writes
+    for (int strobe = 0; strobe < 15; strobe++) begin
+      apb_expect_error(1'b1, REG_EVENT_FILTER, 32'h0, 4'(strobe), "partial strobe on EVENT_FILTER");
+      if (apb_last_wait != 0)
+        fail($sformatf("a write to EVENT_FILTER with strobe %b completed after %0d wait states",
+                       4'(strobe), apb_last_wait));
+    end
+    apb_expect_error(1'b0, 12'h128, 32'h0, 4'h0, "unmapped address");
+    apb_expect_error(1'b1, 12'h128, 32'h0, 4'hF, "unmapped address");
+    apb_expect_error(1'b1, 12'h12C, 32'h0, 4'hF, "unmapped address");
+    apb_expect(REG_EVENT_FILTER, 32'h1, "EVENT_FILTER after refused writes");
+    for (int index = 0; index < CFG_REGISTERS; index++)
+      apb_expect(REG_CONFIG + 12'(4 * index), 32'h0,
+                 $sformatf("configuration %0d after writes of EVENT_FILTER", index));
+
+    // Core reset
+    core_reset_pulse(100.0);
+    wait_clear_done();
+    apb_expect(REG_EVENT_FILTER, 32'h0, "EVENT_FILTER after a core reset");
+  endtask
+
+  // MBIST under filtered traffic
+  task automatic test_filter_mbist();
+    logic [31:0] status;
+    watchdog_ns = now_ns() + 1.0e6;
+    ro_policy = RO_ALWAYS;
+    wait_lanes_empty(1000);
+    write_filter(32'h1);
+    feed_all(FEED_INSIDE);
+    wait_cycles(300);
+    apb_write(REG_MBIST_CTRL, 32'h1);
+    wait_mbist_done(60000, status);
+    apb_expect(REG_MBIST_RESULT, 32'h0, "MBIST_RESULT with the filter set");
+    apb_expect(REG_EVENT_FILTER, 32'h1, "EVENT_FILTER after MBIST");
+    run_shadow = 1'b0;
+    skip_admitted_before_mbist();
+    mbist_wiped_tables();
+    load_pool(32);
+    set_run(1'b1);
+    wait_cycles(300);
+    end_frame(8000);
+    check_counters("after MBIST with the filter set", 1'b0);
+  endtask
+
+  // Core reset under filtered traffic
+  task automatic test_filter_resets();
+    watchdog_ns = now_ns() + 1.0e6;
+    ro_policy = RO_RANDOM;
+    wait_lanes_empty(1000);
+    write_filter(32'h1);
+    feed_all(FEED_INSIDE);
+    wait_cycles(random_range(150, 250));
+    #(real'(random_below(8)) * 1ns);
+    core_reset_pulse(100.0);
+    wait_clear_done();
+    apb_expect(REG_EVENT_FILTER, 32'h0, "EVENT_FILTER after a core reset in mid-traffic");
+    write_config(grid_config());
+    load_pool(32);
+    set_run(1'b1);
+    feed_all(FEED_INSIDE);
+    wait_cycles(300);
+    end_frame(8000);
+    check_counters("after a core reset with the filter set", 1'b1);
+  endtask
+
   // Test selection
   initial begin
     int seed;
@@ -3344,25 +3875,49 @@
     hib_sram_fault_pkg::rule_errors = 0;
     power_on();
     case (test_name)
-      "workload": test_workload();
+      "workload": begin
+        test_workload();
+        release_digest();
+        test_filter_workload();
+      end
       "latency": test_latency();
-      "vectors": test_vectors();
+      "vectors": begin
+        test_vectors();
+        release_digest();
+        test_filter_vectors();
+      end
       "fold": begin
         test_fold();
         test_saturation();
       end
-      "frames": test_frames();
+      "frames": begin
+        test_frames();
+        release_digest();
+        test_filter_frames();
+      end
       "readout": test_readout();
-      "tables": test_tables();
-      "registers": test_registers();
+      "tables": begin
+        test_tables();
+        release_digest();
+        test_filter_tables();
+      end
+      "registers": begin
+        test_registers();
+        release_digest();
+        test_filter_register();
+      end
       "mbist": begin
         test_mbist();
         test_saturation_mbist();
+        release_digest();
+        test_filter_mbist();
       end
       "mbist_faults": test_mbist_faults();
       "resets": begin
         test_resets();
         test_saturation_resets();
+        release_digest();
+        test_filter_resets();
       end
       "apb_resets": test_apb_resets();
       default: fail($sformatf("unknown test '%s'", test_name));

// Nashira-HIB top-level testbench
module hib_tb;
  import hib_reference_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h00C;
  localparam logic [11:0] REG_MBIST_RESULT = 12'h010;
  localparam logic [11:0] REG_TABLE_SEL = 12'h014;
  localparam logic [11:0] REG_FRAMES = 12'h018;
  localparam logic [11:0] REG_CONFIG = 12'h100;
  localparam logic [11:0] REG_LANE = 12'h200;
  localparam logic [11:0] TABLE_WINDOW = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4E48_4942;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A1B_0001;

  localparam int STATUS_CLEAR_BUSY = 0;
  localparam int STATUS_DRAIN_BUSY = 1;
  localparam int STATUS_MARKER_PENDING = 2;
  localparam int STATUS_MBIST_BUSY = 3;
  localparam int STATUS_MBIST_DONE = 4;
  localparam int STATUS_MBIST_REFUSED = 5;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Event sources
  localparam int FEED_INSIDE = 1;
  localparam int FEED_HOTSPOT = 2;
  localparam int FEED_WITH_DROPS = 3;
  localparam int FEED_FIXED = 4;
  localparam int FEED_LIST = 5;

  // Readout back-pressure
  localparam int RO_ALWAYS = 0;
  localparam int RO_RANDOM = 1;
  localparam int RO_STALLS = 2;
  localparam int RO_HOLD = 3;

  localparam int APB_MAX_CYCLES = 9;

  // Clocks and resets
  real clk_period_ns = 8.695;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic tap_tck = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic tap_trst_n = 1'b0;

  // Ports
  logic        evt_valid [4] = '{default: 1'b0};
  logic        evt_ready [4];
  logic [47:0] evt_data [4] = '{default: 48'h0};
  logic        ro_valid;
  logic        ro_ready = 1'b0;
  logic [63:0] ro_data;
  logic        ro_last;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h0;
  logic [31:0] apb_pwdata = 32'h0;
  logic [3:0]  apb_pstrb = 4'h0;
  logic [2:0]  apb_pprot = 3'h0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        tap_tdo_en;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;

  hib dut (
    .evt0_valid  (evt_valid[0]),
    .evt0_ready  (evt_ready[0]),
    .evt0_data   (evt_data[0]),
    .evt1_valid  (evt_valid[1]),
    .evt1_ready  (evt_ready[1]),
    .evt1_data   (evt_data[1]),
    .evt2_valid  (evt_valid[2]),
    .evt2_ready  (evt_ready[2]),
    .evt2_data   (evt_data[2]),
    .evt3_valid  (evt_valid[3]),
    .evt3_ready  (evt_ready[3]),
    .evt3_data   (evt_data[3]),
    .ro_valid    (ro_valid),
    .ro_ready    (ro_ready),
    .ro_data     (ro_data),
    .ro_last     (ro_last),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tck     (tap_tck),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_trst_n  (tap_trst_n),
    .tap_tdo     (tap_tdo),
    .tap_tdo_en  (tap_tdo_en),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .clk         (clk),
    .rst_n       (rst_n)
  );

  // Clock generators
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0 * 1ns) clk = ~clk;
  end

  initial begin
    #3.3ns;
    forever #10ns apb_pclk = ~apb_pclk;
  end

  initial begin
    #7.1ns;
    forever #20ns tap_tck = ~tap_tck;
  end

  // Bench state
  string test_name = "";
  int errors = 0;
  bit checks_on = 1'b0;
  longint cycle = 0;
  longint release_cycle = -1_000_000;
  real watchdog_ns = 2.0e6;

  // Random streams (design review G4). Generated stimulus (events, tables,
  // configurations, probes, frame markers, the script's own waits) draws from
  // the stimulus stream. Each port driver draws from a stream of its own:
  // ro_ready once per clk cycle, the idle data of the lanes once per clk
  // cycle, the APB master once per transfer and per idle phase. A source whose
  // number of draws follows the design's timing (a free-running lane feed, the
  // table accesses while MBIST runs, a sweep that stops on the design's
  // response) also has a stream of its own, seeded from the stimulus stream
  // when it starts. So one seed gives one stimulus at any pair of clock
  // periods, and a driver's draws move no stimulus.
  localparam int STREAM_STIMULUS = 0;
  localparam int STREAM_READOUT = 1;
  localparam int STREAM_IDLE_DATA = 2;
  localparam int STREAM_APB = 3;
  localparam int STREAM_MBIST_ACCESS = 4;
  localparam int STREAM_SWEEP = 5;
  localparam int STREAM_FEED = 6;
  localparam int STREAMS = STREAM_FEED + 4;
  localparam logic [63:0] RNG_BASE = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] rng_streams [STREAMS];
  int rng_stream = STREAM_STIMULUS;

  // Digest of the generated stimulus: every draw of the stimulus stream, the
  // seed of every stream started from it, and every event word, frame marker,
  // table word and configuration generated while the stimulus stream is in use
  logic [63:0] stimulus_digest = 64'hCBF2_9CE4_8422_2325;
  longint stimulus_draws = 0;

  always @(posedge clk)
    cycle = cycle + 1;

  function automatic real now_ns();
    return $realtime / 1.0ns;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns [%s] %s", now_ns(), test_name, message);
    if (errors == 40)
      $display("ERROR further failures are not printed");
  endfunction

  function automatic void finish_bench();
    errors += hib_sram_fault_pkg::rule_errors;
    $display("stimulus digest %016h after %0d draws of the stimulus stream", stimulus_digest,
             stimulus_draws);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // SplitMix64 finaliser: spreads a seed over a stream's state
  function automatic logic [63:0] mix_seed(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return (z == 64'h0) ? 64'h1 : z;
  endfunction

  // FNV-1a over the eight bytes of a value
  function automatic void digest_add(input logic [63:0] value);
    if (rng_stream != STREAM_STIMULUS)
      return;
    for (int index = 0; index < 8; index++) begin
      stimulus_digest = stimulus_digest ^ 64'(value[8 * index +: 8]);
      stimulus_digest = stimulus_digest * 64'h0000_0100_0000_01B3;
    end
  endfunction

  // Every stream from the run's seed, each with its own offset
  function automatic void seed_streams(input logic [63:0] seed);
    for (int stream = 0; stream < STREAMS; stream++)
      rng_streams[stream] = mix_seed(RNG_BASE ^ (seed * 64'h2545_F491_4F6C_DD1D) ^ 64'(stream));
  endfunction

  // Starts a stream from the stimulus stream, which records its seed
  function automatic void start_stream(input int stream);
    logic [63:0] seed;
    seed = {random_word(), random_word()};
    rng_streams[stream] = mix_seed(seed ^ 64'(stream));
  endfunction

  // Selects the stream that random_below draws from, and returns the one
  // it replaces; only functions switch, so no other process draws meanwhile
  function automatic int use_stream(input int stream);
    int previous;
    previous = rng_stream;
    rng_stream = stream;
    return previous;
  endfunction

  function automatic int random_below(input int bound);
    logic [63:0] state;
    int value;
    state = rng_streams[rng_stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    rng_streams[rng_stream] = state;
    value = int'(state[47:16] % 32'(bound));
    if (rng_stream == STREAM_STIMULUS) begin
      stimulus_draws++;
      digest_add({32'(bound), 32'(value)});
    end
    return value;
  endfunction

  // A draw from a given stream, for the port drivers
  function automatic int stream_below(input int stream, input int bound);
    int previous;
    int value;
    previous = use_stream(stream);
    value = random_below(bound);
    void'(use_stream(previous));
    return value;
  endfunction

  function automatic logic [31:0] stream_word(input int stream);
    return {16'(stream_below(stream, 65536)), 16'(stream_below(stream, 65536))};
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [31:0] random_word();
    return {16'(random_below(65536)), 16'(random_below(65536))};
  endfunction

  // Watchdog
  initial begin
    forever begin
      #1000ns;
      if (now_ns() > watchdog_ns) begin
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        finish_bench();
      end
    end
  end

  // Shadow of the configuration and tables
  lane_config_t config_shadow = '{default: 16'h0};
  logic [31:0] table_shadow [512];
  bit table_loaded [512];
  bit run_shadow = 1'b0;

  // Expected frames, by frame number modulo four
  logic [47:0] frame_events [4][4][$];
  int frame_skip [4][4];
  bit frame_custom [4];
  int frame_event_count [4];
  longint frame_first_event [4];
  longint frame_last_marker [4];
  int lane_frame [4];
  int frames_drained = 0;

  // Link statistics since the last core reset
  int events_accepted [4];
  int markers_accepted [4];
  int dropped_expected [4];
  int holding_accepts [4];
  int accepts_since_release [4];
  longint last_event_cycle [4];
  longint first_accept_since_release = -1;

  // Results of the last drained frame
  int last_frame_events = 0;
  longint last_frame_first_event = 0;
  longint last_frame_last_marker = 0;
  longint last_frame_first_valid = 0;

  // Images
  int expected_count [2][VOXELS];
  int seen_count [2][VOXELS];

  // Lane drivers: bit 48 of an item marks an idle cycle
  logic [48:0] lane_queue [4][$];
  bit feed_on [4] = '{default: 1'b0};
  int feed_kind = FEED_INSIDE;
  logic [47:0] feed_word [4];
  logic [47:0] feed_list [$];
  int grid_pool [$];
  int no_crystals [$];

  // Readout monitor
  int ro_policy = RO_ALWAYS;
  int ro_stall_left = 0;
  int ro_beat = 0;
  bit ro_stall_pending = 1'b0;
  logic [63:0] ro_held_data;
  logic ro_held_last;
  bit first_valid_seen = 1'b0;
  longint first_valid_cycle = 0;
  int frame_mismatches = 0;

  // APB transfer timing
  longint apb_start_cycle = 0;
  longint apb_end_cycle = 0;
  real apb_setup_time = 0.0;
  int apb_last_wait = 0;
  real core_reset_time = -1.0e9;
  real apb_reset_time = -1.0e9;
  real core_release_time = -1.0e9;

  // Test configuration and events
  function automatic lane_config_t grid_config();
    lane_config_t config_regs;
    config_regs[CFG_RING_PITCH] = 16'd128;
    config_regs[CFG_AXIAL_ORIGIN] = 16'hE000;
    config_regs[CFG_TOF_SCALE] = 16'd8192;
    for (int axis = 0; axis < 3; axis++) begin
      config_regs[CFG_FOV_MIN_X + axis] = 16'hE000;
      config_regs[CFG_VSCALE_X + axis] = 16'd2048;
    end
    return config_regs;
  endfunction

  // Crystal i sits at the centre of voxel column (i mod 16, i / 16 mod 16),
  // and crystals 256 and up are moved 8 mm along y so that a pair (i, i + 256)
  // gives a view 1 line inside one voxel.
  function automatic logic [31:0] grid_word(input int crystal);
    int x;
    int y;
    x = -8192 + 1024 * (crystal % 16) + 512;
    y = -8192 + 1024 * ((crystal / 16) % 16) + 512;
    if (crystal >= 256)
      y += 256;
    return {16'(y), 16'(x)};
  endfunction

  function automatic logic [47:0] event_word(input int crystal_a, input int ring_a,
                                             input int crystal_b, input int ring_b,
                                             input int tof);
    logic [47:0] word;
    word = '0;
    word[8:0] = 9'(crystal_a);
    word[15:9] = 7'(ring_a);
    word[24:16] = 9'(crystal_b);
    word[31:25] = 7'(ring_b);
    word[43:32] = 12'(tof);
    word[47:45] = 3'(random_below(8));
    digest_add({16'h0, word});
    return word;
  endfunction

  function automatic logic [47:0] marker_word();
    logic [47:0] word;
    word = {random_word()[15:0], random_word()};
    word[44] = 1'b1;
    digest_add({16'hFFFF, word});
    return word;
  endfunction

  function automatic lane_result_t expected_result(input logic [47:0] word);
    return bin_event(word, table_shadow[word[8:0]], table_shadow[word[24:16]], config_shadow);
  endfunction

  // An event on a chosen voxel and view under the grid configuration
  function automatic logic [47:0] voxel_event(input int x, input int y, input int z,
                                              input int view, input bit jitter);
    logic [47:0] word;
    lane_result_t result;
    int crystal;
    crystal = 16 * y + x;
    word = event_word(crystal, 8 * z + 3, view ? crystal + 256 : crystal, 8 * z + 4,
                      jitter ? random_range(-6, 6) : 0);
    result = expected_result(word);
    if (result.outside || result.view != 1'(view) || result.x != 4'(x) || result.y != 4'(y)
        || result.z != 4'(z))
      word[43:32] = '0;
    return word;
  endfunction

  function automatic int pool_crystal();
    return grid_pool[random_below(grid_pool.size())];
  endfunction

  function automatic logic [47:0] inside_event();
    logic [47:0] word;
    for (int attempt = 0; attempt < 20; attempt++) begin
      word = event_word(pool_crystal(), random_below(128), pool_crystal(), random_below(128),
                        random_range(-256, 255));
      if (!expected_result(word).outside)
        return word;
    end
    return event_word(pool_crystal(), 60, pool_crystal(), 60, 0);
  endfunction

  function automatic bit central(input lane_result_t result);
    return !result.outside && (result.x == 7 || result.x == 8) && (result.y == 7 || result.y == 8)
           && (result.z == 7 || result.z == 8);
  endfunction

  // A partner coordinate in [0, top] that brings the pair's sum into
  // [sum_low, sum_high]
  function automatic int partner(input int value, input int sum_low, input int sum_high,
                                 input int top);
    int low;
    int high;
    low = (sum_low - value < 0) ? 0 : sum_low - value;
    high = (sum_high - value > top) ? top : sum_high - value;
    return random_range(low, high);
  endfunction

  // A line through the central voxels: both crystals' columns and rings
  // straddle the centre, and a small TOF keeps the point there.
  function automatic logic [47:0] central_event();
    logic [47:0] word;
    int x_a;
    int y_a;
    int ring_a;
    for (int attempt = 0; attempt < 20; attempt++) begin
      x_a = random_below(16);
      y_a = random_below(16);
      ring_a = random_below(128);
      word = event_word(16 * y_a + x_a, ring_a,
                        16 * partner(y_a, 13, 16, 15) + partner(x_a, 13, 16, 15),
                        partner(ring_a, 112, 143, 127), random_range(-32, 31));
      if (central(expected_result(word)))
        return word;
    end
    return voxel_event(random_range(7, 8), random_range(7, 8), random_range(7, 8),
                       random_below(2), 1'b1);
  endfunction

  function automatic logic [47:0] hotspot_event();
    if (random_below(4) == 0)
      return central_event();
    return inside_event();
  endfunction

  function automatic logic [47:0] event_with_drops();
    return event_word(pool_crystal(), random_below(128), pool_crystal(), random_below(128),
                      random_below(4) == 0 ? random_range(-2048, 2047) : random_range(-256, 255));
  endfunction

  function automatic logic [47:0] feed_event(input int lane);
    case (feed_kind)
      FEED_HOTSPOT: return hotspot_event();
      FEED_WITH_DROPS: return event_with_drops();
      FEED_FIXED: return feed_word[lane];
      FEED_LIST: return feed_list[random_below(feed_list.size())];
      default: return inside_event();
    endcase
  endfunction

  // Bookkeeping of a core reset
  function automatic void core_reset_bookkeeping();
    for (int slot = 0; slot < 4; slot++) begin
      for (int lane = 0; lane < 4; lane++) begin
        frame_events[slot][lane].delete();
        frame_skip[slot][lane] = 0;
      end
      frame_custom[slot] = 1'b0;
      frame_event_count[slot] = 0;
      frame_first_event[slot] = -1;
      frame_last_marker[slot] = -1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
      feed_on[lane] = 1'b0;
      lane_frame[lane] = 0;
      events_accepted[lane] = 0;
      markers_accepted[lane] = 0;
      dropped_expected[lane] = 0;
      holding_accepts[lane] = 0;
      accepts_since_release[lane] = 0;
    end
    for (int crystal = 0; crystal < 512; crystal++)
      table_loaded[crystal] = 1'b0;
    config_shadow = '{default: 16'h0};
    run_shadow = 1'b0;
    frames_drained = 0;
    ro_beat = 0;
    ro_stall_pending = 1'b0;
    first_valid_seen = 1'b0;
    frame_mismatches = 0;
    first_accept_since_release = -1;
  endfunction

  function automatic void accept_word(input int lane, input logic [47:0] word);
    int slot;
    if (lane_frame[lane] > frames_drained && !word[44]) begin
      holding_accepts[lane]++;
      if (holding_accepts[lane] > 2)
        fail($sformatf("lane %0d took %0d words after its frame marker before the drain ended",
                       lane, holding_accepts[lane]));
    end
    if (!run_shadow)
      fail($sformatf("lane %0d took a word with CTRL.RUN at 0", lane));
    accepts_since_release[lane]++;
    if (first_accept_since_release < 0)
      first_accept_since_release = cycle + 1;
    if (!word[44])
      last_event_cycle[lane] = cycle + 1;
    slot = lane_frame[lane] & 3;
    if (word[44]) begin
      markers_accepted[lane]++;
      frame_last_marker[slot] = cycle + 1;
      lane_frame[lane]++;
      holding_accepts[lane] = 0;
    end else begin
      frame_events[slot][lane].push_back(word);
      events_accepted[lane]++;
      frame_event_count[slot]++;
      if (frame_first_event[slot] < 0)
        frame_first_event[slot] = cycle + 1;
    end
  endfunction

  // Expected image of a frame, from the reference arithmetic
  function automatic void build_expected(input int slot);
    lane_result_t result;
    logic [47:0] word;
    for (int view = 0; view < 2; view++)
      for (int voxel = 0; voxel < VOXELS; voxel++)
        expected_count[view][voxel] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int position = frame_skip[slot][lane]; position < frame_events[slot][lane].size();
           position++) begin
        word = frame_events[slot][lane][position];
        if (!table_loaded[word[8:0]] || !table_loaded[word[24:16]])
          fail($sformatf("bench sent event %h with a crystal that is not loaded", word));
        result = expected_result(word);
        if (result.outside)
          dropped_expected[lane]++;
        else
          expected_count[result.view][result_voxel(result)]++;
      end
    end
  endfunction

  function automatic int saturated(input int count);
    return (count > COUNT_MAX) ? COUNT_MAX : count;
  endfunction

  function automatic void frame_done();
    int slot;
    slot = frames_drained & 3;
    if (frame_mismatches != 0)
      fail($sformatf("frame %0d: %0d voxel counts differ from the reference", frames_drained,
                     frame_mismatches));
    last_frame_events = frame_event_count[slot];
    last_frame_first_event = frame_first_event[slot];
    last_frame_last_marker = frame_last_marker[slot];
    last_frame_first_valid = first_valid_cycle;
    for (int lane = 0; lane < 4; lane++) begin
      frame_events[slot][lane].delete();
      frame_skip[slot][lane] = 0;
    end
    frame_custom[slot] = 1'b0;
    frame_event_count[slot] = 0;
    frame_first_event[slot] = -1;
    frame_last_marker[slot] = -1;
    frames_drained++;
    ro_beat = 0;
    first_valid_seen = 1'b0;
    frame_mismatches = 0;
  endfunction

  function automatic void take_beat(input logic [63:0] data, input logic last);
    int slot;
    int voxel;
    logic [31:0] word;
    slot = frames_drained & 3;
    if (ro_beat == 0)
      build_expected(slot);
    for (int half = 0; half < 2; half++) begin
      voxel = beat_voxel(ro_beat) + half;
      word = data[32*half +: 32];
      seen_count[0][voxel] = int'(word[15:0]);
      seen_count[1][voxel] = int'(word[31:16]);
      for (int view = 0; view < 2; view++) begin
        if (!frame_custom[slot] && seen_count[view][voxel] != saturated(expected_count[view][voxel])) begin
          frame_mismatches++;
          if (frame_mismatches <= 6)
            fail($sformatf("frame %0d beat %0d voxel (%0d,%0d,%0d) view %0d: expected %0d, seen %0d",
                           frames_drained, ro_beat, voxel & 15, (voxel >> 4) & 15, voxel >> 8, view,
                           saturated(expected_count[view][voxel]), seen_count[view][voxel]));
        end
      end
    end
    if (last !== (ro_beat == FRAME_BEATS - 1))
      fail($sformatf("frame %0d beat %0d: ro_last is %b", frames_drained, ro_beat, last));
    ro_beat++;
    if (ro_beat == FRAME_BEATS || last === 1'b1)
      frame_done();
  endfunction

  function automatic bit ro_ready_next();
    case (ro_policy)
      RO_ALWAYS: return 1'b1;
      RO_RANDOM: return random_below(4) != 0;
      RO_STALLS: begin
        if (ro_stall_left > 0) begin
          ro_stall_left--;
          return 1'b0;
        end
        if (random_below(150) == 0) begin
          ro_stall_left = random_range(20, 400);
          return 1'b0;
        end
        return random_below(3) != 0;
      end
      default: return 1'b0;
    endcase
  endfunction

  // Core-domain drivers and monitors, all at the falling edge
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      for (int lane = 0; lane < 4; lane++) begin
        evt_valid[lane] = 1'b0;
        if (checks_on && evt_ready[lane] !== 1'b0)
          fail($sformatf("evt%0d_ready is %b during the core reset", lane, evt_ready[lane]));
      end
      if (checks_on && ro_valid !== 1'b0)
        fail($sformatf("ro_valid is %b during the core reset", ro_valid));
      ro_ready = 1'b0;
    end else begin
      drive_lanes();
      drive_readout();
    end
  end

  function automatic void drive_lanes();
    logic [48:0] item;
    int previous;
    for (int lane = 0; lane < 4; lane++) begin
      if (checks_on && $isunknown(evt_ready[lane]))
        fail($sformatf("evt%0d_ready is unknown", lane));
      if (checks_on && cycle < release_cycle + 512 && evt_ready[lane] === 1'b1)
        fail($sformatf("evt%0d_ready is 1 during the clear, %0d cycles after the core reset",
                       lane, cycle - release_cycle));
      if (feed_on[lane] && lane_queue[lane].size() == 0) begin
        previous = use_stream(STREAM_FEED + lane);
        lane_queue[lane].push_back({1'b0, feed_event(lane)});
        void'(use_stream(previous));
      end
      if (lane_queue[lane].size() == 0 || lane_queue[lane][0][48]) begin
        if (lane_queue[lane].size() != 0)
          void'(lane_queue[lane].pop_front());
        evt_valid[lane] = 1'b0;
        evt_data[lane] = {stream_word(STREAM_IDLE_DATA)[15:0], stream_word(STREAM_IDLE_DATA)};
      end else begin
        item = lane_queue[lane][0];
        evt_valid[lane] = 1'b1;
        evt_data[lane] = item[47:0];
        if (evt_ready[lane] === 1'b1) begin
          void'(lane_queue[lane].pop_front());
          accept_word(lane, item[47:0]);
        end
      end
    end
  endfunction

  function automatic void drive_readout();
    bit ready;
    int previous;
    if (checks_on && $isunknown(ro_valid))
      fail("ro_valid is unknown");
    previous = use_stream(STREAM_READOUT);
    ready = ro_ready_next();
    void'(use_stream(previous));
    ro_ready = ready;
    if (ro_stall_pending && (ro_valid !== 1'b1 || ro_data !== ro_held_data || ro_last !== ro_held_last))
      fail($sformatf("readout beat %0d changed while stalled", ro_beat));
    ro_stall_pending = 1'b0;
    if (ro_valid === 1'b1) begin
      if (ro_beat == 0 && !first_valid_seen) begin
        first_valid_seen = 1'b1;
        first_valid_cycle = cycle;
      end
      if (ready)
        take_beat(ro_data, ro_last);
      else begin
        ro_stall_pending = 1'b1;
        ro_held_data = ro_data;
        ro_held_last = ro_last;
      end
    end
  endfunction

  // APB-side monitor
  always @(negedge apb_pclk) begin
    if (apb_presetn !== 1'b1) begin
      apb_reset_time = now_ns();
      if (checks_on && apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b during the APB reset", apb_pready));
    end else if (checks_on && $isunknown(apb_pready))
      fail("apb_pready is unknown");
  end

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_lanes_empty(input int limit);
    int waited;
    waited = 0;
    while (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size()
           + lane_queue[3].size() != 0) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("lanes still hold %0d/%0d/%0d/%0d words after %0d cycles",
                       lane_queue[0].size(), lane_queue[1].size(), lane_queue[2].size(),
                       lane_queue[3].size(), limit));
        finish_bench();
      end
    end
  endtask

  task automatic wait_frames(input int target, input int limit);
    int waited;
    waited = 0;
    while (frames_drained < target) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("frame %0d not drained after %0d cycles (beat %0d)", target - 1, limit,
                       ro_beat));
        finish_bench();
      end
    end
  endtask

  task automatic feed_all(input int kind);
    feed_kind = kind;
    digest_add(64'(kind));
    for (int lane = 0; lane < 4; lane++) begin
      start_stream(STREAM_FEED + lane);
      feed_on[lane] = 1'b1;
    end
  endtask

  task automatic stop_feed();
    for (int lane = 0; lane < 4; lane++)
      feed_on[lane] = 1'b0;
  endtask

  task automatic send_markers();
    for (int lane = 0; lane < 4; lane++) begin
      feed_on[lane] = 1'b0;
      lane_queue[lane].push_back({1'b0, marker_word()});
    end
  endtask

  task automatic end_frame(input int drain_limit);
    int target;
    target = frames_drained + 1;
    send_markers();
    wait_frames(target, drain_limit);
  endtask

  // APB master, driven at the falling edge of apb_pclk
  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(stream_below(STREAM_APB, 2));
    apb_paddr = 12'(stream_below(STREAM_APB, 4096));
    apb_pwdata = stream_word(STREAM_APB);
    apb_pstrb = 4'(stream_below(STREAM_APB, 16));
  endtask

  // One process runs every transfer, which keeps the callers small
  bit apb_busy = 1'b0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0] request_strobe;
  logic [31:0] result_rdata;
  bit result_error;
  bit result_completed;
  int apb_request_number = 0;
  int apb_done_number = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata,
                            output bit error, output bit completed);
    int number;
    if (apb_busy) begin
      fail("bench started two APB transfers at once");
      finish_bench();
    end
    apb_busy = 1'b1;
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_strobe = strobe;
    number = apb_request_number + 1;
    apb_request_number = number;
    wait (apb_done_number == number);
    rdata = result_rdata;
    error = result_error;
    completed = result_completed;
    apb_busy = 1'b0;
  endtask

  initial begin
    forever begin
      wait (apb_request_number != apb_done_number);
      apb_transfer(request_write, request_address, request_wdata, request_strobe, result_rdata,
                   result_error, result_completed);
      apb_done_number = apb_request_number;
    end
  end

  function automatic string transfer_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output logic [31:0] rdata,
                              output bit error, output bit completed);
    int waited;
    rdata = '0;
    error = 1'b0;
    completed = 1'b0;
    waited = 0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_pstrb = strobe;
    apb_pprot = 3'(stream_below(STREAM_APB, 8));
    apb_start_cycle = cycle;
    apb_setup_time = now_ns();
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    forever begin
      if (apb_presetn !== 1'b1) begin
        apb_idle();
        return;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
        apb_end_cycle = cycle;
        if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata)))
          fail($sformatf("APB %s of %h completed with unknown response", transfer_name(write),
                         address));
        if (!write && apb_pslverr === 1'b1 && apb_prdata !== 32'h0)
          fail($sformatf("APB read of %h with pslverr returned %h", address, apb_prdata));
        apb_last_wait = waited;
        if (waited + 2 > APB_MAX_CYCLES && core_reset_time < apb_setup_time - 200.0
            && core_release_time < apb_setup_time - 200.0 && apb_reset_time < apb_setup_time - 400.0)
          fail($sformatf("APB %s of %h took %0d apb_pclk cycles", transfer_name(write),
                         address, waited + 2));
        @(negedge apb_pclk);
        apb_idle();
        return;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB %s of %h never completed", transfer_name(write), address));
        apb_idle();
        finish_bench();
      end
      @(negedge apb_pclk);
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit completed;
    apb_access(1'b1, address, data, 4'hF, rdata, error, completed);
    if (error)
      fail($sformatf("APB write of %h to %h got pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit completed;
    apb_access(1'b0, address, 32'h0, 4'h0, data, error, completed);
    if (error)
      fail($sformatf("APB read of %h got pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (%h): expected %h, read %h", what, address, expected, data));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address,
                                  input logic [31:0] wdata, input logic [3:0] strobe,
                                  input string what);
    logic [31:0] rdata;
    bit error;
    bit completed;
    apb_access(write, address, wdata, strobe, rdata, error, completed);
    if (completed && error !== 1'b1)
      fail($sformatf("%s: %s of %h completed without pslverr", what, transfer_name(write),
                     address));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  // Core set-up
  task automatic write_config(input lane_config_t config_regs);
    for (int index = 0; index < CFG_REGISTERS; index++) begin
      digest_add({32'h0000_C000 + 32'(index), 16'h0, config_regs[index]});
      apb_write(REG_CONFIG + 12'(4 * index), {16'h0, config_regs[index]});
      config_shadow[index] = config_regs[index];
    end
  endtask

  task automatic table_write(input int crystal, input logic [31:0] word);
    digest_add({32'(crystal), word});
    apb_write(TABLE_WINDOW + 12'(4 * crystal), word);
    table_shadow[crystal] = word;
    table_loaded[crystal] = 1'b1;
  endtask

  // The shadow of RUN is set before the write and cleared after it, so that
  // a word taken while it is 0 is always a fault
  task automatic set_run(input bit run);
    if (run)
      run_shadow = 1'b1;
    apb_write(REG_CTRL, {31'h0, run});
    run_shadow = run;
  endtask

  task automatic wait_clear_done();
    logic [31:0] status;
    bit error;
    bit completed;
    for (int poll = 0; poll < 200; poll++) begin
      apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, status, error, completed);
      if (completed && !error && status[STATUS_CLEAR_BUSY] === 1'b0)
        return;
    end
    fail("STATUS.CLEAR_BUSY did not fall after a core reset");
    finish_bench();
  endtask

  // Loads the grid configuration and the crystals of the random pool, plus
  // any extra crystals
  task automatic bring_up(input int pool_size, input int extra [$]);
    wait_clear_done();
    write_config(grid_config());
    load_pool(pool_size);
    foreach (extra[index])
      if (!table_loaded[extra[index]] || table_shadow[extra[index]] !== grid_word(extra[index]))
        table_write(extra[index], grid_word(extra[index]));
    set_run(1'b1);
  endtask

  // A pool of n crystals: all 256 columns, or a spread with every parity
  task automatic load_pool(input int pool_size);
    int crystal;
    grid_pool.delete();
    for (int index = 0; index < pool_size; index++) begin
      crystal = (pool_size >= 256) ? index : (index * 37 + 11) % 256;
      grid_pool.push_back(crystal);
      if (!table_loaded[crystal] || table_shadow[crystal] !== grid_word(crystal))
        table_write(crystal, grid_word(crystal));
    end
  endtask

  task automatic check_counters(input string where, input bit check_dropped);
    logic [31:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      apb_expect(REG_LANE + 12'(64 * lane), 32'(events_accepted[lane]),
                 $sformatf("%s: EVENTS of lane %0d", where, lane));
      apb_expect(REG_LANE + 12'(64 * lane + 8), 32'(markers_accepted[lane]),
                 $sformatf("%s: MARKERS of lane %0d", where, lane));
      if (check_dropped)
        apb_expect(REG_LANE + 12'(64 * lane + 4), 32'(dropped_expected[lane]),
                   $sformatf("%s: DROPPED of lane %0d", where, lane));
    end
    apb_expect(REG_FRAMES, 32'(frames_drained), $sformatf("%s: FRAMES", where));
  endtask

  // Resets
  task automatic core_reset_pulse(input real length_ns);
    rst_n = 1'b0;
    core_reset_time = now_ns();
    core_reset_bookkeeping();
    #(length_ns * 1ns);
    rst_n = 1'b1;
    core_release_time = now_ns();
    release_cycle = cycle;
  endtask

  task automatic power_on();
    #30ns;
    checks_on = 1'b1;
    hib_sram_fault_pkg::rule_armed = 1'b1;
    #70ns;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    tap_trst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // TAP master: TMS and TDI change at the falling edge, TDO is sampled at the
  // rising edge
  bit tap_enable_seen;

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    tap_enable_seen = tap_tdo_en;
  endtask

  task automatic tap_idle_steps(input int count);
    bit tdo;
    for (int step = 0; step < count; step++) begin
      tap_step(1'b0, 1'b0, tdo);
      if (checks_on && tap_enable_seen !== 1'b0)
        fail("tap_tdo_en is not 0 in Run-Test/Idle");
    end
  endtask

  task automatic tap_reset_steps();
    bit tdo;
    for (int step = 0; step < 5; step++)
      tap_step(1'b1, 1'b0, tdo);
    tap_idle_steps(1);
  endtask

  // Shifts from Run-Test/Idle through the instruction or data path and back
  task automatic tap_shift_steps(input bit instruction, input int length, input logic [63:0] data_in,
                                 output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
      if (tap_trst_n !== 1'b1)
        return;
      data_out[index] = tdo;
      if (tap_enable_seen !== 1'b1)
        fail($sformatf("tap_tdo_en is %b in Shift-%s", tap_enable_seen, instruction ? "IR" : "DR"));
    end
    tap_step(1'b1, 1'b0, tdo);
    if (tap_enable_seen !== 1'b0)
      fail("tap_tdo_en is not 0 after the shift");
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // One process runs every TAP sequence, which keeps the callers small
  int tap_request_kind;
  bit tap_request_instruction;
  int tap_request_length;
  logic [63:0] tap_request_data;
  logic [63:0] tap_result;
  int tap_request_number = 0;
  int tap_done_number = 0;
  bit tap_in_reset = 1'b1;

  always @(negedge tap_trst_n)
    tap_in_reset = 1'b1;

  task automatic tap_run(input int kind, input bit instruction, input int length,
                         input logic [63:0] data_in, output logic [63:0] data_out);
    int number;
    tap_request_kind = kind;
    tap_request_instruction = instruction;
    tap_request_length = length;
    tap_request_data = data_in;
    number = tap_request_number + 1;
    tap_request_number = number;
    wait (tap_done_number == number);
    data_out = tap_result;
  endtask

  initial begin
    forever begin
      wait (tap_request_number != tap_done_number);

      // The controller ignores two edges after tap_trst_n and then leaves
      // Test-Logic-Reset on TMS at 0
      if (tap_in_reset && tap_request_kind == 2)
        tap_idle_steps(3);
      tap_in_reset = 1'b0;
      case (tap_request_kind)
        0: tap_idle_steps(tap_request_length);
        1: tap_reset_steps();
        default: tap_shift_steps(tap_request_instruction, tap_request_length, tap_request_data,
                                 tap_result);
      endcase
      tap_done_number = tap_request_number;
    end
  end

  task automatic tap_idle(input int count);
    logic [63:0] unused;
    tap_run(0, 1'b0, count, 64'h0, unused);
  endtask

  task automatic tap_reset_by_tms();
    logic [63:0] unused;
    tap_run(1, 1'b0, 0, 64'h0, unused);
  endtask

  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    tap_run(2, instruction, length, data_in, data_out);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, {60'h0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %b, not 0001", captured[3:0]));
  endtask

  task automatic tap_check_idcode(input string where);
    logic [63:0] data_in;
    logic [63:0] data_out;
    data_in = {random_word(), random_word()};
    tap_shift(1'b0, 40, data_in, data_out);
    if (data_out[31:0] !== IDCODE_VALUE || data_out[39:32] !== data_in[7:0])
      fail($sformatf("%s: IDCODE shift gave %h, expected %h then %h", where, data_out[39:0],
                     IDCODE_VALUE, data_in[7:0]));
  endtask

  task automatic tap_mbist_status(input bit start, output logic [3:0] status);
    logic [63:0] data_out;
    tap_instruction(IR_MBIST);
    tap_shift(1'b0, 4, {63'h0, start}, data_out);
    status = data_out[3:0];
  endtask

  // MBIST
  task automatic wait_mbist_done(input int limit_cycles, output logic [31:0] status);
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[STATUS_MBIST_DONE] === 1'b1 && status[STATUS_MBIST_BUSY] === 1'b0)
        return;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("MBIST not done after %0d cycles (STATUS %h)", limit_cycles, status));
        finish_bench();
      end
      wait_cycles(200);
    end
  endtask

  task automatic mbist_wiped_tables();
    for (int crystal = 0; crystal < 512; crystal++) begin
      table_shadow[crystal] = 32'h0;
      table_loaded[crystal] = 1'b1;
    end
    run_shadow = 1'b0;
  endtask

  task automatic check_tables_zero(input string where);
    int crystal;
    for (int copy = 0; copy < 8; copy++) begin
      apb_write(REG_TABLE_SEL, 32'(copy));
      for (int sample = 0; sample < 3; sample++) begin
        crystal = (sample == 0) ? grid_pool[copy % grid_pool.size()] : random_below(512);
        apb_expect(TABLE_WINDOW + 12'(4 * crystal), table_shadow[crystal],
                   $sformatf("%s: table copy %0d word %0d", where, copy, crystal));
      end
    end
    apb_write(REG_TABLE_SEL, 32'h0);
  endtask

  // Helpers of the tests
  task automatic apb_write_retry(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit completed;
    for (int attempt = 0; attempt < 10; attempt++) begin
      apb_access(1'b1, address, data, 4'hF, rdata, error, completed);
      if (completed && !error)
        return;
    end
    fail($sformatf("APB write of %h to %h refused ten times", data, address));
  endtask

  task automatic push_idle(input int lane, input int count);
    for (int index = 0; index < count; index++)
      lane_queue[lane].push_back({1'b1, 48'h0});
  endtask

  task automatic push_event(input int lane, input logic [47:0] word);
    digest_add({14'h0, 2'(lane), word});
    lane_queue[lane].push_back({1'b0, word});
  endtask

  task automatic check_image_zero_except(input int voxels [$], input string where);
    int listed;
    int differences;
    differences = 0;
    for (int voxel = 0; voxel < VOXELS; voxel++) begin
      listed = 0;
      foreach (voxels[index])
        if (voxels[index] == voxel)
          listed = 1;
      for (int view = 0; view < 2; view++)
        if (!listed && seen_count[view][voxel] != 0) begin
          differences++;
          if (differences <= 4)
            fail($sformatf("%s: voxel (%0d,%0d,%0d) view %0d holds %0d", where, voxel & 15,
                           (voxel >> 4) & 15, voxel >> 8, view, seen_count[view][voxel]));
        end
    end
  endtask

  // Power virus, then one frame of the hot-spot load
  task automatic test_workload();
    int extra [$];
    real virus_start;
    real virus_end;
    real throughput;
    watchdog_ns = 1.0e6;
    for (int x = 7; x <= 8; x++)
      for (int y = 7; y <= 8; y++)
        extra.push_back(256 + 16 * y + x);
    bring_up(256, extra);
    ro_policy = RO_ALWAYS;

    // Power virus
    @(negedge clk);
    virus_start = now_ns();
    feed_all(FEED_INSIDE);
    wait_cycles(3000);
    virus_end = now_ns();
    end_frame(8000);
    $display("FIGURE virus_start_ns %0.0f", virus_start);
    $display("FIGURE virus_end_ns %0.0f", virus_end);

    // Hot spot
    feed_all(FEED_HOTSPOT);
    wait_cycles(4000);
    end_frame(8000);
    throughput = real'(last_frame_events) / real'(last_frame_last_marker - last_frame_first_event);
    $display("FIGURE hotspot_events_per_cycle %0.3f", throughput);
    check_counters("after the workload", 1'b1);
  endtask

  // Single events, each followed at once by markers on all lanes
  task automatic test_latency();
    int extra [$];
    int probe_x [8];
    int probe_y [8];
    int probe_z [8];
    int probe_view [8];
    int lane;
    int latency;
    int worst;
    string list;
    watchdog_ns = 0.6e6;
    for (int probe = 0; probe < 8; probe++) begin
      probe_x[probe] = 2 * (probe % 3 + 2) + (probe & 1);
      probe_y[probe] = 2 * ((probe + 1) % 4 + 2) + ((probe >> 1) & 1);
      probe_z[probe] = 2 * (probe % 5 + 1) + ((probe >> 2) & 1);
      probe_view[probe] = (probe >> 1) & 1;
      extra.push_back(16 * probe_y[probe] + probe_x[probe]);
      extra.push_back(256 + 16 * probe_y[probe] + probe_x[probe]);
    end
    bring_up(8, extra);
    ro_policy = RO_ALWAYS;
    worst = -1000;
    list = "";
    for (int probe = 0; probe < 8; probe++) begin
      wait_cycles(60);
      lane = probe % 4;
      for (int other = 0; other < 4; other++) begin
        if (other == lane)
          push_event(other, voxel_event(probe_x[probe], probe_y[probe], probe_z[probe],
                                        probe_view[probe], 1'b1));
        else
          push_idle(other, 1);
        lane_queue[other].push_back({1'b0, marker_word()});
      end
      wait_frames(probe + 1, 4000);
      // The first beat rises exactly 5 cycles after the later of the last
      // write and the last marker's arrival, so this bounds the write
      latency = int'(last_frame_first_valid - last_event_cycle[lane]) - 5;
      list = {list, $sformatf(" %0d", latency)};
      if (latency > worst)
        worst = latency;
    end
    $display("latency bounds per probe:%s", list);
    $display("FIGURE event_latency_cycles %0d", worst);
    check_counters("after the latency probes", 1'b1);
  endtask

  // The model's vectors through the block
  int file_count [2][VOXELS];

  // Events L0, L1 and X of the directed bank cases, on the model's table
  localparam logic [47:0] LAST_BEAT_CASE [3] = '{48'h0040_e65a_f00c, 48'h0fae_ea10_ea48,
                                                  48'h0000_81f8_81f8};

  task automatic test_vectors();
    logic [31:0] table_file [512];
    logic [15:0] config_file [CFG_REGISTERS];
    logic [63:0] event_file [1024];
    lane_config_t config_regs;
    lane_result_t result;
    logic [15:0] code;
    int dropped_file [4];
    int model_differences;
    int differences;
    watchdog_ns = 2.0e6;
    for (int index = 0; index < 512; index++)
      table_file[index] = 'x;
    for (int index = 0; index < 1024; index++)
      event_file[index] = 'x;
    for (int index = 0; index < CFG_REGISTERS; index++)
      config_file[index] = 'x;
    $readmemh("tests/cases/lane_table.hex", table_file);
    $readmemh("tests/cases/lane_config.hex", config_file);
    $readmemh("tests/cases/lane_events.hex", event_file);
    if ($isunknown(table_file[511]) || $isunknown(config_file[CFG_REGISTERS-1])
        || $isunknown(event_file[1023])) begin
      fail("vector files in tests/cases are missing or short");
      finish_bench();
    end

    // Load the model's table and configuration
    wait_clear_done();
    for (int index = 0; index < CFG_REGISTERS; index++)
      config_regs[index] = config_file[index];
    write_config(config_regs);
    for (int crystal = 0; crystal < 512; crystal++)
      table_write(crystal, table_file[crystal]);
    set_run(1'b1);

    // The reference against the model's expectations
    model_differences = 0;
    for (int view = 0; view < 2; view++)
      for (int voxel = 0; voxel < VOXELS; voxel++)
        file_count[view][voxel] = 0;
    for (int lane = 0; lane < 4; lane++)
      dropped_file[lane] = 0;
    for (int index = 0; index < 1024; index++) begin
      if (event_file[index][44]) begin
        fail($sformatf("vector %0d is a marker", index));
        continue;
      end
      result = expected_result(event_file[index][47:0]);
      code = result.outside ? 16'h8000 : {3'b000, result.view, result.z, result.y, result.x};
      if (code !== event_file[index][63:48]) begin
        model_differences++;
        if (model_differences <= 4)
          fail($sformatf("vector %0d (%h): bench reference gives %h, model %h", index,
                         event_file[index][47:0], code, event_file[index][63:48]));
      end
      if (event_file[index][63])
        dropped_file[index % 4]++;
      else
        file_count[event_file[index][60]][voxel_index(event_file[index][51:48],
                                                      event_file[index][55:52],
                                                      event_file[index][59:56])]++;
    end
    if (model_differences != 0)
      fail($sformatf("bench reference and model differ on %0d vectors", model_differences));

    // Events spread over the lanes at full rate
    frame_custom[frames_drained & 3] = 1'b1;
    for (int index = 0; index < 1024; index++)
      if (!event_file[index][44])
        push_event(index % 4, event_file[index][47:0]);
    wait_lanes_empty(4000);
    end_frame(8000);

    // Drained image and counters against the model
    differences = 0;
    for (int voxel = 0; voxel < VOXELS; voxel++)
      for (int view = 0; view < 2; view++)
        if (seen_count[view][voxel] != saturated(file_count[view][voxel])) begin
          differences++;
          if (differences <= 6)
            fail($sformatf("vectors: voxel (%0d,%0d,%0d) view %0d: model %0d, seen %0d",
                           voxel & 15, (voxel >> 4) & 15, voxel >> 8, view,
                           file_count[view][voxel], seen_count[view][voxel]));
        end
    if (differences != 0)
      fail($sformatf("vectors: %0d voxel counts differ from the model", differences));
    for (int lane = 0; lane < 4; lane++)
      apb_expect(REG_LANE + 12'(64 * lane + 4), 32'(dropped_file[lane]),
                 $sformatf("vectors: DROPPED of lane %0d", lane));
    check_counters("after the vectors", 1'b1);

    // Resume before the last clear, from the directed bank cases: the next
    // frame's hits on the two voxels of the last beat wait in the ingress, so
    // they are admitted as soon as the lanes resume and must not meet the
    // clear of that word
    ro_policy = RO_ALWAYS;
    wait_cycles(20);
    for (int lane = 0; lane < 4; lane++)
      for (int frame = 0; frame < 2; frame++) begin
        if (lane < 3)
          push_event(lane, LAST_BEAT_CASE[lane]);
        lane_queue[lane].push_back({1'b0, marker_word()});
      end
    for (int frame = 0; frame < 2; frame++) begin
      wait_frames(frames_drained + 1, 6000);
      if (seen_count[1][voxel_index(14, 15, 15)] != 1 || seen_count[1][voxel_index(15, 15, 15)] != 1
          || seen_count[0][voxel_index(8, 8, 8)] != 1)
        fail($sformatf("resume before the last clear, frame %0d: counts %0d, %0d and %0d, expected 1 each", frame,
                       seen_count[1][voxel_index(14, 15, 15)], seen_count[1][voxel_index(15, 15, 15)],
                       seen_count[0][voxel_index(8, 8, 8)]));
      check_image_zero_except('{voxel_index(14, 15, 15), voxel_index(15, 15, 15), voxel_index(8, 8, 8)},
                              "resume before the last clear");
    end
    check_counters("after the resume case", 1'b1);
    test_arithmetic();
    check_counters("after the arithmetic probes", 1'b1);
  endtask

  // Events on the edge of the arithmetic's precision. Each probe is placed so
  // that its voxel moves when Q moves by a few units, or by one unit of R:
  // the axis whose offset grows with Q sits on the top word of a voxel, the
  // axis whose offset falls with Q on the bottom word. The probes cover every
  // shift h and every seed index, and each goes through all four lanes.
  typedef struct packed {
    logic [47:0] word;
    logic [31:0] word_a;
    logic [31:0] word_b;
    longint      score;
    bit          recip_sensitive;
    int          shift;
    int          index;
  } probe_t;

  localparam int ROLES_BOTH = 0;
  localparam int ROLES_UP = 1;
  localparam int ROLES_DOWN = 2;

  localparam int PROBE_VSCALE = 32640;

  // Cap of one probe search, at least ten times the most tries that any
  // search needed for its first probe over the measured seeds
  localparam int PROBE_SEARCH_CAP = 100000;

  function automatic longint random_long(input longint bound);
    longint value;
    value = (longint'(random_below(1 << 30)) << 30) | longint'(random_below(1 << 30));
    return value % bound;
  endfunction

  function automatic longint square_root_floor(input longint value);
    longint root;
    if (value <= 0)
      return 0;
    root = longint'($sqrt(real'(value)));
    while (root * root > value)
      root--;
    while ((root + 1) * (root + 1) <= value)
      root++;
    return root;
  endfunction

  function automatic longint floor_div(input longint numerator, input longint denominator);
    if (numerator >= 0)
      return numerator / denominator;
    return -((-numerator + denominator - 1) / denominator);
  endfunction

  // First E of voxel v, with VSCALE not a power of two so that the first
  // words of the voxels alternate between even and odd
  function automatic longint voxel_bottom(input int v);
    return (longint'(v) * (longint'(1) << 22) + PROBE_VSCALE - 1) / PROBE_VSCALE;
  endfunction

  // Smallest change of Q, upwards or downwards, that changes Q * d >>> 15
  function automatic longint q_step(input longint q, input longint direction, input bit up);
    longint offset;
    longint target;
    if (direction == 0)
      return 0;
    offset = tof_offset(q, direction);
    if (up && direction > 0)
      target = -floor_div(-(offset + 1) * 32768, direction);
    else if (up)
      target = floor_div(-offset * 32768, -direction) + 1;
    else if (direction > 0)
      target = -floor_div(-offset * 32768, direction) - 1;
    else
      target = floor_div(-(offset + 1) * 32768, -direction);
    if (tof_offset(target, direction) == offset
        || tof_offset(up ? target - 1 : target + 1, direction) != offset)
      fail($sformatf("bench: Q step from %0d along %0d is not %0d", q, direction, target));
    if (target > 131071 || target < -131072)
      return 0;
    return (target > q) ? target - q : q - target;
  endfunction

  // One probe with S in [low, high): the first that a search finds where
  // the probe must be sensitive to R, else the best of a number of random
  // tries. A search that has found none by then goes on up to the cap.
  function automatic bit build_probe(input longint low, input longint high,
                                     input lane_config_t config_regs, input bit need_recip,
                                     input int roles, input bit positive, input int tries,
                                     output probe_t best, output int first_try,
                                     output int tries_used);
    longint window_base;
    longint window_top;
    longint direction [2];
    longint z_step;
    longint x_limit;
    longint y_low;
    longint y_high;
    longint rest_low;
    longint rest_high;
    longint length_squared;
    longint recip;
    longint q;
    longint q_above;
    longint q_below;
    longint step_up;
    longint step_down;
    longint score;
    longint offset;
    longint target_edge;
    longint position [2];
    longint numerator;
    longint swap;
    real q_low;
    real q_high;
    real bound_a;
    real bound_b;
    int ring_a;
    int ring_b;
    int shift;
    int tof;
    int scale;
    int up_axis;
    int down_axis;
    int start;
    int v;
    bit want_top;
    bit want_bottom;
    bit placed;
    bit recip_ok;
    bit found;
    logic [47:0] word;
    logic [31:0] word_a;
    logic [31:0] word_b;
    lane_result_t base;

    found = 1'b0;
    best = '0;
    first_try = 0;
    tries_used = 0;
    window_base = 2 * signed_field(config_regs[CFG_FOV_MIN_X], 16);
    window_top = window_base + voxel_bottom(16) - 1;
    scale = int'(config_regs[CFG_TOF_SCALE]);
    for (int attempt = 0; attempt < PROBE_SEARCH_CAP && !(found && attempt >= tries); attempt++) begin
      tries_used = attempt + 1;

      // Direction: z only where S needs more than x and y can give
      ring_a = random_below(128);
      ring_b = ring_a;
      z_step = 0;
      if (low >= (longint'(1) << 33)) begin
        ring_b = random_range(20, 126);
        ring_a = random_below(128 - ring_b);
        ring_b += ring_a;
        z_step = signed_field(longint'(ring_b) * config_regs[CFG_RING_PITCH][7:0]
                              + signed_field(config_regs[CFG_AXIAL_ORIGIN], 16), 16)
                 - signed_field(longint'(ring_a) * config_regs[CFG_RING_PITCH][7:0]
                                + signed_field(config_regs[CFG_AXIAL_ORIGIN], 16), 16);
      end
      if (high - 1 - z_step * z_step < 0)
        continue;
      x_limit = square_root_floor(high - 1 - z_step * z_step);
      if (x_limit > 65535)
        x_limit = 65535;
      direction[0] = random_long(x_limit + 1);
      rest_low = low - direction[0] * direction[0] - z_step * z_step;
      rest_high = high - 1 - direction[0] * direction[0] - z_step * z_step;
      if (rest_high < 0)
        continue;
      y_low = (rest_low > 0) ? square_root_floor(rest_low - 1) + 1 : 0;
      y_high = square_root_floor(rest_high);
      if (y_high > 65535)
        y_high = 65535;
      if (y_low > y_high)
        continue;
      direction[1] = y_low + random_long(y_high - y_low + 1);
      if (random_below(2) == 1) begin
        swap = direction[0];
        direction[0] = direction[1];
        direction[1] = swap;
      end
      if (!positive) begin
        if (random_below(2) == 1)
          direction[0] = -direction[0];
        if (random_below(2) == 1)
          direction[1] = -direction[1];
      end
      length_squared = direction[0] * direction[0] + direction[1] * direction[1] + z_step * z_step;
      recip = reciprocal(length_squared, shift);

      // TOF: a Q that can bring both x and y into the field of view
      q_low = -131070.0;
      q_high = 131070.0;
      for (int axis = 0; axis < 2; axis++) begin
        if (direction[axis] == 0)
          continue;
        bound_a = real'(window_base - 65534 + abs_value(direction[axis])) * 32768.0 / real'(direction[axis]);
        bound_b = real'(window_top + 1 + 65536 - abs_value(direction[axis])) * 32768.0 / real'(direction[axis]);
        if (bound_a > bound_b) begin
          q_low = (bound_b > q_low) ? bound_b : q_low;
          q_high = (bound_a < q_high) ? bound_a : q_high;
        end else begin
          q_low = (bound_a > q_low) ? bound_a : q_low;
          q_high = (bound_b < q_high) ? bound_b : q_high;
        end
      end
      if (positive && q_low < 1.0)
        q_low = 1.0;
      if (q_low > q_high)
        continue;
      tof = int'((q_low + (q_high - q_low) * real'(random_below(1 << 20)) / 1048576.0)
                 * real'(longint'(1) << (16 - shift)) / real'(recip) * 256.0 / real'(scale));
      if (tof > 2047)
        tof = 2047;
      if (tof < -2048)
        tof = -2048;
      if (tof == 0)
        continue;
      q = tof_factor((longint'(tof) * scale) >>> 8, recip, shift);
      if (q >= 131071 || q <= -131071 || q == 0)
        continue;
      q_above = tof_factor((longint'(tof) * scale) >>> 8, recip + 1, shift);
      q_below = tof_factor((longint'(tof) * scale) >>> 8, recip - 1, shift);
      if (q_above < q_below) begin
        swap = q_above;
        q_above = q_below;
        q_below = swap;
      end

      // Which axis shows a rise of Q and which a fall
      for (int option = 0; option < 2; option++) begin
        up_axis = (roles == ROLES_DOWN) ? -1 : option;
        down_axis = (roles == ROLES_UP) ? -1 : (roles == ROLES_DOWN) ? option : 1 - option;
        step_up = (up_axis >= 0) ? q_step(q, direction[up_axis], 1'b1) : 0;
        step_down = (down_axis >= 0) ? q_step(q, direction[down_axis], 1'b0) : 0;
        if ((up_axis >= 0 && step_up == 0) || (down_axis >= 0 && step_down == 0))
          continue;
        recip_ok = (up_axis < 0 || q_above - q >= step_up) && (down_axis < 0 || q - q_below >= step_down);
        if (need_recip && !recip_ok)
          continue;
        score = (step_up > step_down) ? step_up : step_down;
        if (found && score >= best.score)
          continue;

        // Place each axis on the chosen edge of a voxel
        placed = 1'b1;
        for (int axis = 0; axis < 2 && placed; axis++) begin
          offset = tof_offset(q, direction[axis]);
          want_top = (axis == up_axis && direction[axis] > 0) || (axis == down_axis && direction[axis] < 0);
          want_bottom = (axis == up_axis && direction[axis] < 0) || (axis == down_axis && direction[axis] > 0);
          start = random_below(16);
          placed = 1'b0;
          for (int n = 0; n < 16 && !placed; n++) begin
            v = (start + n) % 16;
            if ((want_top && v == 15) || (want_bottom && v == 0))
              continue;
            if (want_top)
              target_edge = voxel_bottom(v + 1) - 1;
            else if (want_bottom)
              target_edge = voxel_bottom(v);
            else
              target_edge = voxel_bottom(v) + random_long(voxel_bottom(v + 1) - voxel_bottom(v));
            numerator = target_edge + window_base - direction[axis] - offset;
            if (numerator % 2 != 0)
              continue;
            position[axis] = numerator / 2;
            if (position[axis] < -32768 || position[axis] > 32767
                || position[axis] + direction[axis] < -32768 || position[axis] + direction[axis] > 32767)
              continue;
            placed = 1'b1;
          end
        end
        if (!placed)
          continue;

        // The reference must agree that the voxel moves
        word_a = {16'(position[1]), 16'(position[0])};
        word_b = {16'(position[1] + direction[1]), 16'(position[0] + direction[0])};
        word = event_word(0, ring_a, 1, ring_b, tof);
        base = bin_event(word, word_a, word_b, config_regs);
        if (base.outside)
          continue;
        if (up_axis >= 0 && bin_event(word, word_a, word_b, config_regs, 0, step_up) == base)
          continue;
        if (down_axis >= 0 && bin_event(word, word_a, word_b, config_regs, 0, -step_down) == base)
          continue;
        if (recip_ok && (bin_event(word, word_a, word_b, config_regs, 1, 0) == base
                         || bin_event(word, word_a, word_b, config_regs, -1, 0) == base))
          recip_ok = 1'b0;
        if (need_recip && !recip_ok)
          continue;
        if (!found)
          first_try = attempt + 1;
        found = 1'b1;
        best.word = word;
        best.word_a = word_a;
        best.word_b = word_b;
        best.score = score;
        best.recip_sensitive = recip_ok;
        best.shift = shift;
        best.index = seed_index(length_squared);
      end
      if (found && (need_recip || best.score == 1))
        break;
    end
    return found;
  endfunction

  function automatic lane_config_t probe_config(input bit long_lines);
    lane_config_t config_regs;
    config_regs[CFG_RING_PITCH] = 16'd255;
    config_regs[CFG_AXIAL_ORIGIN] = 16'h0;
    config_regs[CFG_TOF_SCALE] = long_lines ? 16'd16384 : 16'd256;
    config_regs[CFG_FOV_MIN_X] = long_lines ? 16'h7FFF : 16'h0;
    config_regs[CFG_FOV_MIN_X + 1] = long_lines ? 16'h7FFF : 16'h0;
    config_regs[CFG_FOV_MIN_X + 2] = 16'h8000;
    config_regs[CFG_VSCALE_X] = 16'(PROBE_VSCALE);
    config_regs[CFG_VSCALE_X + 1] = 16'(PROBE_VSCALE);
    config_regs[CFG_VSCALE_X + 2] = 16'd128;
    return config_regs;
  endfunction

  probe_t probes [$];
  bit [16:0] probe_shifts;
  bit [63:0] probe_indices;

  task automatic add_probe(input longint low, input longint high, input lane_config_t config_regs,
                           input bit need_recip, input int roles, input bit positive, input int tries);
    probe_t probe;
    int first_try;
    int tries_used;
    if (!build_probe(low, high, config_regs, need_recip, roles, positive, tries, probe, first_try,
                     tries_used)) begin
      fail($sformatf("bench found no probe with S in [%0d, %0d) in %0d tries", low, high,
                     tries_used));
      return;
    end
    $display("probe search S in [%0d, %0d): first probe at try %0d, %0d tries", low, high,
             first_try, tries_used);
    probes.push_back(probe);
    probe_shifts[probe.shift] = 1'b1;
    if (probe.recip_sensitive)
      probe_indices[probe.index] = 1'b1;
  endtask

  // Loads the probes' crystals and sends every probe on every lane
  task automatic send_probes(input lane_config_t config_regs);
    logic [47:0] word;
    write_config(config_regs);
    foreach (probes[index]) begin
      table_write(2 * index, probes[index].word_a);
      table_write(2 * index + 1, probes[index].word_b);
    end
    foreach (probes[index]) begin
      word = probes[index].word;
      word[8:0] = 9'(2 * index);
      word[24:16] = 9'(2 * index + 1);
      for (int lane = 0; lane < 4; lane++)
        push_event(lane, word);
    end
    wait_lanes_empty(2000);
    end_frame(8000);
    probes.delete();
  endtask

  task automatic test_arithmetic();
    lane_config_t short_lines;
    lane_config_t long_lines;
    longint low;
    int total;
    short_lines = probe_config(1'b0);
    long_lines = probe_config(1'b1);
    probe_shifts = '0;
    probe_indices = '0;
    total = 0;

    // S with its leading one at each bit, up to 2^22 at a TOF scale of one
    for (int bit_index = 0; bit_index < 22; bit_index++)
      for (int copy = 0; copy < ((bit_index <= 13) ? 3 : 2); copy++)
        add_probe(longint'(1) << bit_index, longint'(1) << (bit_index + 1), short_lines, 1'b0,
                  (bit_index > 0) ? ROLES_BOTH : (copy == 1) ? ROLES_DOWN : ROLES_UP, 1'b0, 300);
    total += probes.size();
    send_probes(short_lines);

    // Long lines: the remaining bits, then every seed index at h = 1 and,
    // as far as the rings reach, at h = 0, each moved by one unit of R
    for (int bit_index = 22; bit_index < 34; bit_index++)
      for (int copy = 0; copy < 2; copy++)
        add_probe(longint'(1) << bit_index, longint'(1) << (bit_index + 1), long_lines, 1'b0,
                  ROLES_BOTH, 1'b0, 300);
    for (int shift = 1; shift >= 0; shift--)
      for (int index = 16; index < ((shift == 1) ? 64 : 36); index++) begin
        low = (longint'(index) << 28) >> (2 * shift);
        add_probe(low, ((longint'(index) + 1) << 28) >> (2 * shift), long_lines, 1'b1, ROLES_BOTH,
                  1'b1, 1500);
      end
    total += probes.size();
    send_probes(long_lines);

    if (probe_shifts != '1)
      fail($sformatf("arithmetic probes reach the shifts %b, not all of 0 to 16", probe_shifts));
    if (probe_indices[63:16] != '1)
      fail($sformatf("arithmetic probes sensitive to R reach the seed indices %h, not all of 16 to 63",
                     probe_indices));
    $display("arithmetic probes: %0d events on every lane, shifts %b, R-sensitive seed indices %h",
             total, probe_shifts, probe_indices);
  endtask

  // Repeat hits on one voxel (design review R1), bank contention and
  // saturation
  typedef struct packed {
    int lane;
    int at;
    int voxel;
    int view;
  } hit_t;

  hit_t case_hits [$];
  int case_number = 0;

  function automatic int case_voxel(input int number);
    return voxel_index(4 + (number & 3), 4 + ((number >> 2) & 3), (number >> 4) & 15);
  endfunction

  function automatic int partner_voxel(input int voxel);
    return voxel ^ 2;
  endfunction

  function automatic void add_hit(input int lane, input int at, input int voxel, input int view);
    hit_t hit;
    hit.lane = lane;
    hit.at = at;
    hit.voxel = voxel;
    hit.view = view;
    case_hits.push_back(hit);
  endfunction

  // Plays the hits of one case at their cycle offsets, then lets the bank
  // pipeline empty
  task automatic play_case();
    int span;
    int found;
    span = 0;
    foreach (case_hits[index])
      if (case_hits[index].at + 1 > span)
        span = case_hits[index].at + 1;
    for (int lane = 0; lane < 4; lane++)
      for (int at = 0; at < span; at++) begin
        found = -1;
        foreach (case_hits[index])
          if (case_hits[index].lane == lane && case_hits[index].at == at)
            found = index;
        if (found < 0)
          push_idle(lane, 1);
        else
          push_event(lane, voxel_event(case_hits[found].voxel & 15, (case_hits[found].voxel >> 4) & 15,
                                       case_hits[found].voxel >> 8, case_hits[found].view, 1'b1));
      end
    case_hits.delete();
    case_number++;
    wait_lanes_empty(2000);
    wait_cycles(40);
  endtask

  task automatic test_fold();
    int extra [$];
    int x_voxel;
    int w_voxel;
    int offsets [6][3];
    int stress [$];
    int target;
    int slot;
    watchdog_ns = 1.5e6;
    for (int x = 4; x < 8; x++)
      for (int y = 4; y < 8; y++) begin
        extra.push_back(16 * y + x);
        extra.push_back(256 + 16 * y + x);
      end
    bring_up(8, extra);
    ro_policy = RO_RANDOM;

    // One lane, hits 1 to 4 cycles apart, on one view and on both
    for (int gap = 1; gap <= 4; gap++) begin
      x_voxel = case_voxel(case_number);
      add_hit(0, 0, x_voxel, gap & 1);
      add_hit(0, gap, x_voxel, gap & 1);
      play_case();
      x_voxel = case_voxel(case_number);
      add_hit(0, 0, x_voxel, 0);
      add_hit(0, gap, x_voxel, 1);
      play_case();
    end

    // Two lanes, in the same cycle and up to 4 cycles apart
    for (int gap = 0; gap <= 4; gap++) begin
      x_voxel = case_voxel(case_number);
      add_hit(0, 0, x_voxel, 0);
      add_hit(1, gap, x_voxel, 0);
      play_case();
    end
    for (int gap = 0; gap <= 3; gap++) begin
      x_voxel = case_voxel(case_number);
      add_hit(2, 0, x_voxel, 0);
      add_hit(3, gap, x_voxel, 1);
      play_case();
    end

    // X, W, X with W in the same bank, from one lane and from three
    offsets = '{'{0, 1, 2}, '{0, 1, 3}, '{0, 2, 3}, '{0, 2, 4}, '{0, 1, 4}, '{0, 3, 4}};
    for (int pattern = 0; pattern < 6; pattern++) begin
      x_voxel = case_voxel(case_number);
      w_voxel = partner_voxel(x_voxel);
      add_hit(0, offsets[pattern][0], x_voxel, 0);
      add_hit(0, offsets[pattern][1], w_voxel, 0);
      add_hit(0, offsets[pattern][2], x_voxel, pattern & 1);
      play_case();
      x_voxel = case_voxel(case_number);
      w_voxel = partner_voxel(x_voxel);
      add_hit(0, offsets[pattern][0], x_voxel, 1);
      add_hit(1, offsets[pattern][1], w_voxel, 0);
      add_hit(2, offsets[pattern][2], x_voxel, 1);
      play_case();
    end

    // Every lane on X for three cycles running
    x_voxel = case_voxel(case_number);
    for (int lane = 0; lane < 4; lane++)
      for (int at = 0; at < 3; at++)
        add_hit(lane, at, x_voxel, (lane + at) & 1);
    play_case();

    // Lanes staggered by one cycle
    x_voxel = case_voxel(case_number);
    for (int lane = 0; lane < 4; lane++)
      add_hit(lane, lane, x_voxel, 0);
    play_case();

    // X, W, X, W, X back to back on one lane, and a run of eight
    x_voxel = case_voxel(case_number);
    w_voxel = partner_voxel(x_voxel);
    for (int at = 0; at < 5; at++)
      add_hit(0, at, (at & 1) ? w_voxel : x_voxel, 0);
    play_case();
    x_voxel = case_voxel(case_number);
    for (int at = 0; at < 8; at++)
      add_hit(1, at, x_voxel, at >= 4);
    play_case();

    // X on two lanes, W on the other two, then X again
    x_voxel = case_voxel(case_number);
    w_voxel = partner_voxel(x_voxel);
    add_hit(0, 0, x_voxel, 0);
    add_hit(1, 0, x_voxel, 0);
    add_hit(2, 0, w_voxel, 0);
    add_hit(3, 0, w_voxel, 1);
    add_hit(0, 1, x_voxel, 1);
    add_hit(3, 2, x_voxel, 0);
    play_case();
    end_frame(6000);

    // Six voxels of one bank from every lane at full rate, more than a
    // merge queue holds
    stress = '{voxel_index(5, 4, 1), voxel_index(7, 4, 1), voxel_index(5, 6, 1),
               voxel_index(7, 6, 1), voxel_index(5, 4, 3), voxel_index(7, 6, 3)};
    feed_list.delete();
    foreach (stress[index])
      for (int view = 0; view < 2; view++)
        feed_list.push_back(voxel_event(stress[index] & 15, (stress[index] >> 4) & 15,
                                        stress[index] >> 8, view, 1'b1));
    feed_all(FEED_LIST);
    wait_cycles(1500);
    end_frame(8000);

    // Saturation of one count at 65535, with the other view of the word
    // counting on
    slot = frames_drained & 3;
    for (int lane = 0; lane < 4; lane++)
      feed_word[lane] = voxel_event(5, 5, 9, 0, 1'b0);
    feed_all(FEED_FIXED);
    target = 65600;
    while (frame_event_count[slot] < target)
      wait_cycles(200);
    stop_feed();
    wait_lanes_empty(100);
    for (int count = 0; count < 100; count++)
      push_event(count % 4, voxel_event(5, 5, 9, 1, 1'b1));
    push_event(1, voxel_event(6, 5, 9, 0, 1'b0));
    wait_lanes_empty(1000);
    end_frame(8000);
    if (seen_count[0][voxel_index(5, 5, 9)] != COUNT_MAX || seen_count[1][voxel_index(5, 5, 9)] != 100)
      fail($sformatf("saturation: counts %0d and %0d, expected 65535 and 100",
                     seen_count[0][voxel_index(5, 5, 9)], seen_count[1][voxel_index(5, 5, 9)]));
    check_counters("after the repeat hits", 1'b1);
  endtask

  // Frame boundaries: each marker followed at once by the next frame's
  // events (design review R6)
  task automatic test_frames();
    logic [31:0] status;
    logic [31:0] data;
    int count;
    watchdog_ns = 1.5e6;
    bring_up(32, no_crystals);
    ro_policy = RO_RANDOM;

    // Three frames queued back to back, lanes of different lengths
    for (int frame = 0; frame < 3; frame++)
      for (int lane = 0; lane < 4; lane++) begin
        count = random_range(40, 400);
        for (int index = 0; index < count; index++) begin
          if (random_below(8) == 0)
            push_idle(lane, random_range(1, 3));
          push_event(lane, inside_event());
        end
        lane_queue[lane].push_back({1'b0, marker_word()});
      end
    wait_frames(3, 20000);

    // Markers in the same cycle on every lane, events right behind them
    wait_lanes_empty(100);
    wait_cycles(30);
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].push_back({1'b0, marker_word()});
      for (int index = 0; index < 60; index++)
        push_event(lane, inside_event());
    end
    wait_frames(4, 6000);
    wait_lanes_empty(1000);

    // A marker on lane 0 alone leaves the frame pending at the top
    lane_queue[0].push_back({1'b0, marker_word()});
    for (int index = 0; index < 20; index++)
      push_event(0, inside_event());
    wait_cycles(80);
    read_status(status);
    if (status[STATUS_MARKER_PENDING] !== 1'b1 || status[STATUS_DRAIN_BUSY] !== 1'b0)
      fail($sformatf("STATUS %h with one marker at the top, expected MARKER_PENDING only", status));
    apb_expect(REG_LANE + 12'(0), 32'(events_accepted[0] - holding_accepts[0]),
               "EVENTS of lane 0 while it holds after its marker");

    // The other markers start the drain, which is held by ro_ready
    ro_policy = RO_HOLD;
    for (int lane = 1; lane < 4; lane++) begin
      lane_queue[lane].push_back({1'b0, marker_word()});
      for (int index = 0; index < 20; index++)
        push_event(lane, inside_event());
    end
    wait_cycles(120);
    read_status(status);
    if (status[STATUS_MARKER_PENDING] !== 1'b0 || status[STATUS_DRAIN_BUSY] !== 1'b1)
      fail($sformatf("STATUS %h during a held drain, expected DRAIN_BUSY only", status));
    for (int lane = 0; lane < 4; lane++) begin
      apb_read(REG_LANE + 12'(64 * lane), data);
      if (data !== 32'(events_accepted[lane] - holding_accepts[lane]))
        fail($sformatf("EVENTS of lane %0d is %0d during the drain, expected %0d (no admission after the marker)",
                       lane, data, events_accepted[lane] - holding_accepts[lane]));
    end

    // RUN cleared during the held drain: the words that wait behind the
    // markers stay in the ingress when the lanes resume, until RUN is set
    set_run(1'b0);
    ro_policy = RO_RANDOM;
    wait_frames(5, 6000);
    wait_cycles(100);
    for (int lane = 0; lane < 4; lane++) begin
      if (holding_accepts[lane] == 0)
        fail($sformatf("bench: lane %0d holds no word behind its marker", lane));
      apb_read(REG_LANE + 12'(64 * lane), data);
      if (data !== 32'(events_accepted[lane] - holding_accepts[lane]))
        fail($sformatf("EVENTS of lane %0d is %0d after the lanes resumed with CTRL.RUN at 0, expected %0d",
                       lane, data, events_accepted[lane] - holding_accepts[lane]));
    end
    set_run(1'b1);
    end_frame(6000);
    check_counters("after the frame boundaries", 1'b1);
  endtask

  // Drains under random back-pressure with long stalls (design review R8)
  task automatic test_readout();
    watchdog_ns = 2.0e6;
    bring_up(32, no_crystals);
    ro_policy = RO_STALLS;
    for (int frame = 0; frame < 3; frame++) begin
      feed_all(FEED_WITH_DROPS);
      wait_cycles(random_range(200, 600));
      end_frame(30000);
    end

    // A drain held for 3000 cycles at its start
    feed_all(FEED_WITH_DROPS);
    wait_cycles(300);
    ro_policy = RO_HOLD;
    send_markers();
    wait_cycles(3000);
    if (ro_beat != 0)
      fail("a beat was taken while ro_ready was low");
    ro_policy = RO_STALLS;
    wait_frames(4, 30000);
    check_counters("after the readout stalls", 1'b1);
  endtask

  // Table load and read-back, also under full traffic (design review R7),
  // and a table write against lookups
  task automatic test_tables();
    logic [31:0] new_word;
    int crystal;
    int taken_before [4];
    int taken_after [4];
    int total [4];
    int old_count;
    int new_count;
    int listed [$];
    watchdog_ns = 1.5e6;
    bring_up(32, no_crystals);
    ro_policy = RO_RANDOM;

    // Read-back of every copy at rest
    for (int copy = 0; copy < 8; copy++) begin
      apb_write(REG_TABLE_SEL, 32'(copy));
      apb_expect(REG_TABLE_SEL, 32'(copy), "TABLE_SEL");
      for (int sample = 0; sample < 4; sample++) begin
        crystal = grid_pool[random_below(grid_pool.size())];
        apb_expect(TABLE_WINDOW + 12'(4 * crystal), grid_word(crystal),
                   $sformatf("table copy %0d word %0d at rest", copy, crystal));
      end
    end

    // Writes and read-back of every copy under full traffic
    feed_all(FEED_INSIDE);
    wait_cycles(100);
    for (int index = 0; index < 8; index++)
      table_write(400 + index, random_word());
    for (int copy = 0; copy < 8; copy++) begin
      apb_write(REG_TABLE_SEL, 32'(copy));
      for (int index = 0; index < 8; index++)
        apb_expect(TABLE_WINDOW + 12'(4 * (400 + index)), table_shadow[400 + index],
                   $sformatf("table copy %0d word %0d under traffic", copy, 400 + index));
      crystal = grid_pool[random_below(grid_pool.size())];
      apb_expect(TABLE_WINDOW + 12'(4 * crystal), grid_word(crystal),
                 $sformatf("table copy %0d word %0d under traffic", copy, crystal));
    end
    apb_write(REG_TABLE_SEL, 32'h0);
    end_frame(8000);

    // A table write while every lane looks the word up in every cycle: old
    // position (3,5), new position (12,10), one z plane per lane
    crystal = 16 * 5 + 3;
    if (!table_loaded[crystal])
      table_write(crystal, grid_word(crystal));
    new_word = grid_word(16 * 10 + 12);
    for (int lane = 0; lane < 4; lane++)
      feed_word[lane] = event_word(crystal, 8 * (2 * lane + 1) + 3, crystal,
                                   8 * (2 * lane + 1) + 4, 0);
    frame_custom[frames_drained & 3] = 1'b1;
    feed_all(FEED_FIXED);
    wait_cycles(200);
    for (int lane = 0; lane < 4; lane++)
      taken_before[lane] = frame_events[frames_drained & 3][lane].size();
    apb_write(TABLE_WINDOW + 12'(4 * crystal), new_word);
    for (int lane = 0; lane < 4; lane++)
      taken_after[lane] = frame_events[frames_drained & 3][lane].size();
    wait_cycles(200);
    stop_feed();
    wait_lanes_empty(100);
    for (int lane = 0; lane < 4; lane++)
      total[lane] = frame_events[frames_drained & 3][lane].size();
    end_frame(8000);
    for (int lane = 0; lane < 4; lane++) begin
      old_count = seen_count[0][voxel_index(3, 5, 2 * lane + 1)];
      new_count = seen_count[0][voxel_index(12, 10, 2 * lane + 1)];
      listed.push_back(voxel_index(3, 5, 2 * lane + 1));
      listed.push_back(voxel_index(12, 10, 2 * lane + 1));
      if (old_count + new_count != total[lane] || old_count < taken_before[lane]
          || new_count < total[lane] - taken_after[lane])
        fail($sformatf("lane %0d around a table write: %0d old and %0d new of %0d; %0d came before the write and %0d after it",
                       lane, old_count, new_count, total[lane], taken_before[lane], total[lane] - taken_after[lane]));
    end
    check_image_zero_except(listed, "table write against lookups");
    table_shadow[crystal] = new_word;
    check_counters("after the table tests", 1'b0);

    // Admission lost to register and table accesses under full traffic.
    // Each lane hits one voxel of a bank of its own, so nothing but a table
    // access can refuse a word, and that costs exactly one word.
    for (int lane = 0; lane < 4; lane++) begin
      crystal = 16 * (2 + lane / 2) + 2 + lane % 2;
      if (!table_loaded[crystal] || table_shadow[crystal] !== grid_word(crystal))
        table_write(crystal, grid_word(crystal));
      feed_word[lane] = voxel_event(2 + lane % 2, 2 + lane / 2, 4, 0, 1'b0);
    end
    feed_all(FEED_FIXED);
    wait_cycles(100);
    expect_admission_loss(0, 0, "no access");
    expect_admission_loss(1, 0, "an ID read");
    expect_admission_loss(2, 0, "a configuration write");
    expect_admission_loss(3, 0, "an EVENTS read");
    expect_admission_loss(4, 0, "a table write");
    for (int copy = 0; copy < 8; copy++)
      expect_admission_loss(5, copy, $sformatf("a table read of copy %0d", copy));
    apb_write(REG_TABLE_SEL, 32'h0);
    end_frame(8000);
    check_counters("after the admission counts", 1'b0);
  endtask

  // Counts the words that each lane takes in a window around one access
  task automatic expect_admission_loss(input int kind, input int copy, input string what);
    int taken [4];
    int lost;
    longint window_start;
    logic [31:0] data;
    if (kind == 5)
      apb_write(REG_TABLE_SEL, 32'(copy));
    wait_cycles(20);
    #1ns;
    window_start = cycle;
    for (int lane = 0; lane < 4; lane++)
      taken[lane] = accepts_since_release[lane];
    case (kind)
      0: wait_cycles(20);
      1: apb_read(REG_ID, data);
      2: apb_write(REG_CONFIG + 12'(4 * CFG_TOF_SCALE), {16'h0, config_shadow[CFG_TOF_SCALE]});
      3: apb_read(REG_LANE + 12'(64 * 2), data);
      4: table_write(450, random_word());
      default: apb_read(TABLE_WINDOW + 12'(4 * 450), data);
    endcase
    wait_cycles(30);
    #1ns;
    for (int lane = 0; lane < 4; lane++) begin
      lost = int'(cycle - window_start) - (accepts_since_release[lane] - taken[lane]);
      if (lost != ((kind == 4 || (kind == 5 && lane == copy / 2)) ? 1 : 0))
        fail($sformatf("lane %0d took %0d words in %0d cycles around %s", lane,
                       accepts_since_release[lane] - taken[lane], cycle - window_start, what));
    end
    if (kind == 5 && data !== table_shadow[450])
      fail($sformatf("%s returned %h, expected %h", what, data, table_shadow[450]));
  endtask

  // Every register, its errors, and the TAP
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    logic [63:0] data_in;
    logic [63:0] data_out;
    logic [3:0] mbist_status;
    bit error;
    bit completed;
    logic [11:0] rw_address [11];
    logic [31:0] rw_mask [11];
    logic [31:0] rw_value [11];
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    watchdog_ns = 1.5e6;

    // Values after reset, STATUS first while the clear runs
    apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, data, error, completed);
    if (error)
      apb_read(REG_STATUS, data);
    if (data !== 32'h1)
      fail($sformatf("STATUS after reset is %h, expected 1", data));
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_CTRL, 32'h0, "CTRL after reset");
    apb_expect(REG_MBIST_CTRL, 32'h0, "MBIST_CTRL after reset");
    apb_expect(REG_MBIST_RESULT, 32'h0, "MBIST_RESULT after reset");
    apb_expect(REG_TABLE_SEL, 32'h0, "TABLE_SEL after reset");
    apb_expect(REG_FRAMES, 32'h0, "FRAMES after reset");
    for (int index = 0; index < CFG_REGISTERS; index++)
      apb_expect(REG_CONFIG + 12'(4 * index), 32'h0, $sformatf("configuration %0d after reset", index));
    for (int lane = 0; lane < 4; lane++)
      for (int index = 0; index < 3; index++)
        apb_expect(REG_LANE + 12'(64 * lane + 4 * index), 32'h0,
                   $sformatf("lane %0d counter %0d after reset", lane, index));
    wait_clear_done();
    apb_expect(REG_STATUS, 32'h0, "STATUS after the clear");

    // Read and write masks
    rw_address[0] = REG_CTRL;
    rw_mask[0] = 32'h1;
    rw_address[1] = REG_TABLE_SEL;
    rw_mask[1] = 32'h7;
    for (int index = 0; index < CFG_REGISTERS; index++) begin
      rw_address[2 + index] = REG_CONFIG + 12'(4 * index);
      rw_mask[2 + index] = (index == CFG_RING_PITCH) ? 32'hFF : 32'hFFFF;
    end
    for (int pattern = 0; pattern < 4; pattern++)
      for (int index = 0; index < 11; index++) begin
        case (pattern)
          0: value = 32'hFFFF_FFFF;
          1: value = 32'h0;
          default: value = random_word();
        endcase
        apb_write(rw_address[index], value);
        apb_expect(rw_address[index], value & rw_mask[index], "read-back");
        rw_value[index] = value & rw_mask[index];
      end
    apb_write(REG_CTRL, 32'h0);
    rw_value[0] = 32'h0;

    // The byte offset of the address is ignored
    apb_expect(REG_ID | 12'h1, ID_VALUE, "ID at offset 1");
    apb_expect(REG_ID | 12'h3, ID_VALUE, "ID at offset 3");
    apb_write(REG_CONFIG + 12'h6, 32'h1234);
    apb_expect(REG_CONFIG + 12'h4, 32'h1234, "AXIAL_ORIGIN written at offset 2");
    rw_value[3] = 32'h1234;

    // Unmapped addresses, read-only registers and partial strobes
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h124, 12'h1FC, 12'h20C, 12'h23C, 12'h24C,
                 12'h2CC, 12'h2FC, 12'h300, 12'h400, 12'h7FC};
    foreach (unmapped[index]) begin
      apb_expect_error(1'b0, unmapped[index], 32'h0, 4'h0, "unmapped address");
      apb_expect_error(1'b1, unmapped[index], 32'hFFFF_FFFF, 4'hF, "unmapped address");
    end
    read_only = '{REG_ID, REG_STATUS, REG_MBIST_RESULT, REG_FRAMES};
    for (int lane = 0; lane < 4; lane++)
      for (int index = 0; index < 3; index++)
        read_only.push_back(REG_LANE + 12'(64 * lane + 4 * index));
    foreach (read_only[index])
      apb_expect_error(1'b1, read_only[index], 32'h5A5A_5A5A, 4'hF, "read-only register");
    for (int strobe = 0; strobe < 15; strobe++) begin
      apb_expect_error(1'b1, rw_address[strobe % 11], 32'h5A5A_5A5A, 4'(strobe), "partial strobe");
      if (apb_last_wait != 0)
        fail($sformatf("a write with strobe %b completed after %0d wait states", 4'(strobe), apb_last_wait));
    end
    apb_expect_error(1'b1, TABLE_WINDOW + 12'h10, 32'h5A5A_5A5A, 4'b0111, "partial strobe");
    apb_expect_error(1'b1, REG_MBIST_CTRL, 32'h1, 4'b0001, "partial strobe");
    apb_expect(REG_ID, ID_VALUE, "ID after the errors");
    for (int index = 0; index < 11; index++)
      apb_expect(rw_address[index], rw_value[index], "register after the refused writes");
    apb_expect(REG_STATUS, 32'h0, "STATUS after the refused writes");
    for (int lane = 0; lane < 4; lane++)
      for (int index = 0; index < 3; index++)
        apb_expect(REG_LANE + 12'(64 * lane + 4 * index), 32'h0, "lane counter after the refused writes");

    // Table window: one write reaches all eight copies
    table_write(17, 32'hA5C3_0F69);
    table_write(500, 32'h1234_8765);
    for (int copy = 0; copy < 8; copy++) begin
      apb_write(REG_TABLE_SEL, 32'(copy));
      apb_expect(TABLE_WINDOW + 12'(4 * 17), 32'hA5C3_0F69, $sformatf("table copy %0d", copy));
      apb_expect(TABLE_WINDOW + 12'(4 * 500) + 12'h2, 32'h1234_8765, $sformatf("table copy %0d", copy));
    end
    apb_expect_error(1'b1, TABLE_WINDOW + 12'(4 * 17), 32'h0, 4'b1110, "partial strobe on the table");
    apb_expect(TABLE_WINDOW + 12'(4 * 17), 32'hA5C3_0F69, "table word after a refused write");
    apb_write(REG_TABLE_SEL, 32'h0);

    // Accesses while the core is in reset
    fork
      core_reset_pulse(400.0);
      begin
        #60ns;
        apb_expect_error(1'b0, REG_ID, 32'h0, 4'h0, "access during the core reset");
        apb_expect_error(1'b1, REG_CTRL, 32'h1, 4'hF, "access during the core reset");
      end
    join
    wait_clear_done();
    apb_expect(REG_CTRL, 32'h0, "CTRL after the core reset");
    apb_expect(REG_CONFIG, 32'h0, "RING_PITCH after the core reset");
    apb_expect(REG_TABLE_SEL, 32'h0, "TABLE_SEL after the core reset");

    // TAP: IDCODE after the power-on reset, from the first cycle
    tap_idle(3);
    tap_check_idcode("after tap_trst_n");

    // Every instruction code
    for (int code = 0; code < 16; code++) begin
      tap_instruction(4'(code));
      data_in = {random_word(), random_word()};
      data_in[15:12] = 4'h0;
      tap_shift(1'b0, 16, data_in, data_out);
      if (code == IR_IDCODE) begin
        if (data_out[15:0] !== IDCODE_VALUE[15:0])
          fail($sformatf("IDCODE shifted out %h", data_out[15:0]));
      end else if (code == IR_MBIST) begin
        if (data_out[3:0] !== 4'b0000 || data_out[15:4] !== data_in[11:0])
          fail($sformatf("MBIST register shifted %h for %h", data_out[15:0], data_in[15:0]));
      end else if (data_out[0] !== 1'b0 || data_out[15:1] !== data_in[14:0])
        fail($sformatf("instruction %b: bypass shifted %h for %h", code[3:0], data_out[15:0],
                       data_in[15:0]));
    end

    // Reset by TMS, then IDCODE without an instruction
    tap_reset_by_tms();
    tap_check_idcode("after five TMS ones");

    // MBIST started from the TAP, with tap_trst_n right after the start
    load_pool(8);
    tap_mbist_status(1'b1, mbist_status);
    tap_trst_n = 1'b0;
    #100ns;
    tap_trst_n = 1'b1;
    read_status(status);
    if (status[STATUS_MBIST_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS %h after a TAP start cut by tap_trst_n at the next edge, expected MBIST_BUSY",
                     status));

      // Again with one idle cycle between the update and the TAP reset
      tap_mbist_status(1'b1, mbist_status);
      tap_idle(1);
      tap_trst_n = 1'b0;
      #100ns;
      tap_trst_n = 1'b1;
      read_status(status);
      if (status[STATUS_MBIST_BUSY] !== 1'b1)
        fail($sformatf("STATUS %h after a TAP start and tap_trst_n, expected MBIST_BUSY", status));
    end
    wait_mbist_done(40000, status);
    apb_expect(REG_MBIST_RESULT, 32'h0, "MBIST_RESULT after a TAP start");
    apb_expect(REG_CTRL, 32'h0, "CTRL after MBIST");
    tap_idle(3);
    tap_check_idcode("after tap_trst_n during MBIST");
    tap_mbist_status(1'b0, mbist_status);
    if (mbist_status !== 4'b0010)
      fail($sformatf("TAP MBIST register captured %b after MBIST, expected 0010", mbist_status));
    mbist_wiped_tables();
    check_tables_zero("after MBIST from the TAP");
    apb_expect(REG_CONFIG, 32'h0, "RING_PITCH after MBIST");
  endtask

  // Events of the undrained frames that MBIST threw away: those the lane had
  // admitted, as its EVENTS counter tells. A marker may wait in the ingress,
  // so the lane's words can reach into the next frame.
  int mbist_events [4];

  task automatic skip_admitted_before_mbist();
    logic [31:0] data;
    int pending;
    int lost;
    int taken;
    for (int lane = 0; lane < 4; lane++) begin
      pending = 0;
      for (int frame = frames_drained; frame <= lane_frame[lane]; frame++)
        pending += frame_events[frame & 3][lane].size();
      apb_read(REG_LANE + 12'(64 * lane), data);
      mbist_events[lane] = int'(data);
      lost = int'(data) - (events_accepted[lane] - pending);
      if (lost < 0 || lost > pending)
        fail($sformatf("EVENTS of lane %0d is %0d after MBIST, %0d events were taken", lane, data,
                       events_accepted[lane]));
      for (int frame = frames_drained; frame <= lane_frame[lane] && lost > 0; frame++) begin
        taken = frame_events[frame & 3][lane].size();
        if (taken > lost)
          taken = lost;
        frame_skip[frame & 3][lane] = taken;
        lost -= taken;
      end
    end
  endtask

  task automatic expect_no_admission(input int span, input string where);
    int taken [4];
    for (int lane = 0; lane < 4; lane++)
      taken[lane] = accepts_since_release[lane];
    wait_cycles(span);
    for (int lane = 0; lane < 4; lane++)
      if (accepts_since_release[lane] != taken[lane])
        fail($sformatf("%s: lane %0d took %0d words with CTRL.RUN at 0", where, lane,
                       accepts_since_release[lane] - taken[lane]));
  endtask

  // MBIST under traffic, its refusals, and table accesses in every phase
  task automatic test_mbist();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] word;
    logic [3:0] mbist_status;
    bit error;
    bit completed;
    bit busy_seen;
    int crystal;
    int served_writes [$];
    logic [31:0] served_values [$];
    int offset;
    int outcome_runs;
    int target;
    string outcomes;
    int stimulus_stream;
    watchdog_ns = 3.0e6;
    bring_up(32, no_crystals);
    ro_policy = RO_ALWAYS;

    // Start under full traffic, with every link still offering at the end
    feed_all(FEED_INSIDE);
    wait_cycles(300);
    apb_write(REG_MBIST_CTRL, 32'h1);
    busy_seen = 1'b0;
    start_stream(STREAM_MBIST_ACCESS);
    for (int access = 0; access < 2000; access++) begin
      crystal = 300 + (access % 100);
      word = stream_word(STREAM_MBIST_ACCESS);
      apb_access(access & 1, TABLE_WINDOW + 12'(4 * crystal), word, 4'hF, data, error, completed);
      read_status(status);
      if (status[STATUS_MBIST_BUSY] === 1'b1)
        busy_seen = 1'b1;
      if (status[STATUS_MBIST_DONE] !== 1'b1) begin
        if (!error)
          fail($sformatf("table %s of word %0d during MBIST completed without pslverr",
                         transfer_name(access & 1), crystal));
        if (access == 3)
          apb_write(REG_MBIST_CTRL, 32'h1);
      end else begin
        if (!error && (access & 1)) begin
          served_writes.push_back(crystal);
          served_values.push_back(word);
        end
        break;
      end
    end
    if (!busy_seen)
      fail("STATUS.MBIST_BUSY was never seen");
    wait_mbist_done(60000, status);
    apb_expect(REG_MBIST_RESULT, 32'h0, "MBIST_RESULT");
    apb_expect(REG_CTRL, 32'h0, "CTRL after MBIST");
    apb_expect(REG_CONFIG, 32'd128, "RING_PITCH after MBIST");
    run_shadow = 1'b0;
    skip_admitted_before_mbist();
    expect_no_admission(200, "after MBIST");
    for (int lane = 0; lane < 4; lane++)
      apb_expect(REG_LANE + 12'(64 * lane), 32'(mbist_events[lane]),
                 $sformatf("EVENTS of lane %0d with CTRL.RUN at 0 after MBIST", lane));
    mbist_wiped_tables();
    foreach (served_writes[index])
      table_shadow[served_writes[index]] = served_values[index];
    check_tables_zero("after MBIST under traffic");
    foreach (served_writes[index])
      apb_expect(TABLE_WINDOW + 12'(4 * served_writes[index]), served_values[index],
                 "table write served at the end of MBIST");

    // Reload, then the waiting events are admitted
    load_pool(32);
    set_run(1'b1);
    wait_cycles(300);
    end_frame(8000);
    check_counters("after MBIST under traffic", 1'b0);

    // Refused during a drain
    feed_all(FEED_INSIDE);
    wait_cycles(200);
    ro_policy = RO_HOLD;
    send_markers();
    while (!first_valid_seen)
      wait_cycles(1);
    apb_write(REG_MBIST_CTRL, 32'h1);
    read_status(status);
    if (status[5:0] !== 6'b100010)
      fail($sformatf("STATUS %h after a start during a drain, expected MBIST_REFUSED and DRAIN_BUSY",
                     status));
    tap_idle(2);
    tap_mbist_status(1'b0, mbist_status);
    if (mbist_status !== 4'b0100)
      fail($sformatf("TAP MBIST register captured %b after a refused start, expected 0100",
                     mbist_status));
    ro_policy = RO_RANDOM;
    wait_frames(frames_drained + 1, 8000);

    // Refused with a marker pending at the top
    wait_lanes_empty(100);
    lane_queue[0].push_back({1'b0, marker_word()});
    wait_cycles(60);
    apb_write(REG_MBIST_CTRL, 32'h1);
    read_status(status);
    if (status[STATUS_MBIST_REFUSED] !== 1'b1 || status[STATUS_MBIST_BUSY] !== 1'b0)
      fail($sformatf("STATUS %h after a start with a marker pending, expected MBIST_REFUSED", status));
    target = frames_drained + 1;
    for (int lane = 1; lane < 4; lane++)
      lane_queue[lane].push_back({1'b0, marker_word()});
    wait_frames(target, 8000);
    ro_policy = RO_ALWAYS;

    // A start in each cycle between a marker's admission and its arrival at
    // the top (design review S2): the marker goes in at a sweeping offset
    // from the start's setup phase, until a start is no longer refused
    outcome_runs = 0;
    outcomes = "";
    // The sweep stops at the first start that runs, after a number of
    // frames that follows the clock ratio, so it draws from a stream of its own
    start_stream(STREAM_SWEEP);
    stimulus_stream = use_stream(STREAM_SWEEP);
    for (offset = -21; offset <= 21 && outcome_runs == 0; offset += 3) begin
      feed_all(FEED_INSIDE);
      wait_cycles(50);
      stop_feed();
      wait_lanes_empty(100);
      target = frames_drained + 1;
      if (offset < 0) begin
        send_markers();
        wait_cycles(-offset);
        apb_write(REG_MBIST_CTRL, 32'h1);
      end else
        fork
          apb_write(REG_MBIST_CTRL, 32'h1);
          begin
            wait (apb_psel === 1'b1);
            wait_cycles(offset);
            send_markers();
          end
        join
      forever begin
        read_status(status);
        if (status[STATUS_MBIST_BUSY] === 1'b0
            && (status[STATUS_MBIST_REFUSED] === 1'b1 || status[STATUS_MBIST_DONE] === 1'b1))
          break;
        wait_cycles(100);
      end
      if (status[STATUS_MBIST_DONE] === 1'b1)
        outcomes = {outcomes, $sformatf(" %0d ran", offset)};
      else
        outcomes = {outcomes, $sformatf(" %0d refused", offset)};
      if (status[STATUS_MBIST_DONE] === 1'b1) begin
        outcome_runs = 1;
        apb_expect(REG_MBIST_RESULT, 32'h0, "MBIST_RESULT after a start beside a marker");
        run_shadow = 1'b0;
        skip_admitted_before_mbist();
        mbist_wiped_tables();
        load_pool(32);
        set_run(1'b1);
      end
      wait_frames(target, 8000);
    end
    void'(use_stream(stimulus_stream));
    $display("MBIST starts by marker offset in cycles:%s", outcomes);
    if (outcome_runs == 0)
      fail("every start beside a marker was refused");
    check_counters("after the starts beside a marker", 1'b0);
  endtask

  // One faulty memory in each MBIST run: the result must name that memory
  // alone, so the fifteen good ones pass beside it
  task automatic mbist_fault_run(input hib_sram_fault_pkg::fault_kind_t kind, input string target,
                                 input int word, input int other, input int bit_index,
                                 input bit value, input bit rising, input int result_bit,
                                 input string what);
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] expected;
    hib_sram_fault_pkg::set_fault(kind, target, word, other, bit_index, value, rising);
    apb_write(REG_MBIST_CTRL, 32'h1);
    wait_mbist_done(20000, status);
    expected = (result_bit < 0) ? 32'h0 : 32'h1 << result_bit;
    apb_read(REG_MBIST_RESULT, result);
    $display("MBIST with %s: MBIST_RESULT %h", what, result);
    if (result !== expected)
      fail($sformatf("MBIST with %s: MBIST_RESULT %h, expected %h", what, result, expected));
    hib_sram_fault_pkg::clear_fault();
  endtask

  task automatic test_mbist_faults();
    logic [3:0] mbist_status;
    int crystal;
    watchdog_ns = 1.5e6;
    wait_clear_done();
    write_config(grid_config());

    // Every lane floods one bank with new voxels, so that the merge queues
    // are full when the first start stops admission
    feed_list.delete();
    for (int column = 0; column < 16; column++) begin
      crystal = 16 * (1 + 2 * (column / 4)) + 1 + 2 * (column % 4);
      table_write(crystal, grid_word(crystal));
      for (int z = 1; z < 16; z += 2)
        feed_list.push_back(voxel_event(crystal % 16, crystal / 16, z, 0, 1'b1));
    end
    set_run(1'b1);
    ro_policy = RO_ALWAYS;
    feed_all(FEED_LIST);
    wait_cycles(200);

    // Stuck-at bits
    mbist_fault_run(hib_sram_fault_pkg::FAULT_STUCK, "u_lane0. u_table_a.",
                    133, 0, 7, 1'b1, 1'b1, 8,
                    "bit 7 of word 133 stuck at 1 in lane 0 table A");
    stop_feed();
    run_shadow = 1'b0;
    mbist_wiped_tables();
    tap_idle(2);
    tap_mbist_status(1'b0, mbist_status);
    if (mbist_status !== 4'b1010)
      fail($sformatf("TAP MBIST register captured %b after a failing MBIST, expected 1010",
                     mbist_status));
    mbist_fault_run(hib_sram_fault_pkg::FAULT_STUCK, "gen_bank[5].u_bank.",
                    0, 0, 30, 1'b0, 1'b1, 5,
                    "bit 30 of word 0 stuck at 0 in bank 5");

    // Address faults
    mbist_fault_run(hib_sram_fault_pkg::FAULT_ADDRESS, "u_lane1. u_table_b.",
                    402, 37, 0, 1'b0, 1'b1, 11,
                    "address 37 reaching word 402 in lane 1 table B");
    mbist_fault_run(hib_sram_fault_pkg::FAULT_ADDRESS, "gen_bank[2].u_bank.",
                    12, 449, 0, 1'b0, 1'b1, 2,
                    "address 449 reaching word 12 in bank 2");

    // Coupling faults. A rise above the victim shows only in the descending
    // elements, and a fall below word 511 only in the last read of the test.
    mbist_fault_run(hib_sram_fault_pkg::FAULT_COUPLING, "u_lane2. u_table_a.",
                    100, 300, 19, 1'b1, 1'b1, 12,
                    "bit 19 of word 300 rising and setting word 100 in lane 2 table A");
    mbist_fault_run(hib_sram_fault_pkg::FAULT_COUPLING, "gen_bank[6].u_bank.",
                    100, 300, 19, 1'b1, 1'b1, 6,
                    "bit 19 of word 300 rising and setting word 100 in bank 6");
    mbist_fault_run(hib_sram_fault_pkg::FAULT_COUPLING, "u_lane3. u_table_b.",
                    511, 200, 0, 1'b1, 1'b0, 15,
                    "bit 0 of word 200 falling and setting word 511 in lane 3 table B");
    mbist_fault_run(hib_sram_fault_pkg::FAULT_COUPLING, "gen_bank[1].u_bank.",
                    511, 200, 0, 1'b1, 1'b0, 1,
                    "bit 0 of word 200 falling and setting word 511 in bank 1");

    // Good memories again
    mbist_fault_run(hib_sram_fault_pkg::FAULT_NONE, "", 0, 0, 0, 1'b0, 1'b1, -1, "no fault");
  endtask

  // Each reset alone in mid-traffic, and the clear after a core reset
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit completed;
    longint clear_end;
    logic [63:0] unused_shift;
    int crystal;
    watchdog_ns = 2.0e6;
    bring_up(32, no_crystals);
    ro_policy = RO_RANDOM;

    // APB reset alone in mid-traffic, then a transfer in its first cycle
    apb_write(REG_TABLE_SEL, 32'h5);
    feed_all(FEED_INSIDE);
    wait_cycles(100);
    fork
      apb_access(1'b0, REG_TABLE_SEL, 32'h0, 4'h0, data, error, completed);
      begin
        #57.3ns;
        apb_presetn = 1'b0;
        #100ns;
        apb_presetn = 1'b1;
      end
    join
    apb_expect(REG_TABLE_SEL, 32'h5, "first transfer after apb_presetn");

    // TAP reset alone in mid-traffic, during a shift
    tap_instruction(IR_BYPASS);
    fork
      tap_shift(1'b0, 40, 64'h0, unused_shift);
      begin
        #430ns;
        tap_trst_n = 1'b0;
        #100ns;
        tap_trst_n = 1'b1;
      end
    join
    tap_idle(3);
    tap_check_idcode("first access after tap_trst_n");
    end_frame(8000);
    check_counters("after the APB and TAP resets", 1'b1);

    // Core reset between the lanes' markers (design review S1), with an APB
    // read and a TAP shift in flight
    feed_all(FEED_INSIDE);
    wait_cycles(200);
    for (int lane = 0; lane < 2; lane++) begin
      feed_on[lane] = 1'b0;
      lane_queue[lane].push_back({1'b0, marker_word()});
    end
    wait_cycles(100);
    fork
      begin
        apb_access(1'b0, REG_ID, 32'h0, 4'h0, data, error, completed);
        if (!error && data !== ID_VALUE)
          fail($sformatf("ID read across the core reset returned %h without pslverr", data));
      end
      tap_check_idcode("across the core reset");
      begin
        #61.7ns;
        core_reset_pulse(100.0);

        // First cycle after the core reset: a STATUS read, RUN, and markers
        // offered on every link from the start
        for (int lane = 0; lane < 4; lane++)
          lane_queue[lane].push_back({1'b0, marker_word()});
        wait (!apb_busy);
        apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, status, error, completed);
        if (!error && status[STATUS_CLEAR_BUSY] !== 1'b1)
          fail($sformatf("STATUS %h in the first cycle after the core reset", status));
        run_shadow = 1'b1;
        apb_write_retry(REG_CTRL, 32'h1);
      end
    join
    wait_frames(1, 4000);
    if (first_accept_since_release - release_cycle < 512
        || first_accept_since_release - release_cycle > 512 + 40)
      fail($sformatf("first word taken %0d cycles after the core reset, expected the 512-cycle clear",
                     first_accept_since_release - release_cycle));
    check_counters("after a core reset mid-frame", 1'b1);

    // The links restart at a frame's start, two frames follow
    write_config(grid_config());
    load_pool(32);
    for (int frame = 0; frame < 2; frame++) begin
      feed_all(FEED_INSIDE);
      wait_cycles(300);
      end_frame(8000);
    end

    // Core resets while every lane floods one bank with new voxels, so that
    // the top's skid registers are full when the reset is asserted
    feed_list.delete();
    for (int column = 0; column < 16; column++) begin
      crystal = 16 * (1 + 2 * (column / 4)) + 1 + 2 * (column % 4);
      table_write(crystal, grid_word(crystal));
      for (int z = 1; z < 16; z += 2)
        feed_list.push_back(voxel_event(crystal % 16, crystal / 16, z, 0, 1'b1));
    end
    for (int trial = 0; trial < 4; trial++) begin
      feed_all(FEED_LIST);
      wait_cycles(random_range(40, 90));
      #(real'(random_below(8)) * 1ns);
      core_reset_pulse(100.0);
      wait_clear_done();
      write_config(grid_config());
      for (int column = 0; column < 16; column++) begin
        crystal = 16 * (1 + 2 * (column / 4)) + 1 + 2 * (column % 4);
        table_write(crystal, grid_word(crystal));
      end
      set_run(1'b1);
    end
    load_pool(32);
    feed_all(FEED_INSIDE);
    wait_cycles(300);
    end_frame(8000);
    check_counters("after core resets in a flood of one bank", 1'b1);

    // Core reset in mid-drain
    feed_all(FEED_INSIDE);
    wait_cycles(400);
    ro_policy = RO_ALWAYS;
    send_markers();
    while (ro_beat < 700)
      wait_cycles(1);
    #3.1ns;
    core_reset_pulse(100.0);

    // No admission before RUN, and a clear of 512 cycles
    feed_all(FEED_INSIDE);
    clear_end = -1;
    for (int poll = 0; poll < 100 && clear_end < 0; poll++) begin
      apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, status, error, completed);
      if (completed && !error) begin
        if (status[STATUS_CLEAR_BUSY] === 1'b0)
          clear_end = apb_end_cycle;
        else if (apb_start_cycle > release_cycle + 512 + 40)
          fail($sformatf("STATUS.CLEAR_BUSY still 1 in a read started %0d cycles after the core reset",
                         apb_start_cycle - release_cycle));
      end
    end
    if (clear_end >= 0 && clear_end < release_cycle + 512)
      fail($sformatf("STATUS.CLEAR_BUSY fell %0d cycles after the core reset", clear_end - release_cycle));
    for (int lane = 0; lane < 4; lane++)
      if (accepts_since_release[lane] != 0)
        fail($sformatf("lane %0d took %0d words after the core reset before RUN", lane,
                       accepts_since_release[lane]));
    expect_no_admission(300, "after the clear");
    for (int lane = 0; lane < 4; lane++)
      apb_expect(REG_LANE + 12'(64 * lane), 32'h0, $sformatf("EVENTS of lane %0d before RUN", lane));
    write_config(grid_config());
    load_pool(32);
    set_run(1'b1);
    wait_cycles(400);
    end_frame(8000);
    check_counters("after a core reset mid-drain", 1'b1);
  endtask

  // Each reset in each cycle of an APB transfer (design review R11), and a
  // core reset in each cycle of a table write (S4)
  task automatic test_apb_resets();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    bit completed;
    int kind;
    real offset;
    watchdog_ns = 2.0e6;
    wait_clear_done();

    // Core reset in each cycle
    for (int step = 0; step < 30; step++) begin
      kind = step % 3;
      offset = 1.3 + 7.9 * step;
      value = 32'(step * 29 + 17) & 32'hFF;
      apb_write(REG_CONFIG, value);
      fork
        case (kind)
          0: apb_access(1'b0, REG_CONFIG, 32'h0, 4'h0, data, error, completed);
          1: apb_access(1'b1, REG_CONFIG, 32'h77, 4'hF, data, error, completed);
          default: apb_access(1'b1, TABLE_WINDOW + 12'(4 * (100 + step)), random_word(), 4'hF,
                              data, error, completed);
        endcase
        begin
          wait (apb_psel === 1'b1);
          #(offset * 1ns);
          core_reset_pulse(100.0);
        end
      join
      if (kind == 0 && completed && !error && data !== value)
        fail($sformatf("read cut by the core reset at %0.1f ns returned %h without pslverr",
                       offset, data));
      wait (rst_n === 1'b1);
      wait_clear_done();
      apb_expect(REG_ID, ID_VALUE, "ID after a core reset during a transfer");
    end

    // APB reset in each cycle
    for (int step = 0; step < 30; step++) begin
      kind = step % 3;
      offset = 1.3 + 7.9 * step;
      old_value = 32'(step * 29 + 17) & 32'hFF;
      new_value = 32'(step * 53 + 5) & 32'hFF;
      apb_write(REG_CONFIG, old_value);
      apb_write(TABLE_WINDOW + 12'(4 * (200 + step)), old_value);
      fork
        case (kind)
          0: apb_access(1'b0, REG_CONFIG, 32'h0, 4'h0, data, error, completed);
          1: apb_access(1'b1, REG_CONFIG, new_value, 4'hF, data, error, completed);
          default: apb_access(1'b1, TABLE_WINDOW + 12'(4 * (200 + step)), new_value, 4'hF, data,
                              error, completed);
        endcase
        begin
          wait (apb_psel === 1'b1);
          #(offset * 1ns);
          apb_presetn = 1'b0;
          #100ns;
          apb_presetn = 1'b1;
        end
      join
      if (kind == 0 && completed && !error && data !== old_value)
        fail($sformatf("read cut by apb_presetn at %0.1f ns returned %h", offset, data));
      apb_read(kind == 2 ? TABLE_WINDOW + 12'(4 * (200 + step)) : REG_CONFIG, data);
      if (data !== old_value && (kind == 0 || data !== new_value))
        fail($sformatf("after apb_presetn at %0.1f ns (transfer kind %0d) the word holds %h, expected %h or %h",
                       offset, kind, data, old_value, (kind == 0) ? old_value : new_value));
    end

    // The tables reloaded after the resets, and a checked frame
    write_config(grid_config());
    load_pool(32);
    set_run(1'b1);
    ro_policy = RO_RANDOM;
    feed_all(FEED_INSIDE);
    wait_cycles(400);
    end_frame(8000);
    check_counters("after the resets during transfers", 1'b1);
  endtask

  // Test selection
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    seed_streams(64'(seed));
    for (int crystal = 0; crystal < 512; crystal++) begin
      table_shadow[crystal] = 32'h0;
      table_loaded[crystal] = 1'b0;
    end
    core_reset_bookkeeping();
    hib_sram_fault_pkg::clear_fault();
    hib_sram_fault_pkg::rule_errors = 0;
    power_on();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "vectors": test_vectors();
      "fold": test_fold();
      "frames": test_frames();
      "readout": test_readout();
      "tables": test_tables();
      "registers": test_registers();
      "mbist": test_mbist();
      "mbist_faults": test_mbist_faults();
      "resets": test_resets();
      "apb_resets": test_apb_resets();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_cycles(4);
    finish_bench();
  end

endmodule

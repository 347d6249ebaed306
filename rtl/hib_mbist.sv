// Memory BIST controller. A start from APB or the TAP first stops admission and
// waits until the lanes, queues and banks are empty, then raises the BIST enable
// of all 16 SRAMs with an idle cycle on each side. The eight banks run March C-
// from here, writing on port B and reading on port A in parallel, while each lane
// runs its own engine on its two tables. The exit mirrors the entry.
module hib_mbist
  import hib_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Starts
  input  logic                apb_start,
  input  logic                tap_start_request,

  // Frame control and lanes
  input  logic                clear_busy,
  input  logic                drain_busy,
  input  logic                marker_pending,
  input  logic                empty,
  input  logic [LANES-1:0]    lane_idle,
  input  logic                lane_request_busy,

  // Status
  output logic                busy,
  output logic                done,
  output logic                refused,
  output logic                failed,
  output logic [15:0]         result,
  output logic                run_clear,

  // Banks
  output logic                bist_en,
  output logic                bist_read,
  output logic                bist_write,
  output logic [8:0]          bist_addr,
  output logic [31:0]         bist_wdata,
  input  logic [BANKS*32-1:0] bist_rdata,

  // Lane engines
  output logic                lane_start,
  input  logic [LANES-1:0]    lane_done,
  input  logic [2*LANES-1:0]  lane_fail
);

  // Consecutive quiet cycles before the pipelines count as empty
  localparam logic [1:0] SETTLE_LAST = 2'd3;

  // March C- elements
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_EMPTY,
    PRE_ENABLE,
    TEST,
    PRE_DISABLE,
    POST_DISABLE
  } state_t;

  state_t state;

  // TAP start
  // The synchronizer and edge detector reset to 1, so a TAP request still
  // held high across a core reset does not start a second test.
  logic tap_start_level;
  logic tap_start_previous;
  logic start;

  hib_sync #(.RESET_VALUE(1'b1)) u_tap_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_start_request),
    .q     (tap_start_level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_start_previous <= 1'b1;
    end else begin
      tap_start_previous <= tap_start_level;
    end
  end

  assign start = (state == IDLE) && (apb_start || (tap_start_level && !tap_start_previous));

  // Empty detection
  // The idle and empty flags come from registers at different pipeline depths,
  // so an increment passing from a lane to the crossbar can leave every flag
  // quiet for a cycle. We take the pipelines as empty only after four quiet
  // cycles in a row. The bank clear after a reset and a register request
  // still held at a lane also keep the test waiting.
  logic       quiet;
  logic [1:0] settle_count;
  logic       settled;
  logic       marker_seen;

  assign quiet = (&lane_idle) && empty && !clear_busy && !lane_request_busy;
  assign settled = quiet && (settle_count == SETTLE_LAST);

  // March sequencing
  logic       march_issuing;
  logic [2:0] element;
  logic [8:0] address;
  logic       write_phase;
  logic       element_down;
  logic       next_element_down;
  logic       last_address;
  logic       read_valid_1;
  logic       read_valid_2;
  logic       expect_1;
  logic       expect_2;
  logic       background;
  logic       banks_finished;

  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign next_element_down = (element == 3'd2) || (element == 3'd3);
  assign last_address = element_down ? (address == 9'd0) : (address == 9'd511);
  assign banks_finished = !march_issuing && !bist_read && !read_valid_1 && !read_valid_2;

  assign run_clear = (state == PRE_ENABLE);

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      settle_count <= '0;
      marker_seen <= 1'b0;
      bist_en <= 1'b0;
      lane_start <= 1'b0;
    end else begin
      lane_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            done <= 1'b0;
            settle_count <= '0;
            marker_seen <= 1'b0;
            if (drain_busy || marker_pending) begin
              refused <= 1'b1;
            end else begin
              refused <= 1'b0;
              busy <= 1'b1;
              state <= WAIT_EMPTY;
            end
          end
        end
        WAIT_EMPTY: begin
          if (drain_busy || marker_pending) begin
            marker_seen <= 1'b1;
          end
          if (!quiet) begin
            settle_count <= '0;
          end else if (settle_count != SETTLE_LAST) begin
            settle_count <= settle_count + 2'd1;
          end
          if (settled) begin
            if (marker_seen || drain_busy || marker_pending) begin
              refused <= 1'b1;
              busy <= 1'b0;
              state <= IDLE;
            end else begin
              state <= PRE_ENABLE;
            end
          end
        end
        PRE_ENABLE: begin
          bist_en <= 1'b1;
          lane_start <= 1'b1;
          state <= TEST;
        end
        TEST: begin
          if (banks_finished && (&lane_done)) begin
            state <= PRE_DISABLE;
          end
        end
        PRE_DISABLE: begin
          bist_en <= 1'b0;
          state <= POST_DISABLE;
        end
        default: begin
          done <= 1'b1;
          busy <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Bank March C-
  // The sequencer starts with BIST_EN, and the operation registers delay the
  // first access by the idle cycle that the macros need. Each address takes a
  // read cycle and then a write cycle, so port A never reads the word that
  // port B writes on the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      march_issuing <= 1'b0;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      background <= 1'b0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
    end else begin
      read_valid_1 <= bist_read;
      read_valid_2 <= read_valid_1;
      expect_1 <= background;
      expect_2 <= expect_1;

      if (state == PRE_ENABLE) begin
        march_issuing <= 1'b1;
        element <= '0;
        address <= '0;
        write_phase <= 1'b1;
      end else if (march_issuing) begin
        if (!write_phase && (element != ELEMENT_LAST)) begin
          write_phase <= 1'b1;
        end else if (!last_address) begin
          address <= element_down ? address - 9'd1 : address + 9'd1;
          write_phase <= (element == 3'd0);
        end else if (element == ELEMENT_LAST) begin
          march_issuing <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= next_element_down ? 9'd511 : 9'd0;
          write_phase <= 1'b0;
        end
      end

      bist_read <= march_issuing && !write_phase;
      bist_write <= march_issuing && write_phase;
      if (march_issuing) begin
        bist_addr <= address;
        if (write_phase) begin
          background <= element[0];
        end else begin
          background <= (element == 3'd2) || (element == 3'd4);
        end
      end
    end
  end

  assign bist_wdata = {32{background}};

  // Results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      failed <= 1'b0;
    end else begin
      if (start) begin
        result <= '0;
      end else begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (read_valid_2 && (bist_rdata[32*bank +: 32] != {32{expect_2}})) begin
            result[bank] <= 1'b1;
          end
        end
        if ((state == TEST) && banks_finished && (&lane_done)) begin
          result[15:8] <= lane_fail;
        end
      end
      failed <= |result;
    end
  end

endmodule

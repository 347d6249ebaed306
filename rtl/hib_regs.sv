// Register block on clk, the core side of the APB handshake. We decode a
// synchronized request once, on the edge that accepts it. The top's own
// registers answer in that cycle, and lane registers and tables become csr
// requests that are held until every addressed lane has acknowledged. The
// acknowledge then rises and stays up until the request falls.
module hib_regs
  import hib_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // APB handshake
  input  logic                      request,
  input  logic [9:0]                request_address,
  input  logic                      request_write,
  input  logic [31:0]               request_wdata,
  output logic                      acknowledge,
  output logic [31:0]               response_rdata,
  output logic                      response_error,

  // Lane requests
  output logic [LANES-1:0]          csr_valid,
  output logic                      csr_write,
  output logic [CSR_ADDR_WIDTH-1:0] csr_addr,
  output logic [31:0]               csr_wdata,
  input  logic [LANES-1:0]          csr_ack,
  input  logic [LANES*32-1:0]       csr_rdata,
  output logic                      csr_admit,

  // Frame control
  input  logic                      clear_busy,
  input  logic                      drain_busy,
  input  logic                      marker_pending,
  input  logic                      frame_done,

  // Memory BIST
  input  logic                      mbist_busy,
  input  logic                      mbist_done,
  input  logic                      mbist_refused,
  input  logic [15:0]               mbist_result,
  input  logic                      run_clear,
  output logic                      mbist_start,
  output logic                      lane_request_busy,

  // Out of reset, for the APB side
  output logic                      core_active
);

  localparam logic [31:0] BLOCK_ID = 32'h4E48_4942;

  // Word indices of the top's own registers
  localparam logic [5:0] REG_ID = 6'd0;
  localparam logic [5:0] REG_CTRL = 6'd1;
  localparam logic [5:0] REG_STATUS = 6'd2;
  localparam logic [5:0] REG_MBIST_CTRL = 6'd3;
  localparam logic [5:0] REG_MBIST_RESULT = 6'd4;
  localparam logic [5:0] REG_TABLE_SEL = 6'd5;
  localparam logic [5:0] REG_FRAMES = 6'd6;

  typedef enum logic [1:0] {
    IDLE,
    LANE_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        accept;
  logic        run;
  logic [2:0]  table_select;
  logic [31:0] frames;

  // Core reset state
  // A plain register tells the APB side that the core is out of reset, so the
  // reset net itself never enters a synchronizer as data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // Request synchronizer
  hib_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign accept = (state == IDLE) && request_seen;

  // Address decode
  logic       is_table;
  logic       is_local;
  logic       is_config;
  logic       is_counter;
  logic       is_read_only;
  logic       access_error;
  logic       lane_access;
  logic [5:0] word;

  assign word = request_address[5:0];
  assign is_table = request_address[9];
  assign is_local = (request_address[9:6] == 4'd0) && (word <= REG_FRAMES);
  assign is_config = (request_address[9:6] == 4'd1) && (word <= 6'd8);
  assign is_counter = (request_address[9:6] == 4'd2) && (word[3:0] <= 4'd2);
  assign is_read_only = is_counter || (is_local && ((word == REG_ID) || (word == REG_STATUS) || (word == REG_MBIST_RESULT) || (word == REG_FRAMES)));

  assign access_error = !(is_table || is_local || is_config || is_counter) || (request_write && is_read_only) || (is_table && mbist_busy);
  assign lane_access = !access_error && !is_local;

  // Lanes addressed by a request
  logic [LANES-1:0]          lane_mask;
  logic [CSR_ADDR_WIDTH-1:0] lane_address;

  always_comb begin
    if (request_write) begin
      lane_mask = '1;
    end else if (is_table) begin
      lane_mask = LANES'(1) << table_select[2:1];
    end else if (is_counter) begin
      lane_mask = LANES'(1) << word[5:4];
    end else begin
      lane_mask = LANES'(1);
    end
  end

  always_comb begin
    if (is_table) begin
      lane_address = {1'b1, table_select[0], request_address[8:0]};
    end else if (is_counter) begin
      lane_address = {6'd0, 3'b100, word[1:0]};
    end else begin
      lane_address = {6'd0, word[4:0]};
    end
  end

  // Handshake and lane request control
  logic lane_launch;
  logic lanes_finished;
  logic local_write;

  assign lane_launch = accept && lane_access;
  assign lanes_finished = (csr_valid & ~csr_ack) == '0;
  assign local_write = accept && is_local && request_write && !access_error;
  assign lane_request_busy = |csr_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      csr_valid <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (lane_launch) begin
            csr_valid <= lane_mask;
            state <= LANE_WAIT;
          end else if (accept) begin
            acknowledge <= 1'b1;
            state <= RESPOND;
          end
        end
        LANE_WAIT: begin
          csr_valid <= csr_valid & ~csr_ack;
          if (lanes_finished) begin
            acknowledge <= 1'b1;
            state <= RESPOND;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Lane request data
  logic lane_request_clk;

  hib_clock_gate u_lane_request_gate (
    .clk         (clk),
    .enable      (lane_launch),
    .test_enable (scan_en),
    .gated_clk   (lane_request_clk)
  );

  always_ff @(posedge lane_request_clk) begin
    csr_write <= request_write;
    csr_addr <= lane_address;
    csr_wdata <= request_wdata;
  end

  // Local read data
  logic [31:0] local_rdata;

  always_comb begin
    case (word)
      REG_ID: local_rdata = BLOCK_ID;
      REG_CTRL: local_rdata = {31'd0, run};
      REG_STATUS: local_rdata = {26'd0, mbist_refused, mbist_done, mbist_busy, marker_pending, drain_busy, clear_busy};
      REG_MBIST_RESULT: local_rdata = {16'd0, mbist_result};
      REG_TABLE_SEL: local_rdata = {29'd0, table_select};
      REG_FRAMES: local_rdata = frames;
      default: local_rdata = '0;
    endcase
  end

  // Lane read data, selected by the acknowledge of the one lane that a read addresses
  logic [31:0] lane_rdata;
  logic        lane_read_done;

  always_comb begin
    lane_rdata = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (csr_ack[lane]) begin
        lane_rdata = lane_rdata | csr_rdata[32*lane +: 32];
      end
    end
  end

  assign lane_read_done = (state == LANE_WAIT) && !csr_write && |(csr_valid & csr_ack);

  // Response data
  // No reset here, so a core reset never alters what the APB side may be capturing.
  logic response_clk;

  hib_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (accept || lane_read_done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (accept) begin
      response_error <= access_error;
      response_rdata <= local_rdata;
    end else begin
      response_rdata <= lane_rdata;
    end
  end

  // Control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      table_select <= '0;
      mbist_start <= 1'b0;
      csr_admit <= 1'b0;
    end else begin
      if (run_clear) begin
        run <= 1'b0;
      end else if (local_write && (word == REG_CTRL)) begin
        run <= request_wdata[0];
      end
      if (local_write && (word == REG_TABLE_SEL)) begin
        table_select <= request_wdata[2:0];
      end
      mbist_start <= local_write && (word == REG_MBIST_CTRL) && request_wdata[0];
      csr_admit <= run && !mbist_busy && !clear_busy;
    end
  end

  // Frame counter
  // The gate also opens in reset, so that a simulation that starts with the
  // reset already low still clears the counter.
  logic frames_clk;

  hib_clock_gate u_frames_gate (
    .clk         (clk),
    .enable      (frame_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (frames_clk)
  );

  always_ff @(posedge frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
    end else begin
      frames <= frames + 32'd1;
    end
  end

endmodule

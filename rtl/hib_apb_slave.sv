// APB4 slave on apb_pclk. Each transfer reaches the register block in the clk
// domain by one four-phase handshake. We raise request with the address and
// write data held in registers, and complete the transfer when the synchronized
// acknowledge rises. A transfer that meets the core in reset ends with pslverr,
// and a new request waits until the acknowledge of the last one has fallen.
module hib_apb_slave (
  input  logic        apb_pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_active,
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    COMPLETE
  } state_t;

  state_t state;
  logic   acknowledge_seen;
  logic   core_running;
  logic   start;
  logic   strobe_error;
  logic   local_error;
  logic   finish;
  logic   finish_error;
  logic   load_request;
  logic   request_clk;
  logic   prdata_clk;

  // Crossings from the clk domain
  // The acknowledge synchronizer resets to 1, so after our own reset we start
  // nothing until the acknowledge is seen low. The core answers a request that
  // the reset cut short within about ten clk cycles, well inside the minimum
  // reset length, so that acknowledge has come and gone by then.
  hib_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (apb_pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  hib_sync #(.RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk   (apb_pclk),
    .rst_n (rst_n),
    .d     (core_active),
    .q     (core_running)
  );

  // Transfer start and errors found here
  // A strobe error needs no handshake, so it does not wait for the last
  // acknowledge to fall and completes with no wait state. A transfer that
  // meets the core in reset still waits, because both synchronizers show
  // their reset values for two cycles after our own reset.
  assign strobe_error = apb_pwrite && (apb_pstrb != 4'b1111);
  assign local_error = strobe_error || !core_running;
  assign start = (state == IDLE) && apb_psel && (strobe_error || !acknowledge_seen);
  assign load_request = start && !local_error;

  assign finish = (start && local_error) || ((state == WAIT_CORE) && (acknowledge_seen || !core_running));
  assign finish_error = (state == IDLE) || !core_running || response_error;

  always_ff @(posedge apb_pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (load_request) begin
            request <= 1'b1;
            state <= WAIT_CORE;
          end else if (start) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= COMPLETE;
          end
        end
        WAIT_CORE: begin
          if (finish) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= finish_error;
            state <= COMPLETE;
          end
        end
        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Request data
  // These registers have no reset, so a reset of either side never changes
  // what the other side may be reading. They load only while request and
  // acknowledge are both low.
  hib_clock_gate u_request_gate (
    .clk         (apb_pclk),
    .enable      (load_request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= apb_paddr[11:2];
    request_write <= apb_pwrite;
    request_wdata <= apb_pwdata;
  end

  // Read data
  // The gate also opens in reset, for a simulation that starts in reset.
  hib_clock_gate u_prdata_gate (
    .clk         (apb_pclk),
    .enable      (finish || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata <= '0;
    end else if (finish_error) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= response_rdata;
    end
  end

endmodule

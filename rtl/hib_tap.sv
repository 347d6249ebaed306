// IEEE 1149.1 test access port with IDCODE, BYPASS and an MBIST register. The
// MBIST register captures the controller's status through synchronizers, and
// an update with bit 0 set holds mbist_start_request high for one tap_tck
// cycle from the falling edge in Update-DR, which the clk domain detects as a
// rising edge.
module hib_tap (
  input  logic tap_tck,
  input  logic rst_n,
  input  logic scan_en,
  input  logic tap_tms,
  input  logic tap_tdi,
  output logic tap_tdo,
  output logic tap_tdo_en,

  input  logic mbist_busy,
  input  logic mbist_done,
  input  logic mbist_refused,
  input  logic mbist_failed,
  output logic mbist_start_request
);

  localparam logic [31:0] IDCODE_VALUE = 32'h0A1B_0001;

  // Instructions
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST = 4'b0100;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t next_state;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tap_tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tap_tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tap_tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // MBIST status
  logic busy_seen;
  logic done_seen;
  logic refused_seen;
  logic failed_seen;

  hib_sync u_busy_sync (
    .clk   (tap_tck),
    .rst_n (rst_n),
    .d     (mbist_busy),
    .q     (busy_seen)
  );

  hib_sync u_done_sync (
    .clk   (tap_tck),
    .rst_n (rst_n),
    .d     (mbist_done),
    .q     (done_seen)
  );

  hib_sync u_refused_sync (
    .clk   (tap_tck),
    .rst_n (rst_n),
    .d     (mbist_refused),
    .q     (refused_seen)
  );

  hib_sync u_failed_sync (
    .clk   (tap_tck),
    .rst_n (rst_n),
    .d     (mbist_failed),
    .q     (failed_seen)
  );

  // Data registers
  // IDCODE, MBIST and BYPASS share one shift register, and the instruction
  // sets where tap_tdi enters it.
  logic [31:0] data_shift;
  logic [31:0] data_shifted;
  logic        data_clk;

  always_comb begin
    data_shifted = {1'b0, data_shift[31:1]};
    case (instruction)
      IDCODE: data_shifted[31] = tap_tdi;
      MBIST: data_shifted[3] = tap_tdi;
      default: data_shifted[0] = tap_tdi;
    endcase
  end

  hib_clock_gate u_data_gate (
    .clk         (tap_tck),
    .enable      ((state == CAPTURE_DR) || (state == SHIFT_DR)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: data_shift <= IDCODE_VALUE;
        MBIST: data_shift <= {28'd0, failed_seen, refused_seen, done_seen, busy_seen};
        default: data_shift <= '0;
      endcase
    end else begin
      data_shift <= data_shifted;
    end
  end

  // MBIST start
  // The request rises on the falling edge in Update-DR, as an update register
  // does, so it is high for half a tap_tck period (several clk edges) before a
  // tap_trst_n at the next rising edge can clear it.
  always_ff @(negedge tap_tck or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start_request <= 1'b0;
    end else begin
      mbist_start_request <= (state == UPDATE_DR) && (instruction == MBIST) && data_shift[0];
    end
  end

  // Test data out, on the falling edge
  always_ff @(negedge tap_tck or negedge rst_n) begin
    if (!rst_n) begin
      tap_tdo <= 1'b0;
      tap_tdo_en <= 1'b0;
    end else begin
      tap_tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
      if (state == SHIFT_IR) begin
        tap_tdo <= instruction_shift[0];
      end else if (state == SHIFT_DR) begin
        tap_tdo <= data_shift[0];
      end else begin
        tap_tdo <= 1'b0;
      end
    end
  end

endmodule

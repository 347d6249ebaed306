// Event ingress and admission
//
// A word offered on the link goes into the head register, or into the skid
// register while the head waits, so evt_ready can be registered. The head
// is admitted when admission is allowed, no frame hold is set, no table
// access takes the cycle and the credit counter shows room in the egress
// FIFO for everything in flight. A marker sets the frame hold until
// csr_resume. csr_admit is registered here, so it takes effect one cycle
// later, and csr_idle stays low while a waiting word can still get in.
module hib_lane_ingress #(
  parameter int CREDITS = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [47:0] evt_data,
  input  logic        csr_admit,
  input  logic        csr_resume,
  input  logic        table_slot,
  input  logic        table_busy_next,
  input  logic        release_pop,
  input  logic        release_drop,
  output logic        admit_event,
  output logic        admit_marker,
  output logic [43:0] head_event,
  output logic        csr_idle
);

  localparam int COUNT_WIDTH = $clog2(CREDITS + 1);

  logic                   head_valid;
  logic                   skid_valid;
  logic [44:0]            head_word;
  logic [44:0]            skid_word;
  logic                   admit_enable;
  logic                   hold;
  logic                   credit_ok;
  logic [COUNT_WIDTH-1:0] in_flight;

  logic                   take;
  logic                   admit;
  logic                   head_free;
  logic                   head_valid_next;
  logic                   skid_valid_next;
  logic                   hold_next;
  logic [COUNT_WIDTH-1:0] in_flight_next;
  logic                   head_clk;
  logic                   skid_clk;

  // Handshake and admission
  assign take = evt_valid & evt_ready;
  assign admit = head_valid & admit_enable & !hold & !table_slot & credit_ok;
  assign admit_event = admit & !head_word[44];
  assign admit_marker = admit & head_word[44];
  assign head_event = head_word[43:0];

  assign head_free = !head_valid | admit;
  assign head_valid_next = head_free ? (skid_valid | take) : 1'b1;
  assign skid_valid_next = !head_free & (skid_valid | take);
  assign hold_next = admit_marker | (hold & !csr_resume);
  assign in_flight_next = in_flight
                        + COUNT_WIDTH'(admit)
                        - COUNT_WIDTH'(release_pop)
                        - COUNT_WIDTH'(release_drop);

  // Control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      evt_ready <= 1'b0;
      admit_enable <= 1'b0;
      hold <= 1'b0;
      in_flight <= '0;
      credit_ok <= 1'b0;
      csr_idle <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      evt_ready <= csr_admit & !skid_valid_next;
      admit_enable <= csr_admit;
      hold <= hold_next;
      in_flight <= in_flight_next;
      credit_ok <= in_flight_next < COUNT_WIDTH'(CREDITS);
      // Idle also waits for a head word that csr_admit lets in next cycle,
      // so that idle with csr_admit low means the lane stays empty.
      csr_idle <= (in_flight_next == '0) & !table_busy_next
                & !(csr_admit & head_valid_next & !hold_next);
    end
  end

  // Head and skid words
  hib_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free & (skid_valid | take)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  hib_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take & !head_free),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= skid_valid ? skid_word : evt_data[44:0];
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= evt_data[44:0];
  end

endmodule

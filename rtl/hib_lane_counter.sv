// 32-bit wrapping event counter
module hib_lane_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  output logic [31:0] count
);

  logic count_clk;

  // The clock also runs in reset, so that a simulation that starts with the
  // reset already low still clears the register.
  hib_clock_gate u_gate (
    .clk         (clk),
    .enable      (increment | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

endmodule

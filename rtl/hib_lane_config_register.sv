// Configuration register, cleared by reset
module hib_lane_config_register #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic write_clk;

  // The clock also runs in reset, so that a simulation that starts with the
  // reset already low still clears the register.
  hib_clock_gate u_gate (
    .clk         (clk),
    .enable      (write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= data;
    end
  end

endmodule

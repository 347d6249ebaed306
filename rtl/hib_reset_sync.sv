// Reset synchronizer: asynchronous assertion, release after two edges
module hib_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The tester drives every reset directly in scan mode. A kit mux keeps the
  // selection to one cell, so the reset cannot glitch through a decomposed mux.
  sg13g2_mux2_2 u_bypass (
    .A0 (second_stage),
    .A1 (rst_in_n),
    .S  (scan_mode),
    .X  (rst_out_n)
  );

endmodule

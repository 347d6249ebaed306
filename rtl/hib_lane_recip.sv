// Reciprocal length
//
// Stage 5 normalizes S by an even shift 2h and looks up the seed Y0 and its
// square from the top six bits of the mantissa M. One Newton step follows:
// T = M * Y0^2 >> 18 in stage 6, and R = Y0 * (3 * 2^16 - T) >> 10 in
// stage 7, written as one sum of Y0 * 3 * 2^16 and -Y0 * T.
module hib_lane_recip (
  input  logic [7:5]   stage_clk,
  input  logic [33:0]  square_sum,
  output logic [16:0]  reciprocal,
  output logic [4:0]   shift
);

  // Stage 5: normalization and seed
  logic [4:0]  pair_shift;
  logic [33:0] normalized;
  logic [9:0]  seed;
  logic [17:0] seed_square;
  logic [17:0] mantissa_s5;
  logic [9:0]  seed_s5;
  logic [17:0] seed_square_s5;
  logic [4:0]  shift_s5;

  // The count of leading zero pairs, 16 at most, so S below 4 gives h = 16
  always_comb begin
    pair_shift = 5'd16;
    for (int pair = 1; pair <= 16; pair++) begin
      if (square_sum[2 * pair +: 2] != 2'b00) begin
        pair_shift = 5'(16 - pair);
      end
    end
  end

  assign normalized = square_sum << {pair_shift, 1'b0};

  hib_lane_seed_rom u_seed_rom (
    .index       (normalized[33:28]),
    .seed        (seed),
    .seed_square (seed_square)
  );

  always_ff @(posedge stage_clk[5]) begin
    mantissa_s5 <= normalized[33:16];
    seed_s5 <= seed;
    seed_square_s5 <= seed_square;
    shift_s5 <= pair_shift;
  end

  // Stage 6: T = M * Y0^2 >> 18, at most 67527
  logic [35:0] error_product;
  logic [16:0] error_s6;
  logic [9:0]  seed_s6;
  logic [4:0]  shift_s6;

  assign error_product = mantissa_s5 * seed_square_s5;

  always_ff @(posedge stage_clk[6]) begin
    error_s6 <= error_product[34:18];
    seed_s6 <= seed_s5;
    shift_s6 <= shift_s5;
  end

  // Stage 7: R = (Y0 * 3 * 2^16 - Y0 * T) >> 10, at most 98304
  logic [26:0] seed_error;
  logic [27:0] refined;

  assign seed_error = seed_s6 * error_s6;
  assign refined = {1'b0, seed_s6, 17'd0} + {2'b00, seed_s6, 16'd0} - {1'b0, seed_error};

  always_ff @(posedge stage_clk[7]) begin
    reciprocal <= refined[26:10];
    shift <= shift_s6;
  end

endmodule

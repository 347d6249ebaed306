// TOF shift of the midpoint
//
// D = tof * TOF_SCALE >>> 8 is formed in stage 7, beside R. Stage 8 takes
// the product D * R and stage 9 shifts it by 16 - h and saturates it to Q.
// Stage 10 adds Q * d to s - 2 * FOV_MIN in one sum per axis, so the
// quantizer gets E = P - 2 * FOV_MIN directly. The TOF, the midpoint sum,
// the direction and the view ride along from the earlier stages.
module hib_lane_tof (
  input  logic [10:1]       stage_clk,
  input  logic [11:0]       tof,
  input  logic [15:0]       tof_scale,
  input  logic [2:0][15:0]  fov_min,
  input  logic [2:0][16:0]  sum,
  input  logic [2:0][16:0]  direction,
  input  logic              view,
  input  logic [16:0]       reciprocal,
  input  logic [4:0]        shift,
  output logic [2:0][18:0]  offset,
  output logic [2:0]        below,
  output logic              view_out
);

  // Carried fields
  // Each stage's copy has its own register, so that the stage's clock gate
  // drives it alone.
  logic [6:0][11:0]        tof_pipe;
  logic [8:3][2:0][16:0]   sum_pipe;
  logic [9:3][2:0][16:0]   direction_pipe;
  logic [10:4]             view_pipe;

  assign tof_pipe[0] = tof;
  assign sum_pipe[3] = sum;
  assign direction_pipe[3] = direction;
  assign view_pipe[4] = view;

  for (genvar stage = 1; stage <= 6; stage++) begin : g_tof_pipe
    logic [11:0] value;

    always_ff @(posedge stage_clk[stage]) begin
      value <= tof_pipe[stage - 1];
    end

    assign tof_pipe[stage] = value;
  end

  for (genvar stage = 4; stage <= 8; stage++) begin : g_sum_pipe
    logic [2:0][16:0] value;

    always_ff @(posedge stage_clk[stage]) begin
      value <= sum_pipe[stage - 1];
    end

    assign sum_pipe[stage] = value;
  end

  for (genvar stage = 4; stage <= 9; stage++) begin : g_direction_pipe
    logic [2:0][16:0] value;

    always_ff @(posedge stage_clk[stage]) begin
      value <= direction_pipe[stage - 1];
    end

    assign direction_pipe[stage] = value;
  end

  for (genvar stage = 5; stage <= 10; stage++) begin : g_view_pipe
    logic value;

    always_ff @(posedge stage_clk[stage]) begin
      value <= view_pipe[stage - 1];
    end

    assign view_pipe[stage] = value;
  end

  assign view_out = view_pipe[10];

  // Stage 7: TOF distance D, 20 bits
  logic signed [28:0] distance_product;
  logic [19:0]        distance_s7;

  assign distance_product = $signed(tof_pipe[6]) * $signed({1'b0, tof_scale});

  always_ff @(posedge stage_clk[7]) begin
    distance_s7 <= distance_product[27:8];
  end

  // Stage 8: D * R, below 2^36 in magnitude
  logic signed [36:0] ratio_product;
  logic [36:0]        ratio_product_s8;
  logic [4:0]         shift_s8;

  assign ratio_product = $signed(distance_s7) * $signed({1'b0, reciprocal});

  always_ff @(posedge stage_clk[8]) begin
    ratio_product_s8 <= ratio_product;
    shift_s8 <= shift;
  end

  // Stage 9: Q saturated to 18 bits, and s - 2 * FOV_MIN
  logic signed [36:0] ratio_shifted;
  logic               ratio_fits;
  logic [17:0]        ratio_s9;
  logic [2:0][17:0]   origin_s9;

  assign ratio_shifted = $signed(ratio_product_s8) >>> (5'd16 - shift_s8);
  assign ratio_fits = (ratio_shifted[36:17] == '0) | (ratio_shifted[36:17] == '1);

  always_ff @(posedge stage_clk[9]) begin
    if (ratio_fits) begin
      ratio_s9 <= ratio_shifted[17:0];
    end else begin
      ratio_s9 <= ratio_shifted[36] ? 18'h20000 : 18'h1ffff;
    end
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_origin
    always_ff @(posedge stage_clk[9]) begin
      origin_s9[axis] <= {sum_pipe[8][axis][16], sum_pipe[8][axis]}
                       - {fov_min[axis][15], fov_min[axis], 1'b0};
    end
  end

  // Stage 10: E = s - 2 * FOV_MIN + (Q * d >>> 15), below 2^19 in magnitude
  for (genvar axis = 0; axis < 3; axis++) begin : g_position
    logic signed [34:0] shift_product;
    logic signed [35:0] position;

    assign shift_product = $signed(ratio_s9) * $signed(direction_pipe[9][axis]);
    assign position = 36'(shift_product) + 36'($signed({origin_s9[axis], 15'd0}));

    always_ff @(posedge stage_clk[10]) begin
      offset[axis] <= position[33:15];
      below[axis] <= position[35];
    end
  end

endmodule

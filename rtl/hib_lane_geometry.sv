// Crystal positions, midpoint, direction and squared length
//
// Stage 1 holds the rings while the tables are read and stage 2 forms z
// from each ring. Stage 3 takes the sum s = A + B, the direction d = B - A
// and |d| per axis, and stage 4 the squared length S and the view.
module hib_lane_geometry (
  input  logic [4:1]        stage_clk,
  input  logic [6:0]        ring_a,
  input  logic [6:0]        ring_b,
  input  logic [7:0]        ring_pitch,
  input  logic [15:0]       axial_origin,
  input  logic [31:0]       table_a,
  input  logic [31:0]       table_b,
  output logic [2:0][16:0]  sum,
  output logic [2:0][16:0]  direction,
  output logic              view,
  output logic [33:0]       square_sum
);

  // Stage 1
  logic [6:0] ring_a_s1;
  logic [6:0] ring_b_s1;

  always_ff @(posedge stage_clk[1]) begin
    ring_a_s1 <= ring_a;
    ring_b_s1 <= ring_b;
  end

  // Stage 2: axial positions, modulo 2^16
  logic [14:0] ring_offset_a;
  logic [14:0] ring_offset_b;
  logic [15:0] z_a_s2;
  logic [15:0] z_b_s2;

  assign ring_offset_a = ring_a_s1 * ring_pitch;
  assign ring_offset_b = ring_b_s1 * ring_pitch;

  always_ff @(posedge stage_clk[2]) begin
    z_a_s2 <= {1'b0, ring_offset_a} + axial_origin;
    z_b_s2 <= {1'b0, ring_offset_b} + axial_origin;
  end

  // Stage 3: sum, direction and magnitude of the direction
  logic [2:0][15:0] position_a;
  logic [2:0][15:0] position_b;
  logic [2:0][16:0] sum_next;
  logic [2:0][16:0] direction_next;
  logic [2:0][16:0] reverse_next;
  logic [2:0][15:0] magnitude_next;
  logic [2:0][15:0] magnitude_s3;

  assign position_a = {z_a_s2, table_a[31:16], table_a[15:0]};
  assign position_b = {z_b_s2, table_b[31:16], table_b[15:0]};

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [16:0] a;
    logic [16:0] b;

    assign a = {position_a[axis][15], position_a[axis]};
    assign b = {position_b[axis][15], position_b[axis]};
    assign sum_next[axis] = a + b;
    assign direction_next[axis] = b - a;
    assign reverse_next[axis] = a - b;
    // |d| is at most 65535
    assign magnitude_next[axis] = direction_next[axis][16] ? reverse_next[axis][15:0]
                                                           : direction_next[axis][15:0];
  end

  always_ff @(posedge stage_clk[3]) begin
    sum <= sum_next;
    direction <= direction_next;
    magnitude_s3 <= magnitude_next;
  end

  // Stage 4: squared length and view
  logic [2:0][31:0] square;

  for (genvar axis = 0; axis < 3; axis++) begin : g_square
    assign square[axis] = magnitude_s3[axis] * magnitude_s3[axis];
  end

  always_ff @(posedge stage_clk[4]) begin
    square_sum <= {2'b00, square[0]} + {2'b00, square[1]} + {2'b00, square[2]};
    view <= magnitude_s3[0] < magnitude_s3[1];
  end

endmodule

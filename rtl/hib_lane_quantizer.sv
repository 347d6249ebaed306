// Voxel quantizer and increment word
//
// V = E * VSCALE >> 22 per axis. The event is dropped when E is negative
// or V is above 15 on any axis. A marker leaves as the marker increment.
module hib_lane_quantizer (
  input  logic              stage_clk,
  input  logic [2:0][18:0]  offset,
  input  logic [2:0]        below,
  input  logic              view,
  input  logic [2:0][15:0]  vscale,
  input  logic              marker,
  output logic [13:0]       increment,
  output logic              outside
);

  logic [2:0][3:0] voxel;
  logic [2:0]      beyond;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [34:0] product;

    assign product = offset[axis] * vscale[axis];
    assign voxel[axis] = product[25:22];
    assign beyond[axis] = below[axis] | (product[34:26] != '0);
  end

  always_ff @(posedge stage_clk) begin
    if (marker) begin
      increment <= 14'h2000;
      outside <= 1'b0;
    end else begin
      increment <= {1'b0, view,
                    voxel[2][0], voxel[1][0], voxel[0][0],
                    voxel[2][3:1], voxel[1][3:1], voxel[0][3:1]};
      outside <= |beyond;
    end
  end

endmodule

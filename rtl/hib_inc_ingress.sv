// Increment ingress of one lane: skid buffer and marker flag
module hib_inc_ingress
  import hib_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    hold,
  input  logic                    inc_valid,
  output logic                    inc_ready,
  input  logic [INC_WIDTH-1:0]    inc_data,
  output logic                    head_valid,
  output logic [INC_VIEW_BIT:0]   head_data,
  input  logic                    head_take,
  input  logic                    frame_done,
  output logic                    marker,
  output logic                    busy
);

  logic                  spare_valid;
  logic [INC_VIEW_BIT:0] spare_data;
  logic                  transfer;
  logic                  push;
  logic                  head_load;
  logic                  spare_load;
  logic                  head_valid_next;
  logic                  spare_valid_next;
  logic                  head_clk;
  logic                  spare_clk;

  // Handshake
  assign transfer = inc_valid & inc_ready;
  assign push = transfer & ~inc_data[INC_MARKER_BIT];

  // Skid control
  // The spare register takes the word that the lane sends in the cycle after
  // the head stalls, because inc_ready is registered. A marker is not stored.
  assign head_load = (push & ~head_valid) | (head_take & (spare_valid | push));
  assign spare_load = push & head_valid & (~head_take | spare_valid);
  assign head_valid_next = head_valid ? (~head_take | spare_valid | push) : push;
  assign spare_valid_next = spare_valid ? (~head_take | push) : (push & head_valid & ~head_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      inc_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      inc_ready <= ~hold & ~spare_valid_next;
    end
  end

  // Skid registers
  hib_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  hib_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : inc_data[INC_VIEW_BIT:0];
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= inc_data[INC_VIEW_BIT:0];
  end

  // Marker flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= 1'b0;
    end else if (frame_done) begin
      marker <= 1'b0;
    end else if (transfer & inc_data[INC_MARKER_BIT]) begin
      marker <= 1'b1;
    end
  end

  assign busy = head_valid;

endmodule

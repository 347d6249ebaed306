// Stage valids and stage clock gates of the lane pipeline
module hib_lane_pipe #(
  parameter int STAGES = 11
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              admit_event,
  input  logic              admit_marker,
  output logic [STAGES:1]   event_valid,
  output logic [STAGES:1]   marker_valid,
  output logic [STAGES:1]   stage_clk
);

  logic [STAGES:1] stage_load;

  // Valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= '0;
      marker_valid <= '0;
    end else begin
      event_valid <= {event_valid[STAGES-1:1], admit_event};
      marker_valid <= {marker_valid[STAGES-1:1], admit_marker};
    end
  end

  // A stage's data registers load only when an event moves into it. The
  // last stage also loads for a marker, which leaves as an increment word.
  assign stage_load = {event_valid[STAGES-1] | marker_valid[STAGES-1],
                       event_valid[STAGES-2:1],
                       admit_event};

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_gate
    hib_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

endmodule

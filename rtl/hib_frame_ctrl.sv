// Frame control: bank clear after reset, marker barrier and drain. One sweep
// counter serves both passes. After reset it walks the 512 words, and every
// bank writes zero to each. Once all four markers are in and nothing is held,
// it walks the 2,048 beats in voxel order, reading and clearing one word in
// each bank of a pair whenever the readout has room.
module hib_frame_ctrl
  import hib_pkg::*;
#(
  localparam int ADDR_WIDTH = $clog2(BANK_WORDS),
  localparam int BEAT_WIDTH = $clog2(BANKS * BANK_WORDS / 2)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LANES-1:0]        marker,
  input  logic                    idle,
  input  logic                    room,
  input  logic                    frame_done,
  output logic                    clear_busy,
  output logic                    drain_busy,
  output logic                    marker_pending,
  output logic [BANKS-1:0]        sweep_read,
  output logic [BANKS-1:0]        sweep_write,
  output logic [ADDR_WIDTH-1:0]   sweep_word,
  output logic                    drain_issue,
  output logic [1:0]              drain_pair,
  output logic                    drain_last,
  output logic                    resume
);

  logic [BEAT_WIDTH:0] sweep;
  logic                clear_issue;
  logic                clear_end;
  logic                drain_start;

  // Pass control
  assign clear_issue = clear_busy & ~sweep[ADDR_WIDTH];
  assign clear_end = clear_busy & sweep[ADDR_WIDTH] & idle;
  assign drain_start = (&marker) & idle & ~drain_busy & ~clear_busy;
  assign drain_issue = drain_busy & ~sweep[BEAT_WIDTH] & room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= '0;
      clear_busy <= 1'b1;
      drain_busy <= 1'b0;
      resume <= 1'b0;
    end else begin
      if (clear_end | frame_done) begin
        sweep <= '0;
      end else if (clear_issue | drain_issue) begin
        sweep <= sweep + 1'b1;
      end
      if (clear_end) begin
        clear_busy <= 1'b0;
      end
      if (drain_start) begin
        drain_busy <= 1'b1;
      end else if (frame_done) begin
        drain_busy <= 1'b0;
      end
      resume <= frame_done;
    end
  end

  // Beat to bank pair and word
  // Beat bits [2:0] are x[3:1], [3] y[0], [6:4] y[3:1], [7] z[0] and [10:8] z[3:1].
  assign drain_pair = {sweep[7], sweep[3]};
  assign drain_last = &sweep[BEAT_WIDTH-1:0];
  assign sweep_word = clear_busy ? sweep[ADDR_WIDTH-1:0] : {sweep[10:8], sweep[6:4], sweep[2:0]};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      sweep_read[bank] = drain_issue & (drain_pair == 2'(bank / 2));
      sweep_write[bank] = clear_issue | sweep_read[bank];
    end
  end

  assign marker_pending = (|marker) & ~drain_busy;

endmodule

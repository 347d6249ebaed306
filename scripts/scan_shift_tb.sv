// Shift benches of the final netlists, one for each level

`timescale 1ns/1ps

// Tester side of the chains: a pseudo-random bit for each chain on every
// shift cycle, and a line with what went in and what came out
module scan_shift_driver #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 2100,
  parameter real PERIOD_NS = 40.0
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [31:0] state [CHAINS];

  initial begin
    clock = 1'b0;
    scan_in = '0;
    foreach (state[chain])
      state[chain] = 32'h9e3779b9 * (chain + 1);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD_NS / 4);
      foreach (state[chain]) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        scan_in[chain] = state[chain][7];
      end

      // Sampled just before the edge that takes the new bit in
      #(PERIOD_NS / 4);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      clock = 1'b1;
      #(PERIOD_NS / 2);
      clock = 1'b0;
    end
    $display("SHIFT-DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule

module scan_shift_lane;

  logic       clock;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  scan_shift_driver #(.CHAINS(4)) driver (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // In scan mode the reset synchronizer is bypassed, so rst_n holds the
  // flops out of reset directly
  hib_lane dut (
    .clk         (clock),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .evt_valid   (1'b0),
    .evt_data    (48'd0),
    .evt_ready   (),
    .inc_valid   (),
    .inc_ready   (1'b1),
    .inc_data    (),
    .csr_valid   (1'b0),
    .csr_write   (1'b0),
    .csr_addr    (11'd0),
    .csr_wdata   (32'd0),
    .csr_ack     (),
    .csr_rdata   (),
    .csr_admit   (1'b0),
    .csr_resume  (1'b0),
    .csr_idle    (),
    .mbist_en    (1'b0),
    .mbist_start (1'b0),
    .mbist_done  (),
    .mbist_fail  ()
  );

endmodule

module scan_shift_top;

  logic        clock;
  logic [21:0] scan_in;
  wire  [21:0] scan_out;

  scan_shift_driver #(.CHAINS(22)) driver (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The tester drives clk and apb_pclk together. The TAP is outside the
  // chains and stays in reset.
  hib dut (
    .clk         (clock),
    .rst_n       (1'b1),
    .apb_pclk    (clock),
    .apb_presetn (1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .evt0_valid  (1'b0),
    .evt0_data   (48'd0),
    .evt0_ready  (),
    .evt1_valid  (1'b0),
    .evt1_data   (48'd0),
    .evt1_ready  (),
    .evt2_valid  (1'b0),
    .evt2_data   (48'd0),
    .evt2_ready  (),
    .evt3_valid  (1'b0),
    .evt3_data   (48'd0),
    .evt3_ready  (),
    .ro_valid    (),
    .ro_ready    (1'b1),
    .ro_data     (),
    .ro_last     (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .tap_tck     (1'b0),
    .tap_tms     (1'b1),
    .tap_tdi     (1'b0),
    .tap_trst_n  (1'b0),
    .tap_tdo     (),
    .tap_tdo_en  ()
  );

endmodule

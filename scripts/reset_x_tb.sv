// Four-state reset benches of the final netlists, one for each level

`timescale 1ns/1ps

// Counts each unknown that a bench finds and prints the first few
module unknown_log;

  int unknowns = 0;
  int samples = 0;

  function automatic void check(string name, string value, bit known);
    if (!known) begin
      unknowns++;
      if (unknowns <= 20)
        $display("UNKNOWN %0t ps %s = %s", $time, name, value);
    end
  endfunction

endmodule

`define KNOWN(signal) findings.check(`"signal`", $sformatf("%b", signal), !$isunknown(signal))

module reset_x_lane;

  localparam real PERIOD_NS = 8.695;
  localparam real RESET_NS = 100.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        csr_valid = 1'b0;
  logic [10:0] csr_addr = '0;
  logic        armed = 1'b0;
  int          answers = 0;

  wire        evt_ready;
  wire        inc_valid;
  wire [13:0] inc_data;
  wire        csr_ack;
  wire [31:0] csr_rdata;
  wire        csr_idle;
  wire        mbist_done;
  wire [1:0]  mbist_fail;
  wire [3:0]  scan_out;

  unknown_log findings ();

  always #(PERIOD_NS / 2) clk = ~clk;

  hib_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .evt_valid   (1'b0),
    .evt_data    (48'd0),
    .evt_ready   (evt_ready),
    .inc_valid   (inc_valid),
    .inc_ready   (1'b1),
    .inc_data    (inc_data),
    .csr_valid   (csr_valid),
    .csr_write   (1'b0),
    .csr_addr    (csr_addr),
    .csr_wdata   (32'd0),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .csr_admit   (1'b0),
    .csr_resume  (1'b0),
    .csr_idle    (csr_idle),
    .mbist_en    (1'b0),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // Outputs change on the rising edge and are looked at half a cycle later
  always @(negedge clk)
    if (armed) begin
      findings.samples++;
      `KNOWN(evt_ready);
      `KNOWN(inc_valid);
      `KNOWN(csr_ack);
      `KNOWN(csr_idle);
      `KNOWN(mbist_done);
      `KNOWN(mbist_fail);
      if (inc_valid === 1'b1)
        `KNOWN(inc_data);
      if (csr_ack === 1'b1)
        `KNOWN(csr_rdata);
    end

  // A register read as the top makes it, with csr_valid low again in the
  // cycle after csr_ack
  task automatic read(input logic [10:0] address);
    @(posedge clk);
    @(negedge clk);
    csr_valid = 1'b1;
    csr_addr = address;
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(negedge clk);
      if (csr_ack === 1'b1) begin
        answers++;
        $display("READ lane register %0d = 0x%08h", address, csr_rdata);
        break;
      end
    end
    @(posedge clk);
    #1 csr_valid = 1'b0;
  endtask

  task automatic reset_pulse();
    rst_n = 1'b0;
    #(PERIOD_NS);
    armed = 1'b1;
    #(RESET_NS - PERIOD_NS);
    rst_n = 1'b1;
  endtask

  initial begin
    #40;
    reset_pulse();
    repeat (40) @(posedge clk);
    read(11'd16);
    read(11'd0);

    // Once more in mid-run
    repeat (40) @(posedge clk);
    #3;
    reset_pulse();
    repeat (40) @(posedge clk);
    read(11'd16);
    repeat (40) @(posedge clk);

    if (answers != 3)
      $display("MISSING no answer to %0d of 3 lane requests", 3 - answers);
    if (findings.unknowns == 0 && answers == 3)
      $display("RESET-X PASS hib_lane: %0d samples, no unknown output", findings.samples);
    else
      $error("RESET-X FAIL hib_lane: %0d unknown values in %0d samples", findings.unknowns, findings.samples);
    $finish;
  end

endmodule

module reset_x_top;

  localparam real CLK_NS = 8.695;
  localparam real PCLK_NS = 20.0;
  localparam real TCK_NS = 40.0;
  localparam real RESET_NS = 100.0;
  localparam logic [31:0] ID = 32'h4E484942;
  localparam logic [31:0] IDCODE = 32'h0A1B0001;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic tap_tck = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic tap_trst_n = 1'b1;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        tap_tms = 1'b1;

  logic core_armed = 1'b0;
  logic apb_armed = 1'b0;
  logic tap_armed = 1'b0;
  int   reads = 0;
  int   idcodes = 0;

  wire [3:0]  evt_ready;
  wire        ro_valid;
  wire [63:0] ro_data;
  wire        ro_last;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        tap_tdo;
  wire        tap_tdo_en;
  wire [21:0] scan_out;

  unknown_log findings ();

  // Three unrelated clocks
  always #(CLK_NS / 2) clk = ~clk;
  initial #3 forever #(PCLK_NS / 2) apb_pclk = ~apb_pclk;
  initial #7 forever #(TCK_NS / 2) tap_tck = ~tap_tck;

  hib dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .tap_tck     (tap_tck),
    .tap_trst_n  (tap_trst_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (22'd0),
    .scan_out    (scan_out),
    .evt0_valid  (1'b0),
    .evt0_data   (48'd0),
    .evt0_ready  (evt_ready[0]),
    .evt1_valid  (1'b0),
    .evt1_data   (48'd0),
    .evt1_ready  (evt_ready[1]),
    .evt2_valid  (1'b0),
    .evt2_data   (48'd0),
    .evt2_ready  (evt_ready[2]),
    .evt3_valid  (1'b0),
    .evt3_data   (48'd0),
    .evt3_ready  (evt_ready[3]),
    .ro_valid    (ro_valid),
    .ro_ready    (1'b1),
    .ro_data     (ro_data),
    .ro_last     (ro_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tms     (tap_tms),
    .tap_tdi     (1'b0),
    .tap_tdo     (tap_tdo),
    .tap_tdo_en  (tap_tdo_en)
  );

  // Each domain's outputs, half a cycle after the edge that sets them
  always @(negedge clk)
    if (core_armed) begin
      findings.samples++;
      `KNOWN(evt_ready);
      `KNOWN(ro_valid);
      `KNOWN(ro_last);
      if (ro_valid === 1'b1)
        `KNOWN(ro_data);
    end

  always @(negedge apb_pclk)
    if (apb_armed) begin
      findings.samples++;
      `KNOWN(apb_pready);
      `KNOWN(apb_pslverr);
      if (apb_pready === 1'b1)
        `KNOWN(apb_prdata);
    end

  // The TAP's outputs change on the falling edge of tap_tck
  always @(posedge tap_tck)
    if (tap_armed) begin
      findings.samples++;
      `KNOWN(tap_tdo_en);
      if (tap_tdo_en === 1'b1)
        `KNOWN(tap_tdo);
    end

  task automatic apb_read(input logic [11:0] address, input logic check_id);
    logic [31:0] data;
    logic        error;
    bit          done = 1'b0;

    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge apb_pclk);
    #1 apb_penable = 1'b1;
    for (int cycle = 0; cycle < 40 && !done; cycle++) begin
      @(negedge apb_pclk);
      done = apb_pready === 1'b1;
    end
    data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    $display("READ 0x%03h = 0x%08h, pslverr %b%s", address, data, error, done ? "" : ", no pready");
    if (done && error === 1'b0 && (!check_id || data === ID))
      reads++;
  endtask

  // IDCODE out of Test-Logic-Reset: Run-Test/Idle, Select-DR, Capture-DR,
  // then 32 bits in Shift-DR, Update-DR and back to Run-Test/Idle
  task automatic tap_step(input logic tms, output logic tdo);
    @(negedge tap_tck);
    #1 tap_tms = tms;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic read_idcode();
    logic [31:0] code;
    logic        unused;

    repeat (5)
      tap_step(1'b1, unused);
    tap_step(1'b0, unused);
    tap_step(1'b1, unused);
    tap_step(1'b0, unused);
    tap_step(1'b0, unused);
    for (int bit_index = 0; bit_index < 32; bit_index++)
      tap_step(bit_index == 31, code[bit_index]);
    tap_step(1'b1, unused);
    tap_step(1'b0, unused);
    $display("IDCODE 0x%08h", code);
    if (code === IDCODE)
      idcodes++;
  endtask

  initial begin
    // Power-up: all three resets together, at their minimum length
    #40;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    tap_trst_n = 1'b0;
    fork
      #(CLK_NS) core_armed = 1'b1;
      #(PCLK_NS) apb_armed = 1'b1;
      #(TCK_NS) tap_armed = 1'b1;
    join
    #(RESET_NS - TCK_NS);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    tap_trst_n = 1'b1;

    // Served once the APB side has seen the core leave reset
    #1000;
    apb_read(12'h000, 1'b1);
    apb_read(12'h008, 1'b0);
    apb_read(12'h200, 1'b0);
    read_idcode();

    // Each reset alone in mid-run
    #213 rst_n = 1'b0;
    #(RESET_NS) rst_n = 1'b1;
    #317 apb_presetn = 1'b0;
    #(RESET_NS) apb_presetn = 1'b1;
    #419 tap_trst_n = 1'b0;
    #(RESET_NS) tap_trst_n = 1'b1;

    // Past the bank clear after the core reset
    repeat (600) @(posedge clk);
    apb_read(12'h000, 1'b1);
    apb_read(12'h008, 1'b0);
    read_idcode();
    #200;

    if (reads != 5 || idcodes != 2)
      $display("MISSING %0d of 5 APB reads and %0d of 2 IDCODE reads as expected", reads, idcodes);
    if (findings.unknowns == 0 && reads == 5 && idcodes == 2)
      $display("RESET-X PASS hib: %0d samples, no unknown output", findings.samples);
    else
      $error("RESET-X FAIL hib: %0d unknown values in %0d samples", findings.unknowns, findings.samples);
    $finish;
  end

endmodule

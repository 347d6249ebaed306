// Nashira-HIB time-of-flight histo-image binner
module hib
  import hib_pkg::*;
(
  // Event links
  input  logic        evt0_valid,
  output logic        evt0_ready,
  input  logic [47:0] evt0_data,
  input  logic        evt1_valid,
  output logic        evt1_ready,
  input  logic [47:0] evt1_data,
  input  logic        evt2_valid,
  output logic        evt2_ready,
  input  logic [47:0] evt2_data,
  input  logic        evt3_valid,
  output logic        evt3_ready,
  input  logic [47:0] evt3_data,

  // Readout
  output logic        ro_valid,
  input  logic        ro_ready,
  output logic [63:0] ro_data,
  output logic        ro_last,

  // APB4
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  // The slave starts a transfer on apb_psel alone, so that a master still in
  // its access phase after an APB reset is served. apb_pprot and the byte
  // offset of apb_paddr are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        apb_penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  apb_pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test access port
  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  input  logic        tap_trst_n,
  output logic        tap_tdo,
  output logic        tap_tdo_en,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  // The top's own chains are stitched by the layout flow.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [21:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [21:0] scan_out,

  input  logic        clk,
  input  logic        rst_n
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;
  logic tap_rst_n;

  hib_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  hib_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // The TAP reset is released through a synchronizer like the others, so
  // the controller stays in Test-Logic-Reset for two tap_tck edges after
  // tap_trst_n rises, whatever tap_tms does.
  hib_reset_sync u_tap_reset (
    .clk       (tap_tck),
    .rst_in_n  (tap_trst_n),
    .scan_mode (scan_mode),
    .rst_out_n (tap_rst_n)
  );

  // Lanes
  logic [LANES-1:0]           inc_valid;
  logic [LANES-1:0]           inc_ready;
  logic [LANES*INC_WIDTH-1:0] inc_data;
  logic [LANES-1:0]           csr_valid;
  logic                       csr_write;
  logic [CSR_ADDR_WIDTH-1:0]  csr_addr;
  logic [31:0]                csr_wdata;
  logic [LANES-1:0]           csr_ack;
  logic [LANES*32-1:0]        csr_rdata;
  logic                       csr_admit;
  logic [LANES-1:0]           csr_idle;
  logic                       resume;
  logic                       bist_en;
  logic                       lane_start;
  logic [LANES-1:0]           lane_done;
  logic [2*LANES-1:0]         lane_fail;

  // The lanes take the synchronized core reset, so the path to each lane's own
  // synchronizer starts at a register and gets a whole cycle across the die.
  hib_lane u_lane0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .evt_valid   (evt0_valid),
    .evt_ready   (evt0_ready),
    .evt_data    (evt0_data),
    .inc_valid   (inc_valid[0]),
    .inc_ready   (inc_ready[0]),
    .inc_data    (inc_data[13:0]),
    .csr_valid   (csr_valid[0]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[0]),
    .csr_rdata   (csr_rdata[31:0]),
    .csr_admit   (csr_admit),
    .csr_resume  (resume),
    .csr_idle    (csr_idle[0]),
    .mbist_en    (bist_en),
    .mbist_start (lane_start),
    .mbist_done  (lane_done[0]),
    .mbist_fail  (lane_fail[1:0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  hib_lane u_lane1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .evt_valid   (evt1_valid),
    .evt_ready   (evt1_ready),
    .evt_data    (evt1_data),
    .inc_valid   (inc_valid[1]),
    .inc_ready   (inc_ready[1]),
    .inc_data    (inc_data[27:14]),
    .csr_valid   (csr_valid[1]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[1]),
    .csr_rdata   (csr_rdata[63:32]),
    .csr_admit   (csr_admit),
    .csr_resume  (resume),
    .csr_idle    (csr_idle[1]),
    .mbist_en    (bist_en),
    .mbist_start (lane_start),
    .mbist_done  (lane_done[1]),
    .mbist_fail  (lane_fail[3:2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  hib_lane u_lane2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .evt_valid   (evt2_valid),
    .evt_ready   (evt2_ready),
    .evt_data    (evt2_data),
    .inc_valid   (inc_valid[2]),
    .inc_ready   (inc_ready[2]),
    .inc_data    (inc_data[41:28]),
    .csr_valid   (csr_valid[2]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[2]),
    .csr_rdata   (csr_rdata[95:64]),
    .csr_admit   (csr_admit),
    .csr_resume  (resume),
    .csr_idle    (csr_idle[2]),
    .mbist_en    (bist_en),
    .mbist_start (lane_start),
    .mbist_done  (lane_done[2]),
    .mbist_fail  (lane_fail[5:4]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  hib_lane u_lane3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .evt_valid   (evt3_valid),
    .evt_ready   (evt3_ready),
    .evt_data    (evt3_data),
    .inc_valid   (inc_valid[3]),
    .inc_ready   (inc_ready[3]),
    .inc_data    (inc_data[55:42]),
    .csr_valid   (csr_valid[3]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[3]),
    .csr_rdata   (csr_rdata[127:96]),
    .csr_admit   (csr_admit),
    .csr_resume  (resume),
    .csr_idle    (csr_idle[3]),
    .mbist_en    (bist_en),
    .mbist_start (lane_start),
    .mbist_done  (lane_done[3]),
    .mbist_fail  (lane_fail[7:6]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // Crossbar, banks, frame control and readout
  logic                clear_busy;
  logic                drain_busy;
  logic                marker_pending;
  logic                empty;
  logic                frame_done;
  logic                bist_read;
  logic                bist_write;
  logic [8:0]          bist_addr;
  logic [31:0]         bist_wdata;
  logic [BANKS*32-1:0] bist_rdata;

  hib_bin u_bin (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .inc_valid      (inc_valid),
    .inc_ready      (inc_ready),
    .inc_data       (inc_data),
    .ro_valid       (ro_valid),
    .ro_ready       (ro_ready),
    .ro_data        (ro_data),
    .ro_last        (ro_last),
    .clear_busy     (clear_busy),
    .drain_busy     (drain_busy),
    .marker_pending (marker_pending),
    .empty          (empty),
    .resume         (resume),
    .frame_done     (frame_done),
    .bist_en        (bist_en),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_rdata     (bist_rdata)
  );

  // APB slave and register handshake
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_active;

  hib_apb_slave u_apb_slave (
    .apb_pclk        (apb_pclk),
    .rst_n           (apb_rst_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr[11:2]),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_active     (core_active),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  // Registers
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_refused;
  logic        mbist_failed;
  logic [15:0] mbist_result;
  logic        run_clear;
  logic        apb_mbist_start;
  logic        lane_request_busy;

  hib_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .csr_valid         (csr_valid),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .csr_admit         (csr_admit),
    .clear_busy        (clear_busy),
    .drain_busy        (drain_busy),
    .marker_pending    (marker_pending),
    .frame_done        (frame_done),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_refused     (mbist_refused),
    .mbist_result      (mbist_result),
    .run_clear         (run_clear),
    .mbist_start       (apb_mbist_start),
    .lane_request_busy (lane_request_busy),
    .core_active       (core_active)
  );

  // Memory BIST
  logic tap_mbist_start;

  hib_mbist u_mbist (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .apb_start         (apb_mbist_start),
    .tap_start_request (tap_mbist_start),
    .clear_busy        (clear_busy),
    .drain_busy        (drain_busy),
    .marker_pending    (marker_pending),
    .empty             (empty),
    .lane_idle         (csr_idle),
    .lane_request_busy (lane_request_busy),
    .busy              (mbist_busy),
    .done              (mbist_done),
    .refused           (mbist_refused),
    .failed            (mbist_failed),
    .result            (mbist_result),
    .run_clear         (run_clear),
    .bist_en           (bist_en),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_rdata        (bist_rdata),
    .lane_start        (lane_start),
    .lane_done         (lane_done),
    .lane_fail         (lane_fail)
  );

  // Test access port
  hib_tap u_tap (
    .tap_tck             (tap_tck),
    .rst_n               (tap_rst_n),
    .scan_en             (scan_en),
    .tap_tms             (tap_tms),
    .tap_tdi             (tap_tdi),
    .tap_tdo             (tap_tdo),
    .tap_tdo_en          (tap_tdo_en),
    .mbist_busy          (mbist_busy),
    .mbist_done          (mbist_done),
    .mbist_refused       (mbist_refused),
    .mbist_failed        (mbist_failed),
    .mbist_start_request (tap_mbist_start)
  );

  // Top chains
  assign scan_out[21:16] = '0;

endmodule

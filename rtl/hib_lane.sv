// Nashira-HIB lane partition
//
// The lane turns each admitted coincidence event into one voxel increment,
// or drops it when it falls outside the field of view, and passes frame
// markers through in order. The pipeline has no stalls: an event is
// admitted only when the egress FIFO has room for everything in flight.
// A word taken from evt_data at edge 0 is admitted at edge 1 at the
// earliest, and then edge n loads stage n:
//
//   0   ingress head register (handshake edge)
//   1   admission: both tables read, rings and TOF registered
//   2   table read data beside the macros, z of both crystals
//   3   s = A + B, d = B - A, |d|
//   4   S = |d|^2 summed over the axes, view
//   5   shift h, mantissa M, seed Y0 and Y0^2
//   6   T = M * Y0^2 >> 18
//   7   R = Y0 * (3 * 2^16 - T) >> 10, D = tof * TOF_SCALE >>> 8
//   8   D * R
//   9   Q, shifted and saturated, s - 2 * FOV_MIN
//   10  E = s - 2 * FOV_MIN + (Q * d >>> 15)
//   11  V = E * VSCALE >> 22, range check, increment word
//   12  egress output register: inc_valid 12 cycles after the handshake
module hib_lane
  import hib_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      evt_valid,
  output logic                      evt_ready,
  input  logic [EVT_WIDTH-1:0]      evt_data,
  output logic                      inc_valid,
  input  logic                      inc_ready,
  output logic [INC_WIDTH-1:0]      inc_data,
  input  logic                      csr_valid,
  input  logic                      csr_write,
  input  logic [CSR_ADDR_WIDTH-1:0] csr_addr,
  input  logic [31:0]               csr_wdata,
  output logic                      csr_ack,
  output logic [31:0]               csr_rdata,
  input  logic                      csr_admit,
  input  logic                      csr_resume,
  output logic                      csr_idle,
  input  logic                      mbist_en,
  input  logic                      mbist_start,
  output logic                      mbist_done,
  output logic [1:0]                mbist_fail,
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [LANE_CHAINS-1:0]    scan_in,
  output logic [LANE_CHAINS-1:0]    scan_out
);

  localparam int STAGES = 11;

  // Stages, plus the output register and the one-cycle lag of the release
  // after a pop, so that one event per cycle flows with inc_ready high
  localparam int CREDITS = STAGES + 3;

  logic               lane_rst_n;
  logic               admit_event;
  logic               admit_marker;
  logic [43:0]        head_event;
  logic               table_slot;
  logic               table_write;
  logic [9:0]         table_addr;
  logic [31:0]        table_wdata;
  logic               table_busy_next;
  logic [31:0]        table_a_data;
  logic [31:0]        table_b_data;
  logic [STAGES:1]    event_valid;
  logic [STAGES:1]    marker_valid;
  logic [STAGES:1]    stage_clk;
  logic [7:0]         ring_pitch;
  logic [15:0]        axial_origin;
  logic [15:0]        tof_scale;
  logic [2:0][15:0]   fov_min;
  logic [2:0][15:0]   vscale;
  logic [2:0][16:0]   sum;
  logic [2:0][16:0]   direction;
  logic               view_s4;
  logic [33:0]        square_sum;
  logic [16:0]        reciprocal;
  logic [4:0]         shift;
  logic [2:0][18:0]   offset;
  logic [2:0]         below;
  logic               view_s10;
  logic [13:0]        increment;
  logic               outside;
  logic               release_pop;
  logic               release_drop;
  logic               bist_men;
  logic               bist_wen;
  logic               bist_ren;
  logic [8:0]         bist_addr;
  logic               bist_data;

  // Reset
  hib_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (lane_rst_n)
  );

  // Ingress and admission
  hib_lane_ingress #(
    .CREDITS (CREDITS)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_data        (evt_data),
    .csr_admit       (csr_admit),
    .csr_resume      (csr_resume),
    .table_slot      (table_slot),
    .table_busy_next (table_busy_next),
    .release_pop     (release_pop),
    .release_drop    (release_drop),
    .admit_event     (admit_event),
    .admit_marker    (admit_marker),
    .head_event      (head_event),
    .csr_idle        (csr_idle)
  );

  // Crystal tables
  hib_lane_table u_table_a (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .event_read   (admit_event),
    .event_addr   (head_event[8:0]),
    .access       (table_slot & (table_write | !table_addr[9])),
    .access_write (table_write),
    .access_addr  (table_addr[8:0]),
    .access_data  (table_wdata),
    .bist_en      (mbist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .read_data    (table_a_data)
  );

  hib_lane_table u_table_b (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .event_read   (admit_event),
    .event_addr   (head_event[24:16]),
    .access       (table_slot & (table_write | table_addr[9])),
    .access_write (table_write),
    .access_addr  (table_addr[8:0]),
    .access_data  (table_wdata),
    .bist_en      (mbist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .read_data    (table_b_data)
  );

  // Pipeline
  hib_lane_pipe #(
    .STAGES (STAGES)
  ) u_pipe (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .admit_event  (admit_event),
    .admit_marker (admit_marker),
    .event_valid  (event_valid),
    .marker_valid (marker_valid),
    .stage_clk    (stage_clk)
  );

  hib_lane_geometry u_geometry (
    .stage_clk    (stage_clk[4:1]),
    .ring_a       (head_event[15:9]),
    .ring_b       (head_event[31:25]),
    .ring_pitch   (ring_pitch),
    .axial_origin (axial_origin),
    .table_a      (table_a_data),
    .table_b      (table_b_data),
    .sum          (sum),
    .direction    (direction),
    .view         (view_s4),
    .square_sum   (square_sum)
  );

  hib_lane_recip u_recip (
    .stage_clk  (stage_clk[7:5]),
    .square_sum (square_sum),
    .reciprocal (reciprocal),
    .shift      (shift)
  );

  hib_lane_tof u_tof (
    .stage_clk  (stage_clk[10:1]),
    .tof        (head_event[43:32]),
    .tof_scale  (tof_scale),
    .fov_min    (fov_min),
    .sum        (sum),
    .direction  (direction),
    .view       (view_s4),
    .reciprocal (reciprocal),
    .shift      (shift),
    .offset     (offset),
    .below      (below),
    .view_out   (view_s10)
  );

  hib_lane_quantizer u_quantizer (
    .stage_clk (stage_clk[11]),
    .offset    (offset),
    .below     (below),
    .view      (view_s10),
    .vscale    (vscale),
    .marker    (marker_valid[10]),
    .increment (increment),
    .outside   (outside)
  );

  assign release_drop = event_valid[STAGES] & outside;

  // Egress
  hib_lane_egress #(
    .DEPTH (CREDITS)
  ) u_egress (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .scan_en     (scan_en),
    .write_valid ((event_valid[STAGES] & !outside) | marker_valid[STAGES]),
    .write_data  (increment),
    .inc_valid   (inc_valid),
    .inc_ready   (inc_ready),
    .inc_data    (inc_data),
    .popped      (release_pop)
  );

  // Registers
  hib_lane_regs u_regs (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .csr_valid       (csr_valid),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .table_slot      (table_slot),
    .table_write     (table_write),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .table_busy_next (table_busy_next),
    .table_a_data    (table_a_data),
    .table_b_data    (table_b_data),
    .count_event     (event_valid[1]),
    .count_marker    (marker_valid[1]),
    .count_drop      (release_drop),
    .ring_pitch      (ring_pitch),
    .axial_origin    (axial_origin),
    .tof_scale       (tof_scale),
    .fov_min         (fov_min),
    .vscale          (vscale)
  );

  // Memory BIST
  hib_lane_mbist u_mbist (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .mbist_en     (mbist_en),
    .mbist_start  (mbist_start),
    .table_a_data (table_a_data),
    .table_b_data (table_b_data),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule

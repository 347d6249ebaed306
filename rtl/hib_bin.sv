// Binning datapath: increment ingress, crossbar, merge queues, banks, frame control and readout
module hib_bin
  import hib_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        inc_valid,
  output logic [3:0]        inc_ready,
  input  logic [4*14-1:0]   inc_data,
  output logic              ro_valid,
  input  logic              ro_ready,
  output logic [63:0]       ro_data,
  output logic              ro_last,
  output logic              clear_busy,
  output logic              drain_busy,
  output logic              marker_pending,
  output logic              empty,
  output logic              resume,
  output logic              frame_done,
  input  logic              bist_en,
  input  logic              bist_read,
  input  logic              bist_write,
  input  logic [8:0]        bist_addr,
  input  logic [31:0]       bist_wdata,
  output logic [8*32-1:0]   bist_rdata
);

  localparam int ADDR_WIDTH = $clog2(BANK_WORDS);
  localparam int HIT_WIDTH = $clog2(LANES + 1);

  // A slot takes at most four hits when it is allocated and four in each
  // cycle until it retires. It retires at most MERGE_DEPTH cycles after its
  // allocation, because the bank retires a slot in every cycle, and the read
  // stage takes four more hits. An increment therefore stays below
  // 4 * (MERGE_DEPTH + 2): 16 at depth 2, 24 at depth 4 and 40 at depth 8.
  localparam int FOLD_WIDTH = $clog2(LANES * (MERGE_DEPTH + 2) + 1);

  // Ingress
  logic [LANES-1:0]                                      head_valid;
  logic [LANES-1:0][INC_VIEW_BIT:0]                      head_data;
  logic [LANES-1:0]                                      head_take;
  logic [LANES-1:0]                                      marker;
  logic [LANES-1:0]                                      ingress_busy;

  // Crossbar and queues
  logic [BANKS-1:0][MERGE_DEPTH-1:0][ADDR_WIDTH-1:0]     slot_addr;
  logic [BANKS-1:0][MERGE_DEPTH-1:0]                     slot_stay;
  logic [BANKS-1:0][MERGE_DEPTH-1:0]                     slot_retire;
  logic [BANKS-1:0][MERGE_DEPTH-1:0]                     slot_first;
  logic [BANKS-1:0][MERGE_DEPTH-1:0]                     slot_second;
  logic [BANKS-1:0]                                      full;
  logic [BANKS-1:0][MERGE_DEPTH-1:0][1:0][HIT_WIDTH-1:0] slot_hits;
  logic [BANKS-1:0][1:0][HIT_WIDTH-1:0]                  read_hits;
  logic [BANKS-1:0][1:0]                                 new_valid;
  logic [BANKS-1:0][1:0][ADDR_WIDTH-1:0]                 new_addr;
  logic [BANKS-1:0][1:0][1:0][HIT_WIDTH-1:0]             new_hits;
  logic                                                  crossbar_busy;

  // Banks
  logic [BANKS-1:0]                                      retire;
  logic [BANKS-1:0][ADDR_WIDTH-1:0]                      retire_addr;
  logic [BANKS-1:0][1:0][FOLD_WIDTH-1:0]                 retire_hits;
  logic [BANKS-1:0][31:0]                                bank_data;
  logic [BANKS-1:0]                                      bank_busy;

  // Frame control and readout
  logic [BANKS-1:0]                                      sweep_read;
  logic [BANKS-1:0]                                      sweep_write;
  logic [ADDR_WIDTH-1:0]                                 sweep_word;
  logic                                                  drain_issue;
  logic [1:0]                                            drain_pair;
  logic                                                  drain_last;
  logic                                                  readout_room;
  logic                                                  idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    hib_inc_ingress u_ingress (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .hold       (clear_busy),
      .inc_valid  (inc_valid[lane]),
      .inc_ready  (inc_ready[lane]),
      .inc_data   (inc_data[INC_WIDTH*lane +: INC_WIDTH]),
      .head_valid (head_valid[lane]),
      .head_data  (head_data[lane]),
      .head_take  (head_take[lane]),
      .frame_done (frame_done),
      .marker     (marker[lane]),
      .busy       (ingress_busy[lane])
    );
  end

  hib_crossbar u_crossbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (head_take),
    .slot_addr   (slot_addr),
    .slot_stay   (slot_stay),
    .slot_retire (slot_retire),
    .slot_first  (slot_first),
    .slot_second (slot_second),
    .full        (full),
    .slot_hits   (slot_hits),
    .read_hits   (read_hits),
    .new_valid   (new_valid),
    .new_addr    (new_addr),
    .new_hits    (new_hits),
    .busy        (crossbar_busy)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    hib_merge_queue #(
      .FOLD_WIDTH (FOLD_WIDTH)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .slot_hits   (slot_hits[bank]),
      .new_valid   (new_valid[bank]),
      .new_addr    (new_addr[bank]),
      .new_hits    (new_hits[bank]),
      .slot_addr   (slot_addr[bank]),
      .slot_stay   (slot_stay[bank]),
      .slot_retire (slot_retire[bank]),
      .slot_first  (slot_first[bank]),
      .slot_second (slot_second[bank]),
      .full        (full[bank]),
      .retire      (retire[bank]),
      .retire_addr (retire_addr[bank]),
      .retire_hits (retire_hits[bank])
    );

    hib_bank #(
      .FOLD_WIDTH (FOLD_WIDTH)
    ) u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .retire      (retire[bank]),
      .retire_addr (retire_addr[bank]),
      .retire_hits (retire_hits[bank]),
      .read_hits   (read_hits[bank]),
      .sweep_read  (sweep_read[bank]),
      .sweep_write (sweep_write[bank]),
      .sweep_word  (sweep_word),
      .bist_en     (bist_en),
      .bist_read   (bist_read),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .read_data   (bank_data[bank]),
      .busy        (bank_busy[bank])
    );
  end

  assign bist_rdata = bank_data;

  // Frame state
  assign idle = ~(|ingress_busy) & ~crossbar_busy & ~(|retire) & ~(|bank_busy);
  assign empty = idle & ~clear_busy;

  hib_frame_ctrl u_frame_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .marker         (marker),
    .idle           (idle),
    .room           (readout_room),
    .frame_done     (frame_done),
    .clear_busy     (clear_busy),
    .drain_busy     (drain_busy),
    .marker_pending (marker_pending),
    .sweep_read     (sweep_read),
    .sweep_write    (sweep_write),
    .sweep_word     (sweep_word),
    .drain_issue    (drain_issue),
    .drain_pair     (drain_pair),
    .drain_last     (drain_last),
    .resume         (resume)
  );

  hib_readout u_readout (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .drain_issue (drain_issue),
    .drain_pair  (drain_pair),
    .drain_last  (drain_last),
    .bank_data   (bank_data),
    .room        (readout_room),
    .ro_valid    (ro_valid),
    .ro_ready    (ro_ready),
    .ro_data     (ro_data),
    .ro_last     (ro_last),
    .frame_done  (frame_done)
  );

endmodule

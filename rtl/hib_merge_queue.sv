// Merge queue of one bank. The slots form a ring that takes up to two new
// voxels at its tail and retires the oldest at its head in every cycle that it
// holds one. Hits fold into a slot in place, and hits on the retiring slot go
// with it into the bank's read stage.
module hib_merge_queue
  import hib_pkg::*;
#(
  parameter  int FOLD_WIDTH = 5,
  localparam int ADDR_WIDTH = $clog2(BANK_WORDS),
  localparam int HIT_WIDTH = $clog2(LANES + 1),
  localparam int SLOT_WIDTH = $clog2(MERGE_DEPTH)
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic [MERGE_DEPTH-1:0][1:0][HIT_WIDTH-1:0]    slot_hits,
  input  logic [1:0]                                    new_valid,
  input  logic [1:0][ADDR_WIDTH-1:0]                    new_addr,
  input  logic [1:0][1:0][HIT_WIDTH-1:0]                new_hits,
  output logic [MERGE_DEPTH-1:0][ADDR_WIDTH-1:0]        slot_addr,
  output logic [MERGE_DEPTH-1:0]                        slot_stay,
  output logic [MERGE_DEPTH-1:0]                        slot_retire,
  output logic [MERGE_DEPTH-1:0]                        slot_first,
  output logic [MERGE_DEPTH-1:0]                        slot_second,
  output logic                                          full,
  output logic                                          retire,
  output logic [ADDR_WIDTH-1:0]                         retire_addr,
  output logic [1:0][FOLD_WIDTH-1:0]                    retire_hits
);

  logic [MERGE_DEPTH-1:0]                      slot_valid;
  logic [MERGE_DEPTH-1:0][1:0][FOLD_WIDTH-1:0] slot_increment;
  logic [MERGE_DEPTH-1:0][1:0][FOLD_WIDTH-1:0] slot_total;
  logic [MERGE_DEPTH-1:0]                      allocate_first;
  logic [MERGE_DEPTH-1:0]                      allocate_second;
  logic [SLOT_WIDTH-1:0]                       head;
  logic [SLOT_WIDTH-1:0]                       tail;
  logic [SLOT_WIDTH-1:0]                       tail_plus_one;
  logic [SLOT_WIDTH-1:0]                       tail_plus_two;

  function automatic logic [SLOT_WIDTH-1:0] ring_next(input logic [SLOT_WIDTH-1:0] slot);
    if (slot == SLOT_WIDTH'(MERGE_DEPTH - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // Ring positions
  assign retire = |slot_valid;
  assign tail_plus_one = ring_next(tail);
  assign tail_plus_two = ring_next(tail_plus_one);

  always_comb begin
    for (int slot = 0; slot < MERGE_DEPTH; slot++) begin
      slot_retire[slot] = retire & (head == SLOT_WIDTH'(slot));
      slot_first[slot] = tail == SLOT_WIDTH'(slot);
      slot_second[slot] = tail_plus_one == SLOT_WIDTH'(slot);
    end
  end

  assign slot_stay = slot_valid & ~slot_retire;
  assign allocate_first = new_valid[0] ? slot_first : '0;
  assign allocate_second = new_valid[1] ? slot_second : '0;

  // A full ring still takes one new voxel, in the slot that retires
  assign full = &slot_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      slot_valid <= allocate_first | allocate_second | slot_stay;
      if (retire) begin
        head <= ring_next(head);
      end
      if (new_valid[1]) begin
        tail <= tail_plus_two;
      end else if (new_valid[0]) begin
        tail <= tail_plus_one;
      end
    end
  end

  // Slot storage
  for (genvar slot = 0; slot < MERGE_DEPTH; slot++) begin : gen_slot
    logic                       allocate;
    logic                       addr_clk;
    logic                       increment_clk;
    logic [ADDR_WIDTH-1:0]      stored_addr;
    logic [1:0][FOLD_WIDTH-1:0] stored_increment;

    assign allocate = allocate_first[slot] | allocate_second[slot];

    for (genvar view = 0; view < 2; view++) begin : gen_view
      assign slot_total[slot][view] = slot_increment[slot][view] + FOLD_WIDTH'(slot_hits[slot][view]);
    end

    hib_clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    hib_clock_gate u_increment_gate (
      .clk         (clk),
      .enable      (allocate | (|slot_hits[slot])),
      .test_enable (scan_en),
      .gated_clk   (increment_clk)
    );

    always_ff @(posedge addr_clk) begin
      stored_addr <= allocate_second[slot] ? new_addr[1] : new_addr[0];
    end

    always_ff @(posedge increment_clk) begin
      for (int view = 0; view < 2; view++) begin
        if (allocate_second[slot]) begin
          stored_increment[view] <= FOLD_WIDTH'(new_hits[1][view]);
        end else if (allocate_first[slot]) begin
          stored_increment[view] <= FOLD_WIDTH'(new_hits[0][view]);
        end else begin
          stored_increment[view] <= slot_total[slot][view];
        end
      end
    end

    assign slot_addr[slot] = stored_addr;
    assign slot_increment[slot] = stored_increment;
  end

  // Oldest slot to the bank
  assign retire_addr = slot_addr[head];
  assign retire_hits = slot_total[head];

endmodule

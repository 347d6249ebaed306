// Lane-to-bank crossbar with hit folding. In the compare stage we match each
// lane's ingress head against its bank's queue slots as they will stand after
// the next edge. In the steer stage hits fold into their slot (or into the
// bank's read stage if that slot retires), lanes with the same new voxel merge,
// and each bank takes up to two new voxels in rotating lane order. A new voxel
// that is not granted waits in the steer stage and holds back its lane.
module hib_crossbar
  import hib_pkg::*;
#(
  localparam int ADDR_WIDTH = $clog2(BANK_WORDS),
  localparam int BANK_WIDTH = $clog2(BANKS),
  localparam int LANE_WIDTH = $clog2(LANES),
  localparam int HIT_WIDTH = $clog2(LANES + 1),
  localparam int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic                                                   clk,
  input  logic                                                   rst_n,
  input  logic                                                   scan_en,
  input  logic [LANES-1:0]                                       head_valid,
  input  logic [LANES-1:0][INC_VIEW_BIT:0]                       head_data,
  output logic [LANES-1:0]                                       head_take,
  input  logic [BANKS-1:0][MERGE_DEPTH-1:0][ADDR_WIDTH-1:0]      slot_addr,
  input  logic [BANKS-1:0][MERGE_DEPTH-1:0]                      slot_stay,
  input  logic [BANKS-1:0][MERGE_DEPTH-1:0]                      slot_retire,
  input  logic [BANKS-1:0][MERGE_DEPTH-1:0]                      slot_first,
  input  logic [BANKS-1:0][MERGE_DEPTH-1:0]                      slot_second,
  input  logic [BANKS-1:0]                                       full,
  output logic [BANKS-1:0][MERGE_DEPTH-1:0][1:0][HIT_WIDTH-1:0]  slot_hits,
  output logic [BANKS-1:0][1:0][HIT_WIDTH-1:0]                   read_hits,
  output logic [BANKS-1:0][1:0]                                  new_valid,
  output logic [BANKS-1:0][1:0][ADDR_WIDTH-1:0]                  new_addr,
  output logic [BANKS-1:0][1:0][1:0][HIT_WIDTH-1:0]              new_hits,
  output logic                                                   busy
);

  // Steer stage
  logic [LANES-1:0]                  steer_valid;
  logic [LANES-1:0][INC_VIEW_BIT:0]  steer_data;
  logic [LANES-1:0][MERGE_DEPTH-1:0] steer_slot;
  logic [LANES-1:0]                  steer_read;
  logic [LANES-1:0]                  steer_fresh;
  logic [LANES-1:0][BANKS-1:0]       steer_target;
  logic [PAIRS-1:0]                  steer_same;
  logic [LANE_WIDTH-1:0]             rotate;

  // Steer decisions
  logic [LANES-1:0][BANK_WIDTH-1:0]  steer_bank;
  logic [LANES-1:0][LANES-1:0]       same_voxel;
  logic [LANES-1:0][LANE_WIDTH-1:0]  position;
  logic [LANES-1:0]                  fresh;
  logic [LANES-1:0]                  leader;
  logic [LANES-1:0]                  ahead_one;
  logic [LANES-1:0]                  ahead_two;
  logic [LANES-1:0]                  first;
  logic [LANES-1:0]                  second;
  logic [LANES-1:0]                  accept;
  logic [LANES-1:0][1:0][HIT_WIDTH-1:0] group_hits;

  // Compare stage
  logic [LANES-1:0][BANK_WIDTH-1:0]  head_bank;
  logic [LANES-1:0][BANKS-1:0]       head_target;
  logic [LANES-1:0][LANES-1:0]       head_same_steer;
  logic [LANES-1:0][MERGE_DEPTH-1:0] next_slot;
  logic [LANES-1:0]                  next_read;
  logic [LANES-1:0]                  next_fresh;
  logic [PAIRS-1:0]                  next_same;

  function automatic int pair(input int lane, input int other);
    return lane * (2 * LANES - lane - 1) / 2 + other - lane - 1;
  endfunction

  // Lane pairs on one voxel
  // The pairs are compared a cycle ahead and registered, to keep the
  // comparators out of the grant path.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      steer_bank[lane] = steer_data[lane][INC_VIEW_BIT-1:ADDR_WIDTH];
      position[lane] = LANE_WIDTH'(lane) - rotate;
      fresh[lane] = steer_valid[lane] & steer_fresh[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other == lane) begin
          same_voxel[lane][other] = 1'b1;
        end else if (other < lane) begin
          same_voxel[lane][other] = steer_same[pair(other, lane)];
        end else begin
          same_voxel[lane][other] = steer_same[pair(lane, other)];
        end
      end
    end
  end

  // New voxels
  // The lowest lane of a group carries its voxel, and the others join it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      leader[lane] = fresh[lane];
      for (int other = 0; other < lane; other++) begin
        if (fresh[other] & same_voxel[other][lane]) begin
          leader[lane] = 1'b0;
        end
      end
      group_hits[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (fresh[other] & same_voxel[lane][other]) begin
          group_hits[lane][steer_data[other][INC_VIEW_BIT]] = group_hits[lane][steer_data[other][INC_VIEW_BIT]] + 1'b1;
        end
      end
    end
  end

  // Rotating grant, two new voxels a bank at most
  // A full queue still takes the first, into the slot that retires.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ahead_one[lane] = 1'b0;
      ahead_two[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && leader[other] && steer_bank[other] == steer_bank[lane] && position[other] < position[lane]) begin
          ahead_two[lane] = ahead_two[lane] | ahead_one[lane];
          ahead_one[lane] = 1'b1;
        end
      end
      first[lane] = leader[lane] & ~ahead_one[lane];
      second[lane] = leader[lane] & ahead_one[lane] & ~ahead_two[lane] & ~full[steer_bank[lane]];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      accept[lane] = steer_valid[lane] & ~fresh[lane];
      for (int other = 0; other < LANES; other++) begin
        if ((first[other] | second[other]) & same_voxel[other][lane] & fresh[lane]) begin
          accept[lane] = 1'b1;
        end
      end
    end
  end

  // Queue updates
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      new_valid[bank] = '0;
      new_addr[bank] = '0;
      new_hits[bank] = '0;
      read_hits[bank] = '0;
      slot_hits[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (steer_valid[lane] & steer_target[lane][bank]) begin
          if (first[lane]) begin
            new_valid[bank][0] = 1'b1;
            new_addr[bank][0] = steer_data[lane][ADDR_WIDTH-1:0];
            new_hits[bank][0] = group_hits[lane];
          end
          if (second[lane]) begin
            new_valid[bank][1] = 1'b1;
            new_addr[bank][1] = steer_data[lane][ADDR_WIDTH-1:0];
            new_hits[bank][1] = group_hits[lane];
          end
          if (steer_read[lane]) begin
            read_hits[bank][steer_data[lane][INC_VIEW_BIT]] = read_hits[bank][steer_data[lane][INC_VIEW_BIT]] + 1'b1;
          end
          for (int slot = 0; slot < MERGE_DEPTH; slot++) begin
            if (steer_slot[lane][slot]) begin
              slot_hits[bank][slot][steer_data[lane][INC_VIEW_BIT]] = slot_hits[bank][slot][steer_data[lane][INC_VIEW_BIT]] + 1'b1;
            end
          end
        end
      end
    end
  end

  // Compare against the slots after the next edge
  // A hit on the retiring slot lands in the read stage. A new voxel that the
  // steer stage allocates at the same edge is matched through its lane.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_bank[lane] = head_data[lane][INC_VIEW_BIT-1:ADDR_WIDTH];
      for (int bank = 0; bank < BANKS; bank++) begin
        head_target[lane][bank] = head_bank[lane] == BANK_WIDTH'(bank);
      end
      next_read[lane] = 1'b0;
      for (int slot = 0; slot < MERGE_DEPTH; slot++) begin
        next_slot[lane][slot] = 1'b0;
        if (slot_addr[head_bank[lane]][slot] == head_data[lane][ADDR_WIDTH-1:0]) begin
          next_slot[lane][slot] = slot_stay[head_bank[lane]][slot];
          next_read[lane] = next_read[lane] | slot_retire[head_bank[lane]][slot];
        end
      end
      for (int other = 0; other < LANES; other++) begin
        head_same_steer[lane][other] = head_data[lane][INC_VIEW_BIT-1:0] == steer_data[other][INC_VIEW_BIT-1:0];
        if (head_same_steer[lane][other] & first[other]) begin
          next_slot[lane] = next_slot[lane] | slot_first[head_bank[lane]];
        end
        if (head_same_steer[lane][other] & second[other]) begin
          next_slot[lane] = next_slot[lane] | slot_second[head_bank[lane]];
        end
      end
      next_fresh[lane] = ~(|next_slot[lane]) & ~next_read[lane];
    end
  end

  // Pairs for the next cycle, from the head or the steer stage of each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = lane + 1; other < LANES; other++) begin
        case ({head_take[lane], head_take[other]})
          2'b11: next_same[pair(lane, other)] = head_data[lane][INC_VIEW_BIT-1:0] == head_data[other][INC_VIEW_BIT-1:0];
          2'b10: next_same[pair(lane, other)] = head_same_steer[lane][other];
          2'b01: next_same[pair(lane, other)] = head_same_steer[other][lane];
          default: next_same[pair(lane, other)] = steer_same[pair(lane, other)];
        endcase
      end
    end
  end

  // Steer registers
  assign head_take = head_valid & (~steer_valid | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_valid <= '0;
      rotate <= '0;
    end else begin
      steer_valid <= head_take | (steer_valid & ~accept);
      rotate <= rotate + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    steer_same <= next_same;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_steer
    logic                   steer_clk;
    logic [INC_VIEW_BIT:0]  stored_data;
    logic [BANKS-1:0]       stored_target;
    logic [MERGE_DEPTH-1:0] stored_slot;
    logic                   stored_read;
    logic                   stored_fresh;

    hib_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_take[lane]),
      .test_enable (scan_en),
      .gated_clk   (steer_clk)
    );

    always_ff @(posedge steer_clk) begin
      stored_data <= head_data[lane];
      stored_target <= head_target[lane];
      stored_slot <= next_slot[lane];
      stored_read <= next_read[lane];
      stored_fresh <= next_fresh[lane];
    end

    assign steer_data[lane] = stored_data;
    assign steer_target[lane] = stored_target;
    assign steer_slot[lane] = stored_slot;
    assign steer_read[lane] = stored_read;
    assign steer_fresh[lane] = stored_fresh;
  end

  assign busy = |steer_valid;

endmodule

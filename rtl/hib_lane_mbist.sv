// March C- engine for both crystal tables
//
// The elements w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and r0 run on
// both tables at once through their BIST ports, one operation per cycle
// from registers. Read data reaches the tables' read data registers two
// cycles after an operation leaves here, and is compared in the cycle
// after that. Done and the fail bits hold until mbist_en falls.
module hib_lane_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  input  logic        mbist_start,
  input  logic [31:0] table_a_data,
  input  logic [31:0] table_b_data,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        mbist_done,
  output logic [1:0]  mbist_fail
);

  typedef enum logic [1:0] {
    MARCH_IDLE,
    MARCH_RUN,
    MARCH_FLUSH,
    MARCH_DONE
  } march_state_t;

  march_state_t state;
  logic [2:0]   element;
  logic [8:0]   address;
  logic         write_step;
  logic [1:0]   flush_count;
  logic [2:0]   check;
  logic [2:0]   expect_one;

  logic         descending;
  logic         read_op;
  logic         write_op;
  logic         read_value;
  logic         write_value;
  logic         last_address;
  logic [2:0]   element_next;

  // Operation of the current step
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_op = (element != 3'd0) & !write_step;
  assign write_op = (element == 3'd0) | write_step;
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign element_next = element + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= MARCH_IDLE;
      element <= '0;
      address <= '0;
      write_step <= 1'b0;
      flush_count <= '0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      mbist_done <= 1'b0;
    end else if (!mbist_en) begin
      state <= MARCH_IDLE;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      case (state)
        MARCH_IDLE: begin
          if (mbist_start) begin
            state <= MARCH_RUN;
            element <= '0;
            address <= '0;
            write_step <= 1'b0;
          end
        end
        MARCH_RUN: begin
          bist_men <= 1'b1;
          bist_wen <= write_op;
          bist_ren <= read_op;
          bist_addr <= address;
          bist_data <= read_op ? read_value : write_value;
          if (element != 3'd0 && element != 3'd5 && !write_step) begin
            write_step <= 1'b1;
          end else begin
            write_step <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element == 3'd5) begin
              state <= MARCH_FLUSH;
              flush_count <= '0;
            end else begin
              element <= element_next;
              address <= (element_next == 3'd3 || element_next == 3'd4) ? 9'd511 : 9'd0;
            end
          end
        end
        MARCH_FLUSH: begin
          flush_count <= flush_count + 2'd1;
          if (flush_count == 2'd2) begin
            state <= MARCH_DONE;
            mbist_done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      expect_one <= '0;
      mbist_fail <= '0;
    end else begin
      check <= {check[1:0], (state == MARCH_RUN) & read_op & mbist_en};
      expect_one <= {expect_one[1:0], read_value};
      if (!mbist_en || (state == MARCH_IDLE && mbist_start)) begin
        mbist_fail <= '0;
      end else if (check[2]) begin
        mbist_fail[0] <= mbist_fail[0] | (table_a_data != {32{expect_one[2]}});
        mbist_fail[1] <= mbist_fail[1] | (table_b_data != {32{expect_one[2]}});
      end
    end
  end

endmodule

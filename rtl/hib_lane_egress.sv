// Egress FIFO with registered outputs
//
// A word goes straight into the output register when that register is
// free and the storage is empty, otherwise into the storage. The credit
// counter at ingress keeps the FIFO from overflowing, so DEPTH entries are
// never all in use and equal pointers mean empty.
module hib_lane_egress #(
  parameter int DEPTH = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [13:0] write_data,
  output logic        inc_valid,
  input  logic        inc_ready,
  output logic [13:0] inc_data,
  output logic        popped
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [13:0]              storage [DEPTH];

  logic                     storage_empty;
  logic                     pop;
  logic                     output_free;
  logic                     bypass;
  logic                     store;
  logic                     fetch;
  logic [POINTER_WIDTH-1:0] write_pointer_step;
  logic [POINTER_WIDTH-1:0] read_pointer_step;
  logic [13:0]              storage_word;

  assign storage_empty = write_pointer == read_pointer;
  assign pop = inc_valid & inc_ready;
  assign output_free = !inc_valid | pop;
  assign bypass = storage_empty & output_free;
  assign store = write_valid & !bypass;
  assign fetch = output_free & !storage_empty;

  assign write_pointer_step = (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0
                            : write_pointer + 1'b1;
  assign read_pointer_step = (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0
                           : read_pointer + 1'b1;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      inc_valid <= 1'b0;
      popped <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer_step;
      end
      if (fetch) begin
        read_pointer <= read_pointer_step;
      end
      if (output_free) begin
        inc_valid <= !storage_empty | write_valid;
      end
      popped <= pop;
    end
  end

  // Output register
  always_comb begin
    storage_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        storage_word = storage[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      inc_data <= storage_empty ? write_data : storage_word;
    end
  end

  // Storage
  // An entry is written whenever a word arrives at the write pointer, also
  // when the word bypasses, because then the entry holds nothing.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [13:0] word;

    hib_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & (write_pointer == POINTER_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

endmodule

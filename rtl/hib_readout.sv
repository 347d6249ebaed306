// Readout stream: drain beats through a four-beat FIFO to registered outputs.
// Frame control issues a beat only against a credit, and a credit comes back
// when a beat leaves the FIFO, so every read in flight has a place to land.
// A beat reaches the FIFO two edges after its read, when both words of its
// bank pair stand in the read data registers.
module hib_readout
  import hib_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    drain_issue,
  input  logic [1:0]              drain_pair,
  input  logic                    drain_last,
  input  logic [BANKS-1:0][31:0]  bank_data,
  output logic                    room,
  output logic                    ro_valid,
  input  logic                    ro_ready,
  output logic [63:0]             ro_data,
  output logic                    ro_last,
  output logic                    frame_done
);

  localparam int DEPTH = 4;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // Beats in flight
  logic [1:0]                     flight_valid;
  logic [1:0][1:0]                flight_pair;
  logic [1:0]                     flight_last;

  // FIFO
  logic [DEPTH-1:0][63:0]         entry_data;
  logic [DEPTH-1:0]               entry_last;
  logic [POINTER_WIDTH-1:0]       write_pointer;
  logic [POINTER_WIDTH-1:0]       read_pointer;
  logic [POINTER_WIDTH:0]         fill;
  logic [POINTER_WIDTH:0]         credit;
  logic                           push;
  logic                           pop;
  logic [63:0]                    arriving;
  logic                           output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_pair <= '0;
      flight_last <= '0;
    end else begin
      flight_valid <= {flight_valid[0], drain_issue};
      flight_pair <= {flight_pair[0], drain_pair};
      flight_last <= {flight_last[0], drain_last & drain_issue};
    end
  end

  assign push = flight_valid[1];
  assign pop = (fill != '0) & (~ro_valid | ro_ready);
  assign arriving = {bank_data[2 * flight_pair[1] + 1], bank_data[2 * flight_pair[1]]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      credit <= (POINTER_WIDTH + 1)'(DEPTH);
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + push - pop;
      credit <= credit - drain_issue + pop;
    end
  end

  assign room = credit != '0;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic        entry_clk;
    logic [63:0] stored_data;
    logic        stored_last;

    hib_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= arriving;
      stored_last <= flight_last[1];
    end

    assign entry_data[entry] = stored_data;
    assign entry_last[entry] = stored_last;
  end

  // Output register
  hib_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ro_data <= entry_data[read_pointer];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_last <= 1'b0;
    end else begin
      ro_valid <= pop | (ro_valid & ~ro_ready);
      if (pop) begin
        ro_last <= entry_last[read_pointer];
      end
    end
  end

  assign frame_done = ro_valid & ro_ready & ro_last;

endmodule

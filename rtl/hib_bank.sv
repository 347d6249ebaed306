// Image bank and its read-modify-write pipeline. A voxel that retires from the
// merge queue is read at the edge that loads the read stage, and its word is
// registered beside the macro at the next edge. In the add stage the word plus
// the increment goes to port B and is written at the edge after that. Sweeps
// from frame control use the same stages to drain or clear a word.
module hib_bank
  import hib_pkg::*;
#(
  parameter  int FOLD_WIDTH = 5,
  localparam int ADDR_WIDTH = $clog2(BANK_WORDS),
  localparam int HIT_WIDTH = $clog2(LANES + 1)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             retire,
  input  logic [ADDR_WIDTH-1:0]            retire_addr,
  input  logic [1:0][FOLD_WIDTH-1:0]       retire_hits,
  input  logic [1:0][HIT_WIDTH-1:0]        read_hits,
  input  logic                             sweep_read,
  input  logic                             sweep_write,
  input  logic [ADDR_WIDTH-1:0]            sweep_word,
  input  logic                             bist_en,
  input  logic                             bist_read,
  input  logic                             bist_write,
  input  logic [ADDR_WIDTH-1:0]            bist_addr,
  input  logic [31:0]                      bist_wdata,
  output logic [31:0]                      read_data,
  output logic                             busy
);

  logic                             start;
  logic                             port_read;
  logic [ADDR_WIDTH-1:0]            port_addr;
  logic [31:0]                      macro_data;
  logic [31:0]                      write_data;
  logic [1:0][16:0]                 sum;
  logic                             bist_read_late;

  // Read stage
  logic                             reading_valid;
  logic                             reading_zero;
  logic [ADDR_WIDTH-1:0]            reading_addr;
  logic [1:0][FOLD_WIDTH-1:0]       reading_increment;

  // Add stage
  logic                             adding_valid;
  logic                             adding_zero;
  logic [ADDR_WIDTH-1:0]            adding_addr;
  logic [1:0][FOLD_WIDTH-1:0]       adding_increment;

  logic                             reading_clk;
  logic                             adding_clk;
  logic                             data_clk;

  // Port A
  assign start = retire | sweep_write;
  assign port_read = retire | sweep_read;
  assign port_addr = retire ? retire_addr : sweep_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_valid <= 1'b0;
      adding_valid <= 1'b0;
      bist_read_late <= 1'b0;
    end else begin
      reading_valid <= start;
      adding_valid <= reading_valid;
      bist_read_late <= bist_read;
    end
  end

  hib_clock_gate u_reading_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (reading_clk)
  );

  always_ff @(posedge reading_clk) begin
    reading_zero <= ~retire;
    reading_addr <= port_addr;
    reading_increment <= retire_hits;
  end

  // Read data register beside the macro
  // Nothing but the register may sit on the macro's output, whose
  // clock-to-output takes most of the period at the slow corner.
  hib_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (reading_valid | bist_read_late),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

  // Add stage registers
  hib_clock_gate u_adding_gate (
    .clk         (clk),
    .enable      (reading_valid),
    .test_enable (scan_en),
    .gated_clk   (adding_clk)
  );

  always_ff @(posedge adding_clk) begin
    adding_zero <= reading_zero;
    adding_addr <= reading_addr;
    for (int view = 0; view < 2; view++) begin
      adding_increment[view] <= reading_increment[view] + FOLD_WIDTH'(read_hits[view]);
    end
  end

  // Saturating sum per view
  always_comb begin
    for (int view = 0; view < 2; view++) begin
      sum[view] = {1'b0, read_data[16*view +: 16]} + 17'(adding_increment[view]);
      if (adding_zero) begin
        write_data[16*view +: 16] = '0;
      end else if (sum[view][16]) begin
        write_data[16*view +: 16] = '1;
      end else begin
        write_data[16*view +: 16] = sum[view][15:0];
      end
    end
  end

  hib_sram_2p u_sram (
    .clk        (clk),
    .read       (port_read),
    .read_addr  (port_addr),
    .read_data  (macro_data),
    .write      (adding_valid),
    .write_addr (adding_addr),
    .write_data (write_data),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign busy = reading_valid | adding_valid;

endmodule

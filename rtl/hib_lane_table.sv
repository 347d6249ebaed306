// Crystal table: SRAM, port select and read data register
module hib_lane_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_read,
  input  logic [8:0]  event_addr,
  input  logic        access,
  input  logic        access_write,
  input  logic [8:0]  access_addr,
  input  logic [31:0] access_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [31:0] read_data
);

  logic        men;
  logic        wen;
  logic        ren;
  logic [8:0]  addr;
  logic [31:0] dout;
  logic        read_done;
  logic        read_clk;

  // Port select
  assign men = event_read | access;
  assign wen = access & access_write;
  assign ren = event_read | (access & !access_write);
  assign addr = access ? access_addr : event_addr;

  hib_sram_1p u_sram (
    .clk           (clk),
    .men           (men),
    .wen           (wen),
    .ren           (ren),
    .addr          (addr),
    .din           (access_data),
    .bit_mask      ('1),
    .dout          (dout),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      ({32{bist_data}}),
    .bist_bit_mask ('1)
  );

  // Read data register
  // The macro's clock-to-output takes most of the period, so this register
  // sits beside the macro and nothing else lies on the path from dout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= bist_en ? (bist_men & bist_ren) : (men & ren);
    end
  end

  hib_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= dout;
  end

endmodule

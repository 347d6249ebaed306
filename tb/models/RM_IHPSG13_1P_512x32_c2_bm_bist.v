// Kit's one-port 512 x 32 SRAM core with fault injection and the BIST_EN rule check
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  wire [31:0] good_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (good_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  hib_sram_fault #(
    .PORTS      (1),
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32)
  ) u_fault (
    .clk            (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .men            (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .wen            (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .ren            (A_BIST_EN ? A_BIST_REN : A_REN),
    .addr           (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .din            (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .bit_mask       (A_BIST_EN ? A_BIST_BM : A_BM),
    .bist_en        (A_BIST_EN),
    .functional_men (A_MEN),
    .good_dout      (good_dout),
    .dout           (A_DOUT)
  );

endmodule

// Wrapper around the 64x64 single-port SRAM macro with its BIST port.
module hacc_sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,               // for the assertions only
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic macro_men;
  logic macro_wen;
  logic macro_ren;
  logic macro_bist_en;
  logic macro_bist_men;

  // TEST MODE HOLDS THE MACRO DISABLED
  assign macro_men      = enable & ~test_mode;
  assign macro_wen      = enable & write;
  assign macro_ren      = enable & ~write;
  assign macro_bist_en  = bist_en & ~test_mode;
  assign macro_bist_men = bist_men & ~test_mode;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ASSERTIONS
  // The wrapper has no reset of its own: the checks start once the user's reset is released.
  assert property (@(posedge clk) disable iff (!rst_n) !((macro_wen & macro_ren) === 1'b1))
    else $error("hacc_sram_64x64: read and write in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) !((macro_bist_men & bist_wen & bist_ren) === 1'b1))
    else $error("hacc_sram_64x64: BIST read and write in one cycle");

  // The macro needs both enables low in the cycle before and the cycle after a BIST_EN change.
  logic last_bist_en;
  logic last_enabled;

  always_ff @(posedge clk) begin
    last_bist_en <= macro_bist_en;
    last_enabled <= macro_men | macro_bist_men;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !((macro_bist_en !== last_bist_en) && ((macro_men | macro_bist_men | last_enabled) === 1'b1)))
    else $error("hacc_sram_64x64: A_BIST_EN changed with the macro enabled");

endmodule

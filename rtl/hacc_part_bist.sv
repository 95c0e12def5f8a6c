// Partition BIST controller for the four histogram macros.
module hacc_part_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,         // A lo, B lo, A hi, B hi
  output logic         bist_en,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [8:0]   bist_addr,
  output logic [63:0]  bist_din,
  output logic         bist_capture,
  input  logic [127:0] captured_a,        // hi word over lo word
  input  logic [127:0] captured_b
);

  logic unused_running;

  hacc_bist_march #(
    .ADDR_BITS (9),
    .MACROS    (4)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .running   (unused_running),
    .done      (bist_done),
    .fail      (bist_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .capture   (bist_capture),
    .rdata     ({captured_b[127:64], captured_a[127:64], captured_b[63:0], captured_a[63:0]})
  );

endmodule

// Histogram banks A and B (lo and hi macros), their access control and read capture.
module hacc_part_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         read_valid,
  input  logic         read_from_a,
  input  logic [8:0]   read_addr,
  input  logic         write_valid,
  input  logic         write_to_b,
  input  logic [8:0]   write_addr,
  input  logic [127:0] write_data,        // hi word over lo word
  output logic [127:0] captured_a,
  output logic [127:0] captured_b,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic         bist_capture
);

  logic        read_a;
  logic        read_b;
  logic        write_a;
  logic        write_b;
  logic        enable_a;
  logic        enable_b;
  logic [8:0]  addr_a;
  logic [8:0]  addr_b;
  logic [127:0] wdata_a;
  logic [127:0] wdata_b;
  logic        read_a_done;
  logic        read_b_done;
  logic        capture_a_clk;
  logic        capture_b_clk;
  logic [63:0] rdata_a_lo;
  logic [63:0] rdata_a_hi;
  logic [63:0] rdata_b_lo;
  logic [63:0] rdata_b_hi;

  // ACCESS SELECT
  assign read_a   = read_valid & read_from_a;
  assign read_b   = read_valid & ~read_from_a;
  assign write_a  = write_valid & ~write_to_b;
  assign write_b  = write_valid & write_to_b;
  assign enable_a = read_a | write_a;
  assign enable_b = read_b | write_b;
  assign addr_a   = write_a ? write_addr : read_addr;
  assign addr_b   = write_b ? write_addr : read_addr;

  // A macro's data inputs draw power on every toggle, enabled or not, so each bank sees the write data
  // only while it is written. Shared, the read bank's inputs took 0.51 mW a macro at full load (run pf-head).
  assign wdata_a  = write_data & {128{write_a}};
  assign wdata_b  = write_data & {128{write_b}};

  // MACROS
  hacc_sram_512x64 u_a_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (enable_a),
    .write     (write_a),
    .addr      (addr_a),
    .wdata     (wdata_a[63:0]),
    .wmask     ({64{1'b1}}),
    .rdata     (rdata_a_lo),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  hacc_sram_512x64 u_b_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (enable_b),
    .write     (write_b),
    .addr      (addr_b),
    .wdata     (wdata_b[63:0]),
    .wmask     ({64{1'b1}}),
    .rdata     (rdata_b_lo),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  hacc_sram_512x64 u_a_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (enable_a),
    .write     (write_a),
    .addr      (addr_a),
    .wdata     (wdata_a[127:64]),
    .wmask     ({64{1'b1}}),
    .rdata     (rdata_a_hi),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  hacc_sram_512x64 u_b_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (enable_b),
    .write     (write_b),
    .addr      (addr_b),
    .wdata     (wdata_b[127:64]),
    .wmask     ({64{1'b1}}),
    .rdata     (rdata_b_hi),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // E2 READ CAPTURE
  // Both banks have their own capture registers so that no mux sits on the macro clock-to-Q path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_done <= 1'b0;
      read_b_done <= 1'b0;
    end else begin
      read_a_done <= read_a;
      read_b_done <= read_b;
    end
  end

  hacc_clock_gate u_capture_a_gate (
    .clk       (clk),
    .enable    (read_a_done | bist_capture),
    .scan_en   (scan_en),
    .gated_clk (capture_a_clk)
  );

  hacc_clock_gate u_capture_b_gate (
    .clk       (clk),
    .enable    (read_b_done | bist_capture),
    .scan_en   (scan_en),
    .gated_clk (capture_b_clk)
  );

  always_ff @(posedge capture_a_clk) begin
    captured_a <= {rdata_a_hi, rdata_a_lo};
  end

  always_ff @(posedge capture_b_clk) begin
    captured_b <= {rdata_b_hi, rdata_b_lo};
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(read_a && write_a))
    else $error("hacc_part_bank: read and write on bank A in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) !(read_b && write_b))
    else $error("hacc_part_bank: read and write on bank B in one cycle");

endmodule

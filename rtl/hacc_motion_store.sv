// Motion store: one 64x64 macro, sequencer reads first, matching writes through a one-word buffer.
module hacc_motion_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        bist_busy,          // functional access held off around and during BIST
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_req,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  output logic        wr_ack,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic        buffer_full;
  logic [5:0]  buffer_addr;
  logic [63:0] buffer_data;
  logic [63:0] buffer_mask;
  logic        buffer_take;
  logic        buffer_drain;
  logic        buffer_clk;

  // WRITE BUFFER
  assign wr_ack       = ~buffer_full;
  assign buffer_take  = wr_req & ~buffer_full;
  assign buffer_drain = buffer_full & ~rd_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
    end else if (bist_busy) begin
      buffer_full <= 1'b0;
    end else if (buffer_take) begin
      buffer_full <= 1'b1;
    end else if (buffer_drain) begin
      buffer_full <= 1'b0;
    end
  end

  // The buffer is clocked only when it takes a write: free-running, its 134 flops took 0.64 mW at idle
  // (run pf-head).
  hacc_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (buffer_take),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_addr <= wr_addr;
    buffer_data <= wr_data;
    buffer_mask <= wr_mask;
  end

  // MACRO
  hacc_sram_64x64 u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    ((rd_en | buffer_full) & ~bist_busy),
    .write     (~rd_en),
    .addr      (rd_en ? rd_addr : buffer_addr),
    .wdata     (buffer_data),
    .wmask     (buffer_mask),
    .rdata     (rd_data),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // ASSERTIONS
  // A zone takes at least 16 cycles and a burst reads once every 16 beats, so a write never waits
  // behind a full buffer.
  assert property (@(posedge clk) disable iff (!rst_n) !(wr_req & buffer_full))
    else $error("hacc_motion_store: write request while the buffer is full");

endmodule

// Partition datapath from the captured read data to the E5 result, eight lanes.
module hacc_part_datapath (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_e1,
  input  logic [95:0]  count_e1,
  input  logic [7:0]   weight_e1,
  input  logic [6:0]   zone_e1,
  input  logic [1:0]   quarter_e1,
  input  logic         bank_e1,
  input  logic         read_e1,
  input  logic [127:0] captured_a,        // E2 capture of bank A, hi word over lo word
  input  logic [127:0] captured_b,
  output logic         valid_e5,
  output logic [127:0] result_e5,
  output logic [6:0]   zone_e5,
  output logic [1:0]   quarter_e5,
  output logic         bank_e5
);

  logic         clk_e2;
  logic         clk_e3;
  logic         clk_e4;
  logic         clk_e5;
  logic         valid_e2;
  logic         valid_e3;
  logic         valid_e4;
  logic [95:0]  count_e2;
  logic [95:0]  count_e3;
  logic [7:0]   weight_e2;
  logic [7:0]   weight_e3 [8];
  logic [6:0]   zone_e2;
  logic [6:0]   zone_e3;
  logic [6:0]   zone_e4;
  logic [1:0]   quarter_e2;
  logic [1:0]   quarter_e3;
  logic [1:0]   quarter_e4;
  logic         bank_e2;
  logic         bank_e3;
  logic         bank_e4;
  logic         read_e2;
  logic [127:0] previous_e3;

  // STAGE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
    end else begin
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
    end
  end

  // STAGE CLOCK GATES
  hacc_clock_gate u_gate_e2 (
    .clk       (clk),
    .enable    (valid_e1),
    .scan_en   (scan_en),
    .gated_clk (clk_e2)
  );

  hacc_clock_gate u_gate_e3 (
    .clk       (clk),
    .enable    (valid_e2),
    .scan_en   (scan_en),
    .gated_clk (clk_e3)
  );

  hacc_clock_gate u_gate_e4 (
    .clk       (clk),
    .enable    (valid_e3),
    .scan_en   (scan_en),
    .gated_clk (clk_e4)
  );

  hacc_clock_gate u_gate_e5 (
    .clk       (clk),
    .enable    (valid_e4),
    .scan_en   (scan_en),
    .gated_clk (clk_e5)
  );

  // E2 BEAT FIELDS
  always_ff @(posedge clk_e2) begin
    count_e2   <= count_e1;
    weight_e2  <= weight_e1;
    zone_e2    <= zone_e1;
    quarter_e2 <= quarter_e1;
    bank_e2    <= bank_e1;
    read_e2    <= read_e1;
  end

  // E3 MOVE TO THE LOGIC REGION
  // A skipped read leaves stale or unwritten data in the capture registers, so it is forced to 0.
  always_ff @(posedge clk_e3) begin
    if (!read_e2) begin
      previous_e3 <= '0;
    end else if (bank_e2) begin
      previous_e3 <= captured_a;
    end else begin
      previous_e3 <= captured_b;
    end
    count_e3   <= count_e2;
    zone_e3    <= zone_e2;
    quarter_e3 <= quarter_e2;
    bank_e3    <= bank_e2;
  end

  // Each lane has its own weight copy, because one register would drive every partial product across the region.
  always_ff @(posedge clk_e3) begin
    for (int lane = 0; lane < 8; lane++) begin
      weight_e3[lane] <= weight_e2;
    end
  end

  // E4 AND E5 LANES
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    hacc_part_lane u_lane (
      .scaled_clk (clk_e4),
      .result_clk (clk_e5),
      .previous   (previous_e3[16*lane +: 16]),
      .weight     (weight_e3[lane]),
      .count      (count_e3[12*lane +: 12]),
      .result     (result_e5[16*lane +: 16])
    );
  end

  always_ff @(posedge clk_e4) begin
    zone_e4    <= zone_e3;
    quarter_e4 <= quarter_e3;
    bank_e4    <= bank_e3;
  end

  always_ff @(posedge clk_e5) begin
    zone_e5    <= zone_e4;
    quarter_e5 <= quarter_e4;
    bank_e5    <= bank_e4;
  end

endmodule

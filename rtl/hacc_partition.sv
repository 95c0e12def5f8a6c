// Hardened histogram partition: eight lanes of scale, add and saturate over two banks.
module hacc_partition (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clock_enable,
  input  logic [95:0]  hist_in_data,
  input  logic         hist_in_valid,
  output logic [127:0] hist_out_data,
  input  logic [6:0]   zone_index,
  input  logic [6:0]   zone_source,
  input  logic         zone_source_valid,
  input  logic [7:0]   zone_weight,
  input  logic         zone_bank,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic         core_clk;
  logic         read_valid;
  logic         read_from_a;
  logic [8:0]   read_addr;
  logic [6:0]   beat_zone;
  logic         valid_e1;
  logic [95:0]  count_e1;
  logic [7:0]   weight_e1;
  logic [6:0]   zone_e1;
  logic [1:0]   quarter_e1;
  logic         bank_e1;
  logic         read_e1;
  logic [127:0] captured_a;
  logic [127:0] captured_b;
  logic         valid_e5;
  logic [127:0] result_e5;
  logic [6:0]   zone_e5;
  logic [1:0]   quarter_e5;
  logic         bank_e5;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic [63:0]  bist_din;
  logic         bist_capture;
  logic [1:0]   unused_scan_in;

  // ROOT CLOCK GATE
  hacc_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

  // PORT AND BEAT CONTROL
  hacc_part_port u_port (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hist_in_data      (hist_in_data),
    .hist_in_valid     (hist_in_valid),
    .zone_index        (zone_index),
    .zone_source       (zone_source),
    .zone_source_valid (zone_source_valid),
    .zone_weight       (zone_weight),
    .zone_bank         (zone_bank),
    .read_valid        (read_valid),
    .read_from_a       (read_from_a),
    .read_addr         (read_addr),
    .beat_zone         (beat_zone),
    .valid_e1          (valid_e1),
    .count_e1          (count_e1),
    .weight_e1         (weight_e1),
    .zone_e1           (zone_e1),
    .quarter_e1        (quarter_e1),
    .bank_e1           (bank_e1),
    .read_e1           (read_e1),
    .valid_e5          (valid_e5),
    .result_e5         (result_e5),
    .hist_out_data     (hist_out_data)
  );

  // DATAPATH
  hacc_part_datapath u_datapath (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .valid_e1   (valid_e1),
    .count_e1   (count_e1),
    .weight_e1  (weight_e1),
    .zone_e1    (zone_e1),
    .quarter_e1 (quarter_e1),
    .bank_e1    (bank_e1),
    .read_e1    (read_e1),
    .captured_a (captured_a),
    .captured_b (captured_b),
    .valid_e5   (valid_e5),
    .result_e5  (result_e5),
    .zone_e5    (zone_e5),
    .quarter_e5 (quarter_e5),
    .bank_e5    (bank_e5)
  );

  // BANKS
  hacc_part_bank u_bank (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .read_valid   (read_valid),
    .read_from_a  (read_from_a),
    .read_addr    (read_addr),
    .write_valid  (valid_e5),
    .write_to_b   (bank_e5),
    .write_addr   ({zone_e5, quarter_e5}),
    .write_data   (result_e5),
    .captured_a   (captured_a),
    .captured_b   (captured_b),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_capture (bist_capture)
  );

  // BIST
  hacc_part_bist u_bist (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_capture (bist_capture),
    .captured_a   (captured_a),
    .captured_b   (captured_b)
  );

  // SCAN
  // The chains are stitched after placement, so the RTL only ties the outputs.
  assign scan_out       = 2'b00;
  assign unused_scan_in = scan_in;

  // ZONE SHADOW FOR THE WRITE CHECK
  logic [6:0] shadow_e1;
  logic [6:0] shadow_e2;
  logic [6:0] shadow_e3;
  logic [6:0] shadow_e4;
  logic [6:0] shadow_e5;

  always_ff @(posedge core_clk) begin
    shadow_e1 <= beat_zone;
    shadow_e2 <= shadow_e1;
    shadow_e3 <= shadow_e2;
    shadow_e4 <= shadow_e3;
    shadow_e5 <= shadow_e4;
  end

  assert property (@(posedge core_clk) disable iff (!rst_n) !valid_e5 || (zone_e5 == shadow_e5))
    else $error("hacc_partition: zone written at E6 differs from the beat's zone");

endmodule

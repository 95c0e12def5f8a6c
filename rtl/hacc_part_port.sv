// Partition port registers, beat counter, zone register and the E1 beat stage.
module hacc_part_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [95:0]  hist_in_data,
  input  logic         hist_in_valid,
  input  logic [6:0]   zone_index,
  input  logic [6:0]   zone_source,
  input  logic         zone_source_valid,
  input  logic [7:0]   zone_weight,
  input  logic         zone_bank,
  output logic         read_valid,        // sampled by the read bank at E1
  output logic         read_from_a,
  output logic [8:0]   read_addr,
  output logic [6:0]   beat_zone,         // counter zone of the beat at E0, for checks
  output logic         valid_e1,
  output logic [95:0]  count_e1,
  output logic [7:0]   weight_e1,
  output logic [6:0]   zone_e1,
  output logic [1:0]   quarter_e1,
  output logic         bank_e1,
  output logic         read_e1,
  input  logic         valid_e5,
  input  logic [127:0] result_e5,
  output logic [127:0] hist_out_data
);

  logic        in_clk;
  logic        beat_clk;
  logic        zone_clk;
  logic        out_clk;
  logic [95:0] in_data;
  logic        in_valid;
  logic [6:0]  desc_index;
  logic [6:0]  desc_source;
  logic        desc_source_valid;
  logic [7:0]  desc_weight;
  logic        desc_bank;
  logic [6:0]  held_index;
  logic [6:0]  held_source;
  logic        held_source_valid;
  logic [7:0]  held_weight;
  logic        held_bank;
  logic [8:0]  beat_count;
  logic [2:0]  idle_count;
  logic        first_beat;
  logic [6:0]  beat_index;
  logic [6:0]  beat_source;
  logic        beat_source_valid;
  logic [7:0]  beat_weight;
  logic        beat_bank;
  logic        beat_read;

  // E0 PORT REGISTERS
  hacc_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (hist_in_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= hist_in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= hist_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_index        <= zone_index;
    desc_source       <= zone_source;
    desc_source_valid <= zone_source_valid;
    desc_weight       <= zone_weight;
    desc_bank         <= zone_bank;
  end

  // BEAT COUNTER
  // Eight idle cycles in a row end the burst, so the next beat is beat 0 of zone 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      idle_count <= '0;
    end else if (in_valid) begin
      beat_count <= beat_count + 9'd1;
      idle_count <= '0;
    end else if (idle_count == 3'd7) begin
      beat_count <= '0;
    end else begin
      idle_count <= idle_count + 3'd1;
    end
  end

  assign first_beat = (beat_count[1:0] == 2'd0);
  assign beat_zone  = beat_count[8:2];

  // ZONE REGISTER
  hacc_clock_gate u_zone_gate (
    .clk       (clk),
    .enable    (in_valid & first_beat),
    .scan_en   (scan_en),
    .gated_clk (zone_clk)
  );

  always_ff @(posedge zone_clk) begin
    held_index        <= desc_index;
    held_source       <= desc_source;
    held_source_valid <= desc_source_valid;
    held_weight       <= desc_weight;
    held_bank         <= desc_bank;
  end

  // Beat 0 takes the descriptor sampled with it, later beats the zone register.
  assign beat_index        = first_beat ? desc_index : held_index;
  assign beat_source       = first_beat ? desc_source : held_source;
  assign beat_source_valid = first_beat ? desc_source_valid : held_source_valid;
  assign beat_weight       = first_beat ? desc_weight : held_weight;
  assign beat_bank         = first_beat ? desc_bank : held_bank;

  // READ REQUEST
  // A beat with no valid source or weight 0 scales to 0, so its read is skipped.
  assign beat_read   = beat_source_valid & (beat_weight != 8'd0);
  assign read_valid  = in_valid & beat_read;
  assign read_from_a = beat_bank;
  assign read_addr   = {beat_source, beat_count[1:0]};

  // E1 BEAT STAGE
  hacc_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    count_e1   <= in_data;
    weight_e1  <= beat_weight;
    zone_e1    <= beat_index;
    quarter_e1 <= beat_count[1:0];
    bank_e1    <= beat_bank;
    read_e1    <= beat_read;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e1 <= 1'b0;
    end else begin
      valid_e1 <= in_valid;
    end
  end

  // E6 OUTPUT REGISTERS
  hacc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (valid_e5),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_out_data <= '0;
    end else begin
      hist_out_data <= result_e5;
    end
  end

endmodule

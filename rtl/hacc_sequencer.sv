// Burst sequencer: beat qualifier, beat and zone counting, banks, set selection and zone descriptors.
module hacc_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,                 // enabled and BIST idle
  input  logic        hist_in_valid,       // raw port
  output logic        hist_valid,          // qualified, to the partitions
  output logic        hist_out_valid,
  output logic [6:0]  zone_index,
  output logic [6:0]  zone_source,
  output logic        zone_source_valid,
  output logic [7:0]  zone_weight,
  output logic        zone_bank,
  input  logic        set_ready,           // set N-1 complete, valid and unused
  input  logic        set_half,
  input  logic        set_zero,
  input  logic        form_hold,           // set N-1 changed at the last edge
  output logic        burst_first,
  output logic        burst_took_set,
  output logic        burst_half,
  output logic        rd_en,
  output logic [5:0]  rd_addr,
  input  logic [63:0] rd_data,
  output logic        burst_active,
  output logic        burst_pulse,
  output logic        short_burst_pulse,
  output logic        overrun_pulse
);

  typedef struct packed {
    logic [6:0] index;
    logic [6:0] source;
    logic       source_valid;
    logic [7:0] weight;
    logic       bank;
    logic       set_form;                  // zone 0 of the set offered, zero set included
    logic       zero;
    logic       half;
  } descriptor_t;

  logic        sequencer_clk;
  logic        clock_enable;
  logic [2:0]  idle_count;
  logic        armed;
  logic        beat_full;
  logic        overrun_drop;
  logic [9:0]  beat_count;
  logic [2:0]  gap_count;
  logic        burst_end;
  logic        first_beat;
  logic [6:0]  valid_line;
  logic        advance;
  logic        burst_store;
  logic        burst_zero;
  logic        write_bank;
  logic [1:0]  bank_valid;
  logic [6:0]  next_zone;
  logic        next_load;
  logic [63:0] zone_word;
  logic [12:0] next_entry;
  logic [63:0] group_word;
  logic [63:0] head_word;
  logic        head_valid;
  logic        head_half;
  logic        head_fetching;
  logic        head_offer;
  logic        head_need;
  logic        head_slot;
  logic        head_issue;
  logic        head_drop;
  logic        group_read;
  logic        read_head;
  logic        capture;
  logic        capture_head;
  logic        read_busy;
  descriptor_t descriptor;
  descriptor_t zone_next;
  descriptor_t zone_first;
  descriptor_t zone_first_after;
  descriptor_t descriptor_d;
  descriptor_t presented;

  // QUALIFIER
  // Runs on the free clock because arming counts raw idle cycles between bursts.
  assign beat_full    = beat_count[9];
  assign hist_valid   = hist_in_valid & run & armed & ~beat_full;
  assign overrun_drop = hist_in_valid & run & armed & beat_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count    <= '0;
      armed         <= 1'b0;
      overrun_pulse <= 1'b0;
    end else begin
      overrun_pulse <= overrun_drop;
      if (!run) begin
        idle_count <= '0;
        armed      <= 1'b0;
      end else if (hist_in_valid) begin
        idle_count <= '0;
        if (overrun_drop) begin
          armed <= 1'b0;
        end
      end else if (idle_count == 3'd7) begin
        armed <= 1'b1;
      end else begin
        idle_count <= idle_count + 3'd1;
      end
    end
  end

  // SEQUENCER CLOCK GATE
  // Open during a burst and its drain, and between bursts only while the zone-0 descriptor, the
  // zone-0 prefetch or the bank state would change.
  assign clock_enable = burst_active | hist_valid | burst_pulse | short_burst_pulse | read_busy
                      | head_need | head_drop | (~run & |bank_valid) | (zone_first != descriptor);

  hacc_clock_gate u_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (sequencer_clk)
  );

  // BEATS AND BURST END
  // The eighth idle cycle after a beat ends the burst at its edge, in step with the partitions.
  assign burst_end  = burst_active & ~hist_valid & (gap_count == 3'd7);
  assign first_beat = hist_valid & ~burst_active;

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count   <= '0;
      gap_count    <= '0;
      burst_active <= 1'b0;
    end else if (hist_valid) begin
      beat_count   <= beat_count + 10'd1;
      gap_count    <= '0;
      burst_active <= 1'b1;
    end else if (burst_end) begin
      beat_count   <= '0;
      gap_count    <= '0;
      burst_active <= 1'b0;
    end else if (burst_active) begin
      gap_count <= gap_count + 3'd1;
    end
  end

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_pulse       <= 1'b0;
      short_burst_pulse <= 1'b0;
    end else begin
      burst_pulse       <= burst_end & beat_full;
      short_burst_pulse <= burst_end & ~beat_full;
    end
  end

  // OUT-VALID LINE
  // Stage 0 samples with the partitions' port registers, stage 6 drives the port with their results.
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[5:0], hist_valid};
    end
  end

  assign hist_out_valid = valid_line[6];

  // BURST DECISION
  // The form held in the descriptor registers at the first-beat edge is what the partitions took.
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_first    <= 1'b0;
      burst_took_set <= 1'b0;
      burst_zero     <= 1'b0;
      burst_half     <= 1'b0;
    end else begin
      burst_first <= first_beat;
      if (first_beat) begin
        burst_took_set <= presented.set_form;
        burst_zero     <= presented.zero;
        burst_half     <= presented.half;
      end
    end
  end

  assign burst_store = burst_took_set & ~burst_zero;

  // BANKS
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      bank_valid <= '0;
    end else begin
      if (burst_end) begin
        write_bank <= ~write_bank;
      end
      if (!run) begin
        bank_valid <= '0;
      end else if (burst_end) begin
        bank_valid[write_bank] <= beat_full;
      end
    end
  end

  // ZONE ADVANCE
  // The edge after a zone's beat 0 loads the next zone, three edges ahead of its earliest beat 0.
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= hist_valid & (beat_count[1:0] == 2'd0);
    end
  end

  assign next_zone = beat_count[8:2] + 7'd1;
  assign next_load = advance & (beat_count[8:2] != 7'd127);

  // Zones 1 to 3 come from the prefetched zone-0 word, later zones from the group word.
  assign zone_word  = (next_zone[6:2] == 5'd0) ? head_word : group_word;
  assign next_entry = zone_word[16*next_zone[1:0] +: 13];

  always_comb begin
    zone_next       = '0;
    zone_next.index = next_zone;
    zone_next.bank  = write_bank;
    if (burst_store) begin
      zone_next.weight       = next_entry[7:0];
      zone_next.source_valid = next_entry[8] & bank_valid[~write_bank];
      if (next_entry[8]) begin
        zone_next.source = next_zone + {{5{next_entry[10]}}, next_entry[10:9]} + {next_entry[12], next_entry[12:11], 4'd0};
      end
    end
  end

  // ZONE-0 DESCRIPTOR
  assign head_offer = run & set_ready & ~set_zero & head_valid & (head_half == set_half) & ~head_fetching;

  always_comb begin
    zone_first      = '0;
    zone_first.bank = write_bank;
    if (run & set_ready & set_zero) begin
      zone_first.set_form = 1'b1;
      zone_first.zero     = 1'b1;
      zone_first.half     = set_half;
    end else if (head_offer) begin
      zone_first.set_form     = 1'b1;
      zone_first.half         = head_half;
      zone_first.weight       = head_word[7:0];
      zone_first.source_valid = head_word[8] & bank_valid[~write_bank];
      if (head_word[8]) begin
        zone_first.source = {{5{head_word[10]}}, head_word[10:9]} + {head_word[12], head_word[12:11], 4'd0};
      end
    end
  end

  // At the burst end the next burst's bank state is not yet registered, so it is formed here.
  always_comb begin
    zone_first_after              = zone_first;
    zone_first_after.bank         = ~write_bank;
    zone_first_after.source_valid = head_offer & head_word[8] & beat_full & run;
  end

  // DESCRIPTOR REGISTERS
  always_comb begin
    descriptor_d = descriptor;
    if (burst_end) begin
      descriptor_d = zone_first_after;
    end else if (!burst_active) begin
      descriptor_d = zone_first;
    end else if (next_load) begin
      descriptor_d = zone_next;
    end
  end

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor <= '0;
    end else begin
      descriptor <= descriptor_d;
    end
  end

  // A frame that completed or ended short at the last edge changes set N-1 after the zone-0 form was
  // loaded, so between bursts the weight-0 form stands in for one cycle.
  always_comb begin
    presented = descriptor;
    if (form_hold & ~burst_active) begin
      presented.set_form     = 1'b0;
      presented.zero         = 1'b0;
      presented.weight       = '0;
      presented.source       = '0;
      presented.source_valid = 1'b0;
    end
  end

  assign zone_index        = presented.index;
  assign zone_source       = presented.source;
  assign zone_source_valid = presented.source_valid;
  assign zone_weight       = presented.weight;
  assign zone_bank         = presented.bank;

  // MOTION STORE READS
  // Group g+1 is read when zone 4g+3 is loaded and lands before zone 4g+4 is needed. The next set's
  // zone-0 word is fetched only where no burst can still need the current one, which is between bursts
  // while the set form is not offered and in a burst from zone 4 on.
  assign group_read = advance & burst_store & (beat_count[3:2] == 2'd2) & (beat_count[8:4] != 5'd31);
  assign read_busy  = rd_en | capture;
  assign head_need  = run & set_ready & ~set_zero & ~head_fetching & ~(head_valid & (head_half == set_half));
  assign head_slot  = burst_active ? (beat_count[9:4] != 6'd0) : ~(descriptor.set_form & ~descriptor.zero);
  assign head_issue = head_need & head_slot & ~read_busy & ~group_read;
  assign head_drop  = ~(run & set_ready) & (head_valid | head_fetching);

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en         <= 1'b0;
      rd_addr       <= '0;
      read_head     <= 1'b0;
      capture       <= 1'b0;
      capture_head  <= 1'b0;
      head_valid    <= 1'b0;
      head_half     <= 1'b0;
      head_fetching <= 1'b0;
    end else begin
      rd_en        <= group_read | head_issue;
      read_head    <= head_issue;
      capture      <= rd_en;
      capture_head <= read_head;
      if (group_read) begin
        rd_addr <= {burst_half, beat_count[8:4] + 5'd1};
      end else if (head_issue) begin
        rd_addr <= {set_half, 5'd0};
      end
      if (head_drop) begin
        head_valid    <= 1'b0;
        head_fetching <= 1'b0;
      end else if (head_issue) begin
        head_valid    <= 1'b0;
        head_fetching <= 1'b1;
        head_half     <= set_half;
      end else if (capture & capture_head & head_fetching) begin
        head_valid    <= 1'b1;
        head_fetching <= 1'b0;
      end
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (capture & ~capture_head) begin
      group_word <= rd_data;
    end
    if (capture & capture_head) begin
      head_word <= rd_data;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(capture & capture_head & head_fetching & (next_load & (next_zone[6:2] == 5'd0) & burst_store)))
    else $error("hacc_sequencer: zone-0 word replaced while the burst still reads it");

endmodule

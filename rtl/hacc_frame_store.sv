// Frame store of three intensity macros with rotating write, current and reference roles.
module hacc_frame_store (
  input  logic        clk,
  input  logic        capture_clk,        // matching gated clock, open while reads are in flight
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        bist_running,

  // Intensity write side
  input  logic        frame_start,
  input  logic        frame_stored,       // the last word of the newest frame is written
  input  logic [2:0]  stored_frame_tag,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  output logic        free_valid,

  // Frame lookup for a pending matching
  input  logic        query_valid,
  input  logic [2:0]  query_tag,
  output logic        query_found,        // frames query_tag and query_tag-1 are both stored
  output logic [1:0]  query_cur_macro,
  output logic [1:0]  query_ref_macro,
  input  logic [2:0]  match_protect,      // macros a running or starting matching still reads

  // Window reads
  input  logic        ref_read,
  input  logic [1:0]  ref_macro,
  input  logic [7:0]  ref_addr,
  input  logic        cur_read,
  input  logic [1:0]  cur_macro,
  input  logic [7:0]  cur_addr,
  output logic [63:0] ref_data,           // two cycles after the read
  output logic [63:0] cur_data,

  // BIST bundles
  input  logic        frame0_bist_en,
  input  logic        frame0_bist_men,
  input  logic        frame0_bist_wen,
  input  logic        frame0_bist_ren,
  input  logic [7:0]  frame0_bist_addr,
  input  logic [63:0] frame0_bist_din,
  output logic [63:0] frame0_rdata,
  input  logic        frame1_bist_en,
  input  logic        frame1_bist_men,
  input  logic        frame1_bist_wen,
  input  logic        frame1_bist_ren,
  input  logic [7:0]  frame1_bist_addr,
  input  logic [63:0] frame1_bist_din,
  output logic [63:0] frame1_rdata,
  input  logic        frame2_bist_en,
  input  logic        frame2_bist_men,
  input  logic        frame2_bist_wen,
  input  logic        frame2_bist_ren,
  input  logic [7:0]  frame2_bist_addr,
  input  logic [63:0] frame2_bist_din,
  output logic [63:0] frame2_rdata
);

  // ROLE STATE
  logic [1:0] writing_macro;
  logic [1:0] newest_macro;
  logic       newest_valid;
  logic [2:0] stored;                     // macro holds a complete frame
  logic [2:0] stored_tag [3];

  logic [1:0] next_newest;
  logic       next_newest_valid;
  logic [2:0] protect;
  logic [2:0] wanted;
  logic [2:0] free;
  logic [1:0] free_macro;
  logic [2:0] cur_hit;
  logic [2:0] ref_hit;
  logic [2:0] query_prev_tag;

  // The frame stored now becomes the newest and must not be picked for the next one
  assign next_newest       = frame_stored ? writing_macro : newest_macro;
  assign next_newest_valid = frame_stored | newest_valid;
  assign query_prev_tag    = query_tag - 3'd1;

  // A new frame keeps the newest frame, the frames that a running matching reads and both frames of the
  // matching that is due. The due matching's tag is set at the edge that takes the last word, before
  // the next marked word can leave the buffer.
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      cur_hit[m] = stored[m] & (stored_tag[m] == query_tag);
      ref_hit[m] = stored[m] & (stored_tag[m] == query_prev_tag);
      wanted[m]  = query_valid & (cur_hit[m] | ref_hit[m]);
      protect[m] = (next_newest_valid & (next_newest == 2'(m))) | match_protect[m] | wanted[m];
    end
  end

  assign free       = ~protect;
  assign free_valid = |free;
  assign free_macro = free[0] ? 2'd0 : (free[1] ? 2'd1 : 2'd2);

  assign query_found     = (cur_hit != 3'd0) & (ref_hit != 3'd0);
  assign query_cur_macro = cur_hit[1] ? 2'd1 : (cur_hit[2] ? 2'd2 : 2'd0);
  assign query_ref_macro = ref_hit[1] ? 2'd1 : (ref_hit[2] ? 2'd2 : 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing_macro <= 2'd0;
      newest_macro  <= 2'd0;
      newest_valid  <= 1'b0;
      stored        <= 3'd0;
      for (int m = 0; m < 3; m++) begin
        stored_tag[m] <= 3'd0;
      end
    end else if (!enable) begin
      newest_valid <= 1'b0;
      stored       <= 3'd0;
    end else begin
      newest_macro <= next_newest;
      newest_valid <= next_newest_valid;
      // Only frames N and N-1 can still be matched, so older ones are forgotten and no tag is reused
      for (int m = 0; m < 3; m++) begin
        if (frame_stored && writing_macro == 2'(m)) begin
          stored[m]     <= 1'b1;
          stored_tag[m] <= stored_frame_tag;
        end else if (frame_start && free_macro == 2'(m)) begin
          stored[m] <= 1'b0;
        end else if (frame_stored && stored_tag[m] != stored_frame_tag - 3'd1) begin
          stored[m] <= 1'b0;
        end
      end
      if (frame_start) begin
        writing_macro <= free_macro;
      end
    end
  end

  // MACRO ACCESS
  logic [2:0]  macro_write;
  logic [2:0]  macro_ref;
  logic [2:0]  macro_cur;
  logic [2:0]  macro_enable;
  logic [7:0]  macro_addr [3];
  logic [63:0] macro_rdata [3];
  logic        functional;

  assign functional = enable & ~bist_running;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      macro_write[m]  = write_en & (writing_macro == 2'(m));
      macro_ref[m]    = ref_read & (ref_macro == 2'(m));
      macro_cur[m]    = cur_read & (cur_macro == 2'(m));
      macro_enable[m] = functional & (macro_write[m] | macro_ref[m] | macro_cur[m]);
      if (macro_write[m]) begin
        macro_addr[m] = write_addr;
      end else if (macro_ref[m]) begin
        macro_addr[m] = ref_addr;
      end else begin
        macro_addr[m] = cur_addr;
      end
    end
  end

  hacc_sram_256x64 u_frame0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (macro_enable[0]),
    .write     (macro_write[0]),
    .addr      (macro_addr[0]),
    .wdata     (write_data),
    .wmask     ({64{1'b1}}),
    .rdata     (macro_rdata[0]),
    .bist_en   (frame0_bist_en),
    .bist_men  (frame0_bist_men),
    .bist_wen  (frame0_bist_wen),
    .bist_ren  (frame0_bist_ren),
    .bist_addr (frame0_bist_addr),
    .bist_din  (frame0_bist_din)
  );

  hacc_sram_256x64 u_frame1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (macro_enable[1]),
    .write     (macro_write[1]),
    .addr      (macro_addr[1]),
    .wdata     (write_data),
    .wmask     ({64{1'b1}}),
    .rdata     (macro_rdata[1]),
    .bist_en   (frame1_bist_en),
    .bist_men  (frame1_bist_men),
    .bist_wen  (frame1_bist_wen),
    .bist_ren  (frame1_bist_ren),
    .bist_addr (frame1_bist_addr),
    .bist_din  (frame1_bist_din)
  );

  hacc_sram_256x64 u_frame2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (macro_enable[2]),
    .write     (macro_write[2]),
    .addr      (macro_addr[2]),
    .wdata     (write_data),
    .wmask     ({64{1'b1}}),
    .rdata     (macro_rdata[2]),
    .bist_en   (frame2_bist_en),
    .bist_men  (frame2_bist_men),
    .bist_wen  (frame2_bist_wen),
    .bist_ren  (frame2_bist_ren),
    .bist_addr (frame2_bist_addr),
    .bist_din  (frame2_bist_din)
  );

  assign frame0_rdata = macro_rdata[0];
  assign frame1_rdata = macro_rdata[1];
  assign frame2_rdata = macro_rdata[2];

  // READ CAPTURE
  // Each macro output goes straight into its own register because the access time leaves no room for a mux.
  logic [2:0]  read_sampled;
  logic [63:0] capture [3];
  logic [1:0]  ref_select [2];
  logic [1:0]  cur_select [2];

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 3'd0;
    end else begin
      read_sampled <= macro_ref | macro_cur;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_capture
    logic        data_clk;
    logic [63:0] data;

    hacc_clock_gate u_gate (
      .clk       (capture_clk),
      .enable    (read_sampled[m]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= macro_rdata[m];
    end

    assign capture[m] = data;
  end

  always_ff @(posedge capture_clk) begin
    ref_select[0] <= ref_macro;
    ref_select[1] <= ref_select[0];
    cur_select[0] <= cur_macro;
    cur_select[1] <= cur_select[0];
  end

  // Selects are 0 to 2
  assign ref_data = ref_select[1][1] ? capture[2] : (ref_select[1][0] ? capture[1] : capture[0]);
  assign cur_data = cur_select[1][1] ? capture[2] : (cur_select[1][0] ? capture[1] : capture[0]);

  // ASSERTIONS
  for (genvar m = 0; m < 3; m++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(macro_write[m] && (macro_ref[m] || macro_cur[m])))
      else $error("hacc_frame_store: macro %0d read while the frame is written", m);
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(macro_ref[m] && macro_cur[m]))
      else $error("hacc_frame_store: reference and current read on macro %0d", m);
  end

endmodule

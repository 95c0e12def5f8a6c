// Matching sub-top: intensity input, frame store, window fetch, SAD array and set control.
module hacc_matcher #(
  parameter int SAD_ELEMENTS = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        bist_running,

  // Intensity port
  input  logic [63:0] intensity_data,
  input  logic        intensity_first,
  input  logic        intensity_valid,
  output logic        intensity_ready,

  // Set interface to the sequencer
  output logic        set_ready,
  output logic        set_half,
  output logic        set_zero,
  input  logic        burst_first,
  input  logic        burst_took_set,
  input  logic        burst_half,
  input  logic        burst_active,

  // Motion-store write port
  output logic        wr_req,
  output logic [5:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic [63:0] wr_mask,
  input  logic        wr_ack,

  // Weight table
  output logic [3:0]  weight_index,
  input  logic [7:0]  weight,

  // Events and status
  output logic        frame_pulse,
  output logic        short_frame_pulse,
  output logic        form_hold,          // set N-1 changed at the last edge
  output logic        late_pulse,
  output logic        noset_pulse,
  output logic        matching_busy,

  // Frame macro BIST bundles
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

  localparam int BAND = (SAD_ELEMENTS % 7 == 0) ? SAD_ELEMENTS / 7 : SAD_ELEMENTS / 7 + 2;

  // Only the four rates of the specification elaborate
  if (SAD_ELEMENTS != 7 && SAD_ELEMENTS != 9 && SAD_ELEMENTS != 10 && SAD_ELEMENTS != 13) begin : g_bad_sad_elements
    hacc_sad_elements_must_be_7_9_10_or_13 u_stop ();
  end

  // MATCHING CLOCK GATE
  logic match_clk;
  logic match_clock_enable;

  hacc_clock_gate u_match_gate (
    .clk       (clk),
    .enable    (match_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (match_clk)
  );

  // INTENSITY INPUT
  logic        free_valid;
  logic        frame_start;
  logic        frame_discard;
  logic        frame_done;
  logic        frame_stored;
  logic        write_en;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  hacc_intensity_in u_intensity_in (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .bist_running       (bist_running),
    .intensity_data     (intensity_data),
    .intensity_first    (intensity_first),
    .intensity_valid    (intensity_valid),
    .intensity_ready    (intensity_ready),
    .free_valid         (free_valid),
    .frame_done         (frame_done),
    .frame_discard      (frame_discard),
    .frame_start        (frame_start),
    .write_en           (write_en),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .frame_stored       (frame_stored),
    .frame_pulse        (frame_pulse),
    .short_frame_pulse  (short_frame_pulse)
  );

  assign form_hold = frame_pulse | short_frame_pulse;

  // FRAME STORE
  logic [2:0]  newest_frame_tag;
  logic        query_valid;
  logic [2:0]  query_tag;
  logic        query_found;
  logic [1:0]  query_cur_macro;
  logic [1:0]  query_ref_macro;
  logic [2:0]  window_protect;
  logic [2:0]  match_protect;
  logic        ref_read;
  logic [1:0]  ref_macro;
  logic [7:0]  ref_addr;
  logic        cur_read;
  logic [1:0]  cur_macro;
  logic [7:0]  cur_addr;
  logic [63:0] ref_data;
  logic [63:0] cur_data;
  logic        match_start;
  logic        match_start_half;

  // A starting matching holds its two macros from the same edge
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      match_protect[m] = window_protect[m]
                         | (match_start & ((query_cur_macro == 2'(m)) | (query_ref_macro == 2'(m))));
    end
  end

  hacc_frame_store u_frame_store (
    .clk              (clk),
    .capture_clk      (match_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .enable           (enable),
    .bist_running     (bist_running),
    .frame_start      (frame_start),
    .frame_stored     (frame_stored),
    .stored_frame_tag (newest_frame_tag),
    .write_en         (write_en),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .free_valid       (free_valid),
    .query_valid      (query_valid),
    .query_tag        (query_tag),
    .query_found      (query_found),
    .query_cur_macro  (query_cur_macro),
    .query_ref_macro  (query_ref_macro),
    .match_protect    (match_protect),
    .ref_read         (ref_read),
    .ref_macro        (ref_macro),
    .ref_addr         (ref_addr),
    .cur_read         (cur_read),
    .cur_macro        (cur_macro),
    .cur_addr         (cur_addr),
    .ref_data         (ref_data),
    .cur_data         (cur_data),
    .frame0_bist_en   (frame0_bist_en),
    .frame0_bist_men  (frame0_bist_men),
    .frame0_bist_wen  (frame0_bist_wen),
    .frame0_bist_ren  (frame0_bist_ren),
    .frame0_bist_addr (frame0_bist_addr),
    .frame0_bist_din  (frame0_bist_din),
    .frame0_rdata     (frame0_rdata),
    .frame1_bist_en   (frame1_bist_en),
    .frame1_bist_men  (frame1_bist_men),
    .frame1_bist_wen  (frame1_bist_wen),
    .frame1_bist_ren  (frame1_bist_ren),
    .frame1_bist_addr (frame1_bist_addr),
    .frame1_bist_din  (frame1_bist_din),
    .frame1_rdata     (frame1_rdata),
    .frame2_bist_en   (frame2_bist_en),
    .frame2_bist_men  (frame2_bist_men),
    .frame2_bist_wen  (frame2_bist_wen),
    .frame2_bist_ren  (frame2_bist_ren),
    .frame2_bist_addr (frame2_bist_addr),
    .frame2_bist_din  (frame2_bist_din),
    .frame2_rdata     (frame2_rdata)
  );

  // SET CONTROL
  logic fetch_idle;
  logic abandon;
  logic set_done;
  logic set_done_half;
  logic flush;

  hacc_set_control u_set_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .frame_done       (frame_done),
    .frame_discard    (frame_discard),
    .newest_frame_tag (newest_frame_tag),
    .query_valid      (query_valid),
    .query_tag        (query_tag),
    .query_found      (query_found),
    .fetch_idle       (fetch_idle),
    .match_start      (match_start),
    .match_start_half (match_start_half),
    .abandon          (abandon),
    .set_done         (set_done),
    .set_done_half    (set_done_half),
    .set_ready        (set_ready),
    .set_half         (set_half),
    .set_zero         (set_zero),
    .burst_first      (burst_first),
    .burst_took_set   (burst_took_set),
    .burst_half       (burst_half),
    .burst_active     (burst_active),
    .late_pulse       (late_pulse),
    .noset_pulse      (noset_pulse),
    .matching_busy    (matching_busy)
  );

  assign flush = abandon | ~enable;

  // WINDOW AND ARRAY
  logic                  band_valid;
  logic [2:0]            band_round;
  logic                  band_first;
  logic                  band_last;
  logic [BAND*80-1:0]    band_rows;
  logic [31:0]           band_cur;
  logic                  compute_last;
  logic [6:0]            compute_zone;
  logic                  compute_half;
  logic                  window_busy;
  logic                  best_valid;
  logic [3:0]            best_level;
  logic [1:0]            best_ox;
  logic [1:0]            best_oy;
  logic                  array_busy;
  logic                  control_busy;

  hacc_window #(
    .SAD_ELEMENTS (SAD_ELEMENTS)
  ) u_window (
    .clk             (match_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .start           (match_start),
    .start_cur_macro (query_cur_macro),
    .start_ref_macro (query_ref_macro),
    .start_half      (match_start_half),
    .fetch_idle      (fetch_idle),
    .protect         (window_protect),
    .ref_read        (ref_read),
    .ref_macro       (ref_macro),
    .ref_addr        (ref_addr),
    .cur_read        (cur_read),
    .cur_macro       (cur_macro),
    .cur_addr        (cur_addr),
    .ref_data        (ref_data),
    .cur_data        (cur_data),
    .band_valid      (band_valid),
    .band_round      (band_round),
    .band_first      (band_first),
    .band_last       (band_last),
    .band_rows       (band_rows),
    .band_cur        (band_cur),
    .compute_last    (compute_last),
    .compute_zone    (compute_zone),
    .compute_half    (compute_half),
    .busy            (window_busy)
  );

  hacc_sad_array #(
    .SAD_ELEMENTS (SAD_ELEMENTS)
  ) u_sad_array (
    .clk        (match_clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .band_valid (band_valid),
    .band_round (band_round),
    .band_first (band_first),
    .band_last  (band_last),
    .band_rows  (band_rows),
    .band_cur   (band_cur),
    .best_valid (best_valid),
    .best_level (best_level),
    .best_ox    (best_ox),
    .best_oy    (best_oy),
    .busy       (array_busy)
  );

  hacc_match_control u_match_control (
    .clk           (match_clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .compute_last  (compute_last),
    .compute_zone  (compute_zone),
    .compute_half  (compute_half),
    .best_valid    (best_valid),
    .best_level    (best_level),
    .best_ox       (best_ox),
    .best_oy       (best_oy),
    .weight_index  (weight_index),
    .weight        (weight),
    .wr_req        (wr_req),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_mask       (wr_mask),
    .wr_ack        (wr_ack),
    .set_done      (set_done),
    .set_done_half (set_done_half),
    .busy          (control_busy)
  );

  // Gated registers change only on a start or while some stage is busy
  assign match_clock_enable = match_start | window_busy | array_busy | control_busy;

endmodule

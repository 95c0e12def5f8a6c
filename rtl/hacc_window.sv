// Reference window and current zone fetch, double buffered, with the compute round sequencer.
module hacc_window #(
  parameter int SAD_ELEMENTS = 13,
  // Rows spanned by the candidates of one round
  localparam int BAND = (SAD_ELEMENTS % 7 == 0) ? SAD_ELEMENTS / 7 : SAD_ELEMENTS / 7 + 2
) (
  input  logic                  clk,      // matching gated clock
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  flush,

  // Frame start
  input  logic                  start,
  input  logic [1:0]            start_cur_macro,
  input  logic [1:0]            start_ref_macro,
  input  logic                  start_half,
  output logic                  fetch_idle,
  output logic [2:0]            protect,

  // Frame store reads
  output logic                  ref_read,
  output logic [1:0]            ref_macro,
  output logic [7:0]            ref_addr,
  output logic                  cur_read,
  output logic [1:0]            cur_macro,
  output logic [7:0]            cur_addr,
  input  logic [63:0]           ref_data,
  input  logic [63:0]           cur_data,

  // Band to the array
  output logic                  band_valid,
  output logic [2:0]            band_round,
  output logic                  band_first,
  output logic                  band_last,
  output logic [BAND*80-1:0]    band_rows,
  output logic [31:0]           band_cur,

  // Zone being computed
  output logic                  compute_last,
  output logic [6:0]            compute_zone,
  output logic                  compute_half,
  output logic                  busy
);

  localparam int N      = SAD_ELEMENTS;
  localparam int ROUNDS = (49 + N - 1) / N;

  // FETCH STATE
  logic       fetch_active;
  logic [6:0] fetch_zone;
  logic [1:0] fetch_cur;
  logic [1:0] fetch_ref;
  logic       fetch_half;

  logic       job_active;
  logic [3:0] job_step;
  logic [3:0] job_steps;
  logic [6:0] job_zone;
  logic       job_needs_ref;
  logic [1:0] job_cur;
  logic [1:0] job_ref;
  logic       job_half;

  // Read pipeline: issue, macro, capture
  logic       issue_valid;
  logic       issue_ref_write;
  logic       issue_cur_write;
  logic [3:0] issue_row;
  logic       issue_last;
  logic       macro_valid;
  logic       macro_ref_write;
  logic       macro_ref_read;
  logic       macro_cur_write;
  logic [3:0] macro_row;
  logic       macro_last;
  logic       capture_valid;
  logic       capture_ref_write;
  logic       capture_ref_read;
  logic       capture_cur_write;
  logic [3:0] capture_row;
  logic       capture_last;

  // WINDOW STORAGE
  logic [55:0] left_rows  [10];           // pixels 1-7 of the left word
  logic [63:0] right_rows [10];
  logic [31:0] cur_rows   [4];
  logic        ready;
  logic [6:0]  ready_zone;
  logic        ready_half;
  logic        overlap_expected;

  // COMPUTE STATE
  logic       compute_active;
  logic [2:0] compute_round;
  logic [1:0] compute_row;
  logic       take;
  logic       can_start;

  // JOB PARAMETERS
  logic [3:0] next_zx;
  logic [2:0] next_zy;
  logic       next_needs_ref;
  logic [3:0] job_zx;
  logic [2:0] job_zy;
  logic [2:0] ref_word;
  logic [6:0] ref_row_y;
  logic       ref_row_inside;
  logic [4:0] cur_row_y;
  logic [3:0] step;
  logic       step_ref;
  logic       step_cur;
  logic [3:0] step_zx;
  logic [2:0] step_zy;

  assign next_zx        = fetch_zone[3:0];
  assign next_zy        = fetch_zone[6:4];
  assign next_needs_ref = (next_zx == 4'd0) | (next_zx[0] & (next_zx != 4'd15));
  assign job_zx         = job_zone[3:0];
  assign job_zy         = job_zone[6:4];

  assign compute_last = compute_active & (compute_round == 3'(ROUNDS - 1)) & (compute_row == 2'd3);
  assign take         = ready & (~compute_active | compute_last);
  assign can_start    = fetch_active & ~job_active & ~issue_valid & ~macro_valid & ~capture_valid
                        & (~ready | take);
  assign fetch_idle   = ~fetch_active;

  // Step being issued: the first step comes with the job start
  assign step     = can_start ? 4'd0 : job_step;
  assign step_ref = (can_start ? next_needs_ref : job_needs_ref) & (step < 4'd10);
  assign step_cur = step < 4'd4;

  // Addresses: row 4zy-3+w of the new word, row 4zy+s of the current word
  assign step_zx        = can_start ? next_zx : job_zx;
  assign step_zy        = can_start ? next_zy : job_zy;
  assign ref_word       = step_zx[3:1] + {2'b00, step_zx[0]};
  assign ref_row_y      = {2'b00, step_zy, 2'b00} + {3'b000, step} - 7'd3;
  assign ref_row_inside = ~ref_row_y[6] & ~ref_row_y[5];
  assign cur_row_y      = {step_zy, 2'b00} + {3'b000, step[1:0]};

  // FETCH CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active  <= 1'b0;
      fetch_zone    <= 7'd0;
      fetch_cur     <= 2'd0;
      fetch_ref     <= 2'd0;
      fetch_half    <= 1'b0;
      job_active    <= 1'b0;
      job_step      <= 4'd0;
      job_steps     <= 4'd0;
      job_zone      <= 7'd0;
      job_needs_ref <= 1'b0;
      job_cur       <= 2'd0;
      job_ref       <= 2'd0;
      job_half      <= 1'b0;
      issue_valid   <= 1'b0;
      ref_read      <= 1'b0;
      cur_read      <= 1'b0;
    end else if (flush) begin
      fetch_active <= 1'b0;
      job_active   <= 1'b0;
      issue_valid  <= 1'b0;
      ref_read     <= 1'b0;
      cur_read     <= 1'b0;
    end else begin
      if (start && !fetch_active) begin
        fetch_active <= 1'b1;
        fetch_zone   <= 7'd0;
        fetch_cur    <= start_cur_macro;
        fetch_ref    <= start_ref_macro;
        fetch_half   <= start_half;
      end else if (can_start) begin
        fetch_zone <= fetch_zone + 7'd1;
        if (fetch_zone == 7'd127) begin
          fetch_active <= 1'b0;
        end
      end

      if (can_start) begin
        job_active    <= 1'b1;
        job_step      <= 4'd1;
        job_steps     <= next_needs_ref ? 4'd10 : 4'd4;
        job_zone      <= fetch_zone;
        job_needs_ref <= next_needs_ref;
        job_cur       <= fetch_cur;
        job_ref       <= fetch_ref;
        job_half      <= fetch_half;
      end else if (job_active) begin
        job_step <= job_step + 4'd1;
        if (job_step == job_steps - 4'd1) begin
          job_active <= 1'b0;
        end
      end

      issue_valid <= can_start | job_active;
      ref_read    <= (can_start | job_active) & step_ref & ref_row_inside;
      cur_read    <= (can_start | job_active) & step_cur;
    end
  end

  // Issue data needs no reset because every use is qualified by the valid bits.
  // A job always has more than one step, so the issue that starts it is never its last.
  always_ff @(posedge clk) begin
    issue_ref_write <= step_ref;
    issue_cur_write <= step_cur;
    issue_row       <= step;
    issue_last      <= can_start ? 1'b0 : (job_step == job_steps - 4'd1);
    ref_addr        <= {ref_row_y[4:0], ref_word};
    cur_addr        <= {cur_row_y, step_zx[3:1]};
  end

  assign ref_macro = job_ref;
  assign cur_macro = job_cur;

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid   <= 1'b0;
      capture_valid <= 1'b0;
    end else if (flush) begin
      macro_valid   <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      macro_valid   <= issue_valid;
      capture_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_ref_write   <= issue_ref_write;
    macro_ref_read    <= ref_read;
    macro_cur_write   <= issue_cur_write;
    macro_row         <= issue_row;
    macro_last        <= issue_last;
    capture_ref_write <= macro_ref_write;
    capture_ref_read  <= macro_ref_read;
    capture_cur_write <= macro_cur_write;
    capture_row       <= macro_row;
    capture_last      <= macro_last;
  end

  // Macros that the fetch still reads
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      protect[m] = (fetch_active & ((fetch_cur == 2'(m)) | (fetch_ref == 2'(m))))
                   | ((job_active | issue_valid) & ((job_cur == 2'(m)) | (job_ref == 2'(m))));
    end
  end

  // WINDOW STORAGE
  // Each group of storage registers has its own gate, so none of them needs a hold mux.
  logic take_shift;
  logic shift_clk;
  logic take_clk;

  // The pair of words changes at odd zones and at the start of a zone row
  assign take_shift = take & (ready_zone[0] | (ready_zone[3:0] == 4'd0));

  hacc_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (take_shift),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  hacc_clock_gate u_take_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  // Rows outside the frame are written as zero without a read
  for (genvar w = 0; w < 10; w++) begin : g_row
    logic        write_clk;
    logic [63:0] next_word;
    logic [63:0] right_word;
    logic [55:0] left_word;

    hacc_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture_valid & capture_ref_write & (capture_row == 4'(w))),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      next_word <= capture_ref_read ? ref_data : 64'd0;
    end

    always_ff @(posedge shift_clk) begin
      left_word  <= right_word[63:8];
      right_word <= next_word;
    end

    assign left_rows[w]  = left_word;
    assign right_rows[w] = right_word;
  end

  for (genvar t = 0; t < 4; t++) begin : g_cur
    logic        write_clk;
    logic [31:0] next_pixels;
    logic [31:0] pixels;

    hacc_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture_valid & capture_cur_write & (capture_row[1:0] == 2'(t))),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      next_pixels <= job_zx[0] ? cur_data[63:32] : cur_data[31:0];
    end

    always_ff @(posedge take_clk) begin
      pixels <= next_pixels;
    end

    assign cur_rows[t] = pixels;
  end

  // WINDOW HANDOVER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready            <= 1'b0;
      ready_zone       <= 7'd0;
      ready_half       <= 1'b0;
      overlap_expected <= 1'b0;
    end else if (flush) begin
      ready            <= 1'b0;
      overlap_expected <= 1'b0;
    end else begin
      if (capture_valid && capture_last) begin
        ready      <= 1'b1;
        ready_zone <= job_zone;
        ready_half <= job_half;
      end else if (take) begin
        ready <= 1'b0;
      end
      if (take) begin
        overlap_expected <= can_start;
      end
    end
  end

  // COMPUTE SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_active <= 1'b0;
      compute_round  <= 3'd0;
      compute_row    <= 2'd0;
      compute_zone   <= 7'd0;
      compute_half   <= 1'b0;
    end else if (flush) begin
      compute_active <= 1'b0;
    end else if (take) begin
      compute_active <= 1'b1;
      compute_round  <= 3'd0;
      compute_row    <= 2'd0;
      compute_zone   <= ready_zone;
      compute_half   <= ready_half;
    end else if (compute_active) begin
      compute_row <= compute_row + 2'd1;
      if (compute_row == 2'd3) begin
        compute_round <= compute_round + 3'd1;
        if (compute_round == 3'(ROUNDS - 1)) begin
          compute_active <= 1'b0;
        end
      end
    end
  end

  // BAND SELECT
  // Band row q of round r, row t is window row floor(rN/7) + t + q.
  logic [3:0]  round_base;
  logic        zone_odd;
  logic        zone_first;
  logic        zone_final;
  logic [79:0] aligned [BAND];
  logic [3:0]  row_index [BAND];
  logic [55:0] left_select [BAND];
  logic [55:0] right_select [BAND];

  always_comb begin
    round_base = 4'd0;
    for (int r = 0; r < ROUNDS; r++) begin
      if (compute_round == 3'(r)) begin
        round_base = 4'((r * N) / 7);
      end
    end
  end

  assign zone_odd   = compute_zone[0];
  assign zone_first = compute_zone[3:0] == 4'd0;
  assign zone_final = compute_zone[3:0] == 4'd15;

  always_comb begin
    for (int q = 0; q < BAND; q++) begin
      row_index[q]    = round_base + {2'b00, compute_row} + 4'(q);
      left_select[q]  = '0;
      right_select[q] = '0;
      for (int w = 0; w < 10; w++) begin
        if (row_index[q] == 4'(w)) begin
          left_select[q]  = left_rows[w];
          right_select[q] = right_rows[w][55:0];
        end
      end
      // Word -1 and word 8 lie outside the frame
      if (zone_odd) begin
        aligned[q] = {(zone_final ? 24'd0 : right_select[q][23:0]), left_select[q]};
      end else begin
        aligned[q] = {right_select[q], (zone_first ? 24'd0 : left_select[q][55:32])};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
    end else if (flush) begin
      band_valid <= 1'b0;
    end else begin
      band_valid <= compute_active;
    end
  end

  always_ff @(posedge clk) begin
    band_round <= compute_round;
    band_first <= compute_row == 2'd0;
    band_last  <= compute_row == 2'd3;
    band_cur   <= cur_rows[compute_row];
    for (int q = 0; q < BAND; q++) begin
      band_rows[q*80 +: 80] <= aligned[q];
    end
  end

  assign busy = fetch_active | job_active | issue_valid | macro_valid | capture_valid | ready
                | compute_active | band_valid;

  // ASSERTIONS
  // Once the fetch of a zone overlapped the compute of the one before, the array must not wait.
  assert property (@(posedge clk) disable iff (!rst_n) !(compute_last && overlap_expected && !ready && !flush))
    else $error("hacc_window: compute round without a ready window");

  assert property (@(posedge clk) disable iff (!rst_n) !(capture_valid && capture_last && ready && !flush))
    else $error("hacc_window: window written before the previous one was taken");

endmodule

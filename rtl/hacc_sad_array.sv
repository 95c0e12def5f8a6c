// SAD array: SAD_ELEMENTS elements, a pipelined minimum tree and the running minimum of a zone.
module hacc_sad_array #(
  parameter int SAD_ELEMENTS = 13,
  localparam int BAND = (SAD_ELEMENTS % 7 == 0) ? SAD_ELEMENTS / 7 : SAD_ELEMENTS / 7 + 2
) (
  input  logic                  clk,      // matching gated clock
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic                  band_valid,
  input  logic [2:0]            band_round,
  input  logic                  band_first,
  input  logic                  band_last,
  input  logic [BAND*80-1:0]    band_rows,
  input  logic [31:0]           band_cur,
  output logic                  best_valid,   // best_* hold the result of a whole zone
  output logic [3:0]            best_level,   // best SAD >> 8
  output logic [1:0]            best_ox,
  output logic [1:0]            best_oy,
  output logic                  busy
);

  localparam int N      = SAD_ELEMENTS;
  localparam int ROUNDS = (49 + N - 1) / N;
  localparam int GROUPS = (N + 3) / 4;

  // Key of a missing or invalid candidate, above every real one
  localparam logic [18:0] NEVER = {12'hfff, 3'd7, 4'd0};

  // Candidate c = (dy+3)*7 + (dx+3): key {sad, |dx|+|dy|}, payload {ox, oy}
  function automatic logic [6:0] candidate_info(int c);
    int dx;
    int dy;
    logic [2:0] distance;
    logic [1:0] ox;
    logic [1:0] oy;
    dx       = c % 7 - 3;
    dy       = c / 7 - 3;
    distance = 3'((dx < 0 ? -dx : dx) + (dy < 0 ? -dy : dy));
    ox       = (dx >= 2) ? 2'b01 : ((dx <= -2) ? 2'b11 : 2'b00);
    oy       = (dy >= 2) ? 2'b01 : ((dy <= -2) ? 2'b11 : 2'b00);
    return {distance, ox, oy};
  endfunction

  // Ties keep the left operand, which holds the lower candidate
  function automatic logic [18:0] pick(logic [18:0] left, logic [18:0] right);
    return (right[18:4] < left[18:4]) ? right : left;
  endfunction

  // PIPELINE FLAGS
  logic       sum_valid;
  logic       sum_first;
  logic       sum_last;
  logic [2:0] sum_round;
  logic       sad_valid;
  logic [2:0] sad_round;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sad_valid <= 1'b0;
    end else if (flush) begin
      sum_valid <= 1'b0;
      sad_valid <= 1'b0;
    end else begin
      sum_valid <= band_valid;
      sad_valid <= sum_valid & sum_last;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= band_first;
    sum_last  <= band_last;
    sum_round <= band_round;
    sad_round <= sum_round;
  end

  // ELEMENTS
  logic [11:0] element_sad [N];
  logic [18:0] leaf [N];

  for (genvar e = 0; e < N; e++) begin : g_element
    logic [31:0] ref_pixels;

    // Element e takes candidate r*N+e in round r
    always_comb begin
      ref_pixels = band_rows[80 * (e / 7) + 8 * (e % 7) +: 32];
      for (int r = 1; r < ROUNDS; r++) begin
        if (band_round == 3'(r) && r * N + e < 49) begin
          ref_pixels = band_rows[80 * ((r * N + e) / 7 - (r * N) / 7) + 8 * ((r * N + e) % 7) +: 32];
        end
      end
    end

    hacc_sad_element u_element (
      .clk        (clk),
      .sum_first  (sum_first),
      .cur_pixels (band_cur),
      .ref_pixels (ref_pixels),
      .sad        (element_sad[e])
    );

    // Candidates past 48 never win
    always_comb begin
      leaf[e] = NEVER;
      for (int r = 0; r < ROUNDS; r++) begin
        if (sad_round == 3'(r) && r * N + e < 49) begin
          leaf[e] = {element_sad[e], candidate_info(r * N + e)};
        end
      end
    end
  end

  // MINIMUM TREE
  // Two levels per stage keep each stage near two compares.
  logic [18:0] leaf_pad [4*GROUPS];
  logic [18:0] group_min [GROUPS];
  logic [18:0] group_reg [GROUPS];
  logic [18:0] group_pad [4];
  logic [18:0] tree_min;
  logic [18:0] tree_reg;
  logic        group_valid;
  logic [2:0]  group_round;
  logic        tree_valid;
  logic [2:0]  tree_round;

  always_comb begin
    for (int i = 0; i < 4 * GROUPS; i++) begin
      leaf_pad[i] = (i < N) ? leaf[i % N] : NEVER;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_min[g] = pick(pick(leaf_pad[4*g], leaf_pad[4*g+1]), pick(leaf_pad[4*g+2], leaf_pad[4*g+3]));
    end
    for (int i = 0; i < 4; i++) begin
      group_pad[i] = (i < GROUPS) ? group_reg[i % GROUPS] : NEVER;
    end
    tree_min = pick(pick(group_pad[0], group_pad[1]), pick(group_pad[2], group_pad[3]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      tree_valid  <= 1'b0;
    end else if (flush) begin
      group_valid <= 1'b0;
      tree_valid  <= 1'b0;
    end else begin
      group_valid <= sad_valid;
      tree_valid  <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_round <= sad_round;
    tree_round  <= group_round;
    for (int g = 0; g < GROUPS; g++) begin
      group_reg[g] <= group_min[g];
    end
    tree_reg <= tree_min;
  end

  // RUNNING MINIMUM
  // A later round replaces the best only when strictly smaller, so earlier candidates win ties.
  logic [18:0] best;

  always_ff @(posedge clk) begin
    if (tree_valid && (tree_round == 3'd0 || tree_reg[18:4] < best[18:4])) begin
      best <= tree_reg;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (flush) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= tree_valid & (tree_round == 3'(ROUNDS - 1));
    end
  end

  assign best_level = best[18:15];
  assign best_ox    = best[3:2];
  assign best_oy    = best[1:0];
  assign busy       = sum_valid | sad_valid | group_valid | tree_valid | best_valid;

endmodule

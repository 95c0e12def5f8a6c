// Zone result: offset rounding, source zone, weight lookup and the motion-store write.
module hacc_match_control (
  input  logic        clk,                // matching gated clock
  input  logic        rst_n,
  input  logic        flush,

  // Zone result
  input  logic        compute_last,
  input  logic [6:0]  compute_zone,
  input  logic        compute_half,
  input  logic        best_valid,
  input  logic [3:0]  best_level,         // best SAD >> 8
  input  logic [1:0]  best_ox,
  input  logic [1:0]  best_oy,

  // Weight table
  output logic [3:0]  weight_index,
  input  logic [7:0]  weight,

  // Motion-store write port
  output logic        wr_req,
  output logic [5:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic [63:0] wr_mask,
  input  logic        wr_ack,

  output logic        set_done,
  output logic        set_done_half,
  output logic        busy
);

  // ZONE OF THE RESULT
  // The sequencer moves to the next zone before the result leaves the tree, so the zone is held here.
  logic [6:0] result_zone;
  logic       result_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_zone <= 7'd0;
      result_half <= 1'b0;
    end else if (compute_last) begin
      result_zone <= compute_zone;
      result_half <= compute_half;
    end
  end

  // SOURCE ZONE
  logic        source_valid;
  logic [15:0] entry;

  // Offsets are -1 (11), 0 or +1 (01)
  assign source_valid = ~((result_zone[3:0] == 4'd0) & (best_ox == 2'b11))
                        & ~((result_zone[3:0] == 4'd15) & (best_ox == 2'b01))
                        & ~((result_zone[6:4] == 3'd0) & (best_oy == 2'b11))
                        & ~((result_zone[6:4] == 3'd7) & (best_oy == 2'b01));

  // SAD is at most 4080, so the index needs no clamp
  assign weight_index = best_level;
  assign entry        = {3'b000, best_oy, best_ox, source_valid, weight};

  // WRITE BUFFER
  logic write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req     <= 1'b0;
      wr_addr    <= 6'd0;
      wr_data    <= 64'd0;
      wr_mask    <= 64'd0;
      write_last <= 1'b0;
    end else begin
      if (best_valid && !flush) begin
        wr_req     <= 1'b1;
        wr_addr    <= {result_half, result_zone[6:2]};
        wr_data    <= {4{entry}};
        wr_mask    <= 64'hffff << {result_zone[1:0], 4'd0};
        write_last <= result_zone == 7'd127;
      end else begin
        if (wr_ack) begin
          wr_req     <= 1'b0;
          write_last <= 1'b0;
        end
        // A write already requested finishes, but no longer completes a set
        if (flush) begin
          write_last <= 1'b0;
        end
      end
    end
  end

  assign set_done      = wr_req & wr_ack & write_last;
  assign set_done_half = wr_addr[5];
  assign busy          = wr_req;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(best_valid && wr_req && !wr_ack))
    else $error("hacc_match_control: zone result while the write buffer is full");

endmodule

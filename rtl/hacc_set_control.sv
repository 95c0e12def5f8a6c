// Frame tags, motion-set records and the set interface to the burst sequencer.
module hacc_set_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,

  // Frames, each at the edge that takes its last or its ending word
  input  logic       frame_done,
  input  logic       frame_discard,
  output logic [2:0] newest_frame_tag,

  // Frame store lookup
  output logic       query_valid,
  output logic [2:0] query_tag,
  input  logic       query_found,

  // Matching start, abandon and completion
  input  logic       fetch_idle,
  output logic       match_start,
  output logic       match_start_half,
  output logic       abandon,
  input  logic       set_done,
  input  logic       set_done_half,

  // Sequencer
  output logic       set_ready,
  output logic       set_half,
  output logic       set_zero,
  input  logic       burst_first,
  input  logic       burst_took_set,
  input  logic       burst_half,
  input  logic       burst_active,

  // Events and status
  output logic       late_pulse,
  output logic       noset_pulse,
  output logic       matching_busy
);

  // FRAME STATE
  logic [2:0] next_tag;
  logic [2:0] newest_tag;
  logic       newest_valid;
  logic       chain_valid;                // last complete frame is a valid reference
  logic       pending;                    // newest frame with a reference, not yet matched
  logic [2:0] pending_tag;
  logic       zero_pending;               // frame without a reference waiting for a half
  logic [2:0] zero_tag;

  // SET RECORDS
  logic [1:0] record_valid;
  logic [1:0] record_complete;
  logic [1:0] record_used;
  logic [1:0] record_zero;
  logic [1:0] record_writing;
  logic [2:0] record_tag [2];
  logic       newest_set_half;
  logic       newest_set_valid;
  logic       read_valid;                 // running burst took a set
  logic       read_half;
  logic       decision_own;               // set N-1 was started and not used at the last edge
  logic [2:0] decision_tag;               // N-1 at the last edge

  // HALF SELECTION
  logic [2:0] wanted_tag;
  logic [1:0] set_match;
  logic [1:0] target_own;
  logic [1:0] half_protected;
  logic [1:0] half_free;
  logic       free_half;
  logic       any_half;
  logic       late;
  logic       zero_start;
  logic       discard_start;              // a matching started on a discard's edge
  logic [1:0] record_kept;                // still set N-1 once the frame completing now is N

  assign wanted_tag       = newest_tag - 3'd1;
  assign newest_frame_tag = newest_tag;

  // A burst only ever selects set N-1, so an older unused set is free once frame N is complete. The
  // next matching then never waits for the last store writes of the set before it.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      set_match[h]      = newest_valid & record_valid[h] & record_complete[h] & ~record_used[h]
                          & (record_tag[h] == wanted_tag);
      target_own[h]     = newest_valid & record_valid[h] & ~record_used[h] & (record_tag[h] == wanted_tag)
                          & ~record_zero[h];
      half_protected[h] = record_writing[h]
                          | (burst_first & burst_took_set & (burst_half == 1'(h)))
                          | (burst_active & read_valid & (read_half == 1'(h)))
                          | (newest_valid & record_valid[h] & ~record_used[h] & (record_tag[h] == wanted_tag));
      half_free[h]      = ~half_protected[h];
    end
  end

  assign any_half  = |half_free;
  assign free_half = half_free[~newest_set_half] ? ~newest_set_half : newest_set_half;

  // The burst pulses come in the cycle after the first-beat edge, so the state of the cycle before
  // that edge decides. A weight-0 burst whose own set was started is late: it drops that set even
  // when the last store write has just been taken but the descriptor was not yet presented, and it
  // skips frame N, so that the next set comes in time.
  assign late    = burst_first & ~burst_took_set & decision_own;

  // A discarded frame also ends a matching under way, whose set could no longer be used. One that
  // starts on the discard's own edge is ended on the next edge, since the start feeds the framing.
  assign abandon = late | (frame_discard & |record_writing) | discard_start;

  assign query_valid = pending;
  assign query_tag   = pending_tag;

  assign zero_start       = enable & zero_pending & any_half;
  assign match_start      = enable & pending & query_found & fetch_idle & ~zero_start & any_half & ~late;
  assign match_start_half = free_half;

  // Only set N-1 can be selected, so a completing frame leaves every other set invalid and no tag is
  // ever matched again eight frames later. A set that starts at this edge already holds its new tag.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      record_kept[h] = (newest_valid & (record_tag[h] == newest_tag))
                       | ((match_start | zero_start) & (free_half == 1'(h)));
    end
  end

  assign set_ready     = |set_match;
  assign set_half      = set_match[newest_set_half] ? newest_set_half : ~newest_set_half;
  assign set_zero      = record_zero[set_half];
  assign matching_busy = |record_writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tag         <= 3'd0;
      newest_tag       <= 3'd0;
      newest_valid     <= 1'b0;
      chain_valid      <= 1'b0;
      pending          <= 1'b0;
      pending_tag      <= 3'd0;
      zero_pending     <= 1'b0;
      zero_tag         <= 3'd0;
      record_valid     <= 2'd0;
      record_complete  <= 2'd0;
      record_used      <= 2'd0;
      record_zero      <= 2'd0;
      record_writing   <= 2'd0;
      record_tag[0]    <= 3'd0;
      record_tag[1]    <= 3'd0;
      newest_set_half  <= 1'b0;
      newest_set_valid <= 1'b0;
      read_valid       <= 1'b0;
      read_half        <= 1'b0;
      decision_own     <= 1'b0;
      decision_tag     <= 3'd0;
      late_pulse       <= 1'b0;
      noset_pulse      <= 1'b0;
      discard_start    <= 1'b0;
    end else if (!enable) begin
      discard_start    <= 1'b0;
      next_tag         <= 3'd0;
      newest_valid     <= 1'b0;
      chain_valid      <= 1'b0;
      pending          <= 1'b0;
      zero_pending     <= 1'b0;
      record_valid     <= 2'd0;
      record_complete  <= 2'd0;
      record_used      <= 2'd0;
      record_writing   <= 2'd0;
      newest_set_valid <= 1'b0;
      read_valid       <= 1'b0;
      decision_own     <= 1'b0;
      late_pulse       <= late;
      noset_pulse      <= burst_first & ~burst_took_set & ~decision_own;
    end else begin
      decision_own     <= |target_own;
      decision_tag     <= wanted_tag;
      late_pulse       <= late;
      discard_start    <= frame_discard & match_start;
      noset_pulse      <= burst_first & ~burst_took_set & ~decision_own;

      // Burst bookkeeping
      if (burst_first) begin
        read_valid <= burst_took_set;
        read_half  <= burst_half;
        if (burst_took_set) begin
          record_used[burst_half] <= 1'b1;
        end
      end else if (!burst_active) begin
        read_valid <= 1'b0;
      end

      // Set completion and starts
      if (set_done) begin
        record_complete[set_done_half] <= 1'b1;
        record_writing[set_done_half]  <= 1'b0;
        newest_set_half                <= set_done_half;
        newest_set_valid               <= 1'b1;
      end

      if (zero_start) begin
        zero_pending               <= 1'b0;
        record_valid[free_half]    <= 1'b1;
        record_complete[free_half] <= 1'b1;
        record_used[free_half]     <= 1'b0;
        record_zero[free_half]     <= 1'b1;
        record_writing[free_half]  <= 1'b0;
        record_tag[free_half]      <= zero_tag;
        newest_set_half            <= free_half;
        newest_set_valid           <= 1'b1;
      end

      if (match_start) begin
        pending                    <= 1'b0;
        record_valid[free_half]    <= 1'b1;
        record_complete[free_half] <= 1'b0;
        record_used[free_half]     <= 1'b0;
        record_zero[free_half]     <= 1'b0;
        record_writing[free_half]  <= 1'b1;
        record_tag[free_half]      <= pending_tag;
      end

      // A set that completed at the first-beat edge is dropped with the rest
      if (late) begin
        for (int h = 0; h < 2; h++) begin
          if (record_writing[h] || record_tag[h] == decision_tag) begin
            record_valid[h]   <= 1'b0;
            record_writing[h] <= 1'b0;
          end
        end
        if (pending && pending_tag == decision_tag + 3'd1) begin
          pending <= 1'b0;
        end
      end

      // A short frame breaks the chain, invalidates every set and skips a frame waiting for the array
      if (frame_discard) begin
        chain_valid    <= 1'b0;
        record_valid   <= 2'd0;
        record_writing <= 2'd0;
        pending        <= 1'b0;
      end

      // Frame completion
      if (frame_done) begin
        for (int h = 0; h < 2; h++) begin
          if (!record_kept[h]) begin
            record_valid[h] <= 1'b0;
          end
        end
        if (!(newest_valid && zero_tag == newest_tag)) begin
          zero_pending <= 1'b0;
        end
        next_tag     <= next_tag + 3'd1;
        newest_tag   <= next_tag;
        newest_valid <= 1'b1;
        chain_valid  <= 1'b1;
        if (chain_valid) begin
          pending     <= 1'b1;
          pending_tag <= next_tag;
        end else begin
          zero_pending <= 1'b1;
          zero_tag     <= next_tag;
        end
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !set_done || record_writing[set_done_half] || !enable)
    else $error("hacc_set_control: set completed in a half that was not being written");

endmodule

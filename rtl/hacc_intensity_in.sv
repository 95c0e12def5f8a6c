// Intensity input port with frame framing at the port and a two-entry skid buffer to the frame store.
module hacc_intensity_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        bist_running,
  input  logic [63:0] intensity_data,
  input  logic        intensity_first,
  input  logic        intensity_valid,
  output logic        intensity_ready,
  input  logic        free_valid,         // a frame-store macro can take a new frame
  output logic        frame_done,         // the 256th word of a frame is taken at this edge
  output logic        frame_discard,      // a marked word taken at this edge ends a frame short
  output logic        frame_start,        // marked word leaves the buffer in this cycle
  output logic        write_en,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  output logic        frame_stored,       // high with the write of word 255
  output logic        frame_pulse,
  output logic        short_frame_pulse
);

  // SKID BUFFER
  logic [66:0] entry [2];
  logic [1:0]  count;
  logic        head;
  logic        tail;
  logic        ready;
  logic        active;
  logic        push;
  logic        pop;
  logic        pop_write;
  logic        head_valid;
  logic        head_first;
  logic        head_keep;
  logic        head_last;
  logic [63:0] head_data;
  logic [1:0]  count_next;

  // FRAMING AT THE PORT
  logic        take;
  logic        in_frame;
  logic [7:0]  word_count;
  logic        keep;

  // FRAME WRITE
  logic [7:0]  write_count;

  assign active     = enable & ~bist_running;
  assign push       = intensity_valid & ready;
  assign head_valid = count != 2'd0;
  assign head_last  = entry[head][66];
  assign head_keep  = entry[head][65];
  assign head_first = entry[head][64];
  assign head_data  = entry[head][63:0];

  // A word counts for framing at the edge that takes it, while the block was enabled up to that edge
  assign take          = push & active;
  assign frame_done    = take & ~intensity_first & in_frame & (word_count == 8'd255);
  assign frame_discard = take & intensity_first & in_frame;
  assign keep          = intensity_first | in_frame;

  // A marked word waits for a free macro, every other word leaves at once
  assign pop         = active & head_valid & (~head_first | free_valid);
  assign frame_start = pop & head_first;
  assign pop_write   = pop & head_keep;

  assign count_next      = count + {1'b0, push} - {1'b0, pop};
  assign intensity_ready = ready;

  // Write path registers load only on a push or a write, each under its own gate
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clk;
    logic [66:0] word;

    hacc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (tail == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {frame_done, keep, intensity_first, intensity_data};
    end

    assign entry[i] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      head  <= 1'b0;
      tail  <= 1'b0;
      ready <= 1'b0;
    end else if (!active) begin
      count <= 2'd0;
      head  <= 1'b0;
      tail  <= 1'b0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      head  <= head ^ pop;
      tail  <= tail ^ push;
      ready <= count_next != 2'd2;
    end
  end

  // FRAME COUNTING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame          <= 1'b0;
      word_count        <= 8'd0;
      frame_pulse       <= 1'b0;
      short_frame_pulse <= 1'b0;
    end else if (!active) begin
      in_frame          <= 1'b0;
      word_count        <= 8'd0;
      frame_pulse       <= 1'b0;
      short_frame_pulse <= 1'b0;
    end else begin
      frame_pulse       <= frame_done;
      short_frame_pulse <= frame_discard;
      if (take & intensity_first) begin
        in_frame   <= 1'b1;
        word_count <= 8'd1;
      end else if (take & in_frame) begin
        word_count <= word_count + 8'd1;
        if (word_count == 8'd255) begin
          in_frame <= 1'b0;
        end
      end
    end
  end

  // FRAME WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en     <= 1'b0;
      frame_stored <= 1'b0;
      write_count  <= 8'd0;
    end else if (!active) begin
      write_en     <= 1'b0;
      frame_stored <= 1'b0;
      write_count  <= 8'd0;
    end else begin
      write_en     <= pop_write;
      frame_stored <= pop & head_last;
      if (pop_write) begin
        write_count <= head_first ? 8'd1 : write_count + 8'd1;
      end
    end
  end

  logic write_clk;

  hacc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (pop_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= head_first ? 8'd0 : write_count;
    write_data <= head_data;
  end

endmodule

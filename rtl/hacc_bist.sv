// Top BIST controller: March C- on the frame and motion macros, start and status of the partitions.
module hacc_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_request,
  input  logic         drain,
  output logic         bist_busy,
  output logic         bist_finished,
  output logic [19:0]  bist_done,
  output logic [19:0]  bist_fail,
  output logic         partition_start,
  input  logic [3:0]   partition_done,
  input  logic [15:0]  partition_fail,     // partition p in [4p+3:4p]
  output logic         frame_bist_en,
  output logic         frame_bist_men,
  output logic         frame_bist_wen,
  output logic         frame_bist_ren,
  output logic [7:0]   frame_bist_addr,
  output logic [63:0]  frame_bist_din,
  input  logic [191:0] frame_rdata,        // macro m in [64m+63:64m]
  output logic         motion_bist_en,
  output logic         motion_bist_men,
  output logic         motion_bist_wen,
  output logic         motion_bist_ren,
  output logic [5:0]   motion_bist_addr,
  output logic [63:0]  motion_bist_din,
  input  logic [63:0]  motion_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    CLEARING,
    RUNNING
  } state_t;

  state_t       state;
  logic         start;
  logic         frame_running;
  logic         frame_done;
  logic [2:0]   frame_fail;
  logic         frame_capture;
  logic         motion_running;
  logic         motion_done;
  logic         motion_fail;
  logic         motion_capture;
  logic         capture_clk;
  logic [191:0] frame_captured;
  logic [63:0]  motion_captured;
  logic [19:0]  done_all;
  logic [19:0]  fail_all;
  logic         unused_running;

  // SEQUENCE
  // PENDING lasts at least one cycle, so the partitions' registered clock enable is up before the start
  // pulse. CLEARING waits for every done to drop so that the previous run's status is not taken for this one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      start         <= 1'b0;
      bist_finished <= 1'b0;
    end else begin
      start         <= 1'b0;
      bist_finished <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_request) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (!drain) begin
            state <= CLEARING;
            start <= 1'b1;
          end
        end
        CLEARING: begin
          if (done_all == '0) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          if (&done_all) begin
            state         <= IDLE;
            bist_finished <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_busy       = (state != IDLE);
  assign partition_start = start;

  // FRAME-STORE ENGINE
  hacc_bist_march #(
    .ADDR_BITS (8),
    .MACROS    (3)
  ) u_frame_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .running   (frame_running),
    .done      (frame_done),
    .fail      (frame_fail),
    .bist_en   (frame_bist_en),
    .bist_men  (frame_bist_men),
    .bist_wen  (frame_bist_wen),
    .bist_ren  (frame_bist_ren),
    .bist_addr (frame_bist_addr),
    .bist_din  (frame_bist_din),
    .capture   (frame_capture),
    .rdata     (frame_captured)
  );

  // MOTION-STORE ENGINE
  hacc_bist_march #(
    .ADDR_BITS (6),
    .MACROS    (1)
  ) u_motion_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .running   (motion_running),
    .done      (motion_done),
    .fail      (motion_fail),
    .bist_en   (motion_bist_en),
    .bist_men  (motion_bist_men),
    .bist_wen  (motion_bist_wen),
    .bist_ren  (motion_bist_ren),
    .bist_addr (motion_bist_addr),
    .bist_din  (motion_bist_din),
    .capture   (motion_capture),
    .rdata     (motion_captured)
  );

  assign unused_running = frame_running | motion_running;

  // READ CAPTURE
  // The macro outputs arrive late in the cycle, so the engines compare a registered copy.
  hacc_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (frame_capture | motion_capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    frame_captured  <= frame_rdata;
    motion_captured <= motion_rdata;
  end

  // STATUS
  assign done_all = {{3{frame_done}}, motion_done,
                     {4{partition_done[3]}}, {4{partition_done[2]}}, {4{partition_done[1]}}, {4{partition_done[0]}}};
  assign fail_all = {frame_fail, motion_fail, partition_fail};

  assign bist_done = done_all;
  assign bist_fail = fail_all & done_all;

endmodule

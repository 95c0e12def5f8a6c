// March C- engine driving one BIST bundle shared by several macros of one size.
module hacc_bist_march #(
  parameter int ADDR_BITS = 9,
  parameter int MACROS    = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   running,
  output logic                   done,
  output logic [MACROS-1:0]      fail,
  output logic                   bist_en,
  output logic                   bist_men,
  output logic                   bist_wen,
  output logic                   bist_ren,
  output logic [ADDR_BITS-1:0]   bist_addr,
  output logic [63:0]            bist_din,
  output logic                   capture,       // load the read capture registers at the next edge
  input  logic [64*MACROS-1:0]   rdata          // read data captured one edge after the read
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    RUN,
    LEAVE,
    EXIT
  } phase_t;

  localparam logic [ADDR_BITS-1:0] LAST_ADDR = '1;

  phase_t               phase;
  logic [2:0]           element;
  logic                 step;
  logic                 data_bit;
  logic                 capture_expect;
  logic                 compare;
  logic                 compare_expect;
  logic                 descending;
  logic                 two_steps;
  logic                 element_end;
  logic                 last_operation;
  logic [2:0]           next_element;
  logic                 next_step;
  logic [ADDR_BITS-1:0] next_addr;
  logic                 next_write;
  logic                 next_data_bit;
  logic [MACROS-1:0]    mismatch;

  // MARCH ORDER
  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign two_steps      = (element != 3'd0) && (element != 3'd5);
  assign element_end    = descending ? (bist_addr == '0) : (bist_addr == LAST_ADDR);
  assign last_operation = (element == 3'd5) && element_end;

  always_comb begin
    next_element = element;
    next_step    = 1'b0;
    next_addr    = bist_addr;
    if (two_steps && !step) begin
      next_step = 1'b1;
    end else if (element_end) begin
      next_element = element + 3'd1;
      next_addr    = ((element == 3'd2) || (element == 3'd3)) ? LAST_ADDR : '0;
    end else if (descending) begin
      next_addr = bist_addr - 1'b1;
    end else begin
      next_addr = bist_addr + 1'b1;
    end
  end

  // The data bit is the value written, or the value expected by a read.
  always_comb begin
    next_write    = (next_element == 3'd0) || next_step;
    next_data_bit = 1'b0;
    case (next_element)
      3'd1:    next_data_bit = next_step;
      3'd2:    next_data_bit = ~next_step;
      3'd3:    next_data_bit = next_step;
      3'd4:    next_data_bit = ~next_step;
      default: next_data_bit = 1'b0;
    endcase
  end

  // SEQUENCE
  // The macro enables stay low for a cycle either side of every BIST_EN change (ENTER, SETTLE, LEAVE, EXIT).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= IDLE;
      running   <= 1'b0;
      done      <= 1'b0;
      bist_en   <= 1'b0;
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= '0;
      data_bit  <= 1'b0;
      element   <= '0;
      step      <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase   <= ENTER;
            running <= 1'b1;
            done    <= 1'b0;
          end
        end
        ENTER: begin
          phase   <= SETTLE;
          bist_en <= 1'b1;
        end
        SETTLE: begin
          phase     <= RUN;
          bist_men  <= 1'b1;
          bist_wen  <= 1'b1;
          bist_ren  <= 1'b0;
          bist_addr <= '0;
          data_bit  <= 1'b0;
          element   <= '0;
          step      <= 1'b0;
        end
        RUN: begin
          if (last_operation) begin
            phase    <= LEAVE;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
          end else begin
            bist_wen  <= next_write;
            bist_ren  <= ~next_write;
            bist_addr <= next_addr;
            data_bit  <= next_data_bit;
            element   <= next_element;
            step      <= next_step;
          end
        end
        LEAVE: begin
          phase   <= EXIT;
          bist_en <= 1'b0;
        end
        default: begin  // EXIT
          phase   <= IDLE;
          running <= 1'b0;
          done    <= 1'b1;
        end
      endcase
    end
  end

  assign bist_din = {64{data_bit}};

  // COMPARE
  // Read at edge t, captured by the user at t+1, compared here at t+2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture        <= 1'b0;
      capture_expect <= 1'b0;
      compare        <= 1'b0;
      compare_expect <= 1'b0;
    end else begin
      capture        <= bist_men & bist_ren;
      capture_expect <= data_bit;
      compare        <= capture;
      compare_expect <= capture_expect;
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_compare
    assign mismatch[macro] = compare_expect ? ~&rdata[64*macro +: 64] : |rdata[64*macro +: 64];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (phase == IDLE && start) begin
      fail <= '0;
    end else if (compare) begin
      fail <= fail | mismatch;
    end
  end

endmodule

// Core registers: control, status, interrupt, event counters and the weight table.
module hacc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en = 1'b0,   // open in the unit bench: no scan
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_address,     // word address
  input  logic [31:0] access_wdata,
  output logic        access_error,
  output logic [31:0] access_rdata,
  output logic        enable,
  output logic        bist_request,
  input  logic        bist_busy,
  input  logic        bist_finished,
  input  logic [19:0] bist_done,
  input  logic [19:0] bist_fail,
  input  logic        matching_busy,
  input  logic        burst_active,
  input  logic        late_pulse,
  input  logic        noset_pulse,
  input  logic        short_burst_pulse,
  input  logic        overrun_pulse,
  input  logic        short_frame_pulse,
  input  logic        frame_pulse,
  input  logic        burst_pulse,
  input  logic [3:0]  weight_index,
  output logic [7:0]  weight,
  output logic        irq_core
);

  localparam logic [31:0] ID_VALUE = 32'h4843_0101;
  localparam int          COUNTERS = 7;

  logic                     mapped;
  logic                     write;
  logic [4:0]               irq_status;
  logic [4:0]               irq_enable;
  logic [4:0]               irq_event;
  logic [COUNTERS-1:0]      counter_event;
  logic [COUNTERS-1:0]      counter_clear;
  logic [15:0]              counter [COUNTERS];
  logic [7:0]               weights [16];
  logic [23:0]              unused_wdata;

  // DECODE
  assign mapped       = (access_address[9:5] == 5'd0) & (access_address[4:0] != 5'd7) & (access_address[4:0] != 5'd15);
  assign access_error = ~mapped;
  assign write        = access_valid & access_write & mapped;

  assign unused_wdata = access_wdata[31:8];

  // CONTROL
  // BIST starts only from a write that leaves the block disabled.
  assign bist_request = write & (access_address == 10'd1) & access_wdata[1] & ~access_wdata[0] & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write & (access_address == 10'd1)) begin
      enable <= access_wdata[0];
    end
  end

  // INTERRUPT
  // An event in the same cycle as the clearing write keeps its bit set. Bit 4 is set with bit 0, on the
  // edge after the one at which BIST ends, when any BIST_FAIL bit is set.
  assign irq_event = {bist_finished & (|bist_fail), short_frame_pulse, late_pulse, short_burst_pulse | overrun_pulse, bist_finished};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_core   <= 1'b0;
    end else begin
      if (write & (access_address == 10'd5)) begin
        irq_status <= (irq_status & ~access_wdata[4:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      if (write & (access_address == 10'd6)) begin
        irq_enable <= access_wdata[4:0];
      end
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // COUNTERS
  // A clearing write wins over an increment in the same cycle. Each counter is clocked only when it
  // clears or counts: free-running, the counters' 112 flops took 0.56 mW at idle (run pf-head). The
  // gates of the counters and the weight table also open during reset, so that these registers see
  // clock edges while the reset is low, as every free-running register does; a simulation that starts
  // with the reset already low has no reset edge to clear them.
  assign counter_event = {burst_pulse, frame_pulse, short_frame_pulse, overrun_pulse, short_burst_pulse, noset_pulse, late_pulse};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;

    assign counter_clear[i] = write & (access_address == 10'(8 + i));

    hacc_clock_gate u_gate (
      .clk       (clk),
      .enable    (~rst_n | counter_clear[i] | (counter_event[i] & (counter[i] != 16'hffff))),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (counter_clear[i]) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  // WEIGHT TABLE
  // Each entry is clocked only by its own write: free-running, the table's 128 flops took 0.64 mW at
  // idle (run pf-head).
  for (genvar i = 0; i < 16; i++) begin : g_weight
    logic weight_clk;

    hacc_clock_gate u_gate (
      .clk       (clk),
      .enable    (~rst_n | (write & (access_address == 10'(16 + i)))),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        weights[i] <= '0;
      end else begin
        weights[i] <= access_wdata[7:0];
      end
    end
  end

  assign weight = weights[weight_index];

  // READ
  always_comb begin
    access_rdata = '0;
    case (access_address[4:0])
      5'd0:    access_rdata = ID_VALUE;
      5'd1:    access_rdata = {31'd0, enable};
      5'd2:    access_rdata = {26'd0, burst_active, matching_busy, |bist_fail, &bist_done & ~bist_busy, bist_busy, enable};
      5'd3:    access_rdata = {12'd0, bist_done};
      5'd4:    access_rdata = {12'd0, bist_fail};
      5'd5:    access_rdata = {27'd0, irq_status};
      5'd6:    access_rdata = {27'd0, irq_enable};
      5'd8:    access_rdata = {16'd0, counter[0]};
      5'd9:    access_rdata = {16'd0, counter[1]};
      5'd10:   access_rdata = {16'd0, counter[2]};
      5'd11:   access_rdata = {16'd0, counter[3]};
      5'd12:   access_rdata = {16'd0, counter[4]};
      5'd13:   access_rdata = {16'd0, counter[5]};
      5'd14:   access_rdata = {16'd0, counter[6]};
      default: access_rdata = {24'd0, weights[access_address[3:0]]};
    endcase
  end

endmodule

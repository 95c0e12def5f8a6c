// Event counters of the core registers: every counter to its ceiling, and a clear on an increment edge.
`timescale 1ns/1ps

module hacc_counters_tb;

  localparam int COUNTERS = 7;
  localparam int CEILING  = 65535;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        enable;
  logic        bist_request;
  logic [COUNTERS-1:0] events;
  logic [7:0]  weight;
  logic        irq_core;

  hacc_regs dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .enable            (enable),
    .bist_request      (bist_request),
    .bist_busy         (1'b0),
    .bist_finished     (1'b0),
    .bist_done         (20'd0),
    .bist_fail         (20'd0),
    .matching_busy     (1'b0),
    .burst_active      (1'b0),
    .late_pulse        (events[0]),
    .noset_pulse       (events[1]),
    .short_burst_pulse (events[2]),
    .overrun_pulse     (events[3]),
    .short_frame_pulse (events[4]),
    .frame_pulse       (events[5]),
    .burst_pulse       (events[6]),
    .weight_index      (4'd0),
    .weight            (weight),
    .irq_core          (irq_core)
  );

  always #4.3475 clk = ~clk;

  int errors = 0;

  // Counter i reads at word 8 + i: LATE, NOSET, SHORT_BURSTS, OVERRUN, SHORT_FRAMES, FRAMES, BURSTS.
  task automatic read_word(input int address, output logic [31:0] value);
    access_address = 10'(address);
    #0.1;
    value = access_rdata;
  endtask

  task automatic expect_counts(input int active, input int expected, input string what);
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      read_word(8 + i, value);
      if (value !== 32'(i == active ? expected : 0)) begin
        $display("BENCH FAIL counter %0d %s: read %0d, expected %0d", i, what, value, i == active ? expected : 0);
        errors++;
      end
    end
  endtask

  // A write is taken on the next rising edge; the event input may rise on that edge too.
  task automatic clear_counter(input int index, input bit with_event);
    @(negedge clk);
    access_valid   = 1'b1;
    access_write   = 1'b1;
    access_address = 10'(8 + index);
    events[index]  = with_event;
    @(negedge clk);
    access_valid  = 1'b0;
    access_write  = 1'b0;
    events[index] = 1'b0;
  endtask

  task automatic pulse(input int index, input int count);
    @(negedge clk);
    events[index] = 1'b1;
    repeat (count) @(negedge clk);
    events[index] = 1'b0;
  endtask

  initial begin
    rst_n          = 1'b0;
    access_valid   = 1'b0;
    access_write   = 1'b0;
    access_address = '0;
    access_wdata   = '0;
    events         = '0;
    #20 rst_n = 1'b1;

    for (int i = 0; i < COUNTERS; i++) begin
      pulse(i, CEILING - 1);
      expect_counts(i, CEILING - 1, "one event below its ceiling");
      pulse(i, 1);
      expect_counts(i, CEILING, "at its ceiling");
      pulse(i, 40);
      expect_counts(i, CEILING, "after 40 events more");

      // clear wins over an increment on the same edge
      clear_counter(i, 1'b1);
      expect_counts(i, 0, "cleared on an event edge");
      pulse(i, 1);
      expect_counts(i, 1, "one event after the clear");
      clear_counter(i, 1'b0);
      expect_counts(i, 0, "cleared");
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// Reset check: both resets applied from an unknown start leave no control output unknown.
`timescale 1ns/1ps

module hacc_reset_tb;

  // PORTS
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n;
  logic         hresetn;
  logic [383:0] hist_in_data;
  logic         hist_in_valid;
  logic [511:0] hist_out_data;
  logic         hist_out_valid;
  logic [63:0]  intensity_data;
  logic         intensity_first;
  logic         intensity_valid;
  logic         intensity_ready;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [12:0]  scan_in;
  logic [12:0]  scan_out;

  hacc dut (.*);

  // CLOCKS
  // Both clocks start after the resets are asserted, so that no edge meets a state that no reset has
  // touched. hclk is offset from clk so that its edges walk across the clk edges.
  real clk_half_ns = 8.695 / 2.0;
  localparam real HCLK_HALF_NS = 10.0;
  localparam real CLOCK_START_NS = 5.0;
  localparam real HCLK_OFFSET_NS = 3.7;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_half_ns = period_ns / 2.0;
    #(CLOCK_START_NS);
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #(CLOCK_START_NS + HCLK_OFFSET_NS);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // CONTROL OUTPUTS
  typedef enum {UNKNOWN, IN_RESET, RELEASED} phase_t;
  phase_t phase = UNKNOWN;
  int errors = 0;
  int samples = 0;

  task automatic expect_bit(string name, logic value, logic wanted);
    if ($isunknown(value)) begin
      if (errors < 20) $display("RESET ERROR at %0t ps (%s): %s is %b", $time, phase.name(), name, value);
      errors++;
    end else if (value !== wanted) begin
      if (errors < 20) $display("RESET ERROR at %0t ps (%s): %s is %b, expected %b", $time, phase.name(), name, value, wanted);
      errors++;
    end
  endtask

  // The block leaves reset disabled and idle, so every control output keeps its reset value.
  task automatic check_outputs();
    if (phase == UNKNOWN) return;
    samples++;
    expect_bit("hist_out_valid", hist_out_valid, 1'b0);
    expect_bit("intensity_ready", intensity_ready, 1'b0);
    expect_bit("hreadyout", hreadyout, 1'b1);
    expect_bit("hresp", hresp, 1'b0);
    expect_bit("irq", irq, 1'b0);
    for (int chain = 0; chain < 13; chain++)
      expect_bit($sformatf("scan_out[%0d]", chain), scan_out[chain], 1'b0);
  endtask

  always @(negedge clk) check_outputs();
  always @(negedge hclk) check_outputs();

  // SEQUENCE
  initial begin
    // Unknown start: resets and data unknown, only the strobes idle
    hist_in_data    = 'x;
    intensity_data  = 'x;
    intensity_first = 1'bx;
    haddr           = 'x;
    hwdata          = 'x;
    hsize           = 'x;
    hwrite          = 1'bx;
    scan_in         = 'x;
    hist_in_valid   = 1'b0;
    intensity_valid = 1'b0;
    hsel            = 1'b0;
    htrans          = 2'b00;
    hready          = 1'b1;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    rst_n           = 1'bx;
    hresetn         = 1'bx;
    #1;
    rst_n   = 1'b0;
    hresetn = 1'b0;

    // Reset has acted once each clock has had two edges
    repeat (2) @(posedge hclk);
    phase = IN_RESET;

    // Each reset lasts 12 hclk cycles; hresetn rises just after an hclk edge, rst_n at any time
    repeat (10) @(posedge hclk);
    #1 hresetn = 1'b1;
    #3.1 rst_n = 1'b1;
    phase = RELEASED;

    repeat (40) @(posedge clk);
    repeat (2) @(negedge hclk);
    $display("reset check: %0d samples of the control outputs, %0d errors", samples, errors);
    if (errors == 0 && samples > 0) $display("BENCH PASS");
    else begin
      $error("%0d control output samples unknown or off their reset value", errors);
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

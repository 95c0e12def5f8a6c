// The request flop's output: a plain net of the top in the final netlist
`ifdef NETLIST
`define REQUEST dut.\u_ahb_slave.request
`else
`define REQUEST dut.u_ahb_slave.request
`endif

module hacc_request_reset_tb;

  // The slave's request flop keeps its old value through the one hclk edge at which the core reset first acts,
  // as a longer path into that flop than into the state register could make it do. The access waiting there must
  // still end with ERROR and no effect, and the bus must work normally after the reset.

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_WEIGHT     = 12'h040;
  localparam logic [31:0] ID_VALUE       = 32'h4843_0101;
  localparam int          RESP_OKAY      = 0;
  localparam int          RESP_ERROR     = 1;

  // PORTS
  real          clk_period_ns = 8.695;
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic [511:0] hist_out_data;
  logic         hist_out_valid;
  logic         intensity_ready;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [12:0]  scan_out;

  hacc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hist_in_data    (384'd0),
    .hist_in_valid   (1'b0),
    .hist_out_data   (hist_out_data),
    .hist_out_valid  (hist_out_valid),
    .intensity_data  (64'd0),
    .intensity_first (1'b0),
    .intensity_valid (1'b0),
    .intensity_ready (intensity_ready),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (13'd0),
    .scan_out        (scan_out)
  );

  // CLOCKS
  localparam real HCLK_PERIOD_NS = 20.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.695;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ERRORS
  int    errors = 0;
  string step = "power-on";

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at %0t ns (%s): %s", $realtime, step, message);
    $error("%s", message);
  endfunction

  // AHB MASTER
  // Inputs change on the falling hclk edge, the slave's outputs are sampled on the rising one.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata,
                        output int resp);
    int  waits;
    bit  error_first;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = 3'd2;
    waits  = 0;
    do
      @(posedge hclk);
    while (hreadyout !== 1'b1 && ++waits < 200);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'hDEAD_BEEF;
    error_first = 1'b0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1)
        break;
      if (hresp === 1'b1)
        error_first = 1'b1;
      if (++waits > 200) begin
        fail($sformatf("access to 0x%03h never completed", address));
        break;
      end
    end
    rdata = hrdata;
    resp  = (hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
    if (resp == RESP_ERROR && !error_first)
      fail($sformatf("one-cycle ERROR response at 0x%03h", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    int resp;
    access(1'b0, address, '0, rdata, resp);
    if (resp != RESP_OKAY || rdata !== expected)
      fail($sformatf("%s: read of 0x%03h gave %s 0x%08h, expected OKAY 0x%08h", what, address,
                     (resp == RESP_OKAY) ? "OKAY" : "ERROR", rdata, expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    int resp;
    access(1'b1, address, value, rdata, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: write of 0x%08h to 0x%03h answered ERROR", what, value, address));
  endtask

  // A write of IRQ_ENABLE waits with its request up, and rst_n falls 0.05 ns before the hclk edge 'edges_after'
  // edges after the request rose. With 'hold', request keeps its value through that edge.
  task automatic request_at_reset(input int edges_after, input bit hold, input bit write_first);
    logic [31:0] rdata;
    int resp;
    step = $sformatf("core reset %0d hclk edges after the request rose%s, then a %s", edges_after,
                     hold ? " with request held" : "", write_first ? "write" : "read");
    $display("case %s", step);
    fork
      access(1'b1, REG_IRQ_ENABLE, 32'h1F, rdata, resp);
      begin
        @(posedge `REQUEST);
        #(HCLK_PERIOD_NS * edges_after - 0.05);
        rst_n = 1'b0;
        if (hold)
          force `REQUEST = 1'b1;
        #0.1;
        if (hold)
          release `REQUEST;
        #(300.0 - 0.1);
        rst_n = 1'b1;
      end
    join

    // A fall two edges on can meet an acknowledge already on its way, so that access may also end with OKAY:
    // the reset clears its register either way.
    if (resp != RESP_ERROR && !(edges_after > 1 && resp == RESP_OKAY))
      fail("write pending at a core reset answered OKAY, expected ERROR");
    /*verilator unroll_disable*/
    repeat (10) @(posedge hclk);
    if (`REQUEST !== 1'b0)
      fail("request still high with the slave idle after a core reset");

    if (write_first) begin
      expect_write(REG_WEIGHT + 12'd12, 32'h5A, "first access after the reset");
      expect_read(REG_WEIGHT + 12'd12, 32'h5A, "WEIGHT[3] written first after the reset");
    end
    expect_read(REG_ID, ID_VALUE, "ID after the reset");
    expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written at the reset");
    expect_write(REG_IRQ_ENABLE, 32'h0A, "IRQ_ENABLE after the reset");
    expect_read(REG_IRQ_ENABLE, 32'h0A, "IRQ_ENABLE after the reset");
    expect_write(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the reset");
    expect_read(REG_WEIGHT + 12'd12, write_first ? 32'h5A : 32'h0, "WEIGHT[3] after the reset");
    expect_read(REG_CTRL, 32'h0, "CTRL after the reset");
  endtask

  // WATCHDOG
  initial begin
    #1ms;
    fail("watchdog: bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    #1.0;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    /*verilator unroll_disable*/
    repeat (12) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    rst_n   = 1'b1;
    /*verilator unroll_disable*/
    repeat (6) @(posedge hclk);
    expect_read(REG_ID, ID_VALUE, "ID after power-on");

    request_at_reset(1, 1'b1, 1'b0);
    request_at_reset(1, 1'b1, 1'b1);
    request_at_reset(2, 1'b1, 1'b0);
    request_at_reset(1, 1'b0, 1'b0);
    request_at_reset(2, 1'b0, 1'b1);

    /*verilator unroll_disable*/
    repeat (4) @(posedge hclk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

// Reset check of release 1.2's netlist: the reset bench, with the change's two spare flops held to 0.
`timescale 1ns/1ps

module hacc_reset_eco_tb;

  hacc_reset_tb bench ();

  // REGISTERS OF THE CHANGE
  // IRQ_STATUS[4] and IRQ_ENABLE[4] are spare flops of groups 98 and 26, reset by the core reset.
  int samples = 0;
  int errors = 0;
  int released_edges = 0;

  task automatic expect_zero(string name, logic value);
    if (value !== 1'b0) begin
      if (errors < 20) $display("RESET ERROR at %0t ps: %s is %b, expected 0", $time, name, value);
      errors++;
    end
  endtask

  // The reset bench ends 40 edges after the release, so the verdict comes before its own.
  always @(negedge bench.clk) begin
    if (int'(bench.phase) != 0 && released_edges < 30) begin
      samples++;
      expect_zero("IRQ_STATUS[4] (spare_98_sdfrbp_1_0)", bench.dut.spare_98_sdfrbp_1_0.Q);
      expect_zero("IRQ_ENABLE[4] (spare_26_sdfrbp_1_0)", bench.dut.spare_26_sdfrbp_1_0.Q);
    end
    if (int'(bench.phase) == 2) released_edges++;
    if (released_edges == 30) begin
      $display("reset check of the change's registers: %0d samples, %0d errors", samples, errors);
      if (errors != 0 || samples == 0) $display("BENCH FAIL (%0d errors in the change's registers)", errors);
    end
  end

endmodule

// Clock gate that passes every edge, for the window proofs, where only data registers sit behind gates.
module hacc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

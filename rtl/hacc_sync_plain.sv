// Two-flop synchronizer without a reset, for a level that must keep crossing while the receiver is in reset.
module hacc_sync_plain (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  always_ff @(posedge clk) begin
    meta     <= data_in;
    data_out <= meta;
  end

endmodule

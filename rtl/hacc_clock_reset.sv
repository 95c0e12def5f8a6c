// Core reset synchronizer, the hclk view of the core reset and the partitions' clock enable.
module hacc_clock_reset (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic enable,
  input  logic bist_busy,
  input  logic drain,
  output logic rst_n_core,
  output logic core_ready_hclk,     // core out of reset, in hclk
  output logic clock_enable
);

  // CORE RESET
  hacc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_core)
  );

  // CORE RESET SEEN FROM HCLK
  // The reset pin is synchronized as data in both directions, so that the AHB state and the request
  // see its assertion on the same hclk edge. The flops have no reset, so that an access in the first
  // cycle after an AHB reset sees the core as it is. Either reset lasts long enough to flush them.
  hacc_sync_plain u_core_ready_sync (
    .clk      (hclk),
    .data_in  (rst_n),
    .data_out (core_ready_hclk)
  );

  // PARTITION CLOCK ENABLE
  // Launched from a register because the partitions budget it as a timed input. It is high in reset,
  // so the partitions' clocks run and their registers also see the reset on a clock edge: a simulator
  // that models an asynchronous reset by its falling edge then resets them from any start state.
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= enable | bist_busy | drain;
    end
  end

endmodule

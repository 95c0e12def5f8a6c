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
  // The raw reset clears both flops at once, so a pending access ends at the next hclk edge. A request
  // raised just as the core leaves reset waits in the core's request synchronizer until it releases.
  hacc_sync #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk      (hclk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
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

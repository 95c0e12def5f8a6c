// One histogram lane: scale the previous value by the weight, add the count, saturate.
module hacc_part_lane (
  input  logic        scaled_clk,         // E4 stage clock
  input  logic        result_clk,         // E5 stage clock
  input  logic [15:0] previous,
  input  logic [7:0]  weight,
  input  logic [11:0] count,
  output logic [15:0] result
);

  logic [15:0] product;
  logic [7:0]  unused_fraction;
  logic [15:0] scaled;
  logic [11:0] count_e4;
  logic [16:0] sum;

  // E4 MULTIPLY AND TRUNCATE
  assign {product, unused_fraction} = previous * weight;

  always_ff @(posedge scaled_clk) begin
    scaled   <= product;
    count_e4 <= count;
  end

  // E5 ADD AND SATURATE
  assign sum = {1'b0, scaled} + {5'd0, count_e4};

  always_ff @(posedge result_clk) begin
    result <= sum[16] ? 16'hFFFF : sum[15:0];
  end

endmodule

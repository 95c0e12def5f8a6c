// One SAD processing element: four absolute differences, row sum and accumulator.
module hacc_sad_element (
  input  logic        clk,
  input  logic        sum_first,          // row sum is the first of a candidate
  input  logic [31:0] cur_pixels,
  input  logic [31:0] ref_pixels,
  output logic [11:0] sad
);

  // ABSOLUTE DIFFERENCES
  // The magnitude of a negative difference is its complement plus one, and the ones join the row sum.
  logic [8:0] difference [4];
  logic [7:0] magnitude  [4];
  logic [2:0] negatives;
  logic [9:0] row_total;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      difference[i] = {1'b0, cur_pixels[8*i +: 8]} - {1'b0, ref_pixels[8*i +: 8]};
      magnitude[i]  = difference[i][8] ? ~difference[i][7:0] : difference[i][7:0];
    end
    negatives = {2'b00, difference[0][8]} + {2'b00, difference[1][8]}
                + {2'b00, difference[2][8]} + {2'b00, difference[3][8]};
    row_total = ({2'b00, magnitude[0]} + {2'b00, magnitude[1]})
                + ({2'b00, magnitude[2]} + {2'b00, magnitude[3]})
                + {7'd0, negatives};
  end

  // ROW SUM AND ACCUMULATOR
  // Both run free: the array reads the sum only in the cycle after a candidate's fourth row.
  logic [9:0] row_sum;

  always_ff @(posedge clk) begin
    row_sum <= row_total;
    sad     <= sum_first ? {2'b00, row_sum} : sad + {2'b00, row_sum};
  end

endmodule

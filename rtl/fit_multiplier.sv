// Two-stage 16x16 signed multiplier: two 16x8 partial products, the low one with a rounding
// addend, then their sum
module fit_multiplier (
  input  logic               clk,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  input  logic [15:0]        addend,
  output logic signed [31:0] product
);

  logic signed [23:0] low_partial_q;
  logic signed [23:0] high_partial_q;

  // stage 1
  always_ff @(posedge clk) begin
    low_partial_q <= 24'(multiplicand * signed'({1'b0, multiplier[7:0]})) + 24'(addend);
    high_partial_q <= 24'(multiplicand * signed'(multiplier[15:8]));
  end

  // stage 2
  always_ff @(posedge clk) begin
    product <= (32'(high_partial_q) <<< 8) + 32'(low_partial_q);
  end

endmodule

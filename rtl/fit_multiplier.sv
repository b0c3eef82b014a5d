// 16x16 signed multiplier in two register stages, radix-4 Booth. The first stage holds the
// multiplicand and the recoded digits of the multiplier, so that the recoding is done in the
// cycle that picks the operands. The second stage holds two partial products, multiplicand x
// multiplier[7:0] (unsigned) and multiplicand x multiplier[15:8] (signed), which the lane adds,
// with its rounding constants, where it needs them: the product is (high << 8) + low.
module fit_multiplier (
  input  logic               clk,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [23:0] low_partial,
  output logic signed [23:0] high_partial
);

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  function automatic digit_t recode(input logic [2:0] bits);
    digit_t digit;
    digit.negative = bits[2];
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits == 3'b011) | (bits == 3'b100);
    return digit;
  endfunction

  // A digit times the multiplicand, with a negative row left as its complement: the 1 that
  // completes it is added with the rows.
  function automatic logic signed [17:0] row(input digit_t digit, input logic signed [15:0] value);
    logic signed [17:0] magnitude;
    magnitude = 18'sd0;
    if (digit.one) begin
      magnitude = 18'(value);
    end
    if (digit.two) begin
      magnitude = 18'(value) <<< 1;
    end
    return digit.negative ? ~magnitude : magnitude;
  endfunction

  logic signed [15:0] multiplicand_q;
  digit_t [3:0]       low_digit_q;
  logic               low_top_q;
  digit_t [3:0]       high_digit_q;
  logic signed [17:0] low_row [4];
  logic signed [17:0] high_row [4];
  logic [6:0]         low_completion;
  logic [6:0]         high_completion;
  logic signed [23:0] low_partial_q;
  logic signed [23:0] high_partial_q;

  // operands
  // The unsigned low byte takes a fifth digit, 0 or 1, from its top bit. The high byte is
  // recoded as a signed number of its own.
  always_ff @(posedge clk) begin
    multiplicand_q <= multiplicand;
    for (int index = 0; index < 4; index++) begin
      low_digit_q[index] <= recode({multiplier[2*index + 1], multiplier[2*index], (index == 0) ? 1'b0 : multiplier[2*index - 1]});
      high_digit_q[index] <= recode({multiplier[2*index + 9], multiplier[2*index + 8], (index == 0) ? 1'b0 : multiplier[2*index + 7]});
    end
    low_top_q <= multiplier[7];
  end

  // partial products
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      low_row[index] = row(low_digit_q[index], multiplicand_q);
      high_row[index] = row(high_digit_q[index], multiplicand_q);
      low_completion[2*index] = low_digit_q[index].negative;
      high_completion[2*index] = high_digit_q[index].negative;
      if (index < 3) begin
        low_completion[2*index + 1] = 1'b0;
        high_completion[2*index + 1] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    low_partial_q <= 24'(low_row[0]) + (24'(low_row[1]) <<< 2) + (24'(low_row[2]) <<< 4) + (24'(low_row[3]) <<< 6)
                     + (low_top_q ? (24'(multiplicand_q) <<< 8) : 24'sd0) + 24'(low_completion);
    high_partial_q <= 24'(high_row[0]) + (24'(high_row[1]) <<< 2) + (24'(high_row[2]) <<< 4) + (24'(high_row[3]) <<< 6)
                      + 24'(high_completion);
  end

  assign low_partial = low_partial_q;
  assign high_partial = high_partial_q;

endmodule

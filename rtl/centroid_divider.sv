// The centroid divider turns a window record into a quarter-strip position and
// a dE/dx code. The center is the highest strip of its window, so the offset
// floor((8 num + den) / (2 den)) lies in -4..4. We find it in two stages, first
// the window sums and then eight parallel tests 8 num >= k den for
// k = -7, -5, .., 7, whose count of passes is the offset plus four.
module centroid_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        five,
  input  logic [10:0] dedx1,
  input  logic [10:0] dedx2,
  input  logic [10:0] dedx3,
  input  logic        record_valid,
  input  logic        main_valid,
  input  logic [10:0] main_center,
  input  logic [7:0]  main_left2,
  input  logic [7:0]  main_left1,
  input  logic [7:0]  main_peak,
  input  logic [7:0]  main_right1,
  input  logic [7:0]  main_right2,
  input  logic        single_valid,
  input  logic [10:0] single_addr,
  input  logic [7:0]  single_value,
  input  logic        end_valid,
  input  logic        end_flag,
  output logic        sum_valid,
  output logic        word_valid,
  output logic        word_main_valid,
  output logic [12:0] word_main_pos,
  output logic [1:0]  word_main_dedx,
  output logic        word_single_valid,
  output logic [12:0] word_single_pos,
  output logic [1:0]  word_single_dedx,
  output logic        word_end_valid,
  output logic        word_end_flag
);

  function automatic logic [1:0] dedx_code(input logic [10:0] amount, input logic [10:0] level1,
                                           input logic [10:0] level2, input logic [10:0] level3);
    if (amount >= level3) begin
      dedx_code = 2'd3;
    end else if (amount >= level2) begin
      dedx_code = 2'd2;
    end else if (amount >= level1) begin
      dedx_code = 2'd1;
    end else begin
      dedx_code = 2'd0;
    end
  endfunction

  // Window sums
  // The outer pair counts only with the five-strip window. The numerator is
  // kept as a 12-bit two's complement number.
  logic [7:0]  outer_left;
  logic [7:0]  outer_right;
  logic [10:0] denominator;
  logic [11:0] numerator;

  assign outer_left = five ? main_left2 : 8'd0;
  assign outer_right = five ? main_right2 : 8'd0;
  assign denominator = {3'd0, outer_left} + {3'd0, main_left1} + {3'd0, main_peak}
                     + {3'd0, main_right1} + {3'd0, outer_right};
  assign numerator = {4'd0, main_right1} - {4'd0, main_left1}
                   + {3'd0, outer_right, 1'b0} - {3'd0, outer_left, 1'b0};

  logic        sum_main_q;
  logic        sum_single_q;
  logic        sum_end_q;
  logic        sum_flag_q;
  logic [10:0] sum_base_q;
  logic [10:0] sum_denominator_q;
  logic [11:0] sum_numerator_q;
  logic [10:0] sum_single_addr_q;
  logic [1:0]  sum_single_dedx_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_main_q <= 1'b0;
      sum_single_q <= 1'b0;
      sum_end_q <= 1'b0;
    end else if (advance) begin
      sum_valid <= record_valid;
      sum_main_q <= record_valid & main_valid;
      sum_single_q <= record_valid & single_valid;
      sum_end_q <= record_valid & end_valid;
    end
  end

  // The base is center - 1, so that the position is base * 4 plus the pass count
  always_ff @(posedge clk) begin
    if (advance && record_valid) begin
      sum_flag_q <= end_flag;
      sum_base_q <= main_center - 11'd1;
      sum_denominator_q <= denominator;
      sum_numerator_q <= numerator;
      sum_single_addr_q <= single_addr;
      sum_single_dedx_q <= dedx_code({3'd0, single_value}, dedx1, dedx2, dedx3);
    end
  end

  // Offset tests
  // Both sides stay below 9,000 in magnitude, so 16-bit signed compares are exact.
  logic signed [15:0] scaled_numerator;
  logic signed [15:0] times1;
  logic signed [15:0] times3;
  logic signed [15:0] times5;
  logic signed [15:0] times7;
  logic [7:0]         passes;

  assign scaled_numerator = {sum_numerator_q[11], sum_numerator_q, 3'd0};
  assign times1 = {5'd0, sum_denominator_q};
  assign times3 = times1 + {4'd0, sum_denominator_q, 1'b0};
  assign times5 = times1 + {3'd0, sum_denominator_q, 2'd0};
  assign times7 = {2'd0, sum_denominator_q, 3'd0} - times1;

  // An empty window (den = 0) gives four passes, which is 4 c
  always_comb begin
    if (sum_denominator_q == 11'd0) begin
      passes = 8'b0000_1111;
    end else begin
      passes[0] = scaled_numerator >= -times7;
      passes[1] = scaled_numerator >= -times5;
      passes[2] = scaled_numerator >= -times3;
      passes[3] = scaled_numerator >= -times1;
      passes[4] = scaled_numerator >= times1;
      passes[5] = scaled_numerator >= times3;
      passes[6] = scaled_numerator >= times5;
      passes[7] = scaled_numerator >= times7;
    end
  end

  logic        final_main_q;
  logic        final_single_q;
  logic        final_end_q;
  logic        final_flag_q;
  logic [10:0] final_base_q;
  logic [7:0]  final_passes_q;
  logic [1:0]  final_main_dedx_q;
  logic [10:0] final_single_addr_q;
  logic [1:0]  final_single_dedx_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      final_main_q <= 1'b0;
      final_single_q <= 1'b0;
      final_end_q <= 1'b0;
      final_flag_q <= 1'b0;
    end else if (advance) begin
      word_valid <= sum_valid;
      final_main_q <= sum_valid & sum_main_q;
      final_single_q <= sum_valid & sum_single_q;
      final_end_q <= sum_valid & sum_end_q;
      final_flag_q <= sum_valid & sum_end_q & sum_flag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && sum_valid) begin
      final_base_q <= sum_base_q;
      final_passes_q <= passes;
      final_main_dedx_q <= dedx_code(sum_denominator_q, dedx1, dedx2, dedx3);
      final_single_addr_q <= sum_single_addr_q;
      final_single_dedx_q <= sum_single_dedx_q;
    end
  end

  // Pass count of the thermometer code
  logic [3:0] pass_count;

  assign pass_count[3] = final_passes_q[7];
  assign pass_count[2] = final_passes_q[3] & ~final_passes_q[7];
  assign pass_count[1] = (final_passes_q[1] & ~final_passes_q[3]) | (final_passes_q[5] & ~final_passes_q[7]);
  assign pass_count[0] = (final_passes_q[0] & ~final_passes_q[1]) | (final_passes_q[2] & ~final_passes_q[3])
                       | (final_passes_q[4] & ~final_passes_q[5]) | (final_passes_q[6] & ~final_passes_q[7]);

  // Centroid words
  // The sum wraps at 8192 for a center at strip 0, where the offset is never negative.
  assign word_main_valid = final_main_q;
  assign word_main_pos = {final_base_q, 2'd0} + {9'd0, pass_count};
  assign word_main_dedx = final_main_dedx_q;
  assign word_single_valid = final_single_q;
  assign word_single_pos = {final_single_addr_q, 2'd0};
  assign word_single_dedx = final_single_dedx_q;
  assign word_end_valid = final_end_q;
  assign word_end_flag = final_flag_q;

endmodule

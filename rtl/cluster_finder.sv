// The cluster finder follows one run of adjacent strips at or above T1 and
// keeps its first highest strip with the two values on each side of it. A run
// is closed by the token after it, so the token that ends an event can close
// the run before it and also a run of its own strip alone, which leaves as a
// separate single-strip record.
module cluster_finder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        token_valid,
  input  logic        token_strip,
  input  logic        token_end,
  input  logic        token_flag,
  input  logic        token_adjacent,
  input  logic [10:0] token_addr,
  input  logic [7:0]  token_height,
  input  logic [7:0]  token_pedestal,
  input  logic        token_bad,
  input  logic [8:0]  token_over1,
  input  logic [8:0]  token_over2,
  input  logic [7:0]  threshold1,
  input  logic [7:0]  threshold2,
  output logic        record_valid,
  output logic        main_valid,
  output logic [10:0] main_center,
  output logic [7:0]  main_left2,
  output logic [7:0]  main_left1,
  output logic [7:0]  main_peak,
  output logic [7:0]  main_right1,
  output logic [7:0]  main_right2,
  output logic        single_valid,
  output logic [10:0] single_addr,
  output logic [7:0]  single_value,
  output logic        end_valid,
  output logic        end_flag
);

  // Open run
  logic        run_q;
  logic [7:0]  peak_q;
  logic [10:0] center_q;
  logic [7:0]  left1_q;
  logic [7:0]  left2_q;
  logic [7:0]  right1_q;
  logic [7:0]  right2_q;
  logic [1:0]  right_count_q;
  logic [7:0]  recent1_q;
  logic [7:0]  recent2_q;

  // Strip value
  logic [8:0] difference;
  logic [7:0] token_value;

  assign difference = {1'b0, token_height} - {1'b0, token_pedestal};
  assign token_value = (token_bad || difference[8]) ? 8'd0 : difference[7:0];

  // Threshold tests
  // These compare the pulse height with the pedestal plus a threshold
  // (token_over = height - threshold, formed a stage earlier) rather than the
  // value itself, so that each test is one carry chain from the table word.
  logic       step;
  logic       member;
  logic       worthy;
  logic       higher;
  logic       extend;
  logic       start;
  logic       close_run;
  logic       keep_main;
  logic       keep_single;

  assign step = advance & token_valid;
  assign member = token_strip
                & ((threshold1 == 8'd0) | (~token_bad & ~token_over1[8] & (token_over1[7:0] >= token_pedestal)));
  assign worthy = (threshold2 == 8'd0)
                | (~token_bad & ~token_over2[8] & (token_over2[7:0] >= token_pedestal));
  assign higher = ~token_bad & ({1'b0, token_height} > ({1'b0, token_pedestal} + {1'b0, peak_q}));
  assign extend = member & token_adjacent & run_q;
  assign start = member & ~extend;
  assign close_run = run_q & ~extend;

  // Run after this token
  logic [7:0]  next_peak;
  logic [10:0] next_center;
  logic [7:0]  next_left1;
  logic [7:0]  next_left2;
  logic [7:0]  next_right1;
  logic [7:0]  next_right2;
  logic [1:0]  next_right_count;
  logic [7:0]  next_recent1;
  logic [7:0]  next_recent2;

  always_comb begin
    next_peak = peak_q;
    next_center = center_q;
    next_left1 = left1_q;
    next_left2 = left2_q;
    next_right1 = right1_q;
    next_right2 = right2_q;
    next_right_count = right_count_q;
    next_recent1 = recent1_q;
    next_recent2 = recent2_q;

    if (start) begin
      next_peak = token_value;
      next_center = token_addr;
      next_left1 = 8'd0;
      next_left2 = 8'd0;
      next_right1 = 8'd0;
      next_right2 = 8'd0;
      next_right_count = 2'd0;
      next_recent1 = token_value;
      next_recent2 = 8'd0;
    end else if (extend) begin
      // A later maximum takes its left side from the last two run strips
      if (higher) begin
        next_peak = token_value;
        next_center = token_addr;
        next_left1 = recent1_q;
        next_left2 = recent2_q;
        next_right1 = 8'd0;
        next_right2 = 8'd0;
        next_right_count = 2'd0;
      end else begin
        if (right_count_q == 2'd0) begin
          next_right1 = token_value;
        end
        if (right_count_q == 2'd1) begin
          next_right2 = token_value;
        end
        if (right_count_q != 2'd2) begin
          next_right_count = right_count_q + 2'd1;
        end
      end
      next_recent1 = token_value;
      next_recent2 = recent1_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      peak_q <= 8'd0;
      center_q <= 11'd0;
      left1_q <= 8'd0;
      left2_q <= 8'd0;
      right1_q <= 8'd0;
      right2_q <= 8'd0;
      right_count_q <= 2'd0;
      recent1_q <= 8'd0;
      recent2_q <= 8'd0;
    end else if (step) begin
      run_q <= member & ~token_end;
      peak_q <= next_peak;
      center_q <= next_center;
      left1_q <= next_left1;
      left2_q <= next_left2;
      right1_q <= next_right1;
      right2_q <= next_right2;
      right_count_q <= next_right_count;
      recent1_q <= next_recent1;
      recent2_q <= next_recent2;
    end
  end

  // Clusters closed by this token
  // The run that this token closes comes first, then a run that the end of
  // the event closes. When the token extends the run, only the second exists.
  logic peak_worthy;

  assign peak_worthy = (peak_q >= threshold2);
  assign keep_main = close_run ? peak_worthy : (extend & token_end & (higher ? worthy : peak_worthy));
  assign keep_single = start & token_end & worthy;

  // Window record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      main_valid <= 1'b0;
      single_valid <= 1'b0;
      end_valid <= 1'b0;
    end else if (advance) begin
      record_valid <= step & (keep_main | keep_single | token_end);
      main_valid <= step & keep_main;
      single_valid <= step & keep_single;
      end_valid <= step & token_end;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      main_center <= extend ? next_center : center_q;
      main_left2 <= extend ? next_left2 : left2_q;
      main_left1 <= extend ? next_left1 : left1_q;
      main_peak <= extend ? next_peak : peak_q;
      main_right1 <= extend ? next_right1 : right1_q;
      main_right2 <= extend ? next_right2 : right2_q;
      single_addr <= token_addr;
      single_value <= token_value;
      end_flag <= token_flag;
    end
  end

endmodule

// Output queue of a layer channel, up to three words in and one word out per cycle
module centroid_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        main_valid,
  input  logic [12:0] main_pos,
  input  logic [1:0]  main_dedx,
  input  logic        single_valid,
  input  logic [12:0] single_pos,
  input  logic [1:0]  single_dedx,
  input  logic        end_valid,
  input  logic        end_flag,
  input  logic        c_ready,
  output logic        c_valid,
  output logic        c_eoe,
  output logic [12:0] c_pos,
  output logic [1:0]  c_dedx,
  output logic        c_flag,
  output logic        room,
  output logic        occupied
);

  // The pipeline advances only with three free entries, so that the decision
  // needs no c_ready and the widest token still fits.
  localparam int DEPTH = 6;

  logic [2:0]  count_q;
  logic        entry_end_q [DEPTH];
  logic        entry_flag_q [DEPTH];
  logic [14:0] entry_data_q [DEPTH];

  logic        pop;
  logic        push;
  logic [2:0]  base;
  logic [1:0]  number;

  assign occupied = (count_q != 3'd0);
  assign room = (count_q <= 3'(DEPTH - 3));
  assign pop = occupied & c_ready;
  assign push = advance & (main_valid | single_valid | end_valid);
  assign base = count_q - {2'd0, pop};
  assign number = {1'b0, main_valid} + {1'b0, single_valid} + {1'b0, end_valid};

  // Words in bus order
  logic        first_end;
  logic [14:0] first_data;
  logic        second_end;
  logic [14:0] second_data;
  logic        end_word_flag;

  assign end_word_flag = end_valid & end_flag;

  always_comb begin
    if (main_valid) begin
      first_end = 1'b0;
      first_data = {main_dedx, main_pos};
    end else if (single_valid) begin
      first_end = 1'b0;
      first_data = {single_dedx, single_pos};
    end else begin
      first_end = 1'b1;
      first_data = 15'd0;
    end

    if (main_valid && single_valid) begin
      second_end = 1'b0;
      second_data = {single_dedx, single_pos};
    end else begin
      second_end = 1'b1;
      second_data = 15'd0;
    end
  end

  // Entry 0 is the head of the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 3'd0;
      for (int j = 0; j < DEPTH; j++) begin
        entry_end_q[j] <= 1'b0;
        entry_flag_q[j] <= 1'b0;
      end
    end else begin
      count_q <= base + (push ? {1'b0, number} : 3'd0);
      for (int j = 0; j < DEPTH; j++) begin
        if (push && j == int'(base)) begin
          entry_end_q[j] <= first_end;
          entry_flag_q[j] <= first_end & end_word_flag;
        end else if (push && number >= 2'd2 && j == int'(base) + 1) begin
          entry_end_q[j] <= second_end;
          entry_flag_q[j] <= second_end & end_word_flag;
        end else if (push && number == 2'd3 && j == int'(base) + 2) begin
          entry_end_q[j] <= 1'b1;
          entry_flag_q[j] <= end_word_flag;
        end else if (pop && j < DEPTH - 1) begin
          entry_end_q[j] <= entry_end_q[j + 1];
          entry_flag_q[j] <= entry_flag_q[j + 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (push && j == int'(base)) begin
        entry_data_q[j] <= first_data;
      end else if (push && number >= 2'd2 && j == int'(base) + 1) begin
        entry_data_q[j] <= second_data;
      end else if (push && number == 2'd3 && j == int'(base) + 2) begin
        entry_data_q[j] <= 15'd0;
      end else if (pop && j < DEPTH - 1) begin
        entry_data_q[j] <= entry_data_q[j + 1];
      end
    end
  end

  assign c_valid = occupied;
  assign c_eoe = entry_end_q[0];
  assign c_flag = entry_flag_q[0];
  assign c_dedx = entry_data_q[0][14:13];
  assign c_pos = entry_data_q[0][12:0];

endmodule

// One road of the road array. The slot holds the road's windows for the staged event and, per layer,
// for the event that the layer is on, and it tests every centroid of the group register against them.
// The closest in-window hit per layer is kept by a one-cycle compare-and-replace loop, and a layer's
// close copies it into the hit set of that event. Events alternate between two hit sets, so the fit
// lane reads one while the layers fill the other, and the slot stops its clock while it holds no road.
module road_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        stage_wake,
  input  logic        stage_write,
  input  logic [63:0] stage_window,
  input  logic [5:0]  stage_id,
  input  logic [4:0]  stage_mset,

  input  logic [3:0]  token_centroid,
  input  logic [3:0]  token_close,
  input  logic [3:0]  token_take,
  input  logic [3:0]  token_set,
  input  logic [51:0] token_pos,
  input  logic [51:0] held_pos,
  input  logic [7:0]  held_dedx,

  input  logic        meta_close,
  input  logic        meta_close_set,
  input  logic        meta_take,
  input  logic        staged_clear,
  input  logic        event_release,
  input  logic        release_set,

  input  logic [1:0]  read_select,
  output logic        read_road,
  output logic [5:0]  read_id,
  output logic [4:0]  read_mset,
  output logic [3:0]  read_hit,
  output logic [51:0] read_pos,
  output logic [7:0]  read_dedx
);

  logic        enable_q;
  logic        slot_clk;
  logic        live;

  logic        staged_road_q;
  logic [63:0] staged_window_q;
  logic [5:0]  staged_id_q;
  logic [4:0]  staged_mset_q;

  logic        pending_road_q;
  logic [5:0]  pending_id_q;
  logic [4:0]  pending_mset_q;

  logic [3:0]  window_road_q;
  logic [15:0] window_q [4];

  logic [3:0]  candidate_q;
  logic [6:0]  candidate_distance_q [4];

  logic [3:0]  best_q;
  logic [6:0]  best_distance_q [4];
  logic [12:0] best_pos_q [4];
  logic [1:0]  best_dedx_q [4];

  logic [1:0]  set_road_q;
  logic [5:0]  set_id_q [2];
  logic [4:0]  set_mset_q [2];
  logic [3:0]  set_hit_q [2];
  logic [12:0] set_pos_q [2][4];
  logic [1:0]  set_dedx_q [2][4];

  logic [13:0] difference [4];
  logic [6:0]  negated [4];
  logic [6:0]  distance [4];
  logic [3:0]  near;
  logic [3:0]  in_window;
  logic [3:0]  replace;
  logic [3:0]  merged;
  logic [12:0] merged_pos [4];
  logic [1:0]  merged_dedx [4];

  // Slot clock gate. A staging write is announced one cycle ahead by stage_wake, so the gate is
  // already open on the edge that stores it.
  assign live = staged_road_q | pending_road_q | (|window_road_q) | (|candidate_q) | (|best_q) | (|set_road_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= live | stage_wake | stage_write;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // staged road
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_road_q <= 1'b0;
    end else if (stage_write) begin
      staged_road_q <= 1'b1;
    end else if (staged_clear) begin
      staged_road_q <= 1'b0;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (stage_write) begin
      staged_window_q <= stage_window;
      staged_id_q <= stage_id;
      staged_mset_q <= stage_mset;
    end
  end

  // Road id and matrix set of the event between its first take and its first close. They cannot go
  // into the hit set at the take, because that set may still hold the event two back.
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_road_q <= 1'b0;
    end else if (meta_take) begin
      pending_road_q <= staged_road_q;
    end else if (meta_close) begin
      pending_road_q <= 1'b0;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (meta_take) begin
      pending_id_q <= staged_id_q;
      pending_mset_q <= staged_mset_q;
    end
  end

  // Window test and distance. A window is at most 124 quarter strips wide on either side, so only
  // differences within +-127 matter and the magnitude needs a 7-bit negation only.
  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      difference[layer] = {1'b0, token_pos[13*layer +: 13]} - {1'b0, window_q[layer][10:0], 2'b00};
      negated[layer] = -difference[layer][6:0];
      distance[layer] = difference[layer][13] ? negated[layer] : difference[layer][6:0];
      near[layer] = difference[layer][13] ? (difference[layer][12:7] == 6'h3F && difference[layer][6:0] != 7'd0) : (difference[layer][12:7] == 6'd0);
      in_window[layer] = token_centroid[layer] & window_road_q[layer] & near[layer] & (distance[layer] <= {window_q[layer][15:11], 2'b00});
    end
  end

  // closest-hit loop
  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      replace[layer] = candidate_q[layer] & (~best_q[layer] | (candidate_distance_q[layer] < best_distance_q[layer]));
      merged[layer] = replace[layer] | best_q[layer];
      merged_pos[layer] = replace[layer] ? held_pos[13*layer +: 13] : best_pos_q[layer];
      merged_dedx[layer] = replace[layer] ? held_dedx[2*layer +: 2] : best_dedx_q[layer];
    end
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_road_q <= 4'd0;
      candidate_q <= 4'd0;
      best_q <= 4'd0;
    end else begin
      for (int layer = 0; layer < 4; layer++) begin
        if (token_take[layer]) begin
          window_road_q[layer] <= staged_road_q;
        end else if (token_close[layer]) begin
          window_road_q[layer] <= 1'b0;
        end
        candidate_q[layer] <= in_window[layer];
        best_q[layer] <= merged[layer] & ~token_close[layer];
      end
    end
  end

  always_ff @(posedge slot_clk) begin
    for (int layer = 0; layer < 4; layer++) begin
      if (token_take[layer]) begin
        window_q[layer] <= staged_window_q[16*layer +: 16];
      end
      candidate_distance_q[layer] <= distance[layer];
      if (replace[layer]) begin
        best_distance_q[layer] <= candidate_distance_q[layer];
        best_pos_q[layer] <= held_pos[13*layer +: 13];
        best_dedx_q[layer] <= held_dedx[2*layer +: 2];
      end
    end
  end

  // hit sets
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_road_q <= 2'd0;
      set_hit_q[0] <= 4'd0;
      set_hit_q[1] <= 4'd0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (meta_close && meta_close_set == 1'(index)) begin
          set_road_q[index] <= pending_road_q;
        end else if (event_release && release_set == 1'(index)) begin
          set_road_q[index] <= 1'b0;
        end
        for (int layer = 0; layer < 4; layer++) begin
          if (token_close[layer] && token_set[layer] == 1'(index)) begin
            set_hit_q[index][layer] <= merged[layer];
          end
        end
      end
    end
  end

  always_ff @(posedge slot_clk) begin
    for (int index = 0; index < 2; index++) begin
      if (meta_close && meta_close_set == 1'(index)) begin
        set_id_q[index] <= pending_id_q;
        set_mset_q[index] <= pending_mset_q;
      end
      for (int layer = 0; layer < 4; layer++) begin
        if (token_close[layer] && token_set[layer] == 1'(index)) begin
          set_pos_q[index][layer] <= merged_pos[layer];
          set_dedx_q[index][layer] <= merged_dedx[layer];
        end
      end
    end
  end

  // Read port. The select is one-hot over the two hit sets and low unless this slot is read, so
  // the group combines its slots with an OR.
  always_comb begin
    read_road = (set_road_q[0] & read_select[0]) | (set_road_q[1] & read_select[1]);
    read_id = (set_id_q[0] & {6{read_select[0]}}) | (set_id_q[1] & {6{read_select[1]}});
    read_mset = (set_mset_q[0] & {5{read_select[0]}}) | (set_mset_q[1] & {5{read_select[1]}});
    read_hit = (set_hit_q[0] & {4{read_select[0]}}) | (set_hit_q[1] & {4{read_select[1]}});
    for (int layer = 0; layer < 4; layer++) begin
      read_pos[13*layer +: 13] = (set_pos_q[0][layer] & {13{read_select[0]}}) | (set_pos_q[1][layer] & {13{read_select[1]}});
      read_dedx[2*layer +: 2] = (set_dedx_q[0][layer] & {2{read_select[0]}}) | (set_dedx_q[1][layer] & {2{read_select[1]}});
    end
  end

endmodule

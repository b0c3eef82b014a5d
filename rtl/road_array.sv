// Road array. Each centroid bus enters through a two-word buffer at the array's edge, from which the
// layer's controller issues centroids, closes and window takes in stream order. Issued tokens are
// registered again for every group of four slots, the slots test them one cycle later, and a close
// reaches the hit sets two cycles after it is issued. The controller tracks the staged set and which
// layers have closed each hit set, raises ev_ready when the oldest set is complete, and the fit lane
// reads a slot through a two-stage select.
module road_array #(parameter int SLOTS = 8) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  c_valid,
  output logic [3:0]  c_ready,
  input  logic [3:0]  c_eoe,
  input  logic [51:0] c_pos,
  input  logic [7:0]  c_dedx,
  input  logic [3:0]  c_flag,

  input  logic        st_wr,
  input  logic [3:0]  st_slot,
  input  logic [63:0] st_win,
  input  logic [5:0]  st_id,
  input  logic [4:0]  st_mset,
  input  logic        st_commit,
  output logic        st_free,

  output logic        ev_ready,
  output logic [3:0]  ev_flags,
  input  logic        rd_valid,
  input  logic [3:0]  rd_slot,
  output logic        rd_road,
  output logic [5:0]  rd_id,
  output logic [4:0]  rd_mset,
  output logic [3:0]  rd_hit,
  output logic [51:0] rd_pos,
  output logic [7:0]  rd_dedx,
  input  logic        ev_release,

  output logic        busy
);

  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = (SLOTS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int READ_WIDTH = 76;

  logic        enable_q;
  logic        array_clk;
  logic        needed;

  // staging input register
  logic        stage_write_q;
  logic        stage_commit_q;
  logic [3:0]  stage_slot_q;
  logic [63:0] stage_window_q;
  logic [5:0]  stage_id_q;
  logic [4:0]  stage_mset_q;

  // edge buffer
  logic [3:0]  main_valid_q;
  logic [3:0]  main_eoe_q;
  logic [3:0]  main_flag_q;
  logic [12:0] main_pos_q [4];
  logic [1:0]  main_dedx_q [4];
  logic [3:0]  spare_valid_q;
  logic [3:0]  spare_eoe_q;
  logic [3:0]  spare_flag_q;
  logic [12:0] spare_pos_q [4];
  logic [1:0]  spare_dedx_q [4];
  logic [3:0]  accept;
  logic [3:0]  pop;

  // layer and event state
  logic [3:0]  layer_open_q;
  logic [3:0]  layer_set_q;
  logic        staged_valid_q;
  logic        staged_set_q;
  logic [3:0]  staged_taken_q;
  logic [3:0]  claimed_q [2];
  logic [3:0]  closed_q [2];
  logic [3:0]  flags_q [2];
  logic        read_set_q;
  logic [3:0]  close_delay_q;
  logic [3:0]  close_delay_set_q;
  logic        issued_q;

  logic [3:0]  take_ready;
  logic [3:0]  set_free;
  logic [3:0]  issue_centroid;
  logic [3:0]  issue_close;
  logic [3:0]  issue_take;
  logic [3:0]  first_close;
  logic        staged_clear;
  logic        meta_take;
  logic        meta_close;
  logic        meta_close_set;
  logic [51:0] issue_pos;
  logic [7:0]  issue_dedx;

  // group registers
  logic [3:0]  group_centroid_q [GROUPS];
  logic [3:0]  group_close_q [GROUPS];
  logic [3:0]  group_take_q [GROUPS];
  logic [3:0]  group_set_q [GROUPS];
  logic [51:0] group_pos_q [GROUPS];
  logic [7:0]  group_dedx_q [GROUPS];
  logic [51:0] held_pos_q [GROUPS];
  logic [7:0]  held_dedx_q [GROUPS];
  logic        group_meta_close_q [GROUPS];
  logic        group_meta_close_set_q [GROUPS];
  logic        group_meta_take_q [GROUPS];
  logic        group_staged_clear_q [GROUPS];
  logic        group_release_q [GROUPS];
  logic        group_release_set_q [GROUPS];

  // read select
  logic [READ_WIDTH-1:0] slot_read [GROUPS*GROUP_SIZE];
  logic [READ_WIDTH-1:0] group_read [GROUPS];
  logic [READ_WIDTH-1:0] group_read_q [GROUPS];
  logic [READ_WIDTH-1:0] selected;
  logic                  read_pending_q;
  logic [1:0]            read_group_q;

  // unit clock gate
  assign needed = busy | ev_ready | read_pending_q | (|c_valid) | st_commit | rd_valid | ev_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= needed;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  // Staging words have no ready, so this register runs on the free clock to catch the first write
  // after the array has gated itself off. The data part loads only with a write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write_q <= 1'b0;
      stage_commit_q <= 1'b0;
    end else begin
      stage_write_q <= st_wr;
      stage_commit_q <= st_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (st_wr) begin
      stage_slot_q <= st_slot;
      stage_window_q <= st_win;
      stage_id_q <= st_id;
      stage_mset_q <= st_mset;
    end
  end

  assign st_free = ~staged_valid_q & ~stage_commit_q;

  // edge buffer
  assign c_ready = ~spare_valid_q & {4{enable_q}};
  assign accept = c_valid & c_ready;

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid_q <= 4'd0;
      spare_valid_q <= 4'd0;
    end else begin
      for (int layer = 0; layer < 4; layer++) begin
        if (!main_valid_q[layer] || pop[layer]) begin
          main_valid_q[layer] <= spare_valid_q[layer] | accept[layer];
          spare_valid_q[layer] <= 1'b0;
        end else if (accept[layer]) begin
          spare_valid_q[layer] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge array_clk) begin
    for (int layer = 0; layer < 4; layer++) begin
      if (!main_valid_q[layer] || pop[layer]) begin
        if (spare_valid_q[layer]) begin
          main_eoe_q[layer] <= spare_eoe_q[layer];
          main_flag_q[layer] <= spare_flag_q[layer];
          main_pos_q[layer] <= spare_pos_q[layer];
          main_dedx_q[layer] <= spare_dedx_q[layer];
        end else begin
          main_eoe_q[layer] <= c_eoe[layer];
          main_flag_q[layer] <= c_flag[layer];
          main_pos_q[layer] <= c_pos[13*layer +: 13];
          main_dedx_q[layer] <= c_dedx[2*layer +: 2];
        end
      end
      if (accept[layer]) begin
        spare_eoe_q[layer] <= c_eoe[layer];
        spare_flag_q[layer] <= c_flag[layer];
        spare_pos_q[layer] <= c_pos[13*layer +: 13];
        spare_dedx_q[layer] <= c_dedx[2*layer +: 2];
      end
    end
  end

  // issue
  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      take_ready[layer] = staged_valid_q & ~staged_taken_q[layer];
      set_free[layer] = ~claimed_q[layer_set_q[layer]][layer];
      issue_centroid[layer] = layer_open_q[layer] & main_valid_q[layer] & ~main_eoe_q[layer];
      issue_close[layer] = layer_open_q[layer] & main_valid_q[layer] & main_eoe_q[layer] & set_free[layer];
      issue_take[layer] = take_ready[layer] & (~layer_open_q[layer] | issue_close[layer]);
      first_close[layer] = issue_close[layer] & (claimed_q[layer_set_q[layer]] == 4'd0);
      issue_pos[13*layer +: 13] = main_pos_q[layer];
      issue_dedx[2*layer +: 2] = main_dedx_q[layer];
    end
  end

  assign pop = issue_centroid | issue_close;
  assign staged_clear = staged_valid_q & ((staged_taken_q | issue_take) == 4'hF);
  assign meta_take = (|issue_take) & (staged_taken_q == 4'd0);
  assign meta_close = |first_close;
  assign meta_close_set = |(first_close & layer_set_q);

  // Layer and event state. The staged set index toggles at each commit and resets to 1, so the first
  // event after reset goes to hit set 0, where the read side starts.
  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      layer_open_q <= 4'd0;
      layer_set_q <= 4'd0;
      staged_valid_q <= 1'b0;
      staged_set_q <= 1'b1;
      staged_taken_q <= 4'd0;
      claimed_q[0] <= 4'd0;
      claimed_q[1] <= 4'd0;
      closed_q[0] <= 4'd0;
      closed_q[1] <= 4'd0;
      flags_q[0] <= 4'd0;
      flags_q[1] <= 4'd0;
      read_set_q <= 1'b0;
      close_delay_q <= 4'd0;
      close_delay_set_q <= 4'd0;
      issued_q <= 1'b0;
    end else begin
      for (int layer = 0; layer < 4; layer++) begin
        if (issue_take[layer]) begin
          layer_open_q[layer] <= 1'b1;
          layer_set_q[layer] <= staged_set_q;
        end else if (issue_close[layer]) begin
          layer_open_q[layer] <= 1'b0;
        end
      end

      if (stage_commit_q) begin
        staged_valid_q <= 1'b1;
        staged_set_q <= ~staged_set_q;
        staged_taken_q <= 4'd0;
      end else if (staged_clear) begin
        staged_valid_q <= 1'b0;
        staged_taken_q <= 4'd0;
      end else begin
        staged_taken_q <= staged_taken_q | issue_take;
      end

      for (int index = 0; index < 2; index++) begin
        if (ev_release && read_set_q == 1'(index)) begin
          claimed_q[index] <= 4'd0;
          closed_q[index] <= 4'd0;
        end else begin
          for (int layer = 0; layer < 4; layer++) begin
            if (issue_close[layer] && layer_set_q[layer] == 1'(index)) begin
              claimed_q[index][layer] <= 1'b1;
              flags_q[index][layer] <= main_flag_q[layer];
            end
            if (close_delay_q[layer] && close_delay_set_q[layer] == 1'(index)) begin
              closed_q[index][layer] <= 1'b1;
            end
          end
        end
      end

      if (ev_release) begin
        read_set_q <= ~read_set_q;
      end

      close_delay_q <= issue_close;
      close_delay_set_q <= layer_set_q;
      issued_q <= (|issue_centroid) | (|issue_close) | (|issue_take) | ev_release;
    end
  end

  assign ev_ready = closed_q[read_set_q] == 4'hF;
  assign ev_flags = flags_q[read_set_q];

  assign busy = staged_valid_q | (|layer_open_q) | (|claimed_q[0]) | (|claimed_q[1]) | (|main_valid_q) | (|spare_valid_q) | issued_q | (|close_delay_q) | stage_write_q | stage_commit_q;

  // Each group of slots gets its own copy of the issued tokens, so that the bus wires fan out
  // once per group and not once per slot. Synthesis must keep these copies apart.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_ff @(posedge array_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_centroid_q[group] <= 4'd0;
        group_close_q[group] <= 4'd0;
        group_take_q[group] <= 4'd0;
        group_set_q[group] <= 4'd0;
        group_meta_close_q[group] <= 1'b0;
        group_meta_close_set_q[group] <= 1'b0;
        group_meta_take_q[group] <= 1'b0;
        group_staged_clear_q[group] <= 1'b0;
        group_release_q[group] <= 1'b0;
        group_release_set_q[group] <= 1'b0;
      end else begin
        group_centroid_q[group] <= issue_centroid;
        group_close_q[group] <= issue_close;
        group_take_q[group] <= issue_take;
        group_set_q[group] <= layer_set_q;
        group_meta_close_q[group] <= meta_close;
        group_meta_close_set_q[group] <= meta_close_set;
        group_meta_take_q[group] <= meta_take;
        group_staged_clear_q[group] <= staged_clear;
        group_release_q[group] <= ev_release;
        group_release_set_q[group] <= read_set_q;
      end
    end

    always_ff @(posedge array_clk) begin
      group_pos_q[group] <= issue_pos;
      group_dedx_q[group] <= issue_dedx;
      held_pos_q[group] <= group_pos_q[group];
      held_dedx_q[group] <= group_dedx_q[group];
    end
  end

  // slots
  for (genvar slot = 0; slot < GROUPS * GROUP_SIZE; slot++) begin : g_slot
    if (slot < SLOTS) begin : g_road
      localparam int GROUP = slot / GROUP_SIZE;

      logic        read_road;
      logic [5:0]  read_id;
      logic [4:0]  read_mset;
      logic [3:0]  read_hit;
      logic [51:0] read_pos;
      logic [7:0]  read_dedx;

      road_slot u_road_slot (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .stage_wake     (st_wr && st_slot == 4'(slot)),
        .stage_write    (stage_write_q && stage_slot_q == 4'(slot)),
        .stage_window   (stage_window_q),
        .stage_id       (stage_id_q),
        .stage_mset     (stage_mset_q),
        .token_centroid (group_centroid_q[GROUP]),
        .token_close    (group_close_q[GROUP]),
        .token_take     (group_take_q[GROUP]),
        .token_set      (group_set_q[GROUP]),
        .token_pos      (group_pos_q[GROUP]),
        .held_pos       (held_pos_q[GROUP]),
        .held_dedx      (held_dedx_q[GROUP]),
        .meta_close     (group_meta_close_q[GROUP]),
        .meta_close_set (group_meta_close_set_q[GROUP]),
        .meta_take      (group_meta_take_q[GROUP]),
        .staged_clear   (group_staged_clear_q[GROUP]),
        .event_release  (group_release_q[GROUP]),
        .release_set    (group_release_set_q[GROUP]),
        .read_select    ({rd_slot == 4'(slot) && read_set_q, rd_slot == 4'(slot) && !read_set_q}),
        .read_road      (read_road),
        .read_id        (read_id),
        .read_mset      (read_mset),
        .read_hit       (read_hit),
        .read_pos       (read_pos),
        .read_dedx      (read_dedx)
      );

      assign slot_read[slot] = {read_road, read_id, read_mset, read_hit, read_pos, read_dedx};
    end else begin : g_empty
      assign slot_read[slot] = '0;
    end
  end

  // read select, first stage per group
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_read[group] = '0;
      for (int member = 0; member < GROUP_SIZE; member++) begin
        group_read[group] = group_read[group] | slot_read[GROUP_SIZE*group + member];
      end
    end
  end

  always_ff @(posedge array_clk) begin
    if (rd_valid) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_read_q[group] <= group_read[group];
      end
    end
  end

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_group_q <= 2'd0;
    end else begin
      read_pending_q <= rd_valid;
      if (rd_valid) begin
        read_group_q <= rd_slot[3:2];
      end
    end
  end

  // read select, second stage
  always_comb begin
    selected = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (read_group_q == 2'(group)) begin
        selected = group_read_q[group];
      end
    end
  end

  // Fields of an empty slot and of a layer without a hit leave as zeros.
  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_road <= 1'b0;
      rd_id <= 6'd0;
      rd_mset <= 5'd0;
      rd_hit <= 4'd0;
      rd_pos <= 52'd0;
      rd_dedx <= 8'd0;
    end else if (read_pending_q) begin
      rd_road <= selected[75];
      rd_id <= selected[75] ? selected[74:69] : 6'd0;
      rd_mset <= selected[75] ? selected[68:64] : 5'd0;
      rd_hit <= selected[75] ? selected[63:60] : 4'd0;
      for (int layer = 0; layer < 4; layer++) begin
        rd_pos[13*layer +: 13] <= (selected[75] && selected[60 + layer]) ? selected[8 + 13*layer +: 13] : 13'd0;
        rd_dedx[2*layer +: 2] <= (selected[75] && selected[60 + layer]) ? selected[2*layer +: 2] : 2'd0;
      end
    end
  end

endmodule

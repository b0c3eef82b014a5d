// The layer channel turns its strip stream into centroids and one end-of-event
// marker per event. Each word is checked against the tag of the open event,
// its group's word is read from the bad-strip and pedestal table, and the strip
// goes to the cluster finder and then through the centroid divider. The
// pipeline takes one word per cycle and only stops when the output queue runs
// short of room.
module strip_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        s_valid,
  output logic        s_ready,
  input  logic [23:0] s_data,
  input  logic        evt_valid,
  input  logic [2:0]  evt_tag,
  output logic        evt_pop,
  input  logic [7:0]  cfg_t1,
  input  logic [7:0]  cfg_t2,
  input  logic        cfg_five,
  input  logic [10:0] cfg_dedx1,
  input  logic [10:0] cfg_dedx2,
  input  logic [10:0] cfg_dedx3,
  input  logic        shadow_en,
  output logic        c_valid,
  input  logic        c_ready,
  output logic        c_eoe,
  output logic [12:0] c_pos,
  output logic [1:0]  c_dedx,
  output logic        c_flag,
  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [7:0]  tbl_addr,
  input  logic [15:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [15:0] tbl_rdata,
  output logic        cnt_strip,
  output logic        cnt_drop,
  output logic        cnt_cluster,
  output logic        cnt_mismatch,
  output logic        busy
);

  // Unit clock gate
  logic enable_q;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Pipeline control
  logic advance;
  logic front_advance;
  logic table_go;
  logic queue_room;
  logic queue_occupied;
  logic record_valid;
  logic sum_valid;
  logic word_valid;

  assign advance = enable_q & queue_room;
  assign front_advance = advance & ~table_go;

  // Input buffer
  // Two entries, so that s_ready comes straight from a register.
  logic        head_valid_q;
  logic [23:0] head_q;
  logic        tail_valid_q;
  logic [23:0] tail_q;
  logic        ready_q;
  logic        push;
  logic        take;
  logic        head_free;
  logic        tail_valid_next;

  assign s_ready = ready_q & enable_q;
  assign push = s_valid & s_ready;
  assign head_free = ~head_valid_q | take;
  assign tail_valid_next = ~head_free & (tail_valid_q | push);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid_q <= tail_valid_q | push;
      end
      tail_valid_q <= tail_valid_next;
      ready_q <= ~tail_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_free && (tail_valid_q || push)) begin
      head_q <= tail_valid_q ? tail_q : s_data;
    end
    if (!head_free && push) begin
      tail_q <= s_data;
    end
  end

  logic [10:0] head_strip;
  logic [7:0]  head_height;
  logic [2:0]  head_tag;
  logic        head_last;
  logic        head_empty;

  assign head_strip = head_q[10:0];
  assign head_height = head_q[18:11];
  assign head_tag = head_q[21:19];
  assign head_last = head_q[22];
  assign head_empty = head_q[23];

  // Event state
  logic        open_q;
  logic [2:0]  tag_q;
  logic        flag_q;
  logic        previous_valid_q;
  logic [10:0] previous_strip_q;

  // Tag and order checks
  logic [2:0] tag_distance;
  logic       tag_current;
  logic       tag_stale;
  logic       tag_newer;
  logic       in_order;
  logic       adjacent;
  logic       decode;
  logic       keep_strip;
  logic       drop_order;
  logic       end_current;
  logic       token_valid;
  logic       token_end;
  logic       close;

  assign tag_distance = head_tag - tag_q;
  assign tag_current = (tag_distance == 3'd0);
  assign tag_stale = tag_distance[2];
  assign tag_newer = ~tag_distance[2] & (tag_distance != 3'd0);
  assign in_order = ~previous_valid_q | (head_strip > previous_strip_q);
  assign adjacent = previous_valid_q & ({1'b0, head_strip} == {1'b0, previous_strip_q} + 12'd1);

  assign decode = front_advance & head_valid_q & open_q;
  assign keep_strip = tag_current & ~head_empty & in_order;
  assign drop_order = tag_current & ~head_empty & ~in_order;
  assign end_current = tag_current & (head_empty | head_last);
  assign token_end = end_current | tag_newer;
  assign token_valid = decode & (keep_strip | token_end);
  assign take = decode & ~tag_newer;
  assign close = decode & token_end;

  // Settings shadows
  logic [7:0]  t1_q;
  logic [7:0]  t2_q;
  logic        five_q;
  logic [10:0] dedx1_q;
  logic [10:0] dedx2_q;
  logic [10:0] dedx3_q;
  logic        settings_same;
  logic        drained;
  logic        open_now;

  assign settings_same = (cfg_t1 == t1_q) & (cfg_t2 == t2_q) & (cfg_five == five_q)
                       & (cfg_dedx1 == dedx1_q) & (cfg_dedx2 == dedx2_q) & (cfg_dedx3 == dedx3_q);

  // Event start
  // Each stage takes its settings from the shadows, so new settings wait
  // until the previous event has left every stage that reads them. Unchanged
  // settings let the next event start on the edge that closes the last one.
  logic read_valid_q;
  logic value_valid_q;

  assign drained = ~read_valid_q & ~value_valid_q & ~record_valid & ~sum_valid;
  assign open_now = enable_q & evt_valid & (~open_q | close)
                  & (~shadow_en | settings_same | (~open_q & drained));
  assign evt_pop = open_now;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      tag_q <= 3'd0;
      flag_q <= 1'b0;
      previous_valid_q <= 1'b0;
      previous_strip_q <= 11'd0;
    end else if (open_now) begin
      open_q <= 1'b1;
      tag_q <= evt_tag;
      flag_q <= 1'b0;
      previous_valid_q <= 1'b0;
    end else if (close) begin
      open_q <= 1'b0;
    end else begin
      if (decode && tag_stale) begin
        flag_q <= 1'b1;
      end
      if (decode && keep_strip) begin
        previous_valid_q <= 1'b1;
        previous_strip_q <= head_strip;
      end
    end
  end

  // Shadows, reset to the register defaults
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_q <= 8'd8;
      t2_q <= 8'd16;
      five_q <= 1'b0;
      dedx1_q <= 11'd64;
      dedx2_q <= 11'd160;
      dedx3_q <= 11'd320;
    end else if (open_now && shadow_en) begin
      t1_q <= cfg_t1;
      t2_q <= cfg_t2;
      five_q <= cfg_five;
      dedx1_q <= cfg_dedx1;
      dedx2_q <= cfg_dedx2;
      dedx3_q <= cfg_dedx3;
    end
  end

  // Counter pulses
  assign cnt_strip = take & ~head_empty;
  assign cnt_drop = take & (tag_stale | drop_order);
  assign cnt_mismatch = decode & (tag_stale | tag_newer) & ~flag_q;
  assign cnt_cluster = c_valid & c_ready & ~c_eoe;

  // Table read stage
  logic        read_strip_q;
  logic        read_end_q;
  logic        read_flag_q;
  logic        read_adjacent_q;
  logic [10:0] read_addr_q;
  logic [7:0]  read_height_q;
  logic [8:0]  read_over1_q;
  logic [8:0]  read_over2_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_strip_q <= 1'b0;
      read_end_q <= 1'b0;
    end else if (front_advance) begin
      read_valid_q <= token_valid;
      read_strip_q <= token_valid & keep_strip;
      read_end_q <= token_valid & token_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (token_valid) begin
      read_flag_q <= flag_q | tag_newer;
      read_adjacent_q <= adjacent;
      read_addr_q <= head_strip;
      read_height_q <= head_height;
      read_over1_q <= {1'b0, head_height} - {1'b0, t1_q};
      read_over2_q <= {1'b0, head_height} - {1'b0, t2_q};
    end
  end

  // Table access
  // The request arrives while the unit clock may be stopped, so it is taken
  // on the free-running clock. The access waits for an empty front end and
  // holds it for one cycle, because it owns the SRAM port then.
  logic        table_pending_q;
  logic        table_we_q;
  logic [7:0]  table_addr_q;
  logic [15:0] table_wdata_q;
  logic        table_read_q;
  logic        table_ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending_q <= 1'b0;
      table_we_q <= 1'b0;
    end else if (tbl_req) begin
      table_pending_q <= 1'b1;
      table_we_q <= tbl_we;
    end else if (table_go) begin
      table_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req) begin
      table_addr_q <= tbl_addr;
      table_wdata_q <= tbl_wdata;
    end
  end

  assign table_go = enable_q & table_pending_q & ~read_valid_q & ~value_valid_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_q <= 1'b0;
      table_ack_q <= 1'b0;
    end else begin
      table_read_q <= table_go;
      table_ack_q <= table_read_q;
    end
  end

  // Bad-strip and pedestal table
  // It is read on every edge for the word that the read stage holds after
  // that edge, so a stalled word is simply read again.
  logic [7:0]  ram_addr;
  logic        ram_write;
  logic [15:0] ram_rdata;

  assign ram_addr = table_go ? table_addr_q : (front_advance ? head_strip[10:3] : read_addr_q[10:3]);
  assign ram_write = table_go & table_we_q;

  sram_256x16 u_table_ram (
    .clk       (gated_clk),
    .scan_mode (scan_mode),
    .enable    (1'b1),
    .write     (ram_write),
    .addr      (ram_addr),
    .wdata     (table_wdata_q),
    .rdata     (ram_rdata)
  );

  // Value stage
  logic        value_strip_q;
  logic        value_end_q;
  logic        value_flag_q;
  logic        value_adjacent_q;
  logic [10:0] value_addr_q;
  logic [7:0]  value_height_q;
  logic [8:0]  value_over1_q;
  logic [8:0]  value_over2_q;
  logic [15:0] table_word_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid_q <= 1'b0;
      value_strip_q <= 1'b0;
      value_end_q <= 1'b0;
    end else if (advance) begin
      value_valid_q <= read_valid_q;
      value_strip_q <= read_strip_q;
      value_end_q <= read_end_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && read_valid_q) begin
      value_flag_q <= read_flag_q;
      value_adjacent_q <= read_adjacent_q;
      value_addr_q <= read_addr_q;
      value_height_q <= read_height_q;
      value_over1_q <= read_over1_q;
      value_over2_q <= read_over2_q;
    end
  end

  // Table data goes straight into a register
  always_ff @(posedge gated_clk) begin
    if ((advance && read_valid_q) || table_read_q) begin
      table_word_q <= ram_rdata;
    end
  end

  assign tbl_ack = table_ack_q;
  assign tbl_rdata = table_word_q;

  // Bad-strip bit
  logic [7:0] bad_strips;
  logic       strip_bad;

  assign bad_strips = table_word_q[7:0];
  assign strip_bad = bad_strips[value_addr_q[2:0]];

  // Clusters
  logic        main_valid;
  logic [10:0] main_center;
  logic [7:0]  main_left2;
  logic [7:0]  main_left1;
  logic [7:0]  main_peak;
  logic [7:0]  main_right1;
  logic [7:0]  main_right2;
  logic        single_valid;
  logic [10:0] single_addr;
  logic [7:0]  single_value;
  logic        end_valid;
  logic        end_flag;

  cluster_finder u_cluster_finder (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .token_valid    (value_valid_q),
    .token_strip    (value_strip_q),
    .token_end      (value_end_q),
    .token_flag     (value_flag_q),
    .token_adjacent (value_adjacent_q),
    .token_addr     (value_addr_q),
    .token_height   (value_height_q),
    .token_pedestal (table_word_q[15:8]),
    .token_bad      (strip_bad),
    .token_over1    (value_over1_q),
    .token_over2    (value_over2_q),
    .threshold1     (t1_q),
    .threshold2     (t2_q),
    .record_valid   (record_valid),
    .main_valid     (main_valid),
    .main_center    (main_center),
    .main_left2     (main_left2),
    .main_left1     (main_left1),
    .main_peak      (main_peak),
    .main_right1    (main_right1),
    .main_right2    (main_right2),
    .single_valid   (single_valid),
    .single_addr    (single_addr),
    .single_value   (single_value),
    .end_valid      (end_valid),
    .end_flag       (end_flag)
  );

  // Centroids and dE/dx
  logic        word_main_valid;
  logic [12:0] word_main_pos;
  logic [1:0]  word_main_dedx;
  logic        word_single_valid;
  logic [12:0] word_single_pos;
  logic [1:0]  word_single_dedx;
  logic        word_end_valid;
  logic        word_end_flag;

  centroid_divider u_centroid_divider (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .advance           (advance),
    .five              (five_q),
    .dedx1             (dedx1_q),
    .dedx2             (dedx2_q),
    .dedx3             (dedx3_q),
    .record_valid      (record_valid),
    .main_valid        (main_valid),
    .main_center       (main_center),
    .main_left2        (main_left2),
    .main_left1        (main_left1),
    .main_peak         (main_peak),
    .main_right1       (main_right1),
    .main_right2       (main_right2),
    .single_valid      (single_valid),
    .single_addr       (single_addr),
    .single_value      (single_value),
    .end_valid         (end_valid),
    .end_flag          (end_flag),
    .sum_valid         (sum_valid),
    .word_valid        (word_valid),
    .word_main_valid   (word_main_valid),
    .word_main_pos     (word_main_pos),
    .word_main_dedx    (word_main_dedx),
    .word_single_valid (word_single_valid),
    .word_single_pos   (word_single_pos),
    .word_single_dedx  (word_single_dedx),
    .word_end_valid    (word_end_valid),
    .word_end_flag     (word_end_flag)
  );

  // Centroid bus
  centroid_queue u_centroid_queue (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .main_valid   (word_main_valid),
    .main_pos     (word_main_pos),
    .main_dedx    (word_main_dedx),
    .single_valid (word_single_valid),
    .single_pos   (word_single_pos),
    .single_dedx  (word_single_dedx),
    .end_valid    (word_end_valid),
    .end_flag     (word_end_flag),
    .c_ready      (c_ready),
    .c_valid      (c_valid),
    .c_eoe        (c_eoe),
    .c_pos        (c_pos),
    .c_dedx       (c_dedx),
    .c_flag       (c_flag),
    .room         (queue_room),
    .occupied     (queue_occupied)
  );

  // Clock gate enable
  // A word waiting in the input buffer with no event to compare it with is
  // not work, so the gate closes until the road loader offers the event.
  logic waiting_word;
  logic work;
  logic wake;

  assign waiting_word = head_valid_q & (open_q | evt_valid);
  assign work = waiting_word | read_valid_q | value_valid_q | record_valid | sum_valid | word_valid
              | queue_occupied | table_pending_q | table_read_q | table_ack_q;
  assign wake = (s_valid & ready_q) | tbl_req | (evt_valid & ~open_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= work | wake;
    end
  end

  assign busy = waiting_word | read_valid_q | value_valid_q | record_valid | sum_valid | word_valid
              | queue_occupied;

endmodule

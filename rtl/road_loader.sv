// Road loader. Road words enter through a register whose ready is itself registered, and each kept
// road's table entry is read and written into slot k of the staged set, while roads beyond SLOTS are
// only counted. At the event's end the staged set is committed to the road array, the event tag goes
// to the four channel queues and a header to the fit lane. A new event is accepted only once the
// array has freed the staged set, so at most one event is staged.
module road_loader #(parameter int SLOTS = 8) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        r_valid,
  output logic        r_ready,
  input  logic [31:0] r_data,

  input  logic        run,
  input  logic        core_idle,
  output logic        running,

  output logic        st_wr,
  output logic [3:0]  st_slot,
  output logic [63:0] st_win,
  output logic [5:0]  st_id,
  output logic [4:0]  st_mset,
  output logic        st_commit,
  input  logic        st_free,

  output logic [3:0]  evt_valid,
  output logic [11:0] evt_tag,
  input  logic [3:0]  evt_pop,

  output logic        hdr_valid,
  input  logic        hdr_pop,
  output logic [2:0]  hdr_tag,
  output logic [3:0]  hdr_roads,
  output logic [3:0]  hdr_dropped,
  output logic        hdr_road_flag,
  output logic        hdr_after_reset,

  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [8:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [63:0] tbl_rdata,

  output logic        cnt_road,
  output logic        cnt_road_drop,
  output logic        cnt_mismatch,

  output logic        busy
);

  localparam int HEADER_DEPTH = 4;
  localparam int HEADER_WIDTH = 13;

  logic        enable_q;
  logic        loader_clk;

  // stream side
  logic        accepting_q;
  logic        open_q;
  logic [2:0]  stream_tag_q;
  logic        running_q;
  logic        handshake;
  logic [2:0]  word_tag;
  logic        word_end;
  logic        word_cut;
  logic        word_first;

  // input register
  logic        in_valid_q;
  logic        in_first_q;
  logic        in_cut_q;
  logic        in_end_q;
  logic        in_empty_q;
  logic [8:0]  in_index_q;
  logic [5:0]  in_id_q;
  logic [4:0]  in_mset_q;
  logic [2:0]  in_tag_q;

  // event being staged
  logic        event_open_q;
  logic        staging_q;
  logic        free_q;
  logic [3:0]  kept_q;
  logic [3:0]  dropped_q;
  logic        flag_q;
  logic        event_after_reset_q;
  logic [2:0]  event_tag_q;
  logic        first_event_q;

  logic        space;
  logic        start;
  logic        proceed;
  logic        consume;
  logic        cut_close;
  logic [3:0]  kept_now;
  logic        keep;
  logic        drop;
  logic        in_valid_next;
  logic        open_next;
  logic        hold_next;
  logic        running_next;
  logic        arm;

  // table and staging pipeline
  logic        ram_enable_q;
  logic        ram_write_q;
  logic [8:0]  ram_addr_q;
  logic [63:0] ram_wdata_q;
  logic [63:0] ram_rdata;
  logic [63:0] ram_data_q;
  logic        stage1_write_q;
  logic        stage1_commit_q;
  logic        stage1_table_q;
  logic [3:0]  stage1_slot_q;
  logic [5:0]  stage1_id_q;
  logic [4:0]  stage1_mset_q;
  logic        stage2_write_q;
  logic        stage2_commit_q;
  logic        stage2_table_q;
  logic        stage2_read_q;
  logic [3:0]  stage2_slot_q;
  logic [5:0]  stage2_id_q;
  logic [4:0]  stage2_mset_q;
  logic        stage3_write_q;
  logic        stage3_commit_q;
  logic        stage3_table_q;
  logic [3:0]  stage3_slot_q;
  logic [5:0]  stage3_id_q;
  logic [4:0]  stage3_mset_q;
  logic        stage4_commit_q;

  // queues
  logic [1:0]  queue_count_q [4];
  logic [2:0]  queue_q [4][2];
  logic [3:0]  queue_pop;
  logic [2:0]  header_count_q;
  logic [HEADER_WIDTH-1:0] header_q [HEADER_DEPTH];
  logic [HEADER_WIDTH-1:0] header_in;
  logic        header_pop;

  // unit clock gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= busy | (running_q & ~run) | (~running_q & run & core_idle) | r_valid | tbl_req;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  // stream handshake
  assign word_tag = r_data[29:27];
  assign word_end = r_data[30] | r_data[31];
  assign r_ready = accepting_q & enable_q;
  assign handshake = r_valid & r_ready;
  assign word_cut = open_q & (word_tag != stream_tag_q);
  assign word_first = ~open_q | word_cut;

  // event start and progress
  assign space = (queue_count_q[0] != 2'd2) & (queue_count_q[1] != 2'd2) & (queue_count_q[2] != 2'd2) & (queue_count_q[3] != 2'd2) & (header_count_q != 3'(HEADER_DEPTH));
  assign cut_close = in_valid_q & in_first_q & event_open_q;
  assign start = in_valid_q & in_first_q & ~event_open_q & ~staging_q & free_q & space;
  assign proceed = in_valid_q & ~in_first_q;
  assign consume = start | proceed;
  assign kept_now = start ? 4'd0 : kept_q;
  assign keep = consume & ~in_empty_q & (kept_now < 4'(SLOTS));
  assign drop = consume & ~in_empty_q & ~(kept_now < 4'(SLOTS));

  // Ready is a register, so it is decided one cycle ahead. It falls behind any word that ends or cuts
  // an event, and also while the first word of an event waits, which costs one cycle per event.
  assign in_valid_next = handshake | (in_valid_q & ~consume);
  assign open_next = handshake ? ~word_end : open_q;
  assign hold_next = handshake ? word_first : (in_valid_q & ~consume & in_first_q);
  assign running_next = running_q ? (run | open_next | in_valid_next) : (run & core_idle);
  assign arm = ~staging_q & ~start & free_q & space & run & running_next;

  always_ff @(posedge loader_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting_q <= 1'b0;
      open_q <= 1'b0;
      stream_tag_q <= 3'd0;
      running_q <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      accepting_q <= ~hold_next & (open_next | (arm & ~in_valid_next));
      open_q <= open_next;
      running_q <= running_next;
      in_valid_q <= in_valid_next;
      if (handshake) begin
        stream_tag_q <= word_tag;
      end
    end
  end

  assign running = running_q;

  always_ff @(posedge loader_clk) begin
    if (handshake) begin
      in_first_q <= word_first;
      in_cut_q <= word_cut;
      in_end_q <= word_end;
      in_empty_q <= r_data[31];
      in_index_q <= r_data[8:0];
      in_id_q <= r_data[14:9];
      in_mset_q <= r_data[19:15];
      in_tag_q <= word_tag;
    end
  end

  // Event bookkeeping. The array is far away, so st_free is registered here, and staging is held
  // for one cycle after the commit so that the stale copy cannot start the next event.
  always_ff @(posedge loader_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open_q <= 1'b0;
      staging_q <= 1'b0;
      kept_q <= 4'd0;
      dropped_q <= 4'd0;
      flag_q <= 1'b0;
      event_after_reset_q <= 1'b0;
      event_tag_q <= 3'd0;
      first_event_q <= 1'b1;
    end else if (start) begin
      event_open_q <= ~in_end_q;
      staging_q <= 1'b1;
      kept_q <= {3'd0, keep};
      dropped_q <= {3'd0, drop};
      flag_q <= in_cut_q | (~first_event_q & (in_tag_q != 3'(event_tag_q + 3'd1)));
      event_after_reset_q <= first_event_q;
      event_tag_q <= in_tag_q;
      first_event_q <= 1'b0;
    end else begin
      if (cut_close) begin
        event_open_q <= 1'b0;
        flag_q <= 1'b1;
      end else if (proceed && in_end_q) begin
        event_open_q <= 1'b0;
      end
      if (keep) begin
        kept_q <= kept_q + 4'd1;
      end
      if (drop && dropped_q != 4'd15) begin
        dropped_q <= dropped_q + 4'd1;
      end
      if (stage4_commit_q) begin
        staging_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge loader_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q <= 1'b0;
    end else begin
      free_q <= st_free;
    end
  end

  assign cnt_road = consume & ~in_empty_q;
  assign cnt_road_drop = drop;
  assign cnt_mismatch = stage3_commit_q & flag_q;

  // Table requests are single-cycle pulses that wake the gate only for the next cycle, so the
  // registers in front of the SRAM run on the free clock and load only when an access starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable_q <= 1'b0;
      ram_write_q <= 1'b0;
      stage1_table_q <= 1'b0;
    end else begin
      ram_enable_q <= keep | tbl_req;
      ram_write_q <= tbl_req & tbl_we;
      stage1_table_q <= tbl_req;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req) begin
      ram_addr_q <= tbl_addr;
      ram_wdata_q <= tbl_wdata;
    end else if (keep) begin
      ram_addr_q <= in_index_q;
    end
  end

  // pipeline, first stage
  always_ff @(posedge loader_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_write_q <= 1'b0;
      stage1_commit_q <= 1'b0;
    end else begin
      stage1_write_q <= keep;
      stage1_commit_q <= (consume & in_end_q) | cut_close;
    end
  end

  always_ff @(posedge loader_clk) begin
    stage1_slot_q <= kept_now;
    stage1_id_q <= in_id_q;
    stage1_mset_q <= in_mset_q;
  end

  sram_512x64 u_table_ram (
    .clk       (loader_clk),
    .scan_mode (scan_mode),
    .enable    (ram_enable_q),
    .write     (ram_write_q),
    .addr      (ram_addr_q),
    .wdata     (ram_wdata_q),
    .rdata     (ram_rdata)
  );

  // pipeline, second and third stage
  always_ff @(posedge loader_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_write_q <= 1'b0;
      stage2_commit_q <= 1'b0;
      stage2_table_q <= 1'b0;
      stage2_read_q <= 1'b0;
      stage3_write_q <= 1'b0;
      stage3_commit_q <= 1'b0;
      stage3_table_q <= 1'b0;
      stage4_commit_q <= 1'b0;
    end else begin
      stage2_write_q <= stage1_write_q;
      stage2_commit_q <= stage1_commit_q;
      stage2_table_q <= stage1_table_q;
      stage2_read_q <= ram_enable_q & ~ram_write_q;
      stage3_write_q <= stage2_write_q;
      stage3_commit_q <= stage2_commit_q;
      stage3_table_q <= stage2_table_q;
      stage4_commit_q <= stage3_commit_q;
    end
  end

  always_ff @(posedge loader_clk) begin
    stage2_slot_q <= stage1_slot_q;
    stage2_id_q <= stage1_id_q;
    stage2_mset_q <= stage1_mset_q;
    stage3_slot_q <= stage2_slot_q;
    stage3_id_q <= stage2_id_q;
    stage3_mset_q <= stage2_mset_q;
    if (stage2_read_q) begin
      ram_data_q <= ram_rdata;
    end
  end

  assign st_wr = stage3_write_q;
  assign st_slot = stage3_slot_q;
  assign st_win = ram_data_q;
  assign st_id = stage3_id_q;
  assign st_mset = stage3_mset_q;
  assign st_commit = stage3_commit_q;
  assign tbl_ack = stage3_table_q;
  assign tbl_rdata = ram_data_q;

  // event queues to the channels
  assign queue_pop = evt_pop & evt_valid;

  always_ff @(posedge loader_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int layer = 0; layer < 4; layer++) begin
        queue_count_q[layer] <= 2'd0;
      end
    end else begin
      for (int layer = 0; layer < 4; layer++) begin
        queue_count_q[layer] <= queue_count_q[layer] + {1'b0, stage3_commit_q} - {1'b0, queue_pop[layer]};
      end
    end
  end

  always_ff @(posedge loader_clk) begin
    for (int layer = 0; layer < 4; layer++) begin
      if (queue_pop[layer]) begin
        queue_q[layer][0] <= queue_q[layer][1];
      end
      if (stage3_commit_q) begin
        queue_q[layer][queue_count_q[layer][0] ^ queue_pop[layer]] <= event_tag_q;
      end
    end
  end

  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      evt_valid[layer] = queue_count_q[layer] != 2'd0;
      evt_tag[3*layer +: 3] = queue_q[layer][0];
    end
  end

  // header queue to the fit lane
  assign header_in = {event_tag_q, kept_q, dropped_q, flag_q, event_after_reset_q};
  assign header_pop = hdr_pop & hdr_valid;

  always_ff @(posedge loader_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count_q <= 3'd0;
    end else begin
      header_count_q <= header_count_q + {2'd0, stage3_commit_q} - {2'd0, header_pop};
    end
  end

  always_ff @(posedge loader_clk) begin
    if (header_pop) begin
      for (int index = 0; index < HEADER_DEPTH - 1; index++) begin
        header_q[index] <= header_q[index + 1];
      end
    end
    if (stage3_commit_q) begin
      header_q[2'(header_count_q - {2'd0, header_pop})] <= header_in;
    end
  end

  assign hdr_valid = header_count_q != 3'd0;
  assign hdr_tag = header_q[0][12:10];
  assign hdr_roads = header_q[0][9:6];
  assign hdr_dropped = header_q[0][5:2];
  assign hdr_road_flag = header_q[0][1];
  assign hdr_after_reset = header_q[0][0];

  assign busy = open_q | in_valid_q | event_open_q | staging_q | stage1_write_q | stage1_commit_q | stage1_table_q | stage2_write_q | stage2_commit_q | stage2_table_q | stage3_write_q | stage3_commit_q | stage3_table_q | (queue_count_q[0] != 2'd0) | (queue_count_q[1] != 2'd0) | (queue_count_q[2] != 2'd0) | (queue_count_q[3] != 2'd0) | hdr_valid;

endmodule

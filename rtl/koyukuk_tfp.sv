// Koyukuk-TFP track-fit macro.
// Four strip channels find centroids, the road loader stages each event's
// windows into the road array, which keeps the closest hit per road and layer,
// and the fit lane fits every road and writes two result words per road and a
// trailer per event into result_out. cfg_regs and core_status hold the
// settings, counters and table access.
module koyukuk_tfp #(
  parameter int SLOTS = 6
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic        strip0_valid,
  output logic        strip0_ready,
  input  logic [23:0] strip0_data,
  input  logic        strip1_valid,
  output logic        strip1_ready,
  input  logic [23:0] strip1_data,
  input  logic        strip2_valid,
  output logic        strip2_ready,
  input  logic [23:0] strip2_data,
  input  logic        strip3_valid,
  output logic        strip3_ready,
  input  logic [23:0] strip3_data,

  input  logic        road_valid,
  output logic        road_ready,
  input  logic [31:0] road_data,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_data,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic        core_reset_n;
  logic        cfg_reset_n;

  // Channels
  logic [3:0]  channel_s_ready;
  logic [3:0]  channel_busy;
  logic [3:0]  evt_valid;
  logic [11:0] evt_tag;
  logic [3:0]  evt_pop;
  logic [3:0]  c_valid;
  logic [3:0]  c_ready;
  logic [3:0]  c_eoe;
  logic [51:0] c_pos;
  logic [7:0]  c_dedx;
  logic [3:0]  c_flag;
  logic [3:0]  channel_tbl_req;
  logic [3:0]  channel_tbl_ack;
  logic [63:0] channel_tbl_rdata;
  logic [3:0]  cnt_strip;
  logic [3:0]  cnt_drop;
  logic [3:0]  cnt_cluster;
  logic [3:0]  cnt_channel_mismatch;

  // Road loader
  logic        loader_r_ready;
  logic        run;
  logic        loader_idle;
  logic        running;
  logic        st_wr;
  logic [3:0]  st_slot;
  logic [63:0] st_win;
  logic [5:0]  st_id;
  logic [4:0]  st_mset;
  logic        st_commit;
  logic        st_free;
  logic        hdr_valid;
  logic        hdr_pop;
  logic [2:0]  hdr_tag;
  logic [3:0]  hdr_roads;
  logic [3:0]  hdr_dropped;
  logic        hdr_road_flag;
  logic        hdr_after_reset;
  logic        loader_tbl_req;
  logic        loader_tbl_ack;
  logic [63:0] loader_tbl_rdata;
  logic        cnt_road;
  logic        cnt_road_drop;
  logic        cnt_road_mismatch;
  logic        loader_busy;

  // Road array and fit lane
  logic        ev_ready;
  logic [3:0]  ev_flags;
  logic        rd_valid;
  logic [3:0]  rd_slot;
  logic        rd_road;
  logic [5:0]  rd_id;
  logic [4:0]  rd_mset;
  logic [3:0]  rd_hit;
  logic [51:0] rd_pos;
  logic [7:0]  rd_dedx;
  logic        ev_release;
  logic        array_busy;
  logic        w_valid;
  logic        w_ready;
  logic [31:0] w_data;
  logic        coord_tbl_req;
  logic        coord_tbl_ack;
  logic [63:0] coord_tbl_rdata;
  logic        matrix_tbl_req;
  logic        matrix_tbl_ack;
  logic [63:0] matrix_tbl_rdata;
  logic        cnt_fit;
  logic        cnt_refit;
  logic        cnt_fail;
  logic        cnt_event;
  logic        fit_busy;

  // Result stream
  logic        result_out_valid;

  // Settings, requests and status
  logic [31:0] cfg_t1;
  logic [31:0] cfg_t2;
  logic [3:0]  cfg_five;
  logic [43:0] cfg_dedx1;
  logic [43:0] cfg_dedx2;
  logic [43:0] cfg_dedx3;
  logic [15:0] cfg_chi2_thr;
  logic [15:0] cfg_beam_r;
  logic [15:0] cfg_beam_phi;
  logic        shadow_en;
  logic        core_idle;
  logic        core_in_reset;
  logic        req;
  logic        req_command;
  logic        req_clear_counters;
  logic        req_clear_sticky;
  logic [2:0]  req_table;
  logic        table_write;
  logic [8:0]  table_addr;
  logic [63:0] table_wdata;
  logic        req_write;
  logic [8:0]  req_addr;
  logic [63:0] req_wdata;
  logic        ack;
  logic        ack_error;
  logic [63:0] ack_rdata;
  logic [6:0]  stat_addr;
  logic [15:0] stat_rdata;

  // Scan
  logic [7:0]  scan_tail;

  // Reset synchronizers
  reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_rst_sync_cfg (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_reset_n)
  );

  // Stream handshakes at the ports
  // Readies and valids are forced low while the core is in reset, because
  // some units reset their enable and ready registers high.
  assign strip0_ready = channel_s_ready[0] & core_reset_n;
  assign strip1_ready = channel_s_ready[1] & core_reset_n;
  assign strip2_ready = channel_s_ready[2] & core_reset_n;
  assign strip3_ready = channel_s_ready[3] & core_reset_n;
  assign road_ready = loader_r_ready & core_reset_n;
  assign result_valid = result_out_valid & core_reset_n;

  // Strip channels
  strip_channel u_channel0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .s_valid      (strip0_valid),
    .s_ready      (channel_s_ready[0]),
    .s_data       (strip0_data),
    .evt_valid    (evt_valid[0]),
    .evt_tag      (evt_tag[2:0]),
    .evt_pop      (evt_pop[0]),
    .cfg_t1       (cfg_t1[7:0]),
    .cfg_t2       (cfg_t2[7:0]),
    .cfg_five     (cfg_five[0]),
    .cfg_dedx1    (cfg_dedx1[10:0]),
    .cfg_dedx2    (cfg_dedx2[10:0]),
    .cfg_dedx3    (cfg_dedx3[10:0]),
    .shadow_en    (shadow_en),
    .c_valid      (c_valid[0]),
    .c_ready      (c_ready[0]),
    .c_eoe        (c_eoe[0]),
    .c_pos        (c_pos[12:0]),
    .c_dedx       (c_dedx[1:0]),
    .c_flag       (c_flag[0]),
    .tbl_req      (channel_tbl_req[0]),
    .tbl_we       (table_write),
    .tbl_addr     (table_addr[7:0]),
    .tbl_wdata    (table_wdata[15:0]),
    .tbl_ack      (channel_tbl_ack[0]),
    .tbl_rdata    (channel_tbl_rdata[15:0]),
    .cnt_strip    (cnt_strip[0]),
    .cnt_drop     (cnt_drop[0]),
    .cnt_cluster  (cnt_cluster[0]),
    .cnt_mismatch (cnt_channel_mismatch[0]),
    .busy         (channel_busy[0])
  );

  strip_channel u_channel1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .s_valid      (strip1_valid),
    .s_ready      (channel_s_ready[1]),
    .s_data       (strip1_data),
    .evt_valid    (evt_valid[1]),
    .evt_tag      (evt_tag[5:3]),
    .evt_pop      (evt_pop[1]),
    .cfg_t1       (cfg_t1[15:8]),
    .cfg_t2       (cfg_t2[15:8]),
    .cfg_five     (cfg_five[1]),
    .cfg_dedx1    (cfg_dedx1[21:11]),
    .cfg_dedx2    (cfg_dedx2[21:11]),
    .cfg_dedx3    (cfg_dedx3[21:11]),
    .shadow_en    (shadow_en),
    .c_valid      (c_valid[1]),
    .c_ready      (c_ready[1]),
    .c_eoe        (c_eoe[1]),
    .c_pos        (c_pos[25:13]),
    .c_dedx       (c_dedx[3:2]),
    .c_flag       (c_flag[1]),
    .tbl_req      (channel_tbl_req[1]),
    .tbl_we       (table_write),
    .tbl_addr     (table_addr[7:0]),
    .tbl_wdata    (table_wdata[15:0]),
    .tbl_ack      (channel_tbl_ack[1]),
    .tbl_rdata    (channel_tbl_rdata[31:16]),
    .cnt_strip    (cnt_strip[1]),
    .cnt_drop     (cnt_drop[1]),
    .cnt_cluster  (cnt_cluster[1]),
    .cnt_mismatch (cnt_channel_mismatch[1]),
    .busy         (channel_busy[1])
  );

  strip_channel u_channel2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .s_valid      (strip2_valid),
    .s_ready      (channel_s_ready[2]),
    .s_data       (strip2_data),
    .evt_valid    (evt_valid[2]),
    .evt_tag      (evt_tag[8:6]),
    .evt_pop      (evt_pop[2]),
    .cfg_t1       (cfg_t1[23:16]),
    .cfg_t2       (cfg_t2[23:16]),
    .cfg_five     (cfg_five[2]),
    .cfg_dedx1    (cfg_dedx1[32:22]),
    .cfg_dedx2    (cfg_dedx2[32:22]),
    .cfg_dedx3    (cfg_dedx3[32:22]),
    .shadow_en    (shadow_en),
    .c_valid      (c_valid[2]),
    .c_ready      (c_ready[2]),
    .c_eoe        (c_eoe[2]),
    .c_pos        (c_pos[38:26]),
    .c_dedx       (c_dedx[5:4]),
    .c_flag       (c_flag[2]),
    .tbl_req      (channel_tbl_req[2]),
    .tbl_we       (table_write),
    .tbl_addr     (table_addr[7:0]),
    .tbl_wdata    (table_wdata[15:0]),
    .tbl_ack      (channel_tbl_ack[2]),
    .tbl_rdata    (channel_tbl_rdata[47:32]),
    .cnt_strip    (cnt_strip[2]),
    .cnt_drop     (cnt_drop[2]),
    .cnt_cluster  (cnt_cluster[2]),
    .cnt_mismatch (cnt_channel_mismatch[2]),
    .busy         (channel_busy[2])
  );

  strip_channel u_channel3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .s_valid      (strip3_valid),
    .s_ready      (channel_s_ready[3]),
    .s_data       (strip3_data),
    .evt_valid    (evt_valid[3]),
    .evt_tag      (evt_tag[11:9]),
    .evt_pop      (evt_pop[3]),
    .cfg_t1       (cfg_t1[31:24]),
    .cfg_t2       (cfg_t2[31:24]),
    .cfg_five     (cfg_five[3]),
    .cfg_dedx1    (cfg_dedx1[43:33]),
    .cfg_dedx2    (cfg_dedx2[43:33]),
    .cfg_dedx3    (cfg_dedx3[43:33]),
    .shadow_en    (shadow_en),
    .c_valid      (c_valid[3]),
    .c_ready      (c_ready[3]),
    .c_eoe        (c_eoe[3]),
    .c_pos        (c_pos[51:39]),
    .c_dedx       (c_dedx[7:6]),
    .c_flag       (c_flag[3]),
    .tbl_req      (channel_tbl_req[3]),
    .tbl_we       (table_write),
    .tbl_addr     (table_addr[7:0]),
    .tbl_wdata    (table_wdata[15:0]),
    .tbl_ack      (channel_tbl_ack[3]),
    .tbl_rdata    (channel_tbl_rdata[63:48]),
    .cnt_strip    (cnt_strip[3]),
    .cnt_drop     (cnt_drop[3]),
    .cnt_cluster  (cnt_cluster[3]),
    .cnt_mismatch (cnt_channel_mismatch[3]),
    .busy         (channel_busy[3])
  );

  // Road loader
  road_loader #(
    .SLOTS (SLOTS)
  ) u_road_loader (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .r_valid         (road_valid),
    .r_ready         (loader_r_ready),
    .r_data          (road_data),
    .run             (run),
    .core_idle       (loader_idle),
    .running         (running),
    .st_wr           (st_wr),
    .st_slot         (st_slot),
    .st_win          (st_win),
    .st_id           (st_id),
    .st_mset         (st_mset),
    .st_commit       (st_commit),
    .st_free         (st_free),
    .evt_valid       (evt_valid),
    .evt_tag         (evt_tag),
    .evt_pop         (evt_pop),
    .hdr_valid       (hdr_valid),
    .hdr_pop         (hdr_pop),
    .hdr_tag         (hdr_tag),
    .hdr_roads       (hdr_roads),
    .hdr_dropped     (hdr_dropped),
    .hdr_road_flag   (hdr_road_flag),
    .hdr_after_reset (hdr_after_reset),
    .tbl_req         (loader_tbl_req),
    .tbl_we          (table_write),
    .tbl_addr        (table_addr),
    .tbl_wdata       (table_wdata),
    .tbl_ack         (loader_tbl_ack),
    .tbl_rdata       (loader_tbl_rdata),
    .cnt_road        (cnt_road),
    .cnt_road_drop   (cnt_road_drop),
    .cnt_mismatch    (cnt_road_mismatch),
    .busy            (loader_busy)
  );

  // Road array
  road_array #(
    .SLOTS (SLOTS)
  ) u_road_array (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .c_valid    (c_valid),
    .c_ready    (c_ready),
    .c_eoe      (c_eoe),
    .c_pos      (c_pos),
    .c_dedx     (c_dedx),
    .c_flag     (c_flag),
    .st_wr      (st_wr),
    .st_slot    (st_slot),
    .st_win     (st_win),
    .st_id      (st_id),
    .st_mset    (st_mset),
    .st_commit  (st_commit),
    .st_free    (st_free),
    .ev_ready   (ev_ready),
    .ev_flags   (ev_flags),
    .rd_valid   (rd_valid),
    .rd_slot    (rd_slot),
    .rd_road    (rd_road),
    .rd_id      (rd_id),
    .rd_mset    (rd_mset),
    .rd_hit     (rd_hit),
    .rd_pos     (rd_pos),
    .rd_dedx    (rd_dedx),
    .ev_release (ev_release),
    .busy       (array_busy)
  );

  // Fit lane
  fit_lane #(
    .SLOTS (SLOTS)
  ) u_fit_lane (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .hdr_valid        (hdr_valid),
    .hdr_pop          (hdr_pop),
    .hdr_tag          (hdr_tag),
    .hdr_roads        (hdr_roads),
    .hdr_dropped      (hdr_dropped),
    .hdr_road_flag    (hdr_road_flag),
    .hdr_after_reset  (hdr_after_reset),
    .ev_ready         (ev_ready),
    .ev_flags         (ev_flags),
    .rd_valid         (rd_valid),
    .rd_slot          (rd_slot),
    .rd_road          (rd_road),
    .rd_id            (rd_id),
    .rd_mset          (rd_mset),
    .rd_hit           (rd_hit),
    .rd_pos           (rd_pos),
    .rd_dedx          (rd_dedx),
    .ev_release       (ev_release),
    .cfg_chi2_thr     (cfg_chi2_thr),
    .cfg_beam_r       (cfg_beam_r),
    .cfg_beam_phi     (cfg_beam_phi),
    .shadow_en        (shadow_en),
    .w_valid          (w_valid),
    .w_ready          (w_ready),
    .w_data           (w_data),
    .coord_tbl_req    (coord_tbl_req),
    .coord_tbl_we     (table_write),
    .coord_tbl_addr   (table_addr),
    .coord_tbl_wdata  (table_wdata),
    .coord_tbl_ack    (coord_tbl_ack),
    .coord_tbl_rdata  (coord_tbl_rdata),
    .matrix_tbl_req   (matrix_tbl_req),
    .matrix_tbl_we    (table_write),
    .matrix_tbl_addr  (table_addr),
    .matrix_tbl_wdata (table_wdata),
    .matrix_tbl_ack   (matrix_tbl_ack),
    .matrix_tbl_rdata (matrix_tbl_rdata),
    .cnt_fit          (cnt_fit),
    .cnt_refit        (cnt_refit),
    .cnt_fail         (cnt_fail),
    .cnt_event        (cnt_event),
    .busy             (fit_busy)
  );

  // Result buffer
  result_out u_result_out (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .w_valid      (w_valid),
    .w_ready      (w_ready),
    .w_data       (w_data),
    .result_valid (result_out_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .busy         ()
  );

  // Configuration registers
  cfg_regs #(
    .SLOTS (SLOTS)
  ) u_cfg_regs (
    .cfg_clk            (cfg_clk),
    .rst_n              (cfg_reset_n),
    .scan_en            (scan_en),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .run                (run),
    .cfg_t1             (cfg_t1),
    .cfg_t2             (cfg_t2),
    .cfg_five           (cfg_five),
    .cfg_dedx1          (cfg_dedx1),
    .cfg_dedx2          (cfg_dedx2),
    .cfg_dedx3          (cfg_dedx3),
    .cfg_chi2_thr       (cfg_chi2_thr),
    .cfg_beam_r         (cfg_beam_r),
    .cfg_beam_phi       (cfg_beam_phi),
    .req                (req),
    .req_command        (req_command),
    .req_clear_counters (req_clear_counters),
    .req_clear_sticky   (req_clear_sticky),
    .req_table          (req_table),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .ack                (ack),
    .ack_error          (ack_error),
    .ack_rdata          (ack_rdata),
    .stat_addr          (stat_addr),
    .stat_rdata         (stat_rdata),
    .core_idle          (core_idle),
    .running            (running),
    .core_in_reset      (core_in_reset)
  );

  // Counters, status and table routing
  core_status u_core_status (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .cnt_strip            (cnt_strip),
    .cnt_drop             (cnt_drop),
    .cnt_cluster          (cnt_cluster),
    .cnt_channel_mismatch (cnt_channel_mismatch),
    .cnt_road             (cnt_road),
    .cnt_road_drop        (cnt_road_drop),
    .cnt_road_mismatch    (cnt_road_mismatch),
    .cnt_fit              (cnt_fit),
    .cnt_refit            (cnt_refit),
    .cnt_fail             (cnt_fail),
    .cnt_event            (cnt_event),
    .w_valid              (w_valid),
    .w_ready              (w_ready),
    .w_type               (w_data[31:30]),
    .w_flags              (w_data[22:14]),
    .channel_busy         (channel_busy),
    .evt_valid            (evt_valid),
    .loader_busy          (loader_busy),
    .array_busy           (array_busy),
    .fit_busy             (fit_busy),
    .hdr_valid            (hdr_valid),
    .run                  (run),
    .running              (running),
    .core_idle            (core_idle),
    .loader_idle          (loader_idle),
    .shadow_en            (shadow_en),
    .core_in_reset        (core_in_reset),
    .req                  (req),
    .req_command          (req_command),
    .req_clear_counters   (req_clear_counters),
    .req_clear_sticky     (req_clear_sticky),
    .req_table            (req_table),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .ack                  (ack),
    .ack_error            (ack_error),
    .ack_rdata            (ack_rdata),
    .tbl_write            (table_write),
    .tbl_addr             (table_addr),
    .tbl_wdata            (table_wdata),
    .channel_tbl_req      (channel_tbl_req),
    .channel_tbl_ack      (channel_tbl_ack),
    .channel_tbl_rdata    (channel_tbl_rdata),
    .loader_tbl_req       (loader_tbl_req),
    .loader_tbl_ack       (loader_tbl_ack),
    .loader_tbl_rdata     (loader_tbl_rdata),
    .coord_tbl_req        (coord_tbl_req),
    .coord_tbl_ack        (coord_tbl_ack),
    .coord_tbl_rdata      (coord_tbl_rdata),
    .matrix_tbl_req       (matrix_tbl_req),
    .matrix_tbl_ack       (matrix_tbl_ack),
    .matrix_tbl_rdata     (matrix_tbl_rdata),
    .stat_addr            (stat_addr),
    .stat_rdata           (stat_rdata)
  );

  // Scan outputs
  // The tie cells stand in for the last flop of each chain, which the flow
  // connects to B after stitching.
  sg13g2_tielo u_scan_tail0 (
    .L_LO (scan_tail[0])
  );

  sg13g2_and2_1 u_scan_out_gate0 (
    .A (scan_mode),
    .B (scan_tail[0]),
    .X (scan_out[0])
  );

  sg13g2_tielo u_scan_tail1 (
    .L_LO (scan_tail[1])
  );

  sg13g2_and2_1 u_scan_out_gate1 (
    .A (scan_mode),
    .B (scan_tail[1]),
    .X (scan_out[1])
  );

  sg13g2_tielo u_scan_tail2 (
    .L_LO (scan_tail[2])
  );

  sg13g2_and2_1 u_scan_out_gate2 (
    .A (scan_mode),
    .B (scan_tail[2]),
    .X (scan_out[2])
  );

  sg13g2_tielo u_scan_tail3 (
    .L_LO (scan_tail[3])
  );

  sg13g2_and2_1 u_scan_out_gate3 (
    .A (scan_mode),
    .B (scan_tail[3]),
    .X (scan_out[3])
  );

  sg13g2_tielo u_scan_tail4 (
    .L_LO (scan_tail[4])
  );

  sg13g2_and2_1 u_scan_out_gate4 (
    .A (scan_mode),
    .B (scan_tail[4]),
    .X (scan_out[4])
  );

  sg13g2_tielo u_scan_tail5 (
    .L_LO (scan_tail[5])
  );

  sg13g2_and2_1 u_scan_out_gate5 (
    .A (scan_mode),
    .B (scan_tail[5]),
    .X (scan_out[5])
  );

  sg13g2_tielo u_scan_tail6 (
    .L_LO (scan_tail[6])
  );

  sg13g2_and2_1 u_scan_out_gate6 (
    .A (scan_mode),
    .B (scan_tail[6]),
    .X (scan_out[6])
  );

  sg13g2_tielo u_scan_tail7 (
    .L_LO (scan_tail[7])
  );

  sg13g2_and2_1 u_scan_out_gate7 (
    .A (scan_mode),
    .B (scan_tail[7]),
    .X (scan_out[7])
  );

endmodule

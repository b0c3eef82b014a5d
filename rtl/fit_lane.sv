// Fit lane. It starts an event when its header and its closed hit set are both there, and fits
// the event's roads in slot order on a fixed schedule, one road or refit entering at most every
// 16 cycles, so that two passes overlap without needing a table or a multiplier in the same
// cycle. A pass ends in cycle 26 with a result, which goes to the output register or waits in a
// two-entry store, or with a refit, which takes the next free entry. A road enters only when a
// store entry is free for its result, so a stall on w_ready holds back new roads, never the
// pipeline.
module fit_lane #(
  parameter int SLOTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        hdr_valid,
  output logic        hdr_pop,
  input  logic [2:0]  hdr_tag,
  input  logic [3:0]  hdr_roads,
  input  logic [3:0]  hdr_dropped,
  input  logic        hdr_road_flag,
  input  logic        hdr_after_reset,

  input  logic        ev_ready,
  input  logic [3:0]  ev_flags,
  output logic        rd_valid,
  output logic [3:0]  rd_slot,
  input  logic        rd_road,
  input  logic [5:0]  rd_id,
  input  logic [4:0]  rd_mset,
  input  logic [3:0]  rd_hit,
  input  logic [51:0] rd_pos,
  input  logic [7:0]  rd_dedx,
  output logic        ev_release,

  input  logic [15:0] cfg_chi2_thr,
  input  logic [15:0] cfg_beam_r,
  input  logic [15:0] cfg_beam_phi,
  input  logic        shadow_en,

  output logic        w_valid,
  input  logic        w_ready,
  output logic [31:0] w_data,

  input  logic        coord_tbl_req,
  input  logic        coord_tbl_we,
  input  logic [8:0]  coord_tbl_addr,
  input  logic [63:0] coord_tbl_wdata,
  output logic        coord_tbl_ack,
  output logic [63:0] coord_tbl_rdata,
  input  logic        matrix_tbl_req,
  input  logic        matrix_tbl_we,
  input  logic [8:0]  matrix_tbl_addr,
  input  logic [63:0] matrix_tbl_wdata,
  output logic        matrix_tbl_ack,
  output logic [63:0] matrix_tbl_rdata,

  output logic        cnt_fit,
  output logic        cnt_refit,
  output logic        cnt_fail,
  output logic        cnt_event,
  output logic        busy
);

  typedef struct packed {
    logic        parity;
    logic        refit;
    logic [3:0]  hits;
    logic [3:0]  used;
    logic        fitted;
    logic        four;
    logic        second_reference;
    logic        column_0_layer_1;
    logic        column_1_layer_2;
    logic [1:0]  excluded;
    logic [1:0]  dedx_max;
    logic [7:0]  dedx;
    logic [5:0]  id;
    logic [4:0]  mset;
    logic [51:0] pos;
  } road_t;

  function automatic logic signed [15:0] clamp_16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -40'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [12:0] clamp_13(input logic signed [15:0] value);
    if (value > 16'sd4095) begin
      return 13'h0fff;
    end
    if (value < -16'sd4096) begin
      return 13'h1000;
    end
    return value[12:0];
  endfunction

  function automatic logic [8:0] clamp_9(input logic signed [15:0] value);
    if (value > 16'sd255) begin
      return 9'h0ff;
    end
    if (value < -16'sd256) begin
      return 9'h100;
    end
    return value[8:0];
  endfunction

  function automatic logic [1:0] largest_dedx(input logic [3:0] used, input logic [7:0] dedx);
    logic [1:0] largest;
    largest = 2'd0;
    for (int layer = 0; layer < 4; layer++) begin
      if (used[layer] && dedx[2*layer +: 2] > largest) begin
        largest = dedx[2*layer +: 2];
      end
    end
    return largest;
  endfunction

  // clock gate

  logic enable_q;
  logic lane_active;
  logic wake;
  logic gated_clk;

  assign wake = (hdr_valid & ev_ready) | coord_tbl_req | matrix_tbl_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= lane_active | wake;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // table requests

  // A request is a single pulse that may arrive while the gate is closed, so it is caught by
  // free-running registers and performed once the gate has opened.
  logic        table_pending_q;
  logic        table_matrix_q;
  logic        table_write_q;
  logic [8:0]  table_addr_q;
  logic [63:0] table_wdata_q;
  logic        table_issue;
  logic [2:0]  table_stage_q;

  assign table_issue = table_pending_q & enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending_q <= 1'b0;
      table_matrix_q <= 1'b0;
      table_write_q <= 1'b0;
      table_addr_q <= 9'd0;
    end else if (coord_tbl_req | matrix_tbl_req) begin
      table_pending_q <= 1'b1;
      table_matrix_q <= matrix_tbl_req;
      table_write_q <= matrix_tbl_req ? matrix_tbl_we : coord_tbl_we;
      table_addr_q <= matrix_tbl_req ? matrix_tbl_addr : coord_tbl_addr;
    end else if (table_issue) begin
      table_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (coord_tbl_req | matrix_tbl_req) begin
      table_wdata_q <= matrix_tbl_req ? matrix_tbl_wdata : coord_tbl_wdata;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_stage_q <= 3'd0;
    end else begin
      table_stage_q <= {table_stage_q[1:0], table_issue};
    end
  end

  // events

  logic            start;
  logic            start_parity_q;
  logic            output_parity_q;
  logic [1:0]      event_valid_q;
  logic [1:0][2:0] event_tag_q;
  logic [1:0][3:0] event_roads_q;
  logic [1:0][3:0] event_remaining_q;
  logic [1:0][3:0] event_dropped_q;
  logic [1:0][3:0] event_flags_q;
  logic [1:0]      event_road_flag_q;
  logic [1:0]      event_after_reset_q;
  logic [1:0][15:0] event_threshold_q;
  logic [1:0][15:0] event_beam_r_q;
  logic [1:0][15:0] event_beam_phi_q;
  logic            issue_busy_q;
  logic            issue_parity_q;
  logic [3:0]      slots_left_q;
  logic [3:0]      next_slot_q;
  logic            release_q;
  logic            guard_q;
  logic            load_second;
  logic            load_trailer;

  // The array's ev_ready may still show the released set in the cycle after ev_release, so a new
  // event waits for that cycle too (issue_busy_q falls only after guard_q).
  assign start = enable_q & hdr_valid & ev_ready & ~issue_busy_q & ~(&event_valid_q);
  assign hdr_pop = start;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_parity_q <= 1'b0;
      output_parity_q <= 1'b0;
      event_valid_q <= 2'b00;
      event_tag_q <= '0;
      event_roads_q <= '0;
      event_remaining_q <= '0;
      event_dropped_q <= '0;
      event_flags_q <= '0;
      event_road_flag_q <= 2'b00;
      event_after_reset_q <= 2'b00;
      event_threshold_q <= {2{16'hffff}};
      event_beam_r_q <= '0;
      event_beam_phi_q <= '0;
    end else begin
      if (load_second) begin
        event_remaining_q[output_parity_q] <= event_remaining_q[output_parity_q] - 4'd1;
      end

      if (load_trailer) begin
        event_valid_q[output_parity_q] <= 1'b0;
        output_parity_q <= ~output_parity_q;
      end

      // header and shadow copy
      if (start) begin
        start_parity_q <= ~start_parity_q;
        event_valid_q[start_parity_q] <= 1'b1;
        event_tag_q[start_parity_q] <= hdr_tag;
        event_roads_q[start_parity_q] <= hdr_roads;
        event_remaining_q[start_parity_q] <= hdr_roads;
        event_dropped_q[start_parity_q] <= hdr_dropped;
        event_flags_q[start_parity_q] <= ev_flags;
        event_road_flag_q[start_parity_q] <= hdr_road_flag;
        event_after_reset_q[start_parity_q] <= hdr_after_reset;
        if (shadow_en) begin
          event_threshold_q[start_parity_q] <= cfg_chi2_thr;
          event_beam_r_q[start_parity_q] <= cfg_beam_r;
          event_beam_phi_q[start_parity_q] <= cfg_beam_phi;
        end else begin
          event_threshold_q[start_parity_q] <= event_threshold_q[~start_parity_q];
          event_beam_r_q[start_parity_q] <= event_beam_r_q[~start_parity_q];
          event_beam_phi_q[start_parity_q] <= event_beam_phi_q[~start_parity_q];
        end
      end
    end
  end

  // entry of roads and refits

  logic [26:0] stage_q;
  logic [2:0]  refit_stage_q;
  logic [2:0]  parity_stage_q;
  logic [1:0]  last_stage_q;
  logic        spacing_ok;
  logic [3:0]  issue_slots;
  logic        issue_open;
  logic        entry_road;
  logic        entry_refit;
  logic [3:0]  entry_slot;
  logic        entry_parity;
  logic        refit_pending_q;
  logic        refit_now;
  logic        refit_possible;
  logic        result_now;
  logic [1:0]  outstanding_q;
  logic        rd_valid_q;
  logic [3:0]  rd_slot_q;

  // A pass uses each table and multiplier within a window of 16 cycles, so passes that enter 16
  // or more cycles apart never need one in the same cycle. No road enters while a four-hit pass
  // decides on its refit, so that a refit goes first. The decision itself comes too late in the
  // cycle to gate the entry.
  assign spacing_ok = ~(|stage_q[14:0]);
  assign issue_slots = start ? hdr_roads : slots_left_q;
  assign issue_open = start | issue_busy_q;
  assign entry_refit = spacing_ok & refit_pending_q;
  assign entry_road = spacing_ok & ~refit_pending_q & ~refit_possible & issue_open & (issue_slots != 4'd0) & (outstanding_q != 2'd2);
  assign entry_slot = start ? 4'd0 : next_slot_q;
  assign entry_parity = start ? start_parity_q : issue_parity_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
      refit_stage_q <= 3'b000;
      parity_stage_q <= 3'b000;
      last_stage_q <= 2'b00;
      rd_valid_q <= 1'b0;
      rd_slot_q <= 4'd0;
      issue_busy_q <= 1'b0;
      issue_parity_q <= 1'b0;
      slots_left_q <= 4'd0;
      next_slot_q <= 4'd0;
      release_q <= 1'b0;
      guard_q <= 1'b0;
    end else begin
      stage_q <= {stage_q[25:0], entry_road | entry_refit};
      refit_stage_q <= {refit_stage_q[1:0], entry_refit};
      parity_stage_q <= {parity_stage_q[1:0], entry_parity};
      last_stage_q <= {last_stage_q[0], entry_road & (issue_slots == 4'd1)};
      rd_valid_q <= entry_road;
      if (entry_road) begin
        rd_slot_q <= entry_slot;
      end

      // slots of the issuing event
      if (start) begin
        issue_busy_q <= 1'b1;
        issue_parity_q <= start_parity_q;
      end else if (guard_q) begin
        issue_busy_q <= 1'b0;
      end
      if (entry_road) begin
        slots_left_q <= issue_slots - 4'd1;
        next_slot_q <= entry_slot + 4'd1;
      end else if (start) begin
        slots_left_q <= hdr_roads;
        next_slot_q <= 4'd0;
      end

      // release once the last slot's hit set has arrived, at once for an event without roads
      release_q <= (start & (hdr_roads == 4'd0)) | (stage_q[1] & last_stage_q[1]);
      guard_q <= release_q;
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_slot = rd_slot_q;
  assign ev_release = release_q;

  // road registers

  road_t refit_road_q;
  road_t arriving;
  road_t early_q;
  road_t late_q;
  logic [3:0] arriving_hits;
  logic [2:0] arriving_count;
  logic [1:0] arriving_missing;

  // cycle 2: hit set from the array, or the held road of a refit
  always_comb begin
    arriving_hits = rd_road ? rd_hit : 4'd0;
    arriving_count = 3'(arriving_hits[0]) + 3'(arriving_hits[1]) + 3'(arriving_hits[2]) + 3'(arriving_hits[3]);
    arriving_missing = 2'd0;
    for (int layer = 0; layer < 4; layer++) begin
      if (!arriving_hits[layer]) begin
        arriving_missing = 2'(layer);
      end
    end
  end

  always_comb begin
    if (refit_stage_q[2]) begin
      arriving = refit_road_q;
    end else begin
      arriving.parity = parity_stage_q[2];
      arriving.refit = 1'b0;
      arriving.hits = arriving_hits;
      arriving.used = (arriving_count >= 3'd3) ? arriving_hits : 4'd0;
      arriving.excluded = (arriving_count == 3'd3) ? arriving_missing : 2'd0;
      arriving.fitted = 1'b0;
      arriving.four = 1'b0;
      arriving.second_reference = 1'b0;
      arriving.column_0_layer_1 = 1'b0;
      arriving.column_1_layer_2 = 1'b0;
      arriving.dedx_max = 2'd0;
      arriving.dedx = rd_dedx;
      arriving.id = rd_id;
      arriving.mset = rd_mset;
      arriving.pos = rd_pos;
    end
  end

  // The early copy serves cycles 3 to 16 and the late copy cycles 13 to 26, so that each copy is
  // free again when the next pass writes it.
  always_ff @(posedge gated_clk) begin
    if (stage_q[2]) begin
      early_q <= arriving;
      early_q.fitted <= |arriving.used;
      early_q.four <= &arriving.used;
      early_q.second_reference <= ~arriving.used[0];
      early_q.column_0_layer_1 <= (&arriving.used) | arriving.excluded[1];
      early_q.column_1_layer_2 <= (&arriving.used) | (arriving.excluded == 2'd3);
      early_q.dedx_max <= largest_dedx(arriving.used, arriving.dedx);
    end
    if (stage_q[12]) begin
      late_q <= early_q;
    end
  end

  // coordinate and matrix tables

  logic        coord_enable_q;
  logic        coord_write_q;
  logic [8:0]  coord_addr_q;
  logic [63:0] coord_rdata;
  logic [63:0] coord_data_q;
  logic        matrix_enable_q;
  logic        matrix_write_q;
  logic [8:0]  matrix_addr_q;
  logic [63:0] matrix_rdata;
  logic [63:0] matrix_data_q;
  logic        coord_read;
  logic [8:0]  coord_read_addr;
  logic        matrix_read;
  logic [3:0]  matrix_read_word;

  // Coordinates are read twice, in cycles 3 to 6 for phi and in cycles 11 to 14 for the radius
  // terms of the residuals, one used layer per cycle.
  always_comb begin
    coord_read = 1'b0;
    coord_read_addr = {2'd0, arriving.pos[12:6]};
    if (stage_q[2]) begin
      coord_read = arriving.used[0];
    end
    for (int layer = 0; layer < 4; layer++) begin
      if ((layer != 0 && stage_q[2 + layer]) || stage_q[10 + layer]) begin
        coord_read = early_q.used[layer];
        coord_read_addr = {2'(layer), early_q.pos[13*layer + 6 +: 7]};
      end
    end
  end

  // Matrix rows 2, 1 and 0 are read in cycles 6 to 8, and the weights of the used layers in
  // cycles 14 to 17. A three-hit matrix keeps rows 0 and 1 in one word, which is read twice.
  always_comb begin
    matrix_read = 1'b0;
    matrix_read_word = 4'd0;
    if (early_q.four) begin
      matrix_read = |stage_q[7:5];
      matrix_read_word = stage_q[5] ? 4'd2 : (stage_q[6] ? 4'd1 : 4'd0);
    end else if (early_q.fitted) begin
      matrix_read = |stage_q[7:5];
      matrix_read_word = stage_q[5] ? 4'd5 + {1'b0, early_q.excluded, 1'b0} : 4'd4 + {1'b0, early_q.excluded, 1'b0};
    end
    for (int layer = 0; layer < 4; layer++) begin
      if (stage_q[13 + layer]) begin
        matrix_read = early_q.used[layer];
        matrix_read_word = 4'(layer);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      coord_enable_q <= 1'b0;
      coord_write_q <= 1'b0;
      coord_addr_q <= 9'd0;
      matrix_enable_q <= 1'b0;
      matrix_write_q <= 1'b0;
      matrix_addr_q <= 9'd0;
    end else begin
      if (table_issue & ~table_matrix_q) begin
        coord_enable_q <= 1'b1;
        coord_write_q <= table_write_q;
        coord_addr_q <= table_addr_q;
      end else begin
        coord_enable_q <= coord_read;
        coord_write_q <= 1'b0;
        if (coord_read) begin
          coord_addr_q <= coord_read_addr;
        end
      end

      if (table_issue & table_matrix_q) begin
        matrix_enable_q <= 1'b1;
        matrix_write_q <= table_write_q;
        matrix_addr_q <= table_addr_q;
      end else begin
        matrix_enable_q <= matrix_read;
        matrix_write_q <= 1'b0;
        if (matrix_read) begin
          matrix_addr_q <= {early_q.mset, matrix_read_word};
        end
      end
    end
  end

  sram_512x64 u_coord_ram (
    .clk       (gated_clk),
    .scan_mode (scan_mode),
    .enable    (coord_enable_q),
    .write     (coord_write_q),
    .addr      (coord_addr_q),
    .wdata     (table_wdata_q),
    .rdata     (coord_rdata)
  );

  sram_512x64 u_matrix_ram (
    .clk       (gated_clk),
    .scan_mode (scan_mode),
    .enable    (matrix_enable_q),
    .write     (matrix_write_q),
    .addr      (matrix_addr_q),
    .wdata     (table_wdata_q),
    .rdata     (matrix_rdata)
  );

  // read data, two cycles after the read cycle
  always_ff @(posedge gated_clk) begin
    coord_data_q <= coord_rdata;
    matrix_data_q <= matrix_rdata;
  end

  assign coord_tbl_ack = table_stage_q[2] & ~table_matrix_q;
  assign coord_tbl_rdata = coord_data_q;
  assign matrix_tbl_ack = table_stage_q[2] & table_matrix_q;
  assign matrix_tbl_rdata = matrix_data_q;

  // phi, cycles 5 to 8

  logic        phi_step_q;
  logic [3:0]  phi_layer_q;
  logic        phi_first_q;
  logic [5:0]  phi_offset_q;
  logic [15:0] phi_base;
  logic [15:0] phi_value;
  logic [15:0] phi_reference_q;
  logic [15:0] dphi_q [1:3];

  // The layer, offset and reference flag of the next phi step are registered a cycle ahead.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phi_step_q <= 1'b0;
      phi_layer_q <= 4'd0;
      phi_first_q <= 1'b0;
      phi_offset_q <= 6'd0;
    end else begin
      phi_step_q <= 1'b0;
      phi_layer_q <= 4'd0;
      for (int layer = 0; layer < 4; layer++) begin
        if (stage_q[4 + layer]) begin
          phi_step_q <= early_q.used[layer];
          phi_layer_q <= 4'd1 << layer;
          phi_first_q <= (layer == 0) ? 1'b1 : ((layer == 1) & early_q.second_reference);
          phi_offset_q <= early_q.pos[13*layer +: 6];
        end
      end
    end
  end

  // Subtracting the reference phi here gives dphi in the same cycle. Whole multiples of 64 pass
  // through the rounding of slope x offset unchanged, so the result is the same as rounding first.
  assign phi_base = phi_first_q ? 16'd0 : phi_reference_q;
  assign phi_value = 16'((22'(signed'(coord_data_q[31:16]) * signed'({1'b0, phi_offset_q})) + 22'd32 + {coord_data_q[15:0], 6'd0} - {phi_base, 6'd0}) >> 6);

  always_ff @(posedge gated_clk) begin
    if (phi_step_q) begin
      if (phi_first_q) begin
        phi_reference_q <= phi_value;
      end
      for (int layer = 1; layer < 4; layer++) begin
        if (phi_layer_q[layer]) begin
          dphi_q[layer] <= phi_first_q ? 16'd0 : phi_value;
        end
      end
    end
  end

  // operand selects

  // Every multiplier registers its operands and the recoded digits of its multiplier, so the
  // cycles below are those in which the sources are picked. The picks are one-hot flags,
  // registered a cycle earlier, each source gated by its flag and the gated sources ORed.
  typedef struct packed {
    logic row_low;
    logic row_high;
    logic dphi_1;
    logic dphi_2;
    logic kappa_new;
    logic kappa_held;
    logic weighted;
  } select_a_t;

  typedef struct packed {
    logic       row_low;
    logic       row_high;
    logic       dphi_2;
    logic       dphi_3_new;
    logic       dphi_3_held;
    logic       difference;
    logic [3:1] difference_layer;
  } select_b_t;

  typedef struct packed {
    logic row_new;
    logic row_held;
    logic beam;
    logic weight;
    logic weight_3;
  } select_c_t;

  function automatic logic [15:0] masked(input logic enable, input logic [15:0] value);
    return enable ? value : 16'd0;
  endfunction

  select_a_t          select_a_q;
  select_b_t          select_b_q;
  select_c_t          select_c_q;
  logic               rows_next;
  logic               upper_next;
  logic signed [15:0] left [3];
  logic signed [15:0] right [3];
  logic signed [23:0] low_partial [3];
  logic signed [23:0] high_partial [3];
  logic signed [31:0] product_a_q;
  logic signed [31:0] product_c_q;
  logic signed [15:0] parameter_value;
  logic signed [15:0] kappa_q;
  logic signed [15:0] phirel_q;
  logic signed [15:0] b_q;
  logic signed [15:0] sine_q;
  logic signed [15:0] difference_dphi;
  logic signed [15:0] difference_value;
  logic signed [15:0] residual_value;
  logic signed [15:0] residual_q [3];
  logic signed [15:0] weighted_value;
  logic [3:0]         used_late;
  logic               parity_late;

  assign used_late = late_q.used;
  assign parity_late = late_q.parity;

  // The matrix columns belong to the used layers above the reference, in order. Column 0 is
  // layer 1 or 2, column 1 is layer 2 or 3, and column 2 (four-hit only) is layer 3. A
  // three-hit matrix has row 1 in the upper half of the word read twice.
  assign rows_next = (|stage_q[9:7]) & early_q.fitted;
  assign upper_next = stage_q[8] & ~early_q.four;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_a_q <= '0;
      select_b_q <= '0;
      select_c_q <= '0;
    end else begin
      select_a_q.row_low <= rows_next & ~upper_next;
      select_a_q.row_high <= rows_next & upper_next;
      select_a_q.dphi_1 <= rows_next & early_q.column_0_layer_1;
      select_a_q.dphi_2 <= rows_next & ~early_q.column_0_layer_1;
      select_a_q.kappa_new <= stage_q[12] & early_q.used[0];
      select_a_q.kappa_held <= |(stage_q[15:13] & early_q.used[3:1]);
      select_a_q.weighted <= |(stage_q[21:18] & used_late);

      select_b_q.row_low <= rows_next & ~upper_next;
      select_b_q.row_high <= rows_next & upper_next;
      select_b_q.dphi_2 <= rows_next & early_q.column_1_layer_2;
      select_b_q.dphi_3_new <= stage_q[7] & early_q.fitted & ~early_q.column_1_layer_2;
      select_b_q.dphi_3_held <= (|stage_q[9:8]) & early_q.fitted & ~early_q.column_1_layer_2;
      select_b_q.difference <= |(stage_q[15:12] & early_q.used);
      select_b_q.difference_layer <= stage_q[15:13];

      select_c_q.row_new <= stage_q[7] & early_q.four;
      select_c_q.row_held <= (|stage_q[9:8]) & early_q.four;
      select_c_q.beam <= stage_q[14] & early_q.fitted;
      select_c_q.weight <= |(stage_q[17:15] & used_late[2:0]);
      select_c_q.weight_3 <= stage_q[18] & used_late[3];
    end
  end

  // e of the layer whose residual products are picked now (layer 0 is always the reference
  // when it is used)
  always_comb begin
    difference_dphi = 16'sd0;
    for (int layer = 1; layer < 4; layer++) begin
      difference_dphi = difference_dphi | masked(select_b_q.difference_layer[layer], dphi_q[layer]);
    end
  end

  assign difference_value = clamp_16(40'(phirel_q) - 40'(difference_dphi));
  assign weighted_value = clamp_16(40'(product_c_q >>> 6));

  // Cycles 8 to 10: rows 2, 1 and 0 against the dphi columns, one row a cycle. The dphi of layer
  // 3 comes straight from the phi step in cycle 8.
  // Cycles 13 to 16: kappa x rsq on A and e x r on B, one layer a cycle from the second
  // coordinate read. The kappa of cycle 13 comes straight from its row sum.
  // Cycles 15 to 19: beam spot on C, then c x res, with each residual straight from its sum.
  // Cycles 19 to 22: t x res on A, with t straight from the product of C.
  // The rounding constants are added where the partial products are summed.
  always_comb begin
    left[0] = masked(select_a_q.row_low, matrix_data_q[15:0])
              | masked(select_a_q.row_high, matrix_data_q[47:32])
              | masked(select_a_q.kappa_new, parameter_value)
              | masked(select_a_q.kappa_held, kappa_q)
              | masked(select_a_q.weighted, weighted_value);
    right[0] = masked(select_a_q.dphi_1, dphi_q[1])
               | masked(select_a_q.dphi_2, dphi_q[2])
               | masked(select_a_q.kappa_new | select_a_q.kappa_held, coord_data_q[63:48])
               | masked(select_a_q.weighted, residual_q[2]);

    left[1] = masked(select_b_q.row_low, matrix_data_q[31:16])
              | masked(select_b_q.row_high, matrix_data_q[63:48])
              | masked(select_b_q.difference, difference_value);
    right[1] = masked(select_b_q.dphi_2, dphi_q[2])
               | masked(select_b_q.dphi_3_new, phi_value)
               | masked(select_b_q.dphi_3_held, dphi_q[3])
               | masked(select_b_q.difference, coord_data_q[47:32]);

    left[2] = masked(select_c_q.row_new | select_c_q.row_held, matrix_data_q[47:32])
              | masked(select_c_q.beam, sine_q)
              | masked(select_c_q.weight, matrix_data_q[63:48])
              | masked(select_c_q.weight_3, matrix_data_q[15:0]);
    right[2] = masked(select_c_q.row_new, phi_value)
               | masked(select_c_q.row_held, dphi_q[3])
               | masked(select_c_q.beam, event_beam_r_q[early_q.parity])
               | masked(select_c_q.weight | select_c_q.weight_3, residual_value);
  end

  fit_multiplier u_multiplier_a (
    .clk          (gated_clk),
    .multiplicand (left[0]),
    .multiplier   (right[0]),
    .low_partial  (low_partial[0]),
    .high_partial (high_partial[0])
  );

  fit_multiplier u_multiplier_b (
    .clk          (gated_clk),
    .multiplicand (left[1]),
    .multiplier   (right[1]),
    .low_partial  (low_partial[1]),
    .high_partial (high_partial[1])
  );

  fit_multiplier u_multiplier_c (
    .clk          (gated_clk),
    .multiplicand (left[2]),
    .multiplier   (right[2]),
    .low_partial  (low_partial[2]),
    .high_partial (high_partial[2])
  );

  // whole products of A for the chi-square, and of C with the rounding constant of the beam spot
  // (cycle 17) or of t
  // The sums of partial products here and below are registered in every cycle, without an
  // enable, which would only lengthen their paths, and are read in the cycles that need them.
  always_ff @(posedge gated_clk) begin
    product_c_q <= (32'(high_partial[2]) <<< 8) + 32'(low_partial[2]) + (stage_q[17] ? 32'sd8192 : 32'sd32);
    product_a_q <= (32'(high_partial[0]) <<< 8) + 32'(low_partial[0]);
  end

  // parameters, cycles 10 to 14

  // A row's three products are summed in two steps, the high and the low partial products on
  // their own and then together, and the sum is registered before its rounding shift and
  // saturation. The low sum carries the 512 that makes the shift by 10 round half up.
  logic signed [25:0] row_high_q;
  logic signed [25:0] row_low_q;
  logic signed [35:0] row_sum_q;

  assign parameter_value = clamp_16(40'(row_sum_q >>> 10));

  always_ff @(posedge gated_clk) begin
    row_high_q <= 26'(high_partial[0]) + 26'(high_partial[1]) + 26'(high_partial[2]);
    row_low_q <= 26'(low_partial[0]) + 26'(low_partial[1]) + 26'(low_partial[2]) + 26'sd512;
    row_sum_q <= (36'(row_high_q) <<< 8) + 36'(row_low_q);

    if (stage_q[12]) begin
      phirel_q <= parameter_value;
    end
    if (stage_q[13]) begin
      kappa_q <= parameter_value;
    end
    if (stage_q[14]) begin
      b_q <= parameter_value;
    end
  end

  // residuals and beam spot, cycles 13 to 21

  // A residual is summed straight from the partial products of A and B, in the cycle in which
  // their products would be formed, and registered before its saturation. A product rounded half
  // up by 11 bits is (high >>> 3) + (low >>> 11) + round, where round (0 to 2) is the carry out of
  // high[2:0] + low[10:8] + 4, because the lower bits of low cannot carry into bit 11. Each
  // residual is kept for three cycles, until A multiplies it by t.
  function automatic logic signed [23:0] rounded_product(input logic signed [23:0] high, input logic signed [23:0] low);
    logic [1:0] round;
    round = 2'((5'(high[2:0]) + 5'(low[10:8]) + 5'd4) >> 3);
    return (high >>> 3) + (low >>> 11) + signed'({22'd0, round});
  endfunction

  logic signed [23:0] residual_sum_q;
  logic [11:0]        phi0_field_q;
  logic [8:0]         kappa_field_q;
  logic [7:0]         sine_index_q;
  logic signed [15:0] sine_value;
  logic signed [18:0] beam_sum_q;
  logic [12:0]        b_field_q;

  sine_table u_sine_table (
    .index (sine_index_q),
    .value (sine_value)
  );

  assign residual_value = clamp_16(40'(residual_sum_q));

  always_ff @(posedge gated_clk) begin
    residual_sum_q <= 24'(b_q) - rounded_product(high_partial[0], low_partial[0]) + rounded_product(high_partial[1], low_partial[1]);

    if (stage_q[13]) begin
      phi0_field_q <= 12'((phi_reference_q + phirel_q + 16'd8) >> 4);
      sine_index_q <= 8'((event_beam_phi_q[early_q.parity] - phi_reference_q - phirel_q + 16'd128) >> 8);
    end

    if (stage_q[14]) begin
      kappa_field_q <= clamp_9(16'((17'(kappa_q) + 17'sd1) >>> 1));
      sine_q <= sine_value;
    end

    residual_q[0] <= residual_value;
    residual_q[1] <= residual_q[0];
    residual_q[2] <= residual_q[1];

    beam_sum_q <= 19'(b_q) + 19'(product_c_q >>> 14);
    if (stage_q[19]) begin
      b_field_q <= clamp_13(clamp_16(40'(beam_sum_q)));
    end
  end

  // chi-square, cycles 21 to 25

  // The largest term is found from pairwise comparisons, each made when the later term arrives,
  // so that no register waits on a comparison and a multiplexer in one cycle. A later layer wins
  // only if its term is strictly larger than every earlier one, so a tie keeps the lower layer.
  // The earlier terms pass along a short shift register.
  logic signed [25:0] chi_high_q;
  logic signed [26:0] chi_low_q;
  logic signed [25:0] chi_shifted_q;
  logic signed [31:0] term_q [3];
  logic [2:0]         above;
  logic               above_1_0_q;
  logic               above_2_0_q;
  logic               above_2_1_q;
  logic [2:0]         above_3_q;
  logic [1:0]         worst_layer;

  always_comb begin
    for (int age = 0; age < 3; age++) begin
      above[age] = product_a_q > term_q[age];
    end
  end

  // The terms are summed from the partial products of A, the high and the low ones apart, and the
  // two sums are added in cycle 25. The low sum starts at 512 for the rounding. The sum is kept
  // shifted by 10, and its saturation is left to the decision.
  always_ff @(posedge gated_clk) begin
    chi_high_q <= (stage_q[21] ? 26'sd0 : chi_high_q) + 26'(high_partial[0]);
    chi_low_q <= (stage_q[21] ? 27'sd512 : chi_low_q) + 27'(low_partial[0]);
    chi_shifted_q <= 26'(((36'(chi_high_q) <<< 8) + 36'(chi_low_q)) >>> 10);

    term_q[0] <= product_a_q;
    term_q[1] <= term_q[0];
    term_q[2] <= term_q[1];

    if (stage_q[23]) begin
      above_1_0_q <= above[0];
    end
    if (stage_q[24]) begin
      above_2_0_q <= above[1];
      above_2_1_q <= above[0];
    end

    if (stage_q[25]) begin
      above_3_q <= above;
    end
  end

  // the worst layer, in the decision cycle
  always_comb begin
    if (&above_3_q) begin
      worst_layer = 2'd3;
    end else if (above_2_0_q & above_2_1_q & ~above_3_q[0]) begin
      worst_layer = 2'd2;
    end else if (above_1_0_q & ~above_2_1_q & ~above_3_q[1]) begin
      worst_layer = 2'd1;
    end else begin
      worst_layer = 2'd0;
    end
  end

  // decision and result store, cycle 26

  logic        failed_late;
  logic        chi2_negative;
  logic        chi2_saturated;
  logic        chi2_over;
  logic [5:0]  chi2_field;
  logic [15:0] threshold_late_q;
  logic [26:0] first_fields;
  logic [29:0] second_fields;
  logic [1:0]  store_valid_q;
  logic [1:0]  store_parity_q;
  logic [1:0][56:0] store_data_q;
  logic        store_index;

  assign failed_late = ~late_q.fitted;
  assign refit_possible = stage_q[26] & late_q.four;
  // chi2 is the shifted sum saturated to 0 and 65535. It exceeds the threshold when the shifted
  // sum does, except at a threshold of 65535, which a saturated chi2 cannot exceed.
  assign chi2_negative = chi_shifted_q[25];
  assign chi2_saturated = |chi_shifted_q[24:16];
  assign chi2_over = ~chi2_negative & ((chi2_saturated & (threshold_late_q != 16'hffff)) | (chi_shifted_q[15:0] > threshold_late_q));
  assign chi2_field = chi2_negative ? 6'd0 : ((chi2_saturated | (|chi_shifted_q[15:6])) ? 6'd63 : chi_shifted_q[5:0]);
  assign refit_now = refit_possible & chi2_over;
  assign result_now = stage_q[26] & ~refit_now;

  always_comb begin
    first_fields = {late_q.id, late_q.hits, failed_late, late_q.refit, late_q.excluded, 1'b0, phi0_field_q};
    second_fields = {b_field_q, kappa_field_q, chi2_field, late_q.dedx_max};
    if (failed_late) begin
      first_fields[11:0] = 12'd0;
      first_fields[14:13] = 2'd0;
      second_fields = 30'd0;
    end
  end

  // The store entry, the refit register and the output register are written in every decision
  // cycle, and only their valid bits wait for the decision. The entry is free, because a pass
  // in flight holds one of the two outstanding entries, and a refit has read the refit register
  // before any later pass decides.
  assign store_index = store_valid_q[0];

  always_ff @(posedge gated_clk) begin
    if (stage_q[25]) begin
      threshold_late_q <= event_threshold_q[late_q.parity];
    end
    if (stage_q[26]) begin
      store_data_q[store_index] <= {first_fields, second_fields};
    end
  end

  // the road held for its refit, without the worst hit
  always_ff @(posedge gated_clk) begin
    if (refit_possible) begin
      refit_road_q <= late_q;
      refit_road_q.refit <= 1'b1;
      refit_road_q.excluded <= worst_layer;
      refit_road_q.used <= late_q.hits & ~(4'd1 << worst_layer);
    end
  end

  // output register

  logic        w_valid_q;
  logic [31:0] w_data_q;
  logic        second_pending_q;
  logic        second_index_q;
  logic        load;
  logic [1:0]  eligible;
  logic        pick;
  logic        load_first;
  logic        bypass_ready;
  logic        load_bypass;
  logic        trailer_ready;
  logic        out_parity;

  assign out_parity = output_parity_q;
  assign load = ~w_valid_q | w_ready;
  assign eligible[0] = store_valid_q[0] & (store_parity_q[0] == out_parity);
  assign eligible[1] = store_valid_q[1] & (store_parity_q[1] == out_parity);
  assign pick = ~eligible[0];
  assign trailer_ready = event_valid_q[out_parity] & (event_remaining_q[out_parity] == 4'd0);
  assign load_second = load & second_pending_q;
  assign load_first = load & ~second_pending_q & (|eligible);
  assign load_trailer = load & ~second_pending_q & ~(|eligible) & trailer_ready;

  // A result of the oldest event that finds the output register free goes there at once, and
  // only its second word waits in the store.
  assign bypass_ready = load & ~second_pending_q & ~(|eligible) & stage_q[26] & (parity_late == out_parity);
  assign load_bypass = bypass_ready & ~refit_now;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid_q <= 2'b00;
      store_parity_q <= 2'b00;
      w_valid_q <= 1'b0;
      w_data_q <= 32'd0;
      second_pending_q <= 1'b0;
      second_index_q <= 1'b0;
      outstanding_q <= 2'd0;
      refit_pending_q <= 1'b0;
    end else begin
      if (load_second) begin
        store_valid_q[second_index_q] <= 1'b0;
      end
      if (result_now) begin
        store_valid_q[store_index] <= 1'b1;
        store_parity_q[store_index] <= parity_late;
      end

      if (load_second) begin
        w_valid_q <= 1'b1;
        w_data_q <= {2'b10, store_data_q[second_index_q][29:0]};
        second_pending_q <= 1'b0;
      end else if (load_first) begin
        w_valid_q <= 1'b1;
        w_data_q <= {2'b01, event_tag_q[out_parity], store_data_q[pick][56:30]};
        second_pending_q <= 1'b1;
        second_index_q <= pick;
      end else if (bypass_ready) begin
        w_valid_q <= load_bypass;
        w_data_q <= {2'b01, event_tag_q[out_parity], first_fields};
        second_pending_q <= load_bypass;
        second_index_q <= store_index;
      end else if (load_trailer) begin
        w_valid_q <= 1'b1;
        w_data_q <= {2'b11, event_tag_q[out_parity], event_roads_q[out_parity], event_dropped_q[out_parity],
                     event_flags_q[out_parity], event_road_flag_q[out_parity], event_after_reset_q[out_parity], 13'd0};
      end else if (load) begin
        w_valid_q <= 1'b0;
      end

      // store entries promised to roads in flight
      outstanding_q <= outstanding_q + 2'(entry_road) - 2'(load_second);

      if (entry_refit) begin
        refit_pending_q <= 1'b0;
      end
      if (refit_now) begin
        refit_pending_q <= 1'b1;
      end
    end
  end

  assign w_valid = w_valid_q;
  assign w_data = w_data_q;

  // counters and activity

  logic pushed;

  assign pushed = w_valid_q & w_ready;
  assign cnt_fit = pushed & (w_data_q[31:30] == 2'b01);
  assign cnt_refit = cnt_fit & w_data_q[15];
  assign cnt_fail = cnt_fit & w_data_q[16];
  assign cnt_event = pushed & (w_data_q[31:30] == 2'b11);

  assign lane_active = (|event_valid_q) | issue_busy_q | (|stage_q) | refit_pending_q | (|store_valid_q) | w_valid_q
                       | release_q | guard_q | table_pending_q | (|table_stage_q);
  assign busy = lane_active;

  // assertions

  // Entries of the last 30 cycles, and cycles since the last stall on w_ready or refit decision
  // (saturating at 31). They drive only the bound check below, so synthesis removes them.
  logic [29:0] entry_history_q;
  logic [4:0]  quiet_cycles_q;
  logic        first_push;
  logic        interruption;

  assign first_push = pushed & (w_data_q[31:30] == 2'b01);
  assign interruption = (w_valid_q & ~w_ready) | refit_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_history_q <= '0;
      quiet_cycles_q <= 5'd31;
    end else begin
      entry_history_q <= {entry_history_q[28:0], rd_valid_q | refit_stage_q[0]};
      if (interruption) begin
        quiet_cycles_q <= 5'd0;
      end else if (quiet_cycles_q != 5'd31) begin
        quiet_cycles_q <= quiet_cycles_q + 5'd1;
      end
    end
  end

  // When a pass entered 30 cycles ago and no stall or refit decision (its own included) came
  // since, its first word must have been pushed in one of the last five cycles. The pass before
  // it pushed its word long before, so no other first word can stand in.
  property road_pass_bound;
    @(posedge clk)
      (entry_history_q[29] && !interruption && quiet_cycles_q >= 5'd30)
      |-> (first_push || $past(first_push, 1) || $past(first_push, 2) || $past(first_push, 3)
           || $past(first_push, 4));
  endproperty

  assert property (road_pass_bound)
    else $error("fit lane: road pass took more than 30 cycles");

  property store_has_room;
    @(posedge clk)
      result_now |-> !(&store_valid_q);
  endproperty

  assert property (store_has_room)
    else $error("fit lane: result store full");

  property header_within_slots;
    @(posedge clk)
      start |-> (hdr_roads <= 4'(SLOTS));
  endproperty

  assert property (header_within_slots)
    else $error("fit lane: more roads than slots");

endmodule

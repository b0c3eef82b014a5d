// Configuration registers behind an AXI4-Lite slave on cfg_clk.
// One transaction is served at a time, and a pending write goes before a
// pending read. Table accesses and commands are passed to core_status over a
// four-phase request and acknowledge pair, so that either domain can be reset
// in the middle of one without leaving a stale request behind.
module cfg_regs #(
  parameter int SLOTS = 8
) (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        scan_en,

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

  output logic        run,
  output logic [31:0] cfg_t1,
  output logic [31:0] cfg_t2,
  output logic [3:0]  cfg_five,
  output logic [43:0] cfg_dedx1,
  output logic [43:0] cfg_dedx2,
  output logic [43:0] cfg_dedx3,
  output logic [15:0] cfg_chi2_thr,
  output logic [15:0] cfg_beam_r,
  output logic [15:0] cfg_beam_phi,

  output logic        req,
  output logic        req_command,
  output logic        req_clear_counters,
  output logic        req_clear_sticky,
  output logic [2:0]  req_table,
  output logic        req_write,
  output logic [8:0]  req_addr,
  output logic [63:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [63:0] ack_rdata,

  output logic [6:0]  stat_addr,
  input  logic [15:0] stat_rdata,
  input  logic        core_idle,
  input  logic        running,
  input  logic        core_in_reset
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word addresses (byte address / 4)
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_COMMAND = 10'h003;
  localparam logic [9:0] ADDR_STICKY = 10'h004;
  localparam logic [9:0] ADDR_CHI2_THR = 10'h018;
  localparam logic [9:0] ADDR_BEAM = 10'h019;
  localparam logic [9:0] ADDR_TBL_SEL = 10'h020;
  localparam logic [9:0] ADDR_TBL_ADDR = 10'h021;
  localparam logic [9:0] ADDR_TBL_DATA_LO = 10'h022;
  localparam logic [9:0] ADDR_TBL_DATA_HI = 10'h023;
  localparam logic [9:0] ADDR_COUNTER_FIRST = 10'h040;
  localparam logic [9:0] ADDR_COUNTER_LAST = 10'h052;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_EXECUTE,
    READ_ACCEPT,
    READ_EXECUTE,
    REQUEST_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  logic        enable_q;
  logic        gated_clk;

  state_t      state_q;
  logic [9:0]  word_addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        access_read_q;

  logic        awready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic        run_q;
  logic [7:0]  t1_q [4];
  logic [7:0]  t2_q [4];
  logic        five_q [4];
  logic [10:0] dedx1_q [4];
  logic [10:0] dedx2_q [4];
  logic [10:0] dedx3_q [4];
  logic [15:0] chi2_thr_q;
  logic [15:0] beam_r_q;
  logic [15:0] beam_phi_q;
  logic [2:0]  table_select_q;
  logic [8:0]  table_addr_q;
  logic [31:0] table_low_q;
  logic [31:0] table_high_q;

  logic        req_q;
  logic        req_command_q;
  logic        req_clear_counters_q;
  logic        req_clear_sticky_q;
  logic        req_write_q;

  logic        write_pending;
  logic [31:0] write_mask;
  logic [31:0] current_value;
  logic [31:0] high_merged;
  logic [31:0] read_value;
  logic        in_channel_block;
  logic [1:0]  channel_layer;
  logic [1:0]  channel_register;
  logic        table_refused;
  logic        table_write_access;
  logic        table_read_access;
  logic        command_access;
  logic        write_request;
  logic [1:0]  command_bits;
  logic        status_register;

  // Unit clock gate
  assign write_pending = axi_awvalid | axi_wvalid;

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= (state_q != IDLE) | write_pending | axi_arvalid;
    end
  end

  clock_gate u_clock_gate (
    .clk         (cfg_clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Address decode
  assign in_channel_block = (word_addr_q[9:6] == 4'd0) & (word_addr_q[5:2] >= 4'd2) & (word_addr_q[5:2] <= 4'd5);
  assign channel_layer = 2'(word_addr_q[5:2] - 4'd2);
  assign channel_register = word_addr_q[1:0];
  assign status_register = (word_addr_q == ADDR_STICKY) | ((word_addr_q >= ADDR_COUNTER_FIRST) & (word_addr_q <= ADDR_COUNTER_LAST));
  assign stat_addr = word_addr_q[6:0];

  assign table_write_access = ~access_read_q & (word_addr_q == ADDR_TBL_DATA_HI);
  assign table_read_access = access_read_q & (word_addr_q == ADDR_TBL_DATA_LO);
  assign command_access = ~access_read_q & (word_addr_q == ADDR_COMMAND);
  assign command_bits = wstrb_q[0] ? wdata_q[1:0] : 2'b00;

  // A command during a core reset needs no request, because the reset
  // clears the counters and sticky flags itself.
  assign write_request = table_write_access | (command_access & (command_bits != 2'b00) & ~core_in_reset);

  // TBL_SEL 7 and layer-table addresses from 256 on have no word behind them
  assign table_refused = core_in_reset | ~core_idle | running | (table_select_q == 3'd7) | (~table_select_q[2] & table_addr_q[8]);

  // Byte-lane merge
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_mask[8 * lane +: 8] = {8{wstrb_q[lane]}};
    end
  end

  always_comb begin
    current_value = '0;
    if (in_channel_block) begin
      case (channel_register)
        2'd0: current_value = {15'd0, five_q[channel_layer], t2_q[channel_layer], t1_q[channel_layer]};
        2'd1: current_value = {5'd0, dedx2_q[channel_layer], 5'd0, dedx1_q[channel_layer]};
        2'd2: current_value = {21'd0, dedx3_q[channel_layer]};
        default: current_value = '0;
      endcase
    end else begin
      case (word_addr_q)
        ADDR_ID: current_value = {16'h4B54, 8'd1, 8'(SLOTS)};
        ADDR_CTRL: current_value = {31'd0, run_q};
        ADDR_STATUS: current_value = {29'd0, core_in_reset, running, core_idle};
        ADDR_CHI2_THR: current_value = {16'd0, chi2_thr_q};
        ADDR_BEAM: current_value = {beam_phi_q, beam_r_q};
        ADDR_TBL_SEL: current_value = {29'd0, table_select_q};
        ADDR_TBL_ADDR: current_value = {23'd0, table_addr_q};
        ADDR_TBL_DATA_LO: current_value = table_low_q;
        ADDR_TBL_DATA_HI: current_value = table_high_q;
        default: current_value = '0;
      endcase
    end
  end

  assign high_merged = (table_high_q & ~write_mask) | (wdata_q & write_mask);
  assign read_value = status_register ? {16'd0, stat_rdata} : current_value;

  // Transaction state
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      access_read_q <= 1'b0;
      awready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
      req_q <= 1'b0;
    end else begin
      awready_q <= 1'b0;
      arready_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (axi_awvalid & axi_wvalid) begin
            awready_q <= 1'b1;
            access_read_q <= 1'b0;
            state_q <= WRITE_ACCEPT;
          end else if (axi_arvalid & ~write_pending) begin
            arready_q <= 1'b1;
            access_read_q <= 1'b1;
            state_q <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          state_q <= WRITE_EXECUTE;
        end

        READ_ACCEPT: begin
          state_q <= READ_EXECUTE;
        end

        WRITE_EXECUTE: begin
          if (table_write_access & table_refused) begin
            bvalid_q <= 1'b1;
            bresp_q <= RESP_SLVERR;
            state_q <= WRITE_RESPONSE;
          end else if (write_request) begin
            if (!ack) begin
              req_q <= 1'b1;
              state_q <= REQUEST_WAIT;
            end
          end else begin
            bvalid_q <= 1'b1;
            bresp_q <= RESP_OKAY;
            state_q <= WRITE_RESPONSE;
          end
        end

        READ_EXECUTE: begin
          if (table_read_access & table_refused) begin
            rvalid_q <= 1'b1;
            rresp_q <= RESP_SLVERR;
            state_q <= READ_RESPONSE;
          end else if (table_read_access) begin
            if (!ack) begin
              req_q <= 1'b1;
              state_q <= REQUEST_WAIT;
            end
          end else begin
            rvalid_q <= 1'b1;
            rresp_q <= RESP_OKAY;
            state_q <= READ_RESPONSE;
          end
        end

        // A core reset during the wait ends the access at once. The
        // acknowledge of a request that was dropped is never taken, because a
        // new request is raised only after ack has fallen.
        REQUEST_WAIT: begin
          if (core_in_reset | ack) begin
            req_q <= 1'b0;
            if (access_read_q) begin
              rvalid_q <= 1'b1;
              rresp_q <= (core_in_reset | ack_error) ? RESP_SLVERR : RESP_OKAY;
              state_q <= READ_RESPONSE;
            end else begin
              bvalid_q <= 1'b1;
              bresp_q <= (~req_command_q & (core_in_reset | ack_error)) ? RESP_SLVERR : RESP_OKAY;
              state_q <= WRITE_RESPONSE;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (axi_bready) begin
            bvalid_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (axi_rready) begin
            rvalid_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Captured address and data
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_addr_q <= '0;
      wstrb_q <= '0;
    end else if (awready_q) begin
      word_addr_q <= axi_awaddr[11:2];
      wstrb_q <= axi_wstrb;
    end else if (arready_q) begin
      word_addr_q <= axi_araddr[11:2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (awready_q) begin
      wdata_q <= axi_wdata;
    end else if (state_q == WRITE_EXECUTE && table_write_access) begin
      wdata_q <= high_merged;
    end
  end

  // Request fields, held while req is high
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_command_q <= 1'b0;
      req_clear_counters_q <= 1'b0;
      req_clear_sticky_q <= 1'b0;
      req_write_q <= 1'b0;
    end else if (state_q == WRITE_EXECUTE || state_q == READ_EXECUTE) begin
      req_command_q <= command_access;
      req_clear_counters_q <= command_access & command_bits[0];
      req_clear_sticky_q <= command_access & command_bits[1];
      req_write_q <= table_write_access;
    end
  end

  // Read data
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (state_q == READ_EXECUTE && !table_read_access) begin
      rdata_q <= read_value;
    end else if (state_q == READ_EXECUTE && table_refused) begin
      rdata_q <= '0;
    end else if (state_q == REQUEST_WAIT && access_read_q && (ack || core_in_reset)) begin
      rdata_q <= (core_in_reset | ack_error) ? 32'd0 : ack_rdata[31:0];
    end
  end

  // Register writes, one enable per byte lane
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      for (int layer = 0; layer < 4; layer++) begin
        t1_q[layer] <= 8'd8;
        t2_q[layer] <= 8'd16;
        five_q[layer] <= 1'b0;
        dedx1_q[layer] <= 11'd64;
        dedx2_q[layer] <= 11'd160;
        dedx3_q[layer] <= 11'd320;
      end
      chi2_thr_q <= 16'hFFFF;
      beam_r_q <= '0;
      beam_phi_q <= '0;
      table_select_q <= '0;
      table_low_q <= '0;
    end else if (state_q == WRITE_EXECUTE) begin
      for (int layer = 0; layer < 4; layer++) begin
        if (in_channel_block && channel_layer == 2'(layer) && channel_register == 2'd0) begin
          if (wstrb_q[0]) t1_q[layer] <= wdata_q[7:0];
          if (wstrb_q[1]) t2_q[layer] <= wdata_q[15:8];
          if (wstrb_q[2]) five_q[layer] <= wdata_q[16];
        end
        if (in_channel_block && channel_layer == 2'(layer) && channel_register == 2'd1) begin
          if (wstrb_q[0]) dedx1_q[layer][7:0] <= wdata_q[7:0];
          if (wstrb_q[1]) dedx1_q[layer][10:8] <= wdata_q[10:8];
          if (wstrb_q[2]) dedx2_q[layer][7:0] <= wdata_q[23:16];
          if (wstrb_q[3]) dedx2_q[layer][10:8] <= wdata_q[26:24];
        end
        if (in_channel_block && channel_layer == 2'(layer) && channel_register == 2'd2) begin
          if (wstrb_q[0]) dedx3_q[layer][7:0] <= wdata_q[7:0];
          if (wstrb_q[1]) dedx3_q[layer][10:8] <= wdata_q[10:8];
        end
      end

      if (word_addr_q == ADDR_CTRL && wstrb_q[0]) begin
        run_q <= wdata_q[0];
      end

      if (word_addr_q == ADDR_CHI2_THR) begin
        if (wstrb_q[0]) chi2_thr_q[7:0] <= wdata_q[7:0];
        if (wstrb_q[1]) chi2_thr_q[15:8] <= wdata_q[15:8];
      end

      if (word_addr_q == ADDR_BEAM) begin
        if (wstrb_q[0]) beam_r_q[7:0] <= wdata_q[7:0];
        if (wstrb_q[1]) beam_r_q[15:8] <= wdata_q[15:8];
        if (wstrb_q[2]) beam_phi_q[7:0] <= wdata_q[23:16];
        if (wstrb_q[3]) beam_phi_q[15:8] <= wdata_q[31:24];
      end

      if (word_addr_q == ADDR_TBL_SEL && wstrb_q[0]) begin
        table_select_q <= wdata_q[2:0];
      end

      if (word_addr_q == ADDR_TBL_DATA_LO) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (wstrb_q[lane]) table_low_q[8 * lane +: 8] <= wdata_q[8 * lane +: 8];
        end
      end
    end
  end

  // Table address and high data word
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_addr_q <= '0;
      table_high_q <= '0;
    end else begin
      if (state_q == WRITE_EXECUTE && word_addr_q == ADDR_TBL_ADDR) begin
        if (wstrb_q[0]) table_addr_q[7:0] <= wdata_q[7:0];
        if (wstrb_q[1]) table_addr_q[8] <= wdata_q[8];
      end else if (state_q == READ_EXECUTE && word_addr_q == ADDR_TBL_DATA_HI) begin
        table_addr_q <= table_addr_q + 9'd1;
      end else if (state_q == REQUEST_WAIT && ack && !core_in_reset && !ack_error && !req_command_q && !access_read_q) begin
        table_addr_q <= table_addr_q + 9'd1;
      end

      if (state_q == REQUEST_WAIT && ack && !core_in_reset && !ack_error && !req_command_q) begin
        table_high_q <= access_read_q ? ack_rdata[63:32] : wdata_q;
      end
    end
  end

  // AXI outputs
  assign axi_awready = awready_q & enable_q;
  assign axi_wready = awready_q & enable_q;
  assign axi_arready = arready_q & enable_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = bresp_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rresp = rresp_q;
  assign axi_rdata = rdata_q;

  // Settings to the core
  assign run = run_q;
  assign cfg_chi2_thr = chi2_thr_q;
  assign cfg_beam_r = beam_r_q;
  assign cfg_beam_phi = beam_phi_q;

  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      cfg_t1[8 * layer +: 8] = t1_q[layer];
      cfg_t2[8 * layer +: 8] = t2_q[layer];
      cfg_five[layer] = five_q[layer];
      cfg_dedx1[11 * layer +: 11] = dedx1_q[layer];
      cfg_dedx2[11 * layer +: 11] = dedx2_q[layer];
      cfg_dedx3[11 * layer +: 11] = dedx3_q[layer];
    end
  end

  // Request to core_status
  assign req = req_q;
  assign req_command = req_command_q;
  assign req_clear_counters = req_clear_counters_q;
  assign req_clear_sticky = req_clear_sticky_q;
  assign req_table = table_select_q;
  assign req_write = req_write_q;
  assign req_addr = table_addr_q;
  assign req_wdata = {wdata_q, table_low_q};

endmodule

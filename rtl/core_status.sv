// Counters, sticky flags, idle state and table routing in the clk domain.
// The units' count pulses and the trailer flags are caught in free-running
// input registers and added on the next edge, so a command that clears them
// acts on exactly one edge and drops the events of that cycle. Requests from
// cfg_regs arrive as a held level: a command acts once, a table access becomes
// a one-cycle tbl_req to the selected unit, and the answer is held until the
// request falls. The access's write flag, address and data are held here from
// the edge that takes it, because a configuration reset may clear them in
// cfg_regs before the unit has sampled them.
module core_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  cnt_strip,
  input  logic [3:0]  cnt_drop,
  input  logic [3:0]  cnt_cluster,
  input  logic [3:0]  cnt_channel_mismatch,
  input  logic        cnt_road,
  input  logic        cnt_road_drop,
  input  logic        cnt_road_mismatch,
  input  logic        cnt_fit,
  input  logic        cnt_refit,
  input  logic        cnt_fail,
  input  logic        cnt_event,

  input  logic        w_valid,
  input  logic        w_ready,
  input  logic [1:0]  w_type,
  input  logic [22:14] w_flags,

  input  logic [3:0]  channel_busy,
  input  logic [3:0]  evt_valid,
  input  logic        loader_busy,
  input  logic        array_busy,
  input  logic        fit_busy,
  input  logic        hdr_valid,
  input  logic        run,
  input  logic        running,
  output logic        core_idle,
  output logic        loader_idle,
  output logic        shadow_en,
  output logic        core_in_reset,

  input  logic        req,
  input  logic        req_command,
  input  logic        req_clear_counters,
  input  logic        req_clear_sticky,
  input  logic [2:0]  req_table,
  input  logic        req_write,
  input  logic [8:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic        ack,
  output logic        ack_error,
  output logic [63:0] ack_rdata,

  output logic        tbl_write,
  output logic [8:0]  tbl_addr,
  output logic [63:0] tbl_wdata,
  output logic [3:0]  channel_tbl_req,
  input  logic [3:0]  channel_tbl_ack,
  input  logic [63:0] channel_tbl_rdata,
  output logic        loader_tbl_req,
  input  logic        loader_tbl_ack,
  input  logic [63:0] loader_tbl_rdata,
  output logic        coord_tbl_req,
  input  logic        coord_tbl_ack,
  input  logic [63:0] coord_tbl_rdata,
  output logic        matrix_tbl_req,
  input  logic        matrix_tbl_ack,
  input  logic [63:0] matrix_tbl_rdata,

  input  logic [6:0]  stat_addr,
  output logic [15:0] stat_rdata
);

  localparam int PULSES = 23;
  localparam int COUNTERS = 19;
  localparam int MISMATCH_COUNTER = 18;
  localparam logic [6:0] STAT_STICKY = 7'h04;
  localparam logic [6:0] STAT_COUNTER_FIRST = 7'h40;

  logic                enable_q;
  logic                gated_clk;
  logic                wake;

  logic [PULSES-1:0]   pulses;
  logic [PULSES-1:0]   pulse_q;
  logic                trailer_now;
  logic [5:0]          trailer_flags;
  logic                trailer_q;
  logic [5:0]          trailer_flags_q;

  logic [15:0]         counter_q [COUNTERS];
  logic [2:0]          increment [COUNTERS];
  logic [5:0]          sticky_q;

  logic [11:0]         unit_busy_q;
  logic                idle_now;
  logic                reset_recent_q;

  logic                request_free;
  logic                command_now;
  logic                clear_counters;
  logic                clear_sticky;
  logic                table_now;
  logic                table_refused;
  logic                active_q;
  logic                abandoned_q;
  logic                ack_q;
  logic                ack_error_q;
  logic [63:0]         ack_rdata_q;
  logic [6:0]          table_req_q;
  logic                table_write_q;
  logic [8:0]          table_addr_q;
  logic [63:0]         table_wdata_q;
  logic                unit_ack;
  logic [63:0]         unit_rdata;

  // Count pulses in counter order (0x100 + 4 index), mismatch sources last
  assign pulses = {cnt_channel_mismatch, cnt_road_mismatch, cnt_fail, cnt_refit, cnt_fit, cnt_road_drop, cnt_road, cnt_event, cnt_cluster, cnt_drop, cnt_strip};

  // Trailer words written to the result buffer
  assign trailer_now = w_valid & w_ready & (w_type == 2'b11);
  assign trailer_flags = {(w_flags[22:19] != 4'd0), w_flags[14], w_flags[18:15]};

  // Idle terms
  // The busy levels come from every unit of the core, so each is registered
  // here before they are combined. The registers run on the free clock
  // because nothing else wakes this unit when the core falls idle, and they
  // reset to busy so that IDLE reads 0 during the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_busy_q <= '1;
    end else begin
      unit_busy_q <= {channel_busy, evt_valid, loader_busy, array_busy, fit_busy, hdr_valid};
    end
  end

  assign idle_now = ~(|unit_busy_q);

  // Unit clock gate
  assign wake = (|pulses) | trailer_now | (req != ack_q) | active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= wake;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Request decode
  // The enable term matters because the pulse registers below run on the
  // free clock and must drop their events only on an edge that the
  // counters also see.
  assign request_free = enable_q & req & ~ack_q & ~active_q & ~reset_recent_q;
  assign command_now = request_free & req_command;
  assign clear_counters = command_now & req_clear_counters;
  assign clear_sticky = command_now & req_clear_sticky;
  assign table_now = request_free & ~req_command;
  assign table_refused = ~idle_now | running | (req_table == 3'd7);

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_q <= '0;
      trailer_q <= 1'b0;
      trailer_flags_q <= '0;
    end else begin
      pulse_q <= clear_counters ? '0 : pulses;
      trailer_q <= trailer_now & ~clear_sticky;
      trailer_flags_q <= trailer_flags;
    end
  end

  // Counters
  always_comb begin
    for (int index = 0; index < MISMATCH_COUNTER; index++) begin
      increment[index] = {2'b00, pulse_q[index]};
    end
    increment[MISMATCH_COUNTER] = 3'(pulse_q[18]) + 3'(pulse_q[19]) + 3'(pulse_q[20]) + 3'(pulse_q[21]) + 3'(pulse_q[22]);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter_q[index] <= '0;
      end
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (clear_counters) begin
          counter_q[index] <= '0;
        end else if ({1'b0, counter_q[index]} + 17'(increment[index]) > 17'hFFFF) begin
          counter_q[index] <= 16'hFFFF;
        end else begin
          counter_q[index] <= counter_q[index] + 16'(increment[index]);
        end
      end
    end
  end

  // Sticky flags
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= '0;
    end else if (clear_sticky) begin
      sticky_q <= '0;
    end else if (trailer_q) begin
      sticky_q <= sticky_q | trailer_flags_q;
    end
  end

  // Counter read port
  always_comb begin
    stat_rdata = '0;
    if (stat_addr == STAT_STICKY) begin
      stat_rdata = {10'd0, sticky_q};
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (stat_addr == STAT_COUNTER_FIRST + 7'(index)) begin
        stat_rdata = counter_q[index];
      end
    end
  end

  // Idle and reset status
  // reset_recent_q stays set for one edge after the reset ends, so that
  // cfg_regs, which samples on every second clk edge, never misses a reset.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_recent_q <= 1'b1;
    end else begin
      reset_recent_q <= 1'b0;
    end
  end

  assign core_idle = idle_now;
  assign core_in_reset = reset_recent_q;
  assign shadow_en = run & running;

  // The loader sees the core busy while a request is open, so running cannot
  // rise under a table access.
  assign loader_idle = idle_now & ~req & ~active_q & ~ack_q;

  // Table routing
  assign unit_ack = (|channel_tbl_ack) | loader_tbl_ack | coord_tbl_ack | matrix_tbl_ack;

  always_comb begin
    unit_rdata = '0;
    for (int layer = 0; layer < 4; layer++) begin
      if (channel_tbl_ack[layer]) begin
        unit_rdata = unit_rdata | {48'd0, channel_tbl_rdata[16 * layer +: 16]};
      end
    end
    if (loader_tbl_ack) begin
      unit_rdata = unit_rdata | loader_tbl_rdata;
    end
    if (coord_tbl_ack) begin
      unit_rdata = unit_rdata | coord_tbl_rdata;
    end
    if (matrix_tbl_ack) begin
      unit_rdata = unit_rdata | matrix_tbl_rdata;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_req_q <= '0;
      active_q <= 1'b0;
      abandoned_q <= 1'b0;
      ack_q <= 1'b0;
      ack_error_q <= 1'b0;
    end else begin
      table_req_q <= '0;

      if (table_now & ~table_refused) begin
        table_req_q[req_table] <= 1'b1;
        active_q <= 1'b1;
      end else if (active_q & unit_ack) begin
        active_q <= 1'b0;
      end

      // cfg_regs dropped the request (its own reset) before the unit answered
      if (active_q & unit_ack) begin
        abandoned_q <= 1'b0;
      end else if (active_q & ~req) begin
        abandoned_q <= 1'b1;
      end

      if (command_now | (table_now & table_refused)) begin
        ack_q <= 1'b1;
        ack_error_q <= table_now;
      end else if (active_q & unit_ack & req & ~abandoned_q) begin
        ack_q <= 1'b1;
        ack_error_q <= 1'b0;
      end else if (ack_q & ~req) begin
        ack_q <= 1'b0;
        ack_error_q <= 1'b0;
      end
    end
  end

  // Access held for the unit
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write_q <= 1'b0;
      table_addr_q <= '0;
      table_wdata_q <= '0;
    end else if (table_now & ~table_refused) begin
      table_write_q <= req_write;
      table_addr_q <= req_addr;
      table_wdata_q <= req_wdata;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (active_q & unit_ack) begin
      ack_rdata_q <= unit_rdata;
    end else if (table_now & table_refused) begin
      ack_rdata_q <= '0;
    end
  end

  assign ack = ack_q;
  assign ack_error = ack_error_q;
  assign ack_rdata = ack_rdata_q;

  assign tbl_write = table_write_q;
  assign tbl_addr = table_addr_q;
  assign tbl_wdata = table_wdata_q;
  assign channel_tbl_req = table_req_q[3:0];
  assign loader_tbl_req = table_req_q[4];
  assign coord_tbl_req = table_req_q[5];
  assign matrix_tbl_req = table_req_q[6];

endmodule

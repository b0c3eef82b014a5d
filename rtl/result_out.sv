// Result buffer and output stream.
// Words from the fit lane are written into a 256-word circular buffer in the
// two-port SRAM on the edge of their handshake. Reads run ahead into a queue of
// three registers, so the output register can be refilled on every edge while
// result_ready holds, and a stall never loses a read already in flight.
module result_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        w_valid,
  output logic        w_ready,
  input  logic [31:0] w_data,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_data,
  output logic        busy
);

  localparam int QUEUE_DEPTH = 3;

  logic        enable_q;
  logic        gated_clk;

  logic [8:0]  write_pointer_q;
  logic [8:0]  read_pointer_q;
  logic [8:0]  stored_q;
  logic        buffer_full;
  logic        write_now;

  logic        read_enable_q;
  logic [7:0]  read_addr_q;
  logic        read_landing_q;
  logic [31:0] read_data;
  logic        issue_read;
  logic        words_waiting;

  logic [31:0] queue_q [QUEUE_DEPTH];
  logic [1:0]  queue_head_q;
  logic [1:0]  queue_tail_q;
  logic [1:0]  queue_count_q;
  logic [1:0]  queue_head_next;
  logic [1:0]  queue_tail_next;
  logic        queue_push;
  logic        queue_pop;

  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic        out_pop;
  logic        out_load;
  logic [31:0] queue_head_data;
  logic [2:0]  words_owned;

  // Unit clock gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= busy | w_valid;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Write side
  assign buffer_full = stored_q[8];
  assign w_ready = enable_q & ~buffer_full;
  assign write_now = w_valid & w_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (write_now) begin
      write_pointer_q <= write_pointer_q + 9'd1;
    end
  end

  // Words held in the SRAM, counted until the read port has taken them.
  // A slot is freed only after its read edge, so a write never meets a read
  // of the same address on one edge.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_q <= '0;
    end else if (write_now & ~read_enable_q) begin
      stored_q <= stored_q + 9'd1;
    end else if (~write_now & read_enable_q) begin
      stored_q <= stored_q - 9'd1;
    end
  end

  // Read issue
  // The output register, the queue and the two read stages in flight hold at
  // most 1 + QUEUE_DEPTH words. A pop on this edge frees one place, which is
  // what lets the stream run at one word per cycle.
  assign out_pop = out_valid_q & result_ready;
  assign words_owned = {2'b00, out_valid_q} + {1'b0, queue_count_q} + {2'b00, read_enable_q} + {2'b00, read_landing_q};
  assign words_waiting = (write_pointer_q != read_pointer_q) | write_now;
  assign issue_read = words_waiting & (words_owned - {2'b00, out_pop} < 3'(QUEUE_DEPTH + 1));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      read_enable_q <= 1'b0;
      read_addr_q <= '0;
      read_landing_q <= 1'b0;
    end else begin
      read_enable_q <= issue_read;
      read_landing_q <= read_enable_q;
      if (issue_read) begin
        read_pointer_q <= read_pointer_q + 9'd1;
        read_addr_q <= read_pointer_q[7:0];
      end
    end
  end

  // The write port takes w_data and the handshake without a register of its
  // own, because a write stage would add a cycle to L_OUT. w_data comes from
  // the fit lane's output register.
  sram_2p_256x32 u_buffer_ram (
    .clk          (gated_clk),
    .scan_mode    (scan_mode),
    .write_enable (write_now),
    .write_addr   (write_pointer_q[7:0]),
    .write_data   (w_data),
    .read_enable  (read_enable_q),
    .read_addr    (read_addr_q),
    .read_data    (read_data)
  );

  // Prefetch queue
  assign queue_push = read_landing_q;
  assign queue_pop = out_load;
  assign queue_head_next = (queue_head_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_head_q + 2'd1;
  assign queue_tail_next = (queue_tail_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_tail_q + 2'd1;

  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_push && queue_tail_q == 2'(entry)) begin
        queue_q[entry] <= read_data;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_tail_q <= queue_tail_next;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_next;
      end
      if (queue_push & ~queue_pop) begin
        queue_count_q <= queue_count_q + 2'd1;
      end else if (~queue_push & queue_pop) begin
        queue_count_q <= queue_count_q - 2'd1;
      end
    end
  end

  // Output register
  always_comb begin
    case (queue_head_q)
      2'd0: queue_head_data = queue_q[0];
      2'd1: queue_head_data = queue_q[1];
      default: queue_head_data = queue_q[2];
    endcase
  end

  assign out_load = (queue_count_q != 2'd0) & (~out_valid_q | result_ready);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= 1'b1;
    end else if (result_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_load) begin
      out_data_q <= queue_head_data;
    end
  end

  assign result_valid = out_valid_q;
  assign result_data = out_data_q;

  assign busy = (stored_q != 9'd0) | read_landing_q | (queue_count_q != 2'd0) | out_valid_q;

endmodule

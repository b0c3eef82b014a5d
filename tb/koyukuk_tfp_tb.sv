// Self-checking top-level testbench of koyukuk_tfp, driven by the case files of tests/cases/

`timescale 1ns/1ps

module koyukuk_tfp_tb;

  // Fixed latencies of the interface specification ("Fixed latencies"),
  // subtracted from the measured fit latency. They must match the RTL.
  localparam int L_CH = 8;
  localparam int L_CLOSE = 5;
  localparam int L_OUT = 4;

  localparam int MAX_WORDS = 8192;
  localparam int MAX_TABLE = 2048;
  localparam int MAX_SCRIPT = 1024;
  localparam int MAX_EXPECTED = 8192;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_PHASES = 256;

  // script operations, as written by model/gen_cases.py
  localparam int OP_WRITE = 8'h01;
  localparam int OP_READ = 8'h02;
  localparam int OP_POLL = 8'h03;
  localparam int OP_LOAD = 8'h04;
  localparam int OP_READBACK = 8'h05;
  localparam int OP_REGS = 8'h06;
  localparam int OP_SEND = 8'h07;
  localparam int OP_WAIT_SENT = 8'h08;
  localparam int OP_WAIT_EVENTS = 8'h09;
  localparam int OP_CHECK = 8'h0A;
  localparam int OP_DELAY = 8'h0B;
  localparam int OP_CORE_RESET = 8'h0C;
  localparam int OP_CFG_RESET = 8'h0D;
  localparam int OP_KNOB = 8'h0E;
  localparam int OP_STALL = 8'h0F;
  localparam int OP_IDLE_MARK = 8'h10;
  localparam int OP_FIGURES = 8'h11;
  localparam int OP_LOAD_RESET = 8'h12;
  localparam int OP_END = 8'h13;
  localparam int OP_RACE = 8'h14;
  localparam int OP_STROBE = 8'h15;
  localparam int OP_SCAN_MODE = 8'h16;
  localparam int OP_HELD = 8'h17;
  localparam int OP_HOLD = 8'h18;
  localparam int OP_MEET = 8'h19;
  localparam int OP_HALF_WRITE = 8'h1A;
  localparam int OP_COMMAND_MEET = 8'h1B;
  localparam int OP_MEET_CHECK = 8'h1C;
  localparam int OP_BOTH_RESETS = 8'h1D;
  localparam int OP_STOP_MEET = 8'h1E;
  localparam int OP_RESTART = 8'h1F;

  localparam int KNOB_STRIP_GAP = 1;
  localparam int KNOB_ROAD_GAP = 2;
  localparam int KNOB_BACKPRESSURE = 3;
  localparam int KNOB_ROAD_PARITY = 4;
  localparam int KNOB_BURST = 5;
  localparam int KNOB_AXI_RESPONSE_DELAY = 6;
  localparam int KNOB_AXI_ADDRESS_LEAD = 7;
  localparam int KNOB_AXI_DATA_LEAD = 8;

  localparam int RESET_TABLE_READ = 1;
  localparam int RESET_FIRST_ACCESS = 2;
  localparam int RESET_STATUS_READ = 4;
  localparam int RESET_IN_TRAFFIC = 8;
  localparam int RESET_FIRST_WORDS = 16;
  localparam int RESET_CUT = 32;
  localparam int RESET_CUT_WRITE = 64;
  localparam int RESET_CUT_SILENT = 128;
  // Core resets only, since a configuration reset keeps [16:8] for a value
  localparam int RESET_COMMAND = 256;
  localparam int RESET_EVERY_STREAM = 512;
  // Configuration resets only
  localparam int RESET_CUT_OBEY = 1 << 17;
  localparam int RESET_EARLY_WORDS = 1 << 18;

  // Requests that meet a configuration reset
  localparam int MEET_NONE = 0;
  localparam int MEET_WRITE = 1;
  localparam int MEET_READ = 2;
  localparam int MEET_REFERENCE = 4;

  localparam int CHECK_STRIPS = 1;
  localparam int CHECK_STICKY_CLEARED = 2;
  localparam int CHECK_STICKY_SET = 3;
  localparam int CHECK_ROADS = 4;

  // A command that meets the road stream instead of the strip streams
  localparam int COMMAND_ON_ROADS = 1 << 16;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] COMMAND = 12'h00C;
  localparam logic [11:0] STICKY = 12'h010;
  localparam logic [11:0] ROADS = 12'h134;
  localparam logic [11:0] TBL_SEL = 12'h080;
  localparam logic [11:0] TBL_ADDR = 12'h084;
  localparam logic [11:0] TBL_DATA_LO = 12'h088;
  localparam logic [11:0] TBL_DATA_HI = 12'h08C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Ports

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [3:0] strip_valid = '0;
  wire [3:0] strip_ready;
  logic [23:0] strip_data [4];

  logic road_valid = 1'b0;
  wire road_ready;
  logic [31:0] road_data = '0;

  wire result_valid;
  logic result_ready = 1'b0;
  wire [31:0] result_data;

  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [11:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  logic scan_mode = 1'b0;
  wire [7:0] scan_out;

  initial begin
    for (int layer = 0; layer < 4; layer++) strip_data[layer] = '0;
  end

  koyukuk_tfp dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .strip0_valid(strip_valid[0]),
    .strip0_ready(strip_ready[0]),
    .strip0_data(strip_data[0]),
    .strip1_valid(strip_valid[1]),
    .strip1_ready(strip_ready[1]),
    .strip1_data(strip_data[1]),
    .strip2_valid(strip_valid[2]),
    .strip2_ready(strip_ready[2]),
    .strip2_data(strip_data[2]),
    .strip3_valid(strip_valid[3]),
    .strip3_ready(strip_ready[3]),
    .strip3_data(strip_data[3]),
    .road_valid(road_valid),
    .road_ready(road_ready),
    .road_data(road_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Failure and finish

  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  // Clocks: cfg_clk rises with every other rising edge of clk
  //
  // The bench samples the ports at before_edge, 10 ps ahead of each rising
  // edge of clk, and drives them on the falling edge. Sampling on the edge
  // itself races with the design in Verilator. cycle numbers the coming edge.

  real period_ns = 8.51;
  longint unsigned cycle = 0;
  event before_edge;
  event before_cfg_edge;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
    forever begin
      #(period_ns / 2.0 - 0.010);
      cycle++;
      -> before_edge;
      if (!cfg_clk) -> before_cfg_edge;
      #0.010;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Pseudo-random numbers, the same in every simulator

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Case files

  string test_name = "workload";
  string case_name;
  int unsigned seed = 1;

  logic [31:0] strip_memory0 [MAX_WORDS];
  logic [31:0] strip_memory1 [MAX_WORDS];
  logic [31:0] strip_memory2 [MAX_WORDS];
  logic [31:0] strip_memory3 [MAX_WORDS];
  logic [39:0] road_memory [MAX_WORDS];
  logic [83:0] table_memory [MAX_TABLE];
  logic [47:0] register_memory [MAX_TABLE];
  logic [95:0] script_memory [MAX_SCRIPT];
  logic [43:0] expected_memory [MAX_EXPECTED];
  logic [47:0] counter_memory [MAX_EXPECTED];

  int strip_count [4] = '{default: 0};
  int road_count = 0;
  int table_count = 0;
  int register_count = 0;
  int script_count = 0;

  function automatic logic [31:0] strip_entry(input int layer, input int index);
    case (layer)
      0: return strip_memory0[index];
      1: return strip_memory1[index];
      2: return strip_memory2[index];
      default: return strip_memory3[index];
    endcase
  endfunction

  task automatic read_case();
    string folder;
    if ($value$plusargs("test=%s", test_name)) begin end
    case_name = test_name;
    if ($value$plusargs("case=%s", case_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    folder = {"tests/cases/", case_name, "/"};

    script_memory[0] = '0;
    $readmemh({folder, "strip0.hex"}, strip_memory0);
    $readmemh({folder, "strip1.hex"}, strip_memory1);
    $readmemh({folder, "strip2.hex"}, strip_memory2);
    $readmemh({folder, "strip3.hex"}, strip_memory3);
    $readmemh({folder, "roads.hex"}, road_memory);
    $readmemh({folder, "tables.hex"}, table_memory);
    $readmemh({folder, "regs.hex"}, register_memory);
    $readmemh({folder, "script.hex"}, script_memory);
    $readmemh({folder, "expected.hex"}, expected_memory);
    $readmemh({folder, "counters.hex"}, counter_memory);

    for (int layer = 0; layer < 4; layer++) strip_count[layer] = int'(strip_entry(layer, 0));
    road_count = int'(road_memory[0]);
    table_count = int'(table_memory[0]);
    register_count = int'(register_memory[0]);
    script_count = int'(script_memory[0]);
    if (script_count == 0 || script_count >= MAX_SCRIPT)
      fail($sformatf("case %s has no readable script (tests/cases/%s/script.hex)", case_name, case_name));
    $display("NOTE case %s: %0d road words, %0d/%0d/%0d/%0d strip words, %0d table entries, %0d script steps",
             case_name, road_count, strip_count[0], strip_count[1], strip_count[2], strip_count[3],
             table_count, script_count);
  endtask

  // Knobs

  int strip_gap = 0;
  int road_gap = 0;
  int backpressure = 0;
  int burst = 1;
  bit road_parity = 1'b0;
  longint unsigned stall_until = 0;
  int axi_response_delay = 0;
  int axi_address_lead = 0;
  int axi_data_lead = 0;

  // Core reset window: no stream handshake, no result word

  bit core_quiet = 1'b0;
  bit cfg_quiet = 1'b0;
  int abandon_requests = 0;

  // First edge at which the ports may transfer again after a core reset
  longint unsigned first_open_edge = 0;

  // Stream drivers

  int send_limit [5] = '{default: 0};
  int strip_next [4] = '{1, 1, 1, 1};
  longint unsigned strip_first [4][MAX_PHASES] = '{default: '{default: 0}};
  longint unsigned strip_last [4][MAX_PHASES] = '{default: '{default: 0}};
  realtime strip_first_time [4][MAX_PHASES] = '{default: '{default: 0.0}};
  realtime strip_last_time [4][MAX_PHASES] = '{default: '{default: 0.0}};
  int strip_taken [4][MAX_PHASES] = '{default: '{default: 0}};
  int strip_stalls [4] = '{default: 0};
  int road_stalls = 0;

  // Words of earlier phases still untaken when a core reset reaches the core
  // are withdrawn, as the sender would drop them in its own reset.
  bit [4:0] withdraw = '0;
  int withdrawn [5] = '{default: 0};

  // Strip and road words other than empty ones taken after the acceptance
  // (0) and after the response (1) of a command that meets the streams
  longint unsigned count_from [2] = '{default: 0};
  int strips_after [4][2] = '{default: '{default: 0}};
  int roads_after [2] = '{default: 0};

  // Last strip word of each layer that the core must take before it can be
  // idle, and the edge at which it was taken
  int strips_owed [4] = '{default: 0};
  longint unsigned owed_taken_at [4] = '{default: 0};

  for (genvar layer = 0; layer < 4; layer++) begin : strip_driver
    int unsigned state = 0;
    bit offered = 1'b0;

    always begin
      int phase;
      @(before_edge);
      if (state == 0) state = 32'h9E3779B9 ^ (seed * 32'd7919) ^ (layer * 32'h01000193);
      if (strip_valid[layer] && !strip_ready[layer]) strip_stalls[layer]++;
      if (strip_valid[layer] && strip_ready[layer]) begin
        phase = int'(strip_entry(layer, strip_next[layer])[31:24]);
        if (strip_taken[layer][phase] == 0) begin
          strip_first[layer][phase] = cycle;
          strip_first_time[layer][phase] = $realtime;
        end
        strip_last[layer][phase] = cycle;
        strip_last_time[layer][phase] = $realtime;
        strip_taken[layer][phase]++;
        if (strip_next[layer] == strips_owed[layer]) owed_taken_at[layer] = cycle;
        if (!strip_data[layer][23])
          for (int mark = 0; mark < 2; mark++)
            if (count_from[mark] != 0 && cycle > count_from[mark]) strips_after[layer][mark]++;
        strip_next[layer]++;
        offered = 1'b0;
      end
      if (withdraw[layer]) begin
        while (strip_next[layer] <= strip_count[layer]
               && int'(strip_entry(layer, strip_next[layer])[31:24]) < send_limit[layer]) begin
          strip_next[layer]++;
          withdrawn[layer]++;
        end
        withdraw[layer] = 1'b0;
        offered = 1'b0;
      end
      @(negedge clk);
      if (!offered) begin
        if (strip_next[layer] <= strip_count[layer]
            && int'(strip_entry(layer, strip_next[layer])[31:24]) <= send_limit[layer]
            && !(strip_gap > 0 && next_random(state) % 100 < strip_gap)) begin
          strip_valid[layer] = 1'b1;
          strip_data[layer] = strip_entry(layer, strip_next[layer])[23:0];
          offered = 1'b1;
        end else begin
          strip_valid[layer] = 1'b0;
        end
      end
    end
  end

  int road_next = 1;
  int road_events_started = 0;
  longint unsigned road_event_start [MAX_EVENTS] = '{default: 0};

  initial begin : road_driver
    int unsigned state;
    bit offered;
    bit event_start;
    logic [31:0] word;
    state = 0;
    offered = 1'b0;
    event_start = 1'b1;
    forever begin
      @(before_edge);
      if (state == 0) state = 32'h2545F491 ^ (seed * 32'd104729);
      if (road_valid && !road_ready) road_stalls++;
      if (road_valid && road_ready) begin
        word = road_memory[road_next][31:0];
        if (event_start && road_events_started < MAX_EVENTS) begin
          road_event_start[road_events_started] = cycle;
          road_events_started++;
        end
        event_start = word[30] || word[31];
        if (!word[31])
          for (int mark = 0; mark < 2; mark++)
            if (count_from[mark] != 0 && cycle > count_from[mark]) roads_after[mark]++;
        road_next++;
        offered = 1'b0;
      end
      if (withdraw[4]) begin
        while (road_next <= road_count && int'(road_memory[road_next][39:32]) < send_limit[4]) begin
          road_next++;
          withdrawn[4]++;
        end
        withdraw[4] = 1'b0;
        event_start = 1'b1;
        offered = 1'b0;
      end
      @(negedge clk);
      if (!offered) begin
        if (road_next <= road_count && int'(road_memory[road_next][39:32]) <= send_limit[4]
            && !(road_gap > 0 && next_random(state) % 100 < road_gap)
            && !(road_parity && event_start && ((cycle + 1) % 2) != (road_events_started % 2))) begin
          road_valid = 1'b1;
          road_data = road_memory[road_next][31:0];
          offered = 1'b1;
        end else begin
          road_valid = 1'b0;
        end
      end
    end
  end

  // Result stream: backpressure

  bit result_forced = 1'b0;

  initial begin : ready_driver
    int unsigned state;
    int hold;
    state = 0;
    hold = 0;
    forever begin
      @(negedge clk);
      if (state == 0) state = 32'hB5297A4D ^ (seed * 32'd15485863);
      // nothing is taken before the resets have acted: the start state is random
      if (!started) begin
        result_ready = 1'b0;
      end else if (result_forced) begin
        result_ready = 1'b1;
      end else if (cycle + 1 == first_open_edge) begin
        result_ready = 1'b1;
      end else if (cycle < stall_until) begin
        result_ready = 1'b0;
      end else if (hold > 0) begin
        hold--;
        result_ready = 1'b0;
      end else if (backpressure > 0 && next_random(state) % 100 < backpressure) begin
        hold = int'(next_random(state) % burst);
        result_ready = 1'b0;
      end else begin
        result_ready = 1'b1;
      end
    end
  end

  // Expected results

  int slots = 0;
  int expected_base;
  int expected_length;
  int counter_base;
  int counter_length;

  int event_count = 0;
  int event_first [MAX_EVENTS] = '{default: 0};
  int event_words [MAX_EVENTS] = '{default: 0};
  int event_segment [MAX_EVENTS] = '{default: 0};
  int event_phase [MAX_EVENTS] = '{default: 0};

  task automatic select_variant();
    int variant;
    variant = slots - 6;
    expected_base = 15 + int'(expected_memory[1 + 2 * variant]);
    expected_length = int'(expected_memory[2 + 2 * variant]);
    counter_base = 15 + int'(counter_memory[1 + 2 * variant]);
    counter_length = int'(counter_memory[2 + 2 * variant]);
    event_count = 0;
    event_first[0] = expected_base;
    for (int index = expected_base; index < expected_base + expected_length; index++) begin
      if (expected_memory[index][31:30] == 2'b11) begin
        event_words[event_count] = index - event_first[event_count] + 1;
        event_segment[event_count] = int'(expected_memory[index][43:40]);
        event_phase[event_count] = int'(expected_memory[index][39:32]);
        event_count++;
        if (event_count >= MAX_EVENTS) fail("too many expected events");
        event_first[event_count] = index + 1;
      end
    end
    $display("NOTE SLOTS %0d: %0d expected events, %0d expected words", slots, event_count, expected_length);
  endtask

  // Result checker: each event is a set of pairs, then its trailer

  int current_event = 0;
  int events_done = 0;
  int segment = 0;
  int abandons_done = 0;
  bit pair_open = 1'b0;
  logic [31:0] pair_first;
  bit matched [MAX_EXPECTED] = '{default: 1'b0};
  longint unsigned previous_first [MAX_EVENTS] = '{default: 0};
  longint unsigned first_valid_cycle [MAX_EVENTS] = '{default: 0};
  longint unsigned largest_interval [MAX_EVENTS] = '{default: 0};
  int result_stalls = 0;
  int words_received = 0;
  longint unsigned valid_since = 0;
  bit valid_seen = 1'b0;
  bit last_stalled = 1'b0;
  logic [31:0] last_data;
  longint unsigned trailer_cycle [MAX_EVENTS] = '{default: 0};
  logic [5:0] trailer_sticky [MAX_EVENTS] = '{default: '0};

  // STICKY bits that a trailer sets
  function automatic logic [5:0] sticky_bits(input logic [31:0] trailer);
    return {trailer[22:19] != 4'd0, trailer[14], trailer[18:15]};
  endfunction

  function automatic string decode(input logic [31:0] word);
    case (word[31:30])
      2'b01: return $sformatf("first tag=%0d id=%0d hits=%b failed=%0d refit=%0d excluded=%0d phi0=%0d",
                              word[29:27], word[26:21], word[20:17], word[16], word[15], word[14:13], word[11:0]);
      2'b10: return $sformatf("second b=%0d kappa=%0d chi2=%0d dedx=%0d", $signed(word[29:17]),
                              $signed(word[16:8]), word[7:2], word[1:0]);
      2'b11: return $sformatf("trailer tag=%0d fitted=%0d dropped=%0d layers=%b road=%0d after_reset=%0d",
                              word[29:27], word[26:23], word[22:19], word[18:15], word[14], word[13]);
      default: return $sformatf("type-00 word %08h", word);
    endcase
  endfunction

  function automatic string expected_pairs(input int number);
    string text = "";
    for (int index = event_first[number]; index < event_first[number] + event_words[number] - 1; index += 2)
      if (!matched[index])
        text = {text, $sformatf("\n    %08h %08h  %s | %s", expected_memory[index][31:0],
                                expected_memory[index + 1][31:0], decode(expected_memory[index][31:0]),
                                decode(expected_memory[index + 1][31:0]))};
    return text;
  endfunction

  task automatic abandon_segment();
    int skipped = 0;
    pair_open = 1'b0;
    while (current_event < event_count && event_segment[current_event] == segment) begin
      current_event++;
      events_done++;
      skipped++;
    end
    segment++;
    $display("NOTE core reset: %0d expected events of segment %0d left unchecked, %0d checked before it",
             skipped, segment - 1, current_event - skipped);
  endtask

  task automatic take_word(input logic [31:0] word);
    int first;
    int last;
    bit found;
    words_received++;
    if (current_event >= event_count) begin
      fail($sformatf("result word %08h (%s) after the last expected event", word, decode(word)));
      return;
    end
    if (event_segment[current_event] != segment) begin
      fail($sformatf("result word %08h (%s) before the core reset that ends its segment", word, decode(word)));
      return;
    end
    first = event_first[current_event];
    last = first + event_words[current_event] - 1;
    case (word[31:30])
      2'b01: begin
        if (pair_open) begin
          fail($sformatf("event %0d: first word %08h follows first word %08h", current_event, word, pair_first));
          return;
        end
        pair_open = 1'b1;
        pair_first = word;
        if (previous_first[current_event] == 0) first_valid_cycle[current_event] = valid_since;
        else if (cycle - previous_first[current_event] > largest_interval[current_event])
          largest_interval[current_event] = cycle - previous_first[current_event];
        previous_first[current_event] = cycle;
      end
      2'b10: begin
        if (!pair_open) begin
          fail($sformatf("event %0d: second word %08h (%s) without a first word", current_event, word,
                         decode(word)));
          return;
        end
        pair_open = 1'b0;
        found = 1'b0;
        for (int index = first; index < last; index += 2) begin
          if (!found && !matched[index] && expected_memory[index][31:0] == pair_first
              && expected_memory[index + 1][31:0] == word) begin
            matched[index] = 1'b1;
            found = 1'b1;
          end
        end
        if (!found) begin
          $display("NOTE event %0d: pairs still expected:%s", current_event, expected_pairs(current_event));
          fail($sformatf("event %0d: unexpected pair %08h %08h (%s | %s)", current_event, pair_first, word,
                         decode(pair_first), decode(word)));
          return;
        end
      end
      2'b11: begin
        if (pair_open) begin
          fail($sformatf("event %0d: trailer %08h inside a pair", current_event, word));
          return;
        end
        for (int index = first; index < last; index += 2) begin
          if (!matched[index]) begin
            $display("NOTE event %0d: pairs still expected:%s", current_event, expected_pairs(current_event));
            fail($sformatf("event %0d: trailer %08h (%s) before all its pairs", current_event, word,
                           decode(word)));
            return;
          end
        end
        if (word != expected_memory[last][31:0]) begin
          fail($sformatf("event %0d: trailer %08h (%s), expected %08h (%s)", current_event, word, decode(word),
                         expected_memory[last][31:0], decode(expected_memory[last][31:0])));
          return;
        end
        trailer_cycle[current_event] = cycle;
        trailer_sticky[current_event] = sticky_bits(word);
        current_event++;
        events_done++;
      end
      default: fail($sformatf("event %0d: result word %08h of type 00", current_event, word));
    endcase
  endtask

  always @(before_edge) begin
    if (abandons_done != abandon_requests) begin
      abandon_segment();
      abandons_done++;
      valid_seen = 1'b0;
      last_stalled = 1'b0;
    end
    if (result_valid && !valid_seen) begin
      valid_seen = 1'b1;
      valid_since = cycle;
    end
    if (last_stalled && !core_quiet && rst_n) begin
      if (!result_valid) fail("result_valid fell before its word was taken");
      else if (result_data != last_data)
        fail($sformatf("result_data changed from %08h to %08h while result_ready was low", last_data,
                       result_data));
    end
    last_stalled = result_valid && !result_ready;
    if (last_stalled) result_stalls++;
    last_data = result_data;
    if (result_valid && result_ready) begin
      if ($isunknown(result_data))
        fail($sformatf("event %0d: result word %08h has unknown bits (%s)", current_event, result_data,
                       decode(result_data)));
      take_word(result_data);
      valid_seen = 1'b0;
    end
  end

  // Port rules checked on every edge

  bit started = 1'b0;

  always @(before_edge) begin
    if (started && !scan_mode && scan_out !== 8'h00) fail($sformatf("scan_out is %02h with scan_mode low", scan_out));
    if (started && rst_n && $isunknown({strip_ready, road_ready, result_valid}))
      fail("a stream ready or result_valid is unknown");
    if (core_quiet) begin
      if (strip_ready !== 4'b0000)
        fail($sformatf("strip ready %b during the core reset, before edge %0d", strip_ready, cycle));
      if (road_ready !== 1'b0) fail($sformatf("road_ready high during the core reset, before edge %0d", cycle));
      if (result_valid !== 1'b0) fail($sformatf("result_valid high during the core reset, before edge %0d", cycle));
    end
    if (first_open_edge != 0 && cycle == first_open_edge) begin
      if (strip_valid !== 4'b1111 || road_valid !== 1'b1 || result_ready !== 1'b1)
        fail($sformatf("the first edge after the core reset finds strip valid %b, road valid %b, result ready %b",
                       strip_valid, road_valid, result_ready));
      if (result_valid !== 1'b0)
        fail($sformatf("result_valid high at the first edge after the core reset (edge %0d), with the buffer cleared",
                       cycle));
      $display("NOTE first edge after the core reset (%0d): strip ready %b, road ready %b", cycle, strip_ready,
               road_ready);
      first_open_edge = 0;
    end
  end

  // Road words held at the port while RUN is low after both resets
  bit road_hold = 1'b0;

  always @(before_edge) begin
    if (road_hold && road_valid && road_ready === 1'b1)
      fail($sformatf("road word %0d taken at edge %0d while RUN is low after both resets", road_next, cycle));
  end

  // Road words offered when RUN is set again with an accepted event still in
  // the core. A word taken on the same edge as the last owed strip word
  // fails too, whichever driver has counted that edge first.
  bit restart_watch = 1'b0;
  longint unsigned restart_edge = 0;

  always @(before_edge) begin
    if (restart_watch && road_valid && road_ready === 1'b1)
      for (int layer = 0; layer < 4; layer++)
        if (strip_next[layer] <= strips_owed[layer] || owed_taken_at[layer] == cycle)
          fail($sformatf("road word %0d taken at edge %0d after RUN is set again (CTRL write offered before edge %0d), before layer %0d has taken the last strip word of an accepted event, so the core was never idle",
                         road_next, cycle, restart_edge + 1, layer));
  end

  always @(before_cfg_edge) begin
    if (cfg_quiet && {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== 5'b00000)
      fail($sformatf("AXI ready or valid high during the configuration reset (aw %b w %b b %b ar %b r %b)",
                     axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
    if (started && cfg_rst_n && $isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail("an AXI ready or valid is unknown");
  end

  // Responses only for accepted requests

  int writes_open = 0;
  int reads_open = 0;

  // Edges of the latest handshakes, and the marks of a command that meets the streams
  longint unsigned write_accepted_at = 0;
  longint unsigned write_answered_at = 0;
  longint unsigned read_accepted_at = 0;
  longint unsigned read_answered_at = 0;
  bit mark_command = 1'b0;

  always @(before_cfg_edge) begin
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
      write_accepted_at = cycle;
      if (mark_command) count_from[0] = cycle;
    end
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
      write_answered_at = cycle;
      if (mark_command && count_from[0] != 0) count_from[1] = cycle;
    end
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) read_accepted_at = cycle;
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) read_answered_at = cycle;
  end

  always @(before_cfg_edge) begin
    if (started && !cfg_quiet) begin
      if (axi_bvalid === 1'b1 && writes_open == 0) fail("bvalid with no write accepted");
      if (axi_rvalid === 1'b1 && reads_open == 0) fail("rvalid with no read accepted");
      if (axi_bvalid && axi_bready && writes_open > 0) writes_open--;
      if (axi_rvalid && axi_rready && reads_open > 0) reads_open--;
      if (axi_awvalid && axi_awready && axi_wvalid && axi_wready) writes_open++;
      if (axi_arvalid && axi_arready) reads_open++;
    end
  end

  // Watchdog

  longint unsigned max_cycles = 100000;

  initial begin
    if ($value$plusargs("max_cycles=%d", max_cycles)) begin end
    wait (cycle >= max_cycles);
    fail($sformatf("watchdog: no verdict after %0d cycles (event %0d of %0d, %0d result words)", max_cycles,
                   current_event, event_count, words_received));
  end

  // AXI4-Lite master on cfg_clk, called on a falling edge of clk

  localparam int AXI_TIMEOUT = 2000;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_now;
    bit data_now;
    int waited = 0;
    int address_wait = axi_data_lead;
    int data_wait = axi_address_lead;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    // setting RUN ends the hold of the road words
    if (address == CTRL && data[0] && strobe[0]) road_hold = 1'b0;
    axi_awvalid = address_wait == 0;
    axi_wvalid = data_wait == 0;
    axi_bready = axi_response_delay == 0;
    while (!(address_done && data_done)) begin
      @(before_cfg_edge);
      address_now = axi_awvalid && axi_awready;
      data_now = axi_wvalid && axi_wready;
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("AXI write to %03h not accepted", address));
      @(negedge clk);
      if (address_now) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (address_wait > 0) begin
        address_wait--;
        if (address_wait == 0) axi_awvalid = 1'b1;
      end
      if (data_wait > 0) begin
        data_wait--;
        if (data_wait == 0) axi_wvalid = 1'b1;
      end
    end
    do begin
      @(before_cfg_edge);
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("AXI write to %03h has no response", address));
    end while (!axi_bvalid);
    resp = axi_bresp;
    if (axi_response_delay > 0) begin
      repeat (axi_response_delay) begin
        @(before_cfg_edge);
        if (axi_bvalid !== 1'b1 || axi_bresp !== resp) fail("bvalid or bresp changed while bready was low");
      end
      @(negedge clk);
      axi_bready = 1'b1;
      @(before_cfg_edge);
    end
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited = 0;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      @(before_cfg_edge);
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("AXI read of %03h not accepted", address));
    end while (!axi_arready);
    @(negedge clk);
    axi_arvalid = 1'b0;
    axi_rready = axi_response_delay == 0;
    do begin
      @(before_cfg_edge);
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("AXI read of %03h has no response", address));
    end while (!axi_rvalid);
    data = axi_rdata;
    resp = axi_rresp;
    if (axi_response_delay > 0) begin
      repeat (axi_response_delay) begin
        @(before_cfg_edge);
        if (axi_rvalid !== 1'b1 || axi_rdata !== data || axi_rresp !== resp)
          fail("rvalid, rdata or rresp changed while rready was low");
      end
      @(negedge clk);
      axi_rready = 1'b1;
      @(before_cfg_edge);
    end
    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  task automatic write_checked(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    axi_write(address, data, 4'hF, resp);
    if (resp !== expected)
      fail($sformatf("write of %08h to %03h: response %b, expected %b", data, address, resp, expected));
  endtask

  task automatic read_checked(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== expected_resp)
      fail($sformatf("read of %03h: response %b, expected %b", address, resp, expected_resp));
    else if (data !== expected)
      fail($sformatf("read of %03h: %08h, expected %08h", address, data, expected));
  endtask

  // Table window

  int table_select = -1;
  int table_address = -1;
  int refused_writes = 0;
  int table_writes_started = 0;
  int cut_table_write = 0;

  task automatic point_table(input int select, input int address);
    if (select != table_select) begin
      write_checked(TBL_SEL, select, OKAY);
      table_select = select;
    end
    if (address != table_address) begin
      write_checked(TBL_ADDR, address, OKAY);
      table_address = address;
    end
  endtask

  task automatic table_write(input int select, input int address, input logic [63:0] data, input bit retry);
    logic [1:0] resp;
    int tries = 0;
    point_table(select, address);
    write_checked(TBL_DATA_LO, data[31:0], OKAY);
    forever begin
      table_writes_started++;
      axi_write(TBL_DATA_HI, data[63:32], 4'hF, resp);
      if (table_writes_started == cut_table_write && resp !== SLVERR)
        fail($sformatf("table %0d entry %0d: the write that a core reset cuts ends with %b, not SLVERR", select,
                       address, resp));
      if (resp == OKAY) break;
      tries++;
      if (!retry || resp != SLVERR || tries > 200) begin
        fail($sformatf("table %0d entry %0d: write response %b", select, address, resp));
        return;
      end
      refused_writes++;
    end
    table_address = address + 1;
  endtask

  task automatic table_check(input int select, input int address, input logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] low_resp;
    logic [1:0] high_resp;
    point_table(select, address);
    axi_read(TBL_DATA_LO, low, low_resp);
    axi_read(TBL_DATA_HI, high, high_resp);
    if (low_resp !== OKAY || high_resp !== OKAY || {high, low} !== data)
      fail($sformatf("table %0d entry %0d reads %08h %08h (responses %b %b), expected %08h %08h", select, address,
                     high, low, high_resp, low_resp, data[63:32], data[31:0]));
    table_address = address + 1;
  endtask


  task automatic load_group(input int group, input bit retry);
    int entries = 0;
    table_select = -1;
    table_address = -1;
    for (int index = 1; index <= table_count; index++) begin
      if (int'(table_memory[index][83:80]) == group) begin
        table_write(int'(table_memory[index][79:76]), int'(table_memory[index][75:64]),
                    table_memory[index][63:0], retry);
        entries++;
      end
    end
    $display("NOTE table group %0d: %0d entries written", group, entries);
  endtask

  task automatic readback_group(input int group);
    int entries = 0;
    table_select = -1;
    table_address = -1;
    for (int index = 1; index <= table_count; index++) begin
      if (int'(table_memory[index][83:80]) == group) begin
        table_check(int'(table_memory[index][79:76]), int'(table_memory[index][75:64]), table_memory[index][63:0]);
        entries++;
      end
    end
    $display("NOTE table group %0d: %0d entries read back", group, entries);
  endtask

  // Resets in mid-run

  task automatic core_reset_pulse(input int cycles, input int phase, input int flags);
    logic [31:0] data;
    logic [1:0] resp;
    bit seen;
    if (flags & RESET_IN_TRAFFIC) wait_busy_streams();
    if (flags & RESET_EVERY_STREAM) begin
      wait_every_stream();
    end else begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    $display("NOTE core reset asserted before edge %0d", cycle + 1);

    // the synchronized reset reaches the core on the second edge
    for (int number = 1; number <= 2; number++) begin
      @(before_edge);
      if (flags & RESET_IN_TRAFFIC)
        $display("NOTE edge %0d, core reset on its way: strips %b, road %b, result %b transferred", cycle,
                 strip_valid & strip_ready, road_valid & road_ready, result_valid & result_ready);
      if ((flags & RESET_EVERY_STREAM)
          && !((strip_valid & strip_ready) === 4'b1111 && (road_valid & road_ready) === 1'b1
               && (result_valid & result_ready) === 1'b1))
        fail($sformatf("E%0d of the core reset (edge %0d) transfers strips %b, road %b, result %b, not a word on every stream",
                       number, cycle, strip_valid & strip_ready, road_valid & road_ready, result_valid & result_ready));
      @(negedge clk);
    end
    result_forced = 1'b0;
    core_quiet = 1'b1;
    abandon_requests++;
    if (phase > 0)
      for (int stream = 0; stream < 5; stream++) send_limit[stream] = phase;
    if (flags & RESET_IN_TRAFFIC) begin
      withdrawn = '{default: 0};
      withdraw = '1;
    end

    if (flags & RESET_STATUS_READ) begin
      seen = 1'b0;
      for (int tries = 0; tries < 4 && !seen; tries++) begin
        axi_read(STATUS, data, resp);
        seen = data[2];
      end
      if (!seen) fail("STATUS.CORE_RESET stays low during a core reset");
    end
    if (flags & RESET_TABLE_READ) begin
      axi_read(TBL_ADDR, data, resp);
      read_checked(TBL_DATA_LO, 32'h0, SLVERR);
      read_checked(TBL_ADDR, data, OKAY);
    end
    if (flags & RESET_COMMAND) begin
      axi_write(COMMAND, 32'h3, 4'hF, resp);
      if (resp !== OKAY) fail($sformatf("COMMAND written during the core reset ends with response %b, not OKAY", resp));
      $display("NOTE COMMAND written during the core reset, accepted at edge %0d: OKAY", write_accepted_at);
    end
    repeat (cycles) @(negedge clk);
    if (flags & RESET_IN_TRAFFIC)
      $display("NOTE core reset withdrew %0d %0d %0d %0d strip words and %0d road words", withdrawn[0],
               withdrawn[1], withdrawn[2], withdrawn[3], withdrawn[4]);

    rst_n = 1'b1;
    $display("NOTE core reset released before edge %0d", cycle + 1);
    if (flags & RESET_FIRST_WORDS) first_open_edge = cycle + 3;
    repeat (2) @(negedge clk);
    core_quiet = 1'b0;
    if (flags & RESET_FIRST_ACCESS) read_checked(ID, {16'h4B54, 8'd1, 8'(slots)}, OKAY);
    if (flags & RESET_STATUS_READ) begin
      seen = 1'b1;
      for (int tries = 0; tries < 8 && seen; tries++) begin
        axi_read(STATUS, data, resp);
        seen = data[2];
      end
      if (seen) fail("STATUS.CORE_RESET stays high after the core reset");
    end
  endtask

  // Besides its flag bits, c holds the address of the access that the reset
  // cuts in [31:20] and the TBL_ADDR value written right after it in [16:8].
  task automatic cfg_reset_pulse(input int cycles, input logic [31:0] data, input logic [31:0] flags);
    bit cut_write = (flags & RESET_CUT_WRITE) != 0;
    bit cut_open = 1'b0;
    bit answered;
    bit [1:0] offered = '0;
    int waited = 0;
    if (flags & RESET_IN_TRAFFIC) wait_busy_streams();

    // access in progress when the reset falls
    if (flags & RESET_CUT) begin
      @(negedge clk);
      if (cut_write) begin
        axi_awaddr = flags[31:20];
        axi_wdata = data;
        axi_wstrb = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        axi_bready = 1'b1;
      end else begin
        axi_araddr = flags[31:20];
        axi_arvalid = 1'b1;
        axi_rready = 1'b1;
      end
      do begin
        @(before_cfg_edge);
        waited++;
        if (waited > AXI_TIMEOUT) fail($sformatf("AXI access to %03h not accepted", flags[31:20]));
      end while (!(cut_write ? axi_awvalid && axi_awready : axi_arvalid && axi_arready));
      cut_open = 1'b1;
      $display("NOTE access to %03h accepted at cfg_clk edge %0d, configuration reset falls after it", flags[31:20],
               cycle);
    end else begin
      @(posedge cfg_clk);
    end
    @(negedge clk);
    if (flags & RESET_CUT) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
    end
    // a master that follows the reset rules ignores responses from the fall on
    if (flags & RESET_CUT_OBEY) begin
      axi_bready = 1'b0;
      axi_rready = 1'b0;
    end
    cfg_rst_n = 1'b0;
    table_select = -1;
    table_address = -1;

    // the synchronized reset reaches the registers on the second cfg_clk edge
    for (int number = 0; number < 2; number++) begin
      @(before_cfg_edge);
      offered[number] = cut_write ? axi_bvalid : axi_rvalid;
      answered = cut_write ? axi_bvalid && axi_bready : axi_rvalid && axi_rready;
      if (cut_open && answered) begin
        cut_open = 1'b0;
        if (flags & RESET_CUT_SILENT)
          fail($sformatf("the access to %03h that the configuration reset cuts is answered (response %b)",
                         flags[31:20], cut_write ? axi_bresp : axi_rresp));
        else if (cut_write ? axi_bresp !== OKAY : axi_rresp !== OKAY || axi_rdata !== data)
          fail($sformatf("the access to %03h answered before the configuration reset acts: %08h, response %b",
                         flags[31:20], axi_rdata, cut_write ? axi_bresp : axi_rresp));
        else
          $display("NOTE the access to %03h is answered before the configuration reset acts", flags[31:20]);
      end
      @(posedge cfg_clk);
    end
    @(negedge clk);
    cfg_quiet = 1'b1;
    writes_open = 0;
    reads_open = 0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (cut_open) $display("NOTE the access to %03h is dropped unanswered", flags[31:20]);
    if (flags & RESET_CUT_OBEY)
      $display("NOTE its response valid at E1 %b and E2 %b, ignored by the master in reset", offered[0], offered[1]);

    repeat (cycles) @(posedge cfg_clk);
    @(negedge clk);
    cfg_rst_n = 1'b1;
    if (flags & RESET_EARLY_WORDS) begin
      early_accesses(32'(flags[16:8]));
      return;
    end
    repeat (2) @(posedge cfg_clk);
    @(negedge clk);
    cfg_quiet = 1'b0;
    if (flags & RESET_FIRST_WORDS) begin
      fork
        write_checked(TBL_ADDR, 32'(flags[16:8]), OKAY);
        read_checked(TBL_ADDR, 32'(flags[16:8]), OKAY);
        begin
          @(before_cfg_edge);
          if ({axi_awvalid, axi_wvalid, axi_arvalid} !== 3'b111)
            fail("the first cfg_clk edge after the configuration reset finds no write and read on the bus");
          $display("NOTE first cfg_clk edge after the configuration reset (%0d): awready %b, arready %b", cycle,
                   axi_awready, axi_arready);
        end
      join
    end
    if (flags & RESET_FIRST_ACCESS) read_checked(ID, {16'h4B54, 8'd1, 8'(slots)}, OKAY);
  endtask

  // A write and a read of TBL_ADDR offered right after R1, the master's
  // earliest edge. The slave is still in reset at R2 and R3, so the write is
  // accepted at R4 and the read after the write's response.
  task automatic early_accesses(input logic [31:0] value);
    longint unsigned first_edge;
    @(before_cfg_edge);
    first_edge = cycle;
    @(negedge clk);
    fork
      write_checked(TBL_ADDR, value, OKAY);
      read_checked(TBL_ADDR, value, OKAY);
      begin
        repeat (2) @(before_cfg_edge);
        @(negedge clk);
        cfg_quiet = 1'b0;
      end
    join
    if (write_accepted_at != first_edge + 6)
      fail($sformatf("the write offered after R1 (edge %0d) is accepted at edge %0d, not at R4 (edge %0d)", first_edge,
                     write_accepted_at, first_edge + 6));
    if (read_accepted_at <= write_answered_at)
      fail($sformatf("the read offered after R1 is accepted at edge %0d, before the write is answered at edge %0d",
                     read_accepted_at, write_answered_at));
    $display("NOTE write and read offered after R1 (edge %0d): write accepted at %0d, answered at %0d, read accepted at %0d",
             first_edge, write_accepted_at, write_answered_at, read_accepted_at);
  endtask

  // Response left waiting on its ready, for the requests that meet a configuration reset

  bit held_open = 1'b0;
  bit held_read = 1'b0;
  logic [11:0] held_address;

  task automatic hold_response(input logic [11:0] address, input logic [31:0] data, input bit read);
    int waited = 0;
    string what;
    if (read) what = "read of";
    else what = "write to";
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (read) begin
      axi_araddr = address;
      axi_arvalid = 1'b1;
    end else begin
      axi_awaddr = address;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
    end
    do begin
      @(before_cfg_edge);
      if (++waited > AXI_TIMEOUT) fail($sformatf("AXI access to %03h not accepted", address));
    end while (!(read ? axi_arready : axi_awready && axi_wready));
    @(negedge clk);
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    do begin
      @(before_cfg_edge);
      if (++waited > AXI_TIMEOUT) fail($sformatf("AXI access to %03h has no response", address));
    end while (!(read ? axi_rvalid : axi_bvalid));
    if ((read ? axi_rresp : axi_bresp) !== OKAY)
      fail($sformatf("the %s %03h to be held ends with response %b", what, address,
                     read ? axi_rresp : axi_bresp));
    @(negedge clk);
    held_open = 1'b1;
    held_read = read;
    held_address = address;
    $display("NOTE response to the %s %03h waits with its ready low from edge %0d", what, address, cycle);
  endtask

  // A request offered behind the held response, and a configuration reset.
  // The request is offered before cfg_clk edge e1, and the master takes the
  // held response at K = e4. The slave serves one transaction at a time, so
  // it sees the request first at e5 and accepts it at A = e6, in the same way
  // as a slave that leaves its reset at R2 accepts at R4. The pin falls
  // offset edges before A, so E1 is A - offset. MEET_REFERENCE runs the same
  // without the reset, and MEET_NONE lets the pin fall with only the held
  // response waiting (E1 = e3).
  task automatic meet_cfg_reset(input int kind, input int offset, input logic [11:0] address, input logic [31:0] data);
    bit reference = offset == MEET_REFERENCE;
    bit fallen = 1'b0;
    bit held = held_open;
    bit held_now;
    bit up = kind != MEET_NONE;
    bit accepted = 1'b0;
    bit answered = 1'b0;
    bit done = 1'b0;
    bit taken;
    bit half;
    string part;
    bit other_write;
    bit other_read;
    bit ready_at_accept = 1'b0;
    longint unsigned first = 0;
    longint unsigned held_edge = 0;
    longint unsigned accept_edge = 0;
    longint unsigned fall_edge = 0;
    int fall_after = kind == MEET_NONE ? 2 : 5 - offset;
    int index = 0;
    string what;
    what = kind == MEET_WRITE ? $sformatf("write to %03h", address)
         : kind == MEET_READ ? $sformatf("read of %03h", address) : "held response alone";
    if (!held_open) fail($sformatf("the %s meets a configuration reset with no response held", what));
    if (kind == MEET_WRITE) begin
      axi_awaddr = address;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
    end else if (kind == MEET_READ) begin
      axi_araddr = address;
      axi_arvalid = 1'b1;
    end
    while (!done) begin
      @(before_cfg_edge);
      index++;
      held_now = held;
      if (index == 1) begin
        first = cycle;
        held_edge = first + 6;
        accept_edge = first + 10;
        if (!reference) fall_edge = first + 2 * fall_after;
        if (reference)
          $display("NOTE %s without a reset: held response due at K = edge %0d, request at A = edge %0d", what,
                   held_edge, accept_edge);
        else if (kind == MEET_NONE)
          $display("NOTE %s to %03h: configuration reset pin falls before edge %0d (E1)", what, held_address,
                   fall_edge);
        else
          $display("NOTE %s, pin falling %0d edges before acceptance: held response due at K = edge %0d, request at A = edge %0d, pin falls before edge %0d (E1)",
                   what, offset, held_edge, accept_edge, fall_edge);
      end
      if (index > 40) fail($sformatf("the %s meeting a configuration reset does not end", what));

      // the request
      if (cycle == accept_edge)
        ready_at_accept = kind == MEET_WRITE ? axi_awready === 1'b1 && axi_wready === 1'b1 : axi_arready === 1'b1;
      taken = kind == MEET_WRITE ? (axi_awvalid && axi_awready) || (axi_wvalid && axi_wready)
            : kind == MEET_READ ? axi_arvalid && axi_arready : 1'b0;
      half = kind == MEET_WRITE && !(axi_awvalid && axi_awready && axi_wvalid && axi_wready);
      if (up && taken) begin
        if (!reference)
          fail($sformatf("the %s is accepted at edge %0d, although the configuration reset falls before edge %0d",
                         what, cycle, fall_edge));
        else if (cycle != accept_edge || half) begin
          if (half) part = " by one half";
          else part = "";
          fail($sformatf("the %s is accepted at edge %0d%s, not at A = edge %0d, two edges after the held response is taken",
                         what, cycle, part, accept_edge));
        end
        accepted = 1'b1;
      end

      // the held response
      if (held_now) begin
        if (!fallen && (held_read ? axi_rvalid !== 1'b1 || axi_rresp !== OKAY : axi_bvalid !== 1'b1 || axi_bresp !== OKAY))
          fail($sformatf("the held response to %03h is withdrawn or changes at edge %0d with its ready low",
                         held_address, cycle));
        if (held_read ? axi_rvalid && axi_rready : axi_bvalid && axi_bready) begin
          held = 1'b0;
          if (cycle != held_edge) fail($sformatf("the held response is taken at edge %0d, not at %0d", cycle, held_edge));
        end else if (fallen && cycle > fall_edge + 2 && (held_read ? axi_rvalid : axi_bvalid) !== 1'b0) begin
          fail($sformatf("the response to %03h that waits when the configuration reset falls is valid at edge %0d, after E2 (edge %0d)",
                         held_address, cycle, fall_edge + 2));
        end
      end

      // any other response
      other_write = axi_bvalid !== 1'b0 && !(held_now && !held_read && !(fallen && cycle > fall_edge + 2));
      other_read = axi_rvalid !== 1'b0 && !(held_now && held_read && !(fallen && cycle > fall_edge + 2));
      if (reference && accepted && cycle > accept_edge && !answered && (kind == MEET_WRITE ? other_write : other_read))
      begin
        answered = 1'b1;
        if (kind == MEET_WRITE ? axi_bresp !== OKAY : axi_rresp !== OKAY || axi_rdata !== data)
          fail($sformatf("the %s answers %08h with response %b", what, axi_rdata,
                         kind == MEET_WRITE ? axi_bresp : axi_rresp));
        if (kind == MEET_WRITE) other_write = 1'b0;
        else other_read = 1'b0;
      end
      if (other_write || other_read) begin
        if (fallen && cycle > fall_edge + 2)
          fail($sformatf("a response (bvalid %b, rvalid %b) is offered at edge %0d, after the configuration reset that withdrew the %s",
                         axi_bvalid, axi_rvalid, cycle, what));
        else
          fail($sformatf("a response (bvalid %b, rvalid %b) is offered at edge %0d, and the %s is not accepted",
                         axi_bvalid, axi_rvalid, cycle, what));
      end

      @(negedge clk);
      if (!reference && !fallen && index == fall_after) begin
        cfg_rst_n = 1'b0;
        fallen = 1'b1;
        up = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        table_select = -1;
        table_address = -1;
      end
      if (accepted && up) begin
        up = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
      end
      axi_bready = (!fallen && held && index >= 3 && !held_read) || (accepted && !answered && kind == MEET_WRITE);
      axi_rready = (!fallen && held && index >= 3 && held_read) || (accepted && !answered && kind == MEET_READ);
      if (reference && answered) done = 1'b1;
      if (fallen && cycle == fall_edge + 2) begin
        cfg_quiet = 1'b1;
        writes_open = 0;
        reads_open = 0;
      end
      if (fallen && cycle == fall_edge + 6) cfg_rst_n = 1'b1;
      // readies and valids low until R3, then no response offered up to R6
      if (fallen && cycle == fall_edge + 12) cfg_quiet = 1'b0;
      if (fallen && cycle == fall_edge + 18) done = 1'b1;
    end
    held_open = 1'b0;
    if (reference)
      $display("NOTE %s accepted at edge %0d and answered", what, accept_edge);
    else if (kind == MEET_NONE)
      $display("NOTE held response withdrawn by E2, none offered up to edge %0d", cycle);
    else
      $display("NOTE %s withdrawn at the fall: ready at A %b, not accepted, no response up to edge %0d", what,
               ready_at_accept, cycle);
  endtask

  // A read offered with only one half of a write to the same register. The
  // read waits until the write, once its other half has come, is answered.
  task automatic half_write(input logic [11:0] address, input logic [31:0] data, input logic [31:0] expected,
                            input bit data_first);
    longint unsigned write_accept = 0;
    longint unsigned write_answer = 0;
    longint unsigned read_accept = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit write_done = 1'b0;
    bit read_done = 1'b0;
    logic [31:0] read_data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    int index = 0;
    string alone;
    string state;
    if (data_first) alone = "data";
    else alone = "address";
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = !data_first;
    axi_wvalid = data_first;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    while (!(write_done && read_done)) begin
      @(before_cfg_edge);
      index++;
      if (index > AXI_TIMEOUT) fail($sformatf("the write to %03h and the read beside it do not end", address));
      if (axi_bvalid && axi_bready) begin
        if (!(address_done && data_done)) fail($sformatf("bvalid at edge %0d before the write to %03h is accepted", cycle, address));
        write_done = 1'b1;
        write_answer = cycle;
        write_resp = axi_bresp;
      end
      if (axi_rvalid && axi_rready) begin
        read_done = 1'b1;
        read_data = axi_rdata;
        read_resp = axi_rresp;
      end
      if (axi_arvalid && axi_arready) begin
        read_accept = cycle;
        if (!write_done || write_answer >= cycle) begin
          if (write_done) state = "is answered on that edge";
          else state = "is not yet answered";
          fail($sformatf("the read of %03h is accepted at edge %0d while the write offered with only its %s %s",
                         address, cycle, alone, state));
        end
      end
      if ((axi_awvalid && axi_awready) != (axi_wvalid && axi_wready)) begin
        if (axi_awvalid && axi_awready) state = "address";
        else state = "data";
        fail($sformatf("the %s of the write to %03h is taken alone at edge %0d", state, address, cycle));
      end
      if (axi_awvalid && axi_awready && axi_wvalid && axi_wready) begin
        address_done = 1'b1;
        data_done = 1'b1;
        write_accept = cycle;
      end
      @(negedge clk);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
      if (read_accept != 0) axi_arvalid = 1'b0;
      if (index == 4) begin
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
      end
      if (write_done) axi_bready = 1'b0;
      if (read_done) axi_rready = 1'b0;
    end
    if (write_resp !== OKAY || read_resp !== OKAY || read_data !== expected)
      fail($sformatf("write to %03h with the %s first: response %b; read beside it: %08h, response %b, expected %08h",
                     address, alone, write_resp, read_data, read_resp, expected));
    $display("NOTE read of %03h offered with only the %s of a write: write accepted at edge %0d, answered at %0d, read accepted at %0d",
             address, alone, write_accept, write_answer, read_accept);
  endtask

  // COMMAND written while the streams run. It waits for a number of edges
  // in a row at which every strip stream, or the road stream, takes a word,
  // or for a number of finished events.
  longint unsigned command_accepted = 0;
  longint unsigned command_answered = 0;

  task automatic command_meet(input logic [31:0] command, input int events, input int streak, input bit roads);
    longint unsigned limit = cycle + WAIT_LIMIT;
    int busy = 0;
    if (events == 0 && roads) begin
      do begin
        @(before_edge);
        if (cycle > limit) fail($sformatf("no %0d edges in a row at which the road stream takes a word", streak));
        busy = road_valid === 1'b1 && road_ready === 1'b1 ? busy + 1 : 0;
      end while (busy < streak);
      $display("NOTE the road stream takes a word at edges %0d to %0d", cycle - longint'(streak) + 1, cycle);
    end else if (events == 0) begin
      do begin
        @(before_edge);
        if (cycle > limit) fail($sformatf("no %0d edges in a row at which every strip stream takes a word", streak));
        busy = strip_valid === 4'b1111 && strip_ready === 4'b1111 ? busy + 1 : 0;
      end while (busy < streak);
      $display("NOTE every strip stream takes a word at edges %0d to %0d", cycle - longint'(streak) + 1, cycle);
    end else begin
      while (events_done < events) begin
        @(before_edge);
        if (cycle > limit) fail($sformatf("event %0d of %0d not complete before the command", events_done, events));
      end
      $display("NOTE trailer of event %0d left at edge %0d", events - 1, trailer_cycle[events - 1]);
    end
    @(negedge clk);
    count_from = '{default: 0};
    strips_after = '{default: '{default: 0}};
    roads_after = '{default: 0};
    mark_command = 1'b1;
    write_checked(COMMAND, command, OKAY);
    mark_command = 1'b0;
    command_accepted = write_accepted_at;
    command_answered = write_answered_at;
    $display("NOTE COMMAND %0d accepted at edge %0d, answered at edge %0d", command, command_accepted,
             command_answered);
  endtask

  // For the sticky flags, value is the first event of the step, or the flags
  // of the event after it
  task automatic meet_check(input int kind, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0] resp;
    logic [5:0] before_bits = '0;
    logic [5:0] after_bits = '0;
    int lower;
    int upper;
    case (kind)
      CHECK_STRIPS: begin
        for (int layer = 0; layer < 4; layer++) begin
          axi_read(12'h100 + 12'(4 * layer), data, resp);
          lower = strips_after[layer][1];
          upper = strips_after[layer][0];
          if (resp !== OKAY || int'(data) < lower || int'(data) > upper)
            fail($sformatf("STRIPS%0d reads %0d (response %b) after a clear accepted at edge %0d and answered at edge %0d; %0d words were taken after the response, %0d after the acceptance",
                           layer, data, resp, command_accepted, command_answered, lower, upper));
          $display("NOTE STRIPS%0d reads %0d, between %0d (words after the response) and %0d (after the acceptance)",
                   layer, data, lower, upper);
        end
      end
      CHECK_ROADS: begin
        lower = roads_after[1];
        upper = roads_after[0];
        axi_read(ROADS, data, resp);
        if (resp !== OKAY || int'(data) < lower || int'(data) > upper)
          fail($sformatf("ROADS reads %0d (response %b) after a clear accepted at edge %0d and answered at edge %0d; %0d non-empty road words were taken after the response, %0d after the acceptance",
                         data, resp, command_accepted, command_answered, lower, upper));
        $display("NOTE ROADS reads %0d, between %0d (road words after the response) and %0d (after the acceptance)",
                 data, lower, upper);
      end
      CHECK_STICKY_CLEARED: begin
        lower = 0;
        upper = 0;
        for (int number = int'(value); number < events_done; number++) begin
          if (trailer_cycle[number] > command_accepted) after_bits |= trailer_sticky[number];
          else before_bits |= trailer_sticky[number];
          if (trailer_cycle[number] > command_accepted && trailer_cycle[number] <= command_answered) lower++;
          if (trailer_cycle[number] > command_answered) upper++;
        end
        $display("NOTE trailers of events %0d to %0d: %0d left between the acceptance and the response, %0d after it",
                 value, events_done - 1, lower, upper);
        if ((before_bits & ~after_bits) == '0)
          fail($sformatf("no flag is set only by events that left before the clear (before %b, after %b)", before_bits,
                         after_bits));
        axi_read(STICKY, data, resp);
        if (resp !== OKAY || (data[5:0] & ~after_bits) != '0 || data[31:6] != '0)
          fail($sformatf("STICKY reads %b (response %b) after a clear accepted at edge %0d; the events whose trailers left after it set only %b",
                         data[5:0], resp, command_accepted, after_bits));
        $display("NOTE STICKY reads %b after the clear; events that left before it set %b, after it %b", data[5:0],
                 before_bits, after_bits);
      end
      CHECK_STICKY_SET: begin
        axi_read(STICKY, data, resp);
        if (resp !== OKAY || (data[5:0] & value[5:0]) != value[5:0])
          fail($sformatf("STICKY reads %b (response %b), without the flags %b of the event after the clear", data[5:0],
                         resp, value[5:0]));
        $display("NOTE STICKY reads %b, with the flags %b of the event after the clear", data[5:0], value[5:0]);
      end
      default: fail($sformatf("unknown check %0d", kind));
    endcase
  endtask

  // Both resets fall together. The configuration reset is released first,
  // or the core reset, and the road words of phase wait at the port until
  // RUN is set again.
  task automatic both_resets(input int cycles, input int phase, input bit core_first);
    logic [31:0] data;
    logic [1:0] resp;
    longint unsigned fall_edge;
    bit seen;
    string first;
    if (core_first) first = "the core reset";
    else first = "the configuration reset";
    @(before_cfg_edge);
    @(negedge clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    table_select = -1;
    table_address = -1;
    fall_edge = cycle + 1;
    $display("NOTE both resets asserted before edge %0d, %s released first", fall_edge, first);
    repeat (2) @(negedge clk);
    core_quiet = 1'b1;
    abandon_requests++;
    for (int stream = 0; stream < 5; stream++) send_limit[stream] = phase;
    road_hold = 1'b1;
    repeat (2) @(negedge clk);
    cfg_quiet = 1'b1;
    writes_open = 0;
    reads_open = 0;
    repeat (4) @(negedge clk);

    if (!core_first) begin
      cfg_rst_n = 1'b1;
      repeat (3) @(posedge cfg_clk);
      @(negedge clk);
      cfg_quiet = 1'b0;
      axi_read(STATUS, data, resp);
      if (resp !== OKAY || data !== 32'h4)
        fail($sformatf("STATUS reads %08h (response %b) with only the core in reset, not CORE_RESET alone", data, resp));
      axi_read(TBL_ADDR, data, resp);
      read_checked(TBL_DATA_LO, 32'h0, SLVERR);
      read_checked(TBL_ADDR, data, OKAY);
      axi_write(COMMAND, 32'h3, 4'hF, resp);
      if (resp !== OKAY) fail($sformatf("COMMAND written with only the core in reset ends with %b, not OKAY", resp));
      read_checked(CTRL, 32'h0, OKAY);
      $display("NOTE with only the core in reset: STATUS 4, table read SLVERR, COMMAND OKAY, CTRL 0");
      repeat (cycles) @(negedge clk);
      rst_n = 1'b1;
      $display("NOTE core reset released before edge %0d", cycle + 1);
      repeat (2) @(negedge clk);
      core_quiet = 1'b0;
    end else begin
      repeat (cycles) @(negedge clk);
      rst_n = 1'b1;
      $display("NOTE core reset released before edge %0d, the configuration reset still low", cycle + 1);
      repeat (2) @(negedge clk);
      core_quiet = 1'b0;
      repeat (64) @(negedge clk);
      cfg_rst_n = 1'b1;
      repeat (3) @(posedge cfg_clk);
      @(negedge clk);
      cfg_quiet = 1'b0;
    end
    seen = 1'b1;
    for (int tries = 0; tries < 8 && seen; tries++) begin
      axi_read(STATUS, data, resp);
      seen = data[2];
    end
    if (seen) fail("STATUS.CORE_RESET stays high after both resets");
    if (data[1]) fail($sformatf("STATUS reads %08h after both resets, RUNNING with RUN low", data));
    read_checked(CTRL, 32'h0, OKAY);
    $display("NOTE after both resets: STATUS %08h, CTRL 0, road words held at the port (%0d taken so far)", data,
             road_next - 1);
  endtask

  // CTRL cleared while the road words of an event are offered delay cfg_clk
  // cycles after the write. The event is taken whole or not at all.
  task automatic stop_meet(input int delay, input int roads, input int phase);
    int first_word = road_next;
    int started_before = road_events_started;
    int taken;
    longint unsigned offered_edge;
    longint unsigned taken_edge = 0;
    bit running;
    logic [31:0] data;
    logic [1:0] resp;
    @(before_cfg_edge);
    if (delay == 0) send_limit[4] = phase;
    offered_edge = cycle + 2 * delay + 1;
    @(negedge clk);
    fork
      write_checked(CTRL, 32'h0, OKAY);
      if (delay > 0) begin
        repeat (delay) @(before_cfg_edge);
        send_limit[4] = phase;
      end
    join
    running = 1'b1;
    for (int tries = 0; tries < 400 && running; tries++) begin
      axi_read(STATUS, data, resp);
      running = data[1];
    end
    taken = road_next - first_word;
    if (running)
      fail($sformatf("RUNNING stays high after CTRL is cleared at edge %0d, with %0d of the event's %0d road words taken",
                     write_accepted_at, taken, roads));
    if (road_events_started > started_before) taken_edge = road_event_start[started_before];
    if (taken != 0 && taken != roads)
      fail($sformatf("RUN cleared at edge %0d splits the event: %0d of its %0d road words taken before RUNNING falls",
                     write_accepted_at, taken, roads));
    repeat (64) @(negedge clk);
    if (road_next - first_word != taken)
      fail($sformatf("%0d road words taken after RUNNING fell with RUN low", road_next - first_word - taken));
    if (taken_edge != 0)
      $display("NOTE delay %0d: CTRL write accepted at edge %0d, roads offered from edge %0d (%0d edges later), first taken at edge %0d, %0d of %0d taken before RUNNING fell",
               delay, write_accepted_at, offered_edge, longint'(offered_edge) - longint'(write_accepted_at), taken_edge,
               taken, roads);
    else
      $display("NOTE delay %0d: CTRL write accepted at edge %0d, roads offered from edge %0d (%0d edges later), none of %0d taken before RUNNING fell",
               delay, write_accepted_at, offered_edge, longint'(offered_edge) - longint'(write_accepted_at), roads);
  endtask

  // RUN set at once after a stop, with the roads of road_phase offered and
  // the strips of strip_phase, which end an accepted event, held back for
  // hold cycles. STATUS must read IDLE 0 and RUNNING 0 meanwhile, and no
  // road word may be taken before those strips.
  task automatic restart_busy(input int road_phase, input int strip_phase, input int hold);
    int first_road = road_next;
    int owed [4];
    int reads = 0;
    bit any = 1'b0;
    longint unsigned limit;
    longint unsigned run_edge;
    longint unsigned last_strip = 0;
    logic [31:0] data;
    logic [1:0] resp;
    for (int layer = 0; layer < 4; layer++) begin
      strips_owed[layer] = strip_next[layer] - 1;
      while (strips_owed[layer] < strip_count[layer]
             && int'(strip_entry(layer, strips_owed[layer] + 1)[31:24]) <= strip_phase)
        strips_owed[layer]++;
      owed[layer] = strips_owed[layer] - strip_next[layer] + 1;
      if (owed[layer] > 0) any = 1'b1;
    end
    if (!any) fail($sformatf("no strip word of phase %0d is held back when RUN is set", strip_phase));
    owed_taken_at = '{default: 0};

    send_limit[4] = road_phase;
    restart_edge = cycle;
    restart_watch = 1'b1;
    write_checked(CTRL, 32'h1, OKAY);
    run_edge = write_accepted_at;
    if (road_valid !== 1'b1 || road_next != first_road)
      fail($sformatf("the road words of phase %0d are not waiting at the port once RUN is set (edge %0d)", road_phase,
                     run_edge));

    // held strips
    limit = restart_edge + longint'(hold);
    while (cycle < limit) begin
      axi_read(STATUS, data, resp);
      reads++;
      if (resp !== OKAY || data !== 32'h0)
        fail($sformatf("STATUS reads %08h (response %b) at edge %0d, with RUN set and strip words of an accepted event held back; expected IDLE 0 and RUNNING 0",
                       data, resp, read_accepted_at));
    end

    for (int layer = 0; layer < 4; layer++) send_limit[layer] = strip_phase;
    limit = cycle + WAIT_LIMIT;
    while (road_next == first_road) begin
      @(negedge clk);
      if (cycle > limit) fail($sformatf("the road words of phase %0d are never taken after the restart", road_phase));
    end
    restart_watch = 1'b0;
    for (int layer = 0; layer < 4; layer++)
      if (owed[layer] > 0 && owed_taken_at[layer] > last_strip) last_strip = owed_taken_at[layer];
    $display("NOTE restart: RUN set by a write accepted at edge %0d with road words offered, %0d %0d %0d %0d strip words of the accepted event held back for %0d cycles, STATUS read 0 (IDLE 0, RUNNING 0) %0d times",
             run_edge, owed[0], owed[1], owed[2], owed[3], hold, reads);
    $display("NOTE restart: last held strip word taken at edge %0d, first road word at edge %0d (%0d edges later)",
             last_strip, road_event_start[road_events_started - 1],
             longint'(road_event_start[road_events_started - 1]) - longint'(last_strip));
  endtask

  task automatic load_with_reset(input int group, input int after, input int cycles);
    refused_writes = 0;
    table_writes_started = 0;
    fork
      load_group(group, 1'b1);
      begin
        // the reset starts while the write of entry after is on its way to the table
        wait (table_writes_started > after);
        cut_table_write = table_writes_started;
        core_reset_pulse(cycles, 0, 0);
      end
    join
    cut_table_write = 0;
    $display("NOTE table loading across a core reset: %0d writes refused and repeated", refused_writes);
  endtask

  // Waiting

  localparam longint unsigned WAIT_LIMIT = 40000;

  function automatic bit phase_sent(input int phase, input int mask);
    for (int layer = 0; layer < 4; layer++)
      if (mask[layer] && strip_next[layer] <= strip_count[layer]
          && int'(strip_entry(layer, strip_next[layer])[31:24]) <= phase)
        return 1'b0;
    if (mask[4] && road_next <= road_count && int'(road_memory[road_next][39:32]) <= phase) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_sent(input int phase, input int mask);
    longint unsigned limit = cycle + WAIT_LIMIT;
    while (!phase_sent(phase, mask)) begin
      @(negedge clk);
      if (cycle > limit)
        fail($sformatf("phase %0d words not taken: roads %0d/%0d, strips %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                       phase, road_next - 1, road_count, strip_next[0] - 1, strip_count[0], strip_next[1] - 1,
                       strip_count[1], strip_next[2] - 1, strip_count[2], strip_next[3] - 1, strip_count[3]));
    end
  endtask

  task automatic wait_busy_streams();
    longint unsigned limit = cycle + WAIT_LIMIT;
    do begin
      @(before_edge);
      if (cycle > limit) fail("no edge with road and strip words taken while every stream offers a word");
    end while (!(strip_valid === 4'b1111 && (strip_valid & strip_ready) != 4'b0000 && road_valid && road_ready
                 && result_valid));
    $display("NOTE every stream busy at edge %0d: strip ready %b, road taken, result ready %b", cycle, strip_ready,
             result_ready);
  endtask

  // Waits until every stream can transfer on the next edge and, from the
  // state of the road event, on the one after, then keeps result_ready high
  // for both. The ports are read a quarter period after the falling edge of
  // clk, once the drivers have set their words.
  task automatic wait_every_stream();
    longint unsigned limit = cycle + WAIT_LIMIT;
    bit mid_event;
    do begin
      @(negedge clk);
      #(period_ns / 4.0);
      if (cycle > limit) fail("no cycle in which every stream can transfer on two edges in a row");
      mid_event = road_next > 1 && road_next < road_count
               && !road_memory[road_next - 1][30] && !road_memory[road_next - 1][31]
               && !road_memory[road_next][30] && !road_memory[road_next][31]
               && road_memory[road_next - 1][29:27] == road_memory[road_next][29:27];
    end while (!(strip_valid === 4'b1111 && strip_ready === 4'b1111 && road_valid && road_ready === 1'b1 && mid_event
                 && result_valid === 1'b1));
    result_forced = 1'b1;
    result_ready = 1'b1;
  endtask

  task automatic check_held(input int phase, input int mask);
    for (int layer = 0; layer < 4; layer++)
      if (mask[layer] && strip_next[layer] > 1 && int'(strip_entry(layer, strip_next[layer] - 1)[31:24]) >= phase)
        fail($sformatf("layer %0d has taken a strip word of phase %0d", layer, phase));
    if (mask[4] && road_next > 1 && int'(road_memory[road_next - 1][39:32]) >= phase)
      fail($sformatf("road word %0d of phase %0d taken", road_next - 1, phase));
  endtask

  task automatic wait_events(input int count);
    longint unsigned limit = cycle + WAIT_LIMIT;
    while (events_done < count) begin
      @(negedge clk);
      if (cycle > limit)
        fail($sformatf("event %0d of %0d not complete (%0d result words so far, roads %0d/%0d taken)",
                       events_done, count, words_received, road_next - 1, road_count));
    end
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0] resp;
    for (int tries = 0; tries < 2000; tries++) begin
      axi_read(address, data, resp);
      if (resp == OKAY && (data & mask) == value) return;
    end
    fail($sformatf("register %03h never reads %08h under mask %08h (last %08h)", address, value, mask, data));
  endtask

  function automatic string counter_name(input logic [11:0] address);
    case (address)
      12'h010: return "STICKY";
      12'h130: return "EVENTS";
      12'h134: return "ROADS";
      12'h138: return "ROADS_DROPPED";
      12'h13C: return "FITS";
      12'h140: return "REFITS";
      12'h144: return "FAILED";
      12'h148: return "MISMATCHES";
      default: begin
        if (address >= 12'h100 && address < 12'h110) return $sformatf("STRIPS%0d", address[3:2]);
        if (address >= 12'h110 && address < 12'h120) return $sformatf("DROPPED%0d", address[3:2]);
        if (address >= 12'h120 && address < 12'h130) return $sformatf("CLUSTERS%0d", address[3:2]);
        return $sformatf("register %03h", address);
      end
    endcase
  endfunction

  task automatic check_counters(input int checkpoint);
    logic [31:0] data;
    logic [1:0] resp;
    int count = 0;
    for (int index = counter_base; index < counter_base + counter_length; index++) begin
      if (int'(counter_memory[index][47:44]) == checkpoint) begin
        axi_read(counter_memory[index][43:32], data, resp);
        if (resp !== OKAY || data !== counter_memory[index][31:0])
          fail($sformatf("checkpoint %0d: %s reads %0d (response %b), expected %0d", checkpoint,
                         counter_name(counter_memory[index][43:32]), data, resp, counter_memory[index][31:0]));
        count++;
      end
    end
    $display("NOTE checkpoint %0d: %0d counters match", checkpoint, count);
  endtask

  // Figures of the sustained workload

  realtime idle_start = 0;

  task automatic print_figures(input int sustained, input int latency);
    longint unsigned first = 0;
    longint unsigned last = 0;
    realtime first_time = 0;
    realtime last_time = 0;
    int strips = 0;
    longint unsigned interval = 0;
    longint unsigned last_strip = 0;
    int latency_event = -1;
    bit any = 1'b0;
    real rate;
    longint fit_latency;
    for (int layer = 0; layer < 4; layer++) begin
      if (strip_taken[layer][sustained] > 0) begin
        if (!any || strip_first[layer][sustained] < first) begin
          first = strip_first[layer][sustained];
          first_time = strip_first_time[layer][sustained];
        end
        if (!any || strip_last[layer][sustained] > last) begin
          last = strip_last[layer][sustained];
          last_time = strip_last_time[layer][sustained];
        end
        any = 1'b1;
        strips += strip_taken[layer][sustained];
      end
      if (strip_last[layer][latency] > last_strip) last_strip = strip_last[layer][latency];
    end
    for (int number = 0; number < event_count; number++) begin
      if (event_phase[number] == sustained && largest_interval[number] > interval) interval = largest_interval[number];
      if (event_phase[number] == latency && latency_event < 0) latency_event = number;
    end
    if (!any || latency_event < 0 || first_valid_cycle[latency_event] == 0) begin
      fail("the workload's windows are empty");
      return;
    end
    rate = real'(strips) / real'(last - first + 1);
    fit_latency = longint'(first_valid_cycle[latency_event]) - longint'(last_strip) - (L_CH + L_CLOSE + L_OUT);
    $display("FIGURE strips_per_cycle %0.4f", rate);
    $display("FIGURE road_interval_cycles %0d", interval);
    $display("FIGURE fit_latency_cycles %0d", fit_latency);

    // Bounds of the specification's throughput and latency
    if (rate < 3.99) fail($sformatf("%0.4f strips per cycle in the sustained window, below 3.99", rate));
    if (interval > 16) fail($sformatf("%0d cycles between roads in the sustained window, above 16", interval));
    if (fit_latency > 30) fail($sformatf("fit latency of %0d cycles, above 30", fit_latency));

    // The lane itself takes 27 cycles, and the channel 7 to 9 where the
    // figure counts 8, so the figure lies between 26 and 28
    if (fit_latency < 26 || fit_latency > 28)
      fail($sformatf("fit latency of %0d cycles, against 27 in the lane and 7 to 9 in the channel", fit_latency));
    $display("FIGURE load_start_ns %0.1f", first_time);
    $display("FIGURE load_end_ns %0.1f", last_time);
    $display("NOTE sustained window: %0d strips in %0d cycles; latency event: last strip at cycle %0d, result_valid at %0d",
             strips, last - first + 1, last_strip, first_valid_cycle[latency_event]);
  endtask

  // Script

  task automatic finish_run();
    wait_events(event_count);
    for (int layer = 0; layer < 4; layer++)
      if (strip_next[layer] <= strip_count[layer])
        fail($sformatf("layer %0d: %0d strip words never taken", layer, strip_count[layer] - strip_next[layer] + 1));
    if (road_next <= road_count) fail($sformatf("%0d road words never taken", road_count - road_next + 1));
    repeat (300) @(negedge clk);
    if (road_events_started > 0) begin
      int odd = 0;
      for (int number = 0; number < road_events_started; number++) odd += int'(road_event_start[number] % 2);
      $display("NOTE %0d road events, %0d of them started on an odd cycle", road_events_started, odd);
    end
    $display("NOTE cycles with valid high and ready low: strips %0d %0d %0d %0d, roads %0d, results %0d",
             strip_stalls[0], strip_stalls[1], strip_stalls[2], strip_stalls[3], road_stalls, result_stalls);
    $display("NOTE %0d events and %0d result words checked in %0d cycles", event_count, words_received, cycle);
    if (failed) return;
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_script();
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [1:0] resp;
    for (int step = 1; step <= script_count; step++) begin
      {code, a, b, c} = script_memory[step];
      case (int'(code))
        OP_WRITE: write_checked(a[11:0], b, c[1:0]);
        OP_READ: read_checked(a[11:0], b, c[1:0]);
        OP_POLL: poll(a[11:0], b, c);
        OP_LOAD: load_group(int'(a), 1'b0);
        OP_READBACK: readback_group(int'(a));
        OP_REGS: begin
          for (int index = 1; index <= register_count; index++)
            if (int'(register_memory[index][47:44]) == int'(a))
              write_checked(register_memory[index][43:32], register_memory[index][31:0], OKAY);
        end
        OP_SEND: begin
          for (int stream = 0; stream < 5; stream++) if (b[stream]) send_limit[stream] = int'(a);
        end
        OP_WAIT_SENT: wait_sent(int'(a), int'(b));
        OP_WAIT_EVENTS: wait_events(int'(a));
        OP_CHECK: check_counters(int'(a));
        OP_DELAY: repeat (int'(a)) @(negedge clk);
        OP_CORE_RESET: core_reset_pulse(int'(a), int'(b), int'(c));
        OP_CFG_RESET: cfg_reset_pulse(int'(a), b, c);
        OP_KNOB: begin
          case (int'(a))
            KNOB_STRIP_GAP: strip_gap = int'(b);
            KNOB_ROAD_GAP: road_gap = int'(b);
            KNOB_BACKPRESSURE: backpressure = int'(b);
            KNOB_ROAD_PARITY: road_parity = b[0];
            KNOB_BURST: burst = int'(b) > 0 ? int'(b) : 1;
            KNOB_AXI_RESPONSE_DELAY: axi_response_delay = int'(b);
            KNOB_AXI_ADDRESS_LEAD: axi_address_lead = int'(b);
            KNOB_AXI_DATA_LEAD: axi_data_lead = int'(b);
            default: fail($sformatf("unknown knob %0d", a));
          endcase
        end
        OP_STALL: stall_until = cycle + longint'(a);
        OP_IDLE_MARK: begin
          if (a == 0) begin
            idle_start = $realtime;
            $display("FIGURE idle_start_ns %0.1f", $realtime);
          end else begin
            $display("FIGURE idle_end_ns %0.1f", $realtime);
          end
        end
        OP_FIGURES: print_figures(int'(a), int'(b));
        OP_LOAD_RESET: load_with_reset(int'(a), int'(b), int'(c));
        OP_RACE: begin
          fork
            write_checked(a[11:0], b, OKAY);
            read_checked(a[11:0], c, OKAY);
          join
        end
        OP_STROBE: begin
          axi_write(a[11:0], b, c[3:0], resp);
          if (resp !== OKAY) fail($sformatf("strobed write to %03h: response %b", a[11:0], resp));
        end
        OP_HELD: check_held(int'(a), int'(b));
        OP_HOLD: hold_response(a[11:0], b, c[0]);
        OP_MEET: meet_cfg_reset(int'(a[7:4]), int'(a[3:0]), c[11:0], b);
        OP_HALF_WRITE: half_write(a[11:0], b, c, a[16]);
        OP_COMMAND_MEET: command_meet(32'(a), int'(b), int'(c[15:0]), (c & COMMAND_ON_ROADS) != 0);
        OP_MEET_CHECK: meet_check(int'(a), b);
        OP_BOTH_RESETS: both_resets(int'(a), int'(b), c[0]);
        OP_STOP_MEET: stop_meet(int'(a), int'(b), int'(c));
        OP_RESTART: restart_busy(int'(a), int'(b), int'(c));
        OP_SCAN_MODE: begin
          @(negedge clk);
          scan_mode = a[0];
          $display("NOTE scan_mode %0d before edge %0d", scan_mode, cycle + 1);
          repeat (4) @(negedge clk);
        end
        OP_END: begin
          finish_run();
          return;
        end
        default: fail($sformatf("script step %0d has unknown operation %02h", step, code));
      endcase
    end
    fail("the script ends without its END step");
  endtask

  // Start

  initial begin : main
    logic [31:0] data;
    logic [1:0] resp;
    read_case();

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    @(negedge clk);
    started = 1'b1;

    axi_read(ID, data, resp);
    if (resp !== OKAY || data[31:8] !== {16'h4B54, 8'd1})
      fail($sformatf("ID reads %08h with response %b", data, resp));
    slots = int'(data[7:0]);
    if (slots < 6 || slots > 12) fail($sformatf("ID gives SLOTS %0d, outside 6 to 12", slots));
    select_variant();
    $display("NOTE run %s, case %s, seed %0d, clock %0.3f ns", test_name, case_name, seed, period_ns);
    run_script();
  end

endmodule

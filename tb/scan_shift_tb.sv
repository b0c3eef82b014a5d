// Scan shift through every chain of a stitched netlist, and table retention over a shift
//
// The chain map (package scan_chain_map and module scan_chain_probes) is
// written by scripts/scan_shift.py from the flow's chain file. Each chain
// has a shadow copy here that shifts with it. scan_out[i] must equal the
// last bit of the shadow before every shift edge, so the data comes out
// after exactly the chain's length, and at checkpoints every flop of the
// chain must hold its shadow bit, so the order matches the chain file.
// Before the shift, words are written into the seven AXI tables; after it
// the block is reset in functional mode and the words are read back.

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chain_map::*;

  localparam real FUNC_PERIOD_NS = 8.51;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int MAX_REPORTS = 20;
  localparam int AXI_TIMEOUT = 200;

  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TBL_SEL = 12'h080;
  localparam logic [11:0] TBL_ADDR = 12'h084;
  localparam logic [11:0] TBL_DATA_LO = 12'h088;
  localparam logic [11:0] TBL_DATA_HI = 12'h08C;
  localparam logic [1:0] OKAY = 2'b00;

  // Ports

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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

  wire [3:0] strip_ready;
  wire road_ready;
  wire result_valid;
  wire [31:0] result_data;

  koyukuk_tfp dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .strip0_valid(1'b0),
    .strip0_ready(strip_ready[0]),
    .strip0_data(24'h0),
    .strip1_valid(1'b0),
    .strip1_ready(strip_ready[1]),
    .strip1_data(24'h0),
    .strip2_valid(1'b0),
    .strip2_ready(strip_ready[2]),
    .strip2_data(24'h0),
    .strip3_valid(1'b0),
    .strip3_ready(strip_ready[3]),
    .strip3_data(24'h0),
    .road_valid(1'b0),
    .road_ready(road_ready),
    .road_data(32'h0),
    .result_valid(result_valid),
    .result_ready(1'b0),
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_chain_probes probes ();

  // Verdict

  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("SCAN ERROR %s", message);
  endtask

  // Random bits, the same in every simulator

  int unsigned random_state = 32'h1234_5679;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  // Functional clocks: cfg_clk rises with every other rising edge of clk.
  // The shift phases stop this process and drive both pins themselves.

  bit functional = 1'b0;
  event before_cfg_edge;

  initial begin
    forever begin
      if (!functional) begin
        @(functional);
      end else begin
        #(FUNC_PERIOD_NS / 2.0 - 0.010);
        if (!cfg_clk) -> before_cfg_edge;
        #0.010;
        clk = 1'b1;
        cfg_clk = ~cfg_clk;
        #(FUNC_PERIOD_NS / 2.0);
        clk = 1'b0;
      end
    end
  end

  task automatic start_functional();
    cfg_clk = 1'b0;
    functional = 1'b1;
  endtask

  task automatic stop_functional();
    functional = 1'b0;
    #(2 * FUNC_PERIOD_NS);
    clk = 1'b0;
    cfg_clk = 1'b0;
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(before_cfg_edge);
  endtask

  // AXI4-Lite master: drives after the falling edge of clk, samples 10 ps
  // ahead of each rising edge of cfg_clk

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    do begin
      @(before_cfg_edge);
      if (++waited > AXI_TIMEOUT) begin
        error($sformatf("AXI write to %03h not accepted", address));
        return;
      end
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1));
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1) begin
      @(before_cfg_edge);
      if (++waited > AXI_TIMEOUT) begin
        error($sformatf("AXI write to %03h has no response", address));
        return;
      end
    end
    if (axi_bresp !== OKAY) error($sformatf("AXI write to %03h: response %b", address, axi_bresp));
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    data = 'x;
    @(negedge clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    do begin
      @(before_cfg_edge);
      if (++waited > AXI_TIMEOUT) begin
        error($sformatf("AXI read of %03h not accepted", address));
        return;
      end
    end while (axi_arready !== 1'b1);
    @(negedge clk);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) begin
      @(before_cfg_edge);
      if (++waited > AXI_TIMEOUT) begin
        error($sformatf("AXI read of %03h has no response", address));
        return;
      end
    end
    data = axi_rdata;
    if (axi_rresp !== OKAY) error($sformatf("AXI read of %03h: response %b", address, axi_rresp));
    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  // Tables: four layer tables (16 bits), road, coordinate and matrix (64 bits)

  localparam int TABLES = 7;
  localparam int WORDS = 2;
  localparam int ADDRESSES [WORDS] = '{9'h011, 9'h0AB};

  logic [63:0] written [TABLES][WORDS];

  function automatic logic [63:0] table_word(input int select, input int index);
    logic [63:0] word = {16'h5A00 + 16'(select), 16'hC3A5 ^ 16'(index * 7), 16'h0F1E + 16'(select * 3), 16'h9669 ^ 16'(select << 4 | index)};
    return select < 4 ? {48'h0, word[15:0]} : word;
  endfunction

  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      axi_read(STATUS, status);
      if (++polls > 100) begin
        error($sformatf("core not idle after reset: STATUS %08h", status));
        return;
      end
    end while (status[2:0] !== 3'b001);
  endtask

  task automatic write_tables();
    for (int select = 0; select < TABLES; select++) begin
      axi_write(TBL_SEL, select);
      for (int index = 0; index < WORDS; index++) begin
        written[select][index] = table_word(select, index);
        axi_write(TBL_ADDR, ADDRESSES[index]);
        axi_write(TBL_DATA_LO, written[select][index][31:0]);
        axi_write(TBL_DATA_HI, written[select][index][63:32]);
      end
    end
  endtask

  task automatic check_tables(input string when);
    logic [31:0] low;
    logic [31:0] high;
    for (int select = 0; select < TABLES; select++) begin
      axi_write(TBL_SEL, select);
      for (int index = 0; index < WORDS; index++) begin
        axi_write(TBL_ADDR, ADDRESSES[index]);
        axi_read(TBL_DATA_LO, low);
        axi_read(TBL_DATA_HI, high);
        if ({high, low} !== written[select][index]) begin
          error($sformatf("table %0d address %03h %s: read %016h, written %016h",
                          select, ADDRESSES[index], when, {high, low}, written[select][index]));
        end
      end
    end
  endtask

  // Functional reset of both domains, then wait for an idle core

  task automatic functional_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    start_functional();
    cfg_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_cycles(8);
    wait_idle();
  endtask

  // Shift

  logic [MAX_LENGTH-1:0] shadow [CHAINS];
  longint unsigned compared [CHAINS];

  function automatic bit shifts_on(input int chain, input bit on_clk, input bit on_cfg_clk);
    return ON_CFG_CLK[chain] ? on_cfg_clk : on_clk;
  endfunction

  // Every SRAM's memory enable must stay low in scan mode
  int enable_errors = 0;

  task automatic check_sram_enables();
    for (int index = 0; index < SRAM_ENABLES; index++) begin
      if (probes.sram_enable[index] !== 1'b0 && enable_errors++ < MAX_REPORTS) begin
        error($sformatf("SRAM enable %0d is %b in scan mode", index, probes.sram_enable[index]));
      end
    end
  endtask

  // One shift cycle of 40 ns: inputs at the start, scan_out compared with
  // the shadow just ahead of the rising edge, edge on the chosen pins
  task automatic shift_cycle(input bit on_clk, input bit on_cfg_clk);
    logic [7:0] data_in;
    for (int chain = 0; chain < CHAINS; chain++) data_in[chain] = random_bit();
    scan_in = data_in;
    #(SHIFT_PERIOD_NS / 2.0);
    check_sram_enables();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected = shadow[chain][LENGTH[chain] - 1];
      if (expected !== 1'bx) begin
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          error($sformatf("chain %0d: scan_out is %b, expected %b from %0d shifts before", chain,
                          scan_out[chain], expected, LENGTH[chain]));
        end
      end
    end
    clk = on_clk;
    cfg_clk = on_cfg_clk;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts_on(chain, on_clk, on_cfg_clk)) shadow[chain] = {shadow[chain][MAX_LENGTH-2:0], data_in[chain]};
    end
    #(SHIFT_PERIOD_NS / 2.0);
    check_sram_enables();
    clk = 1'b0;
    cfg_clk = 1'b0;
  endtask

  // Every flop against its shadow bit; chain and position name the flop
  task automatic check_order(input string when);
    int wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (probes.state[chain][position] !== shadow[chain][position]) begin
          wrong++;
          error($sformatf("chain %0d position %0d holds %b, expected %b (%s)", chain, position,
                          probes.state[chain][position], shadow[chain][position], when));
        end
      end
    end
    $display("NOTE order check %s: %0d flops differ", when, wrong);
  endtask

  task automatic shift_phase(input string name, input int cycles, input bit on_clk, input bit on_cfg_clk);
    for (int cycle = 0; cycle < cycles; cycle++) shift_cycle(on_clk, on_cfg_clk);
    $display("NOTE %s: %0d shift cycles", name, cycles);
    check_order(name);
  endtask

  // Sequence

  initial begin
    if ($value$plusargs("seed=%d", random_state)) random_state = random_state | 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shadow[chain] = 'x;
      compared[chain] = 0;
    end
    $display("NOTE %0d chains, longest %0d flops, %0d SRAM enables watched", CHAINS, MAX_LENGTH, SRAM_ENABLES);

    // Known words in every table, in functional mode
    functional_reset();
    write_tables();
    check_tables("before the shift");
    $display("NOTE %0d table words written and read back", TABLES * WORDS);
    stop_functional();

    // Shift mode with both resets high, so nothing is cleared
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_PERIOD_NS);

    // Fill every chain with both pins, then flush it once more
    shift_phase("fill", MAX_LENGTH + 8, 1'b1, 1'b1);
    shift_phase("flush", MAX_LENGTH + 8, 1'b1, 1'b1);

    // Each chain shifts on its own clock pin and holds on the other
    shift_phase("clk alone", 24, 1'b1, 1'b0);
    shift_phase("cfg_clk alone", 24, 1'b0, 1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("NOTE chain %0d: %0d flops, %s, %0d outputs compared", chain, LENGTH[chain],
               ON_CFG_CLK[chain] ? "cfg_clk" : "clk", compared[chain]);
      if (compared[chain] < MAX_LENGTH) error($sformatf("chain %0d: only %0d outputs compared", chain, compared[chain]));
    end

    // The bypassed resets clear the shifted state before scan_mode falls,
    // so that no shifted value reaches a table in functional mode.
    scan_en = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(SHIFT_PERIOD_NS);
    scan_mode = 1'b0;
    #(SHIFT_PERIOD_NS);
    functional_reset();
    check_tables("after the shift and reset");
    stop_functional();

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d errors", errors);
      $error("scan shift failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100ms);
    $display("SCAN FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule

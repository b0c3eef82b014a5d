// Known outputs from an unknown start: wraps the bench and watches its dut
//
// The bench starts every register at X and holds both resets low from time
// 0. The interface specification has the stream readies and result_valid low
// from the second clk edge after rst_n falls, and every AXI ready and valid
// low from the second cfg_clk edge after cfg_rst_n falls. From those edges on,
// the control outputs below are checked at every falling clock edge, through
// release and to the end of the run. Once the first result word has been
// taken, every output of the block is checked too.

`timescale 1ns/1ps

module known_outputs_tb;

  localparam int MAX_REPORTS = 20;

  koyukuk_tfp_tb bench ();

  wire clk = bench.clk;
  wire cfg_clk = bench.cfg_clk;

  // Control outputs of each domain
  wire [5:0] core_controls = {bench.dut.strip0_ready, bench.dut.strip1_ready, bench.dut.strip2_ready,
                              bench.dut.strip3_ready, bench.dut.road_ready, bench.dut.result_valid};
  wire [4:0] axi_controls = {bench.dut.axi_awready, bench.dut.axi_wready, bench.dut.axi_bvalid,
                             bench.dut.axi_arready, bench.dut.axi_rvalid};
  wire [7:0] scan_out = bench.dut.scan_out;
  wire [31:0] result_data = bench.dut.result_data;
  wire [1:0] axi_bresp = bench.dut.axi_bresp;
  wire [31:0] axi_rdata = bench.dut.axi_rdata;
  wire [1:0] axi_rresp = bench.dut.axi_rresp;

  localparam string CORE_NAMES [6] = '{"strip0_ready", "strip1_ready", "strip2_ready", "strip3_ready",
                                       "road_ready", "result_valid"};
  localparam string AXI_NAMES [5] = '{"axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid"};

  initial $timeformat(-9, 3, " ns", 0);

  int errors = 0;
  longint unsigned core_checks = 0;
  longint unsigned axi_checks = 0;
  longint unsigned all_checks = 0;

  task automatic unknown(input string name, input logic [31:0] value);
    errors++;
    if (errors <= MAX_REPORTS) $display("KNOWN ERROR %s is %h at %t", name, value, $realtime);
    if (errors == 1) $error("%s unknown", name);
  endtask

  // Arming: two rising edges of each clock with its reset low
  int core_edges_in_reset = 0;
  int cfg_edges_in_reset = 0;
  bit core_armed = 1'b0;
  bit cfg_armed = 1'b0;
  bit result_taken = 1'b0;

  always @(posedge clk) begin
    if (bench.rst_n === 1'b0 && !core_armed && ++core_edges_in_reset == 2) core_armed <= 1'b1;
    if (bench.dut.result_valid === 1'b1 && bench.dut.result_ready === 1'b1) result_taken <= 1'b1;
  end

  always @(posedge cfg_clk) begin
    if (bench.cfg_rst_n === 1'b0 && !cfg_armed && ++cfg_edges_in_reset == 2) cfg_armed <= 1'b1;
  end

  // Checks, half a period after each edge
  always @(negedge clk) begin
    if (core_armed) begin
      core_checks++;
      for (int index = 0; index < 6; index++) begin
        if ($isunknown(core_controls[5 - index])) unknown(CORE_NAMES[index], core_controls[5 - index]);
      end
    end
    if (core_armed && cfg_armed && $isunknown(scan_out)) unknown("scan_out", scan_out);
    if (result_taken) begin
      all_checks++;
      if ($isunknown(result_data)) unknown("result_data", result_data);
      if ($isunknown(axi_bresp)) unknown("axi_bresp", axi_bresp);
      if ($isunknown(axi_rdata)) unknown("axi_rdata", axi_rdata);
      if ($isunknown(axi_rresp)) unknown("axi_rresp", axi_rresp);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_armed) begin
      axi_checks++;
      for (int index = 0; index < 5; index++) begin
        if ($isunknown(axi_controls[4 - index])) unknown(AXI_NAMES[index], axi_controls[4 - index]);
      end
    end
  end

  final begin
    $display("NOTE known outputs: %0d clk checks, %0d cfg_clk checks, %0d checks of every output after the first result",
             core_checks, axi_checks, all_checks);
    if (core_checks == 0 || axi_checks == 0 || all_checks == 0) begin
      $display("KNOWN FAIL a check never started (reset not seen or no result taken)");
    end else if (errors > 0) begin
      $display("KNOWN FAIL %0d unknown output samples", errors);
    end else begin
      $display("KNOWN PASS");
    end
  end

endmodule

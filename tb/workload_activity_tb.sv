// The bench with a VCD of its dut, for power analysis (+vcd_file=PATH)

`timescale 1ns/1ps

module workload_activity_tb;

  koyukuk_tfp_tb bench ();

  string vcd_file;

  initial begin
    if (!$value$plusargs("vcd_file=%s", vcd_file)) begin
      $display("BENCH FAIL no +vcd_file given");
      $error("no +vcd_file");
      $finish;
    end
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
  end

endmodule

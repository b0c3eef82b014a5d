// Banked 512x64 table against the 512x64 wrapper, cycle by cycle
// Both tables are filled, then take the same random reads, writes, idle
// cycles and scan_mode spells. Wherever the 512x64 table's read data is
// known, the banked table's must equal it.
`timescale 1ns/1ps

module banked_table_tb;

  logic        clk = 1'b0;
  logic        scan_mode;
  logic        enable;
  logic        write;
  logic [8:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata_reference;
  logic [63:0] rdata_banked;

  int unsigned seed = 1;
  int          cycles = 20000;
  int          compared = 0;
  int          errors = 0;
  int          kind;

  always #5 clk = ~clk;

  sram_512x64 u_reference (
    .clk (clk), .scan_mode (scan_mode), .enable (enable), .write (write),
    .addr (addr), .wdata (wdata), .rdata (rdata_reference)
  );

  sram_512x64_banked u_banked (
    .clk (clk), .scan_mode (scan_mode), .enable (enable), .write (write),
    .addr (addr), .wdata (wdata), .rdata (rdata_banked)
  );

  // Outputs settle after the rising edge; they are compared before the
  // inputs change on the falling edge
  always @(negedge clk) begin
    if (!$isunknown(rdata_reference)) begin
      compared++;
      if (rdata_banked !== rdata_reference) begin
        errors++;
        if (errors <= 5) begin
          $display("TABLE ERROR at %0t: banked %h, 512x64 %h", $time, rdata_banked, rdata_reference);
        end
      end
    end
  end

  task automatic drive(input logic use_enable, input logic use_write, input logic [8:0] use_addr,
                       input logic use_scan);
    @(negedge clk);
    #1;
    enable = use_enable;
    write = use_write;
    addr = use_addr;
    wdata = {$urandom(), $urandom()};
    scan_mode = use_scan;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("cycles=%d", cycles)) begin end
    void'($urandom(seed));
    scan_mode = 1'b0;
    enable = 1'b0;
    write = 1'b0;
    addr = '0;
    wdata = '0;

    // Fill
    for (int entry = 0; entry < 512; entry++) begin
      drive(1'b1, 1'b1, entry[8:0], 1'b0);
    end

    // Random traffic: half reads, a fifth writes, idle cycles, and now and
    // then a spell in scan_mode with accesses offered
    for (int cycle = 0; cycle < cycles; cycle++) begin
      kind = $urandom_range(0, 99);
      if (kind < 50) begin
        drive(1'b1, 1'b0, $urandom_range(0, 511), 1'b0);
      end else if (kind < 70) begin
        drive(1'b1, 1'b1, $urandom_range(0, 511), 1'b0);
      end else if (kind < 97) begin
        drive(1'b0, $urandom_range(0, 1), $urandom_range(0, 511), 1'b0);
      end else begin
        repeat ($urandom_range(1, 4)) begin
          drive($urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 511), 1'b1);
        end
      end
    end
    drive(1'b0, 1'b0, '0, 1'b0);
    @(negedge clk);

    if (compared < cycles / 2) begin
      $display("TABLE FAIL: %0d cycles compared of %0d", compared, cycles);
    end else if (errors != 0) begin
      $display("TABLE FAIL: %0d of %0d cycles differ", errors, compared);
    end else begin
      $display("TABLE PASS: %0d cycles compared, seed %0d", compared, seed);
    end
    $finish;
  end

endmodule

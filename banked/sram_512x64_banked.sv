// 512x64 table of two 256x64 SRAM banks (banked 130 MHz grade)
// Address bit 8 selects the bank, and only that bank is enabled for a read
// or a write. The bank of the last read is registered with the read alone,
// so the read data stays the addressed bank's through later writes, idle
// cycles and scan_mode, as the 512x64 macro holds its output. Read latency
// and write behaviour are those of sram_512x64.
module sram_512x64_banked (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        bank_enable_0;
  logic        bank_enable_1;
  logic        read_bank_q;
  logic [63:0] rdata_0;
  logic [63:0] rdata_1;

  assign bank_enable_0 = enable & ~addr[8] & ~scan_mode;
  assign bank_enable_1 = enable & addr[8] & ~scan_mode;

  // Bank of the last read. It has no reset: the macros keep their output
  // through a reset as well, and the first read after it sets the bank.
  always_ff @(posedge clk) begin
    if (enable & ~write & ~scan_mode) begin
      read_bank_q <= addr[8];
    end
  end

  assign rdata = read_bank_q ? rdata_1 : rdata_0;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_bank0 (
    .A_CLK       (clk),
    .A_MEN       (bank_enable_0),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr[7:0]),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata_0),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_bank1 (
    .A_CLK       (clk),
    .A_MEN       (bank_enable_1),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr[7:0]),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata_1),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule

// Access counts of the six SRAM banks of the banked grade, bound into the testbench top

module bank_counter #(parameter string TABLE = "", parameter bit BANK = 1'b0) (
  input logic       clk,
  input logic       enable,
  input logic       write,
  input logic       read,
  input logic [7:0] address,
  input logic       rst_n,
  input longint     edge_number
);

  int writes = 0;
  int reads = 0;

  // Accesses while rst_n is low are the ones a core reset cuts. The first
  // access within 64 edges of the release tells how soon the bank is used
  // again.
  localparam longint WINDOW = 64;
  bit after_release = 1'b0;
  longint release_edge = 0;

  always @(posedge rst_n) begin
    after_release = 1'b1;
    release_edge = edge_number + 1;
  end

  always @(posedge clk) begin
    string kind;
    if (enable === 1'b1 && (write === 1'b1 || read === 1'b1)) begin
      kind = write === 1'b1 ? "write" : "read";
      if (write === 1'b1) writes++;
      else reads++;
      if (rst_n !== 1'b1) begin
        $display("NOTE %s bank %0d: %s of entry %0d at edge %0d with rst_n low", TABLE, BANK, kind,
                 {BANK, address}, edge_number);
      end else if (after_release && edge_number - release_edge <= WINDOW) begin
        $display("NOTE %s bank %0d: first access after the core reset, %s of entry %0d at edge %0d (R1 + %0d)",
                 TABLE, BANK, kind, {BANK, address}, edge_number, edge_number - release_edge);
      end
      after_release = 1'b0;
    end
  end

  final $display("BANK %s %0d writes %0d reads %0d", TABLE, BANK, writes, reads);

endmodule

module bank_monitor;

  bank_counter #(.TABLE("road"), .BANK(1'b0)) road_0 (
    .clk         (koyukuk_tfp_tb.dut.u_road_loader.u_table_ram.u_bank0.A_CLK),
    .enable      (koyukuk_tfp_tb.dut.u_road_loader.u_table_ram.u_bank0.A_MEN),
    .write       (koyukuk_tfp_tb.dut.u_road_loader.u_table_ram.u_bank0.A_WEN),
    .read        (koyukuk_tfp_tb.dut.u_road_loader.u_table_ram.u_bank0.A_REN),
    .address     (koyukuk_tfp_tb.dut.u_road_loader.u_table_ram.u_bank0.A_ADDR),
    .rst_n       (koyukuk_tfp_tb.rst_n),
    .edge_number (koyukuk_tfp_tb.cycle)
  );

  bank_counter #(.TABLE("road"), .BANK(1'b1)) road_1 (
    .clk         (koyukuk_tfp_tb.dut.u_road_loader.u_table_ram.u_bank1.A_CLK),
    .enable      (koyukuk_tfp_tb.dut.u_road_loader.u_table_ram.u_bank1.A_MEN),
    .write       (koyukuk_tfp_tb.dut.u_road_loader.u_table_ram.u_bank1.A_WEN),
    .read        (koyukuk_tfp_tb.dut.u_road_loader.u_table_ram.u_bank1.A_REN),
    .address     (koyukuk_tfp_tb.dut.u_road_loader.u_table_ram.u_bank1.A_ADDR),
    .rst_n       (koyukuk_tfp_tb.rst_n),
    .edge_number (koyukuk_tfp_tb.cycle)
  );

  bank_counter #(.TABLE("coordinate"), .BANK(1'b0)) coordinate_0 (
    .clk         (koyukuk_tfp_tb.dut.u_fit_lane.u_coord_ram.u_bank0.A_CLK),
    .enable      (koyukuk_tfp_tb.dut.u_fit_lane.u_coord_ram.u_bank0.A_MEN),
    .write       (koyukuk_tfp_tb.dut.u_fit_lane.u_coord_ram.u_bank0.A_WEN),
    .read        (koyukuk_tfp_tb.dut.u_fit_lane.u_coord_ram.u_bank0.A_REN),
    .address     (koyukuk_tfp_tb.dut.u_fit_lane.u_coord_ram.u_bank0.A_ADDR),
    .rst_n       (koyukuk_tfp_tb.rst_n),
    .edge_number (koyukuk_tfp_tb.cycle)
  );

  bank_counter #(.TABLE("coordinate"), .BANK(1'b1)) coordinate_1 (
    .clk         (koyukuk_tfp_tb.dut.u_fit_lane.u_coord_ram.u_bank1.A_CLK),
    .enable      (koyukuk_tfp_tb.dut.u_fit_lane.u_coord_ram.u_bank1.A_MEN),
    .write       (koyukuk_tfp_tb.dut.u_fit_lane.u_coord_ram.u_bank1.A_WEN),
    .read        (koyukuk_tfp_tb.dut.u_fit_lane.u_coord_ram.u_bank1.A_REN),
    .address     (koyukuk_tfp_tb.dut.u_fit_lane.u_coord_ram.u_bank1.A_ADDR),
    .rst_n       (koyukuk_tfp_tb.rst_n),
    .edge_number (koyukuk_tfp_tb.cycle)
  );

  bank_counter #(.TABLE("matrix"), .BANK(1'b0)) matrix_0 (
    .clk         (koyukuk_tfp_tb.dut.u_fit_lane.u_matrix_ram.u_bank0.A_CLK),
    .enable      (koyukuk_tfp_tb.dut.u_fit_lane.u_matrix_ram.u_bank0.A_MEN),
    .write       (koyukuk_tfp_tb.dut.u_fit_lane.u_matrix_ram.u_bank0.A_WEN),
    .read        (koyukuk_tfp_tb.dut.u_fit_lane.u_matrix_ram.u_bank0.A_REN),
    .address     (koyukuk_tfp_tb.dut.u_fit_lane.u_matrix_ram.u_bank0.A_ADDR),
    .rst_n       (koyukuk_tfp_tb.rst_n),
    .edge_number (koyukuk_tfp_tb.cycle)
  );

  bank_counter #(.TABLE("matrix"), .BANK(1'b1)) matrix_1 (
    .clk         (koyukuk_tfp_tb.dut.u_fit_lane.u_matrix_ram.u_bank1.A_CLK),
    .enable      (koyukuk_tfp_tb.dut.u_fit_lane.u_matrix_ram.u_bank1.A_MEN),
    .write       (koyukuk_tfp_tb.dut.u_fit_lane.u_matrix_ram.u_bank1.A_WEN),
    .read        (koyukuk_tfp_tb.dut.u_fit_lane.u_matrix_ram.u_bank1.A_REN),
    .address     (koyukuk_tfp_tb.dut.u_fit_lane.u_matrix_ram.u_bank1.A_ADDR),
    .rst_n       (koyukuk_tfp_tb.rst_n),
    .edge_number (koyukuk_tfp_tb.cycle)
  );

endmodule

bind koyukuk_tfp_tb bank_monitor u_bank_monitor ();

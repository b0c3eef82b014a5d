// Reset synchronizer, assertion and release both on the clock
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // No async clear on purpose: the reset must also assert on an edge,
  // because the other domain's paths are timed as plain single-cycle paths.
  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  // Scan bypass as a kit cell so that synthesis keeps it a plain mux
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_in_n),
    .S  (scan_mode),
    .X  (rst_out_n)
  );

endmodule

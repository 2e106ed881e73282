// ------------------------------------------------------------------
// ws_rstsync.sv  three-stage reset synchronizer with early output
// ------------------------------------------------------------------

module ws_rstsync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_early_n,
  output logic rst_n
);

  logic stage2_n;
  logic stage3_n;

  // stages 1 and 2; stage 1 feeds only stage 2
  ws_sync u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (stage2_n)
  );

  always_ff @(posedge clk) begin
    stage3_n <= stage2_n;
  end

  // ready outputs clear from stage 2, one edge ahead of the logic
  assign rst_early_n = scan_mode ? rst_in_n : stage2_n;
  assign rst_n       = scan_mode ? rst_in_n : stage3_n;

endmodule

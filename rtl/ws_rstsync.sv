// ------------------------------------------------------------------
// ws_rstsync.sv  three-stage reset synchronizer with early output
// ------------------------------------------------------------------

module ws_rstsync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic grant,
  input  logic scan_mode,
  output logic rst_early_n,
  output logic rst_n
);

  logic stage2_n;
  logic stage3_n;
  logic request;
  logic waiting;

  // stages 1 and 2; stage 1 feeds only stage 2
  ws_sync u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (stage2_n)
  );

  // A request that meets no grant waits, however short the pin pulse was.
  // Once granted, stage 3 holds the logic in reset until the request has
  // gone, so the reset always lasts at least one full cycle.
  assign request = ~stage2_n | waiting;

  always_ff @(posedge clk) begin
    waiting  <= request & stage3_n & ~grant;
    stage3_n <= ~request | (stage3_n & ~grant);
  end

  // ready outputs clear with the request, one edge ahead of the logic
  assign rst_early_n = scan_mode ? rst_in_n : ~request;
  assign rst_n       = scan_mode ? rst_in_n : stage3_n;

endmodule

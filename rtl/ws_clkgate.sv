// ------------------------------------------------------------------
// ws_clkgate.sv  clock gate wrapper around the kit's ICG
// ------------------------------------------------------------------

module ws_clkgate (
  input  logic clk,
  input  logic en,
  input  logic in_reset,
  input  logic test_en,
  output logic gclk
);

  // enable forced during reset so that gated flops see their reset edge
  logic enable;

  assign enable = en | in_reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule

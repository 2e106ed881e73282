// ------------------------------------------------------------------
// ws_sram_2048x39.sv  wrapper of the 2048x39 SRAM macro
// ------------------------------------------------------------------

module ws_sram_2048x39 (
  input  logic        clk,
  input  logic        in_reset,
  input  logic        test_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic macro_clk;

  // The macro is clocked only in cycles that access it, since its
  // clock pin draws the same energy with ce_in low.
  ws_clkgate u_gate (
    .clk      (clk),
    .en       (ce_in),
    .in_reset (in_reset),
    .test_en  (test_en),
    .gclk     (macro_clk)
  );

  fakeram7_2048x39 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (macro_clk),
    .ce_in   (ce_in)
  );

endmodule

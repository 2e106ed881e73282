// ------------------------------------------------------------------
// ws_sram_2048x39.sv  wrapper of the 2048x39 estimate SRAM macro
// ------------------------------------------------------------------

module ws_sram_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  fakeram7_2048x39 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule

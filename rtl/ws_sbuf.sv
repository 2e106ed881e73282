// ------------------------------------------------------------------
// ws_sbuf.sv  ring of the last 512 primary samples
// ------------------------------------------------------------------

module ws_sbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [8:0]  wr_index,
  input  logic [23:0] wr_sample,
  input  logic        rd_valid,
  input  logic [8:0]  rd_index,
  output logic [23:0] rd_sample
);

  logic [23:0] even_sample;
  logic [63:0] write_word;
  logic [7:0]  address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_odd;
  logic        read_done;
  logic        even_clk;
  logic        read_clk;

  ws_clkgate u_even_gate (
    .clk      (clk),
    .en       (wr_valid & ~wr_index[0]),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (even_clk)
  );

  // word n/2 holds sample n in [23:0] when n is even, [47:24] when odd
  always_ff @(posedge even_clk) begin
    even_sample <= wr_sample;
  end

  // An even sample is written at once with the odd half zero, so that the
  // last stored sample is in the ring whatever its parity.
  assign write_word = wr_index[0] ? {16'd0, wr_sample, even_sample} : {40'd0, wr_sample};

  // writes and reads never meet because the acquisition reads only while pri_ready is low
  assign address = wr_valid ? wr_index[8:1] : rd_index[8:1];

  ws_sram_256x64 u_sram (
    .clk      (clk),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .ce_in   (wr_valid | rd_valid),
    .we_in   (wr_valid),
    .addr_in (address),
    .wd_in   (write_word),
    .rd_out  (read_word)
  );

  // read data at the macro output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= rd_valid;
    end
  end

  // The half select loads with the read and the sample one cycle later,
  // when the macro output holds the word. Both sit behind one gate.
  ws_clkgate u_read_gate (
    .clk      (clk),
    .en       (rd_valid | read_done),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_odd <= rd_index[0];
  end

  always_ff @(posedge read_clk) begin
    rd_sample <= read_odd ? read_word[47:24] : read_word[23:0];
  end

endmodule

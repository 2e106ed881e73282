// ------------------------------------------------------------------
// ws_chest.sv  channel estimator of one antenna
// ------------------------------------------------------------------

// Read port timing: a read with rd_valid high in cycle n is issued to both
// SRAMs in cycle n+1, and rd_h0 and rd_h1 carry the word in cycle n+2,
// straight from the macro outputs.

module ws_chest #(
  parameter int TAPS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        train_take,
  input  logic        take_first,
  input  logic [1:0]  take_kind,
  input  logic [15:0] take_i,
  input  logic [15:0] take_q,
  input  logic        packet_end,
  input  logic [9:0]  coef0,
  input  logic [9:0]  coef1,
  input  logic [9:0]  coef2,
  input  logic [9:0]  coef3,
  input  logic [10:0] band_lo,
  input  logic [10:0] band_hi,
  input  logic [10:0] dc_lo,
  input  logic [10:0] dc_hi,
  output logic [1:0]  est_state,
  output logic        train_last,
  output logic        smooth_done,
  input  logic        rd_valid,
  input  logic [10:0] rd_addr,
  output logic [35:0] rd_h0,
  output logic [35:0] rd_h1
);

  localparam int HALF = (TAPS - 1) / 2;

  // The pass runs in slots of two cycles: slot m reads word m, then writes
  // word m-HALF-5, whose filter result is taken in that write cycle.
  localparam logic [11:0] WRITE_FIRST = 12'(HALF + 5);
  localparam logic [11:0] SLOT_LAST   = 12'(2047 + HALF + 5);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] TRAIN  = 2'd1;
  localparam logic [1:0] SMOOTH = 2'd2;
  localparam logic [1:0] DATA   = 2'd3;

  logic [1:0] state;
  logic       smoothing;
  logic       train_start;
  logic       pass_last;

  // ------------------------------------------------------------------
  // Training address and sequence sign
  // ------------------------------------------------------------------

  logic        [10:0] train_word;
  logic        [10:0] word_next;
  logic        [6:0]  scrambler;
  logic        [6:0]  scrambler_now;
  logic               negate;
  logic signed [17:0] bin_i;
  logic signed [17:0] bin_q;
  logic        [35:0] train_data;

  assign word_next     = take_first ? 11'd0 : train_word + 11'd1;
  assign scrambler_now = take_first ? 7'h7f : scrambler;
  assign negate        = scrambler_now[6] ^ scrambler_now[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_word <= '0;
      scrambler  <= 7'h7f;
    end else if (train_take) begin
      train_word <= word_next;
      scrambler  <= {scrambler_now[5:0], negate};
    end
  end

  assign bin_i      = 18'($signed(take_i));
  assign bin_q      = 18'($signed(take_q));
  assign train_data = negate ? {-bin_q, -bin_i} : {bin_q, bin_i};

  assign train_start = train_take && take_first && take_kind == 2'd0;
  assign train_last  = train_take && take_kind == 2'd1 && word_next == 11'd2047;

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------

  logic [11:0] slot;
  logic        phase;

  assign smoothing = state == SMOOTH;
  assign pass_last = smoothing && phase && slot == SLOT_LAST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (packet_end) begin
      state <= IDLE;
    end else if (train_start) begin
      state <= TRAIN;
    end else if (train_last) begin
      state <= SMOOTH;
    end else if (pass_last) begin
      state <= DATA;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smooth_done <= 1'b0;
    end else begin
      smooth_done <= pass_last && !packet_end;
    end
  end

  assign est_state = state;

  // slot counter, phase 0 reads and phase 1 writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot  <= '0;
      phase <= 1'b0;
    end else if (!smoothing) begin
      slot  <= '0;
      phase <= 1'b0;
    end else begin
      phase <= !phase;
      if (phase) begin
        slot <= slot + 12'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Edge and DC bypass of the word entering the filter center
  // ------------------------------------------------------------------

  // The word shifted in during slot m+1 is m-1, so the center word is
  // m-1-HALF and its window spans m-1-2*HALF to m-1. The flag is taken in
  // the write cycle of slot m and used in the shift cycle that follows,
  // which gives the band and DC registers a whole cycle to arrive.
  logic signed [12:0] window_lo;
  logic signed [12:0] window_hi;
  logic               outside_band;
  logic               touches_dc;
  logic               bypass;

  // window ends counted beside the slot, so the compares start at a flop
  always_ff @(posedge clk) begin
    if (!rst_n || !smoothing) begin
      window_lo <= -13'sd1 - 13'(2 * HALF);
      window_hi <= -13'sd1;
    end else if (phase) begin
      window_lo <= window_lo + 13'sd1;
      window_hi <= window_hi + 13'sd1;
    end
  end

  assign outside_band = window_lo < $signed({2'b00, band_lo}) || window_hi > $signed({2'b00, band_hi});
  assign touches_dc   = window_lo <= $signed({2'b00, dc_hi}) && window_hi >= $signed({2'b00, dc_lo}) && dc_lo <= dc_hi;

  always_ff @(posedge clk) begin
    bypass <= outside_band || touches_dc;
  end

  // ------------------------------------------------------------------
  // Smoothing datapath, on a clock gated by the pass
  // ------------------------------------------------------------------

  logic gclk;

  ws_clkgate u_gate (
    .clk      (clk),
    .en       (smoothing),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (gclk)
  );

  // both SRAM outputs are registered every cycle; the combine keeps them
  // from phase 1, the cycle after their read, for the shift in phase 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] sram_out0;
  logic [38:0] sram_out1;
  /* verilator lint_on UNUSEDSIGNAL */

  logic signed [17:0] y1_i;
  logic signed [17:0] y1_q;
  logic signed [17:0] y2_i;
  logic signed [17:0] y2_q;

  always_ff @(posedge gclk) begin
    y1_i <= sram_out0[17:0];
    y1_q <= sram_out0[35:18];
    y2_i <= sram_out1[17:0];
    y2_q <= sram_out1[35:18];
  end

  // combine, H0 = rnd(Y1 - Y2, 1) and H1 = rnd(Y1 + Y2, 1)
  logic signed [17:0] h0_i;
  logic signed [17:0] h0_q;
  logic signed [17:0] h1_i;
  logic signed [17:0] h1_q;

  always_ff @(posedge gclk) begin
    h0_i <= 18'((19'(y1_i) - 19'(y2_i) + 19'sd1) >>> 1);
    h0_q <= 18'((19'(y1_q) - 19'(y2_q) + 19'sd1) >>> 1);
    h1_i <= 18'((19'(y1_i) + 19'(y2_i) + 19'sd1) >>> 1);
    h1_q <= 18'((19'(y1_q) + 19'(y2_q) + 19'sd1) >>> 1);
  end

  logic        shift;
  logic [17:0] smooth0_i;
  logic [17:0] smooth0_q;
  logic [17:0] smooth1_i;
  logic [17:0] smooth1_q;

  // the shift strobe drives every delay line flop, so it leaves a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= 1'b0;
    end else begin
      shift <= smoothing && phase && !packet_end;
    end
  end

  ws_smooth #(
    .TAPS (TAPS)
  ) u_smooth0 (
    .clk    (gclk),
    .shift  (shift),
    .bypass (bypass),
    .in_i   (h0_i),
    .in_q   (h0_q),
    .coef0  (coef0),
    .coef1  (coef1),
    .coef2  (coef2),
    .coef3  (coef3),
    .out_i  (smooth0_i),
    .out_q  (smooth0_q)
  );

  ws_smooth #(
    .TAPS (TAPS)
  ) u_smooth1 (
    .clk    (gclk),
    .shift  (shift),
    .bypass (bypass),
    .in_i   (h1_i),
    .in_q   (h1_q),
    .coef0  (coef0),
    .coef1  (coef1),
    .coef2  (coef2),
    .coef3  (coef3),
    .out_i  (smooth1_i),
    .out_q  (smooth1_q)
  );

  // ------------------------------------------------------------------
  // SRAM access schedule
  // ------------------------------------------------------------------

  logic [10:0] addr_q;
  logic [1:0]  ce_q;
  logic        we_q;
  logic [35:0] wd0_q;
  logic [35:0] wd1_q;

  logic [10:0] addr_next;
  logic [1:0]  ce_next;
  logic        we_next;
  logic [10:0] write_word;

  assign write_word = slot[10:0] - WRITE_FIRST[10:0];

  // training write, then the pass; reads take any cycle left free
  always_comb begin
    addr_next = addr_q;
    ce_next   = 2'b00;
    we_next   = 1'b0;
    if (train_take) begin
      addr_next = word_next;
      ce_next   = {take_kind == 2'd1, take_kind == 2'd0};
      we_next   = 1'b1;
    end else if (smoothing && !phase) begin
      if (slot <= 12'd2047) begin
        addr_next = slot[10:0];
        ce_next   = 2'b11;
      end
    end else if (smoothing) begin
      if (slot >= WRITE_FIRST) begin
        addr_next = write_word;
        ce_next   = 2'b11;
        we_next   = 1'b1;
      end
    end else if (rd_valid) begin
      addr_next = rd_addr;
      ce_next   = 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 2'b00;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce_next;
      we_q <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr_next;
  end

  always_ff @(posedge clk) begin
    if (smoothing && phase) begin
      wd0_q <= {smooth0_q, smooth0_i};
      wd1_q <= {smooth1_q, smooth1_i};
    end else if (train_take) begin
      wd0_q <= train_data;
      wd1_q <= train_data;
    end
  end

  ws_sram_2048x39 u_sram0 (
    .clk      (clk),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .ce_in   (ce_q[0]),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   ({3'b000, wd0_q}),
    .rd_out  (sram_out0)
  );

  ws_sram_2048x39 u_sram1 (
    .clk      (clk),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .ce_in   (ce_q[1]),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   ({3'b000, wd1_q}),
    .rd_out  (sram_out1)
  );

  assign rd_h0 = sram_out0[35:0];
  assign rd_h1 = sram_out1[35:0];

endmodule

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
  logic               train_clk;

  assign word_next     = take_first ? 11'd0 : train_word + 11'd1;
  assign scrambler_now = take_first ? 7'h7f : scrambler;
  assign negate        = scrambler_now[6] ^ scrambler_now[3];

  ws_clkgate u_train_gate (
    .clk      (clk),
    .en       (train_take),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (train_clk)
  );

  always_ff @(posedge train_clk) begin
    if (!rst_n) begin
      train_word <= '0;
      scrambler  <= 7'h7f;
    end else begin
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
  logic        pass_exit;
  logic        pass_load;
  logic        pass_clk;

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

  // phase 0 reads and phase 1 writes
  always_ff @(posedge clk) begin
    if (!rst_n || !smoothing) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // The slot and window counters step in phase 1 and are cleared on the
  // edge that leaves the pass, not outside it, so their gate stays shut
  // between passes. pass_exit follows the state's own priority.
  assign pass_exit = packet_end || train_start || (pass_last && !train_last);
  assign pass_load = smoothing && (phase || packet_end || train_start);

  ws_clkgate u_pass_gate (
    .clk      (clk),
    .en       (pass_load),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (!rst_n || pass_exit) begin
      slot <= '0;
    end else begin
      slot <= slot + 12'd1;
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
  always_ff @(posedge pass_clk) begin
    if (!rst_n || pass_exit) begin
      window_lo <= -13'sd1 - 13'(2 * HALF);
      window_hi <= -13'sd1;
    end else begin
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
  logic        address_load;
  logic        write_load;
  logic        address_clk;
  logic        write_clk;

  assign write_word = slot[10:0] - WRITE_FIRST[10:0];

  // training write, then the pass; reads take any cycle left free
  always_comb begin
    ce_next = 2'b00;
    we_next = 1'b0;
    if (train_take) begin
      ce_next = {take_kind == 2'd1, take_kind == 2'd0};
      we_next = 1'b1;
    end else if (smoothing && !phase) begin
      if (slot <= 12'd2047) begin
        ce_next = 2'b11;
      end
    end else if (smoothing) begin
      if (slot >= WRITE_FIRST) begin
        ce_next = 2'b11;
        we_next = 1'b1;
      end
    end else if (rd_valid) begin
      ce_next = 2'b11;
    end
  end

  // The address also loads in the pass slots that leave the SRAMs idle,
  // where the macro sees no clock, so the slot compares stay off the enable.
  always_comb begin
    if (train_take) begin
      addr_next = word_next;
    end else if (smoothing && !phase) begin
      addr_next = slot[10:0];
    end else if (smoothing) begin
      addr_next = write_word;
    end else begin
      addr_next = rd_addr;
    end
  end

  assign address_load = train_take || smoothing || rd_valid;
  assign write_load   = (smoothing && phase) || train_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 2'b00;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce_next;
      we_q <= we_next;
    end
  end

  ws_clkgate u_address_gate (
    .clk      (clk),
    .en       (address_load),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (address_clk)
  );

  always_ff @(posedge address_clk) begin
    addr_q <= addr_next;
  end

  ws_clkgate u_write_gate (
    .clk      (clk),
    .en       (write_load),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (smoothing && phase) begin
      wd0_q <= {smooth0_q, smooth0_i};
      wd1_q <= {smooth1_q, smooth1_i};
    end else begin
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

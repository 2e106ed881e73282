// ------------------------------------------------------------------
// ws_acq_detect.sv  detection metric and shared multiplier bank
// ------------------------------------------------------------------

module ws_acq_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic               in_valid,
  input  logic               in_early,
  input  logic               in_tested,
  input  logic [47:0]        in_sample,
  input  logic               rot_valid,
  input  logic [47:0]        rot_sample,
  input  logic signed [13:0] rot_cos,
  input  logic signed [13:0] rot_sin,
  input  logic               lag_valid,
  input  logic               lag_last,
  input  logic [47:0]        lag_late,
  input  logic [47:0]        lag_early,
  input  logic [7:0]         cfg_threshold,
  input  logic [15:0]        cfg_power_min,
  output logic               det_valid,
  output logic               det_tested,
  output logic               det_meet,
  output logic signed [29:0] det_corr_r,
  output logic signed [29:0] det_corr_i,
  output logic               prod_valid,
  output logic               prod_last,
  output logic signed [25:0] prod_r,
  output logic signed [25:0] prod_i,
  output logic [47:0]        rotated
);

  // ------------------------------------------------------------------
  // Sample history
  // ------------------------------------------------------------------

  // The histories shift only on accepted samples, so they run on gated
  // clocks instead of 2,000 hold multiplexers. They carry no reset because
  // entries older than the search are masked to zero where they are read.
  logic        sample_clk;
  logic [47:0] sample_history [0:15];

  ws_clkgate u_sample_gate (
    .clk      (clk),
    .en       (in_valid),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_history[0] <= in_sample;
    for (int i = 1; i < 16; i++) begin
      sample_history[i] <= sample_history[i-1];
    end
  end

  // ------------------------------------------------------------------
  // Stage 1: operand select
  // ------------------------------------------------------------------

  logic [47:0]        late;
  logic [47:0]        history_out;
  logic signed [13:0] early_i [0:1];
  logic signed [13:0] early_q [0:1];
  logic signed [11:0] late_i  [0:1];
  logic signed [11:0] late_q  [0:1];

  assign history_out = in_early ? 48'd0 : sample_history[15];

  // One multiplier bank serves three users, which never meet: primary
  // samples against x(n-16), buffered samples against the ROT cos and sin
  // (fine pass), and the lag-64 pairs z(p+64+k), z(p+k) (fine pass).
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      if (rot_valid) begin
        late[24*a +: 24] = rot_sample[24*a +: 24];
        early_i[a]       = rot_cos;
        early_q[a]       = rot_sin;
      end else if (lag_valid) begin
        late[24*a +: 24] = lag_late[24*a +: 24];
        early_i[a]       = 14'($signed(lag_early[24*a +: 12]));
        early_q[a]       = 14'($signed(lag_early[24*a + 12 +: 12]));
      end else begin
        late[24*a +: 24] = in_sample[24*a +: 24];
        early_i[a]       = 14'($signed(history_out[24*a +: 12]));
        early_q[a]       = 14'($signed(history_out[24*a + 12 +: 12]));
      end
    end
  end

  // registered here so that the multiply stage holds no multiplexer
  logic               load1;
  logic               stage1_clk;
  logic               valid1;
  logic               fine1;
  logic               last1;
  logic               early1;
  logic               tested1;
  logic signed [13:0] operand_i [0:1];
  logic signed [13:0] operand_q [0:1];
  logic        [11:0] size_i    [0:1];
  logic        [11:0] size_q    [0:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      fine1  <= 1'b0;
    end else begin
      valid1 <= in_valid & ~flush;
      fine1  <= lag_valid & ~flush;
    end
  end

  // any of the three users
  assign load1 = in_valid | rot_valid | lag_valid;

  ws_clkgate u_stage1_gate (
    .clk      (clk),
    .en       (load1),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    last1   <= lag_last;
    early1  <= in_early;
    tested1 <= in_tested;
    for (int a = 0; a < 2; a++) begin
      late_i[a]    <= late[24*a +: 12];
      late_q[a]    <= late[24*a + 12 +: 12];
      size_i[a]    <= magnitude12(late[24*a +: 12]);
      size_q[a]    <= magnitude12(late[24*a + 12 +: 12]);
      operand_i[a] <= early_i[a];
      operand_q[a] <= early_q[a];
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: partial products
  // ------------------------------------------------------------------

  logic               stage2_clk;
  logic               valid2;
  logic               fine2;
  logic               last2;
  logic               early2;
  logic               tested2;
  logic signed [18:0] high_ii [0:1];
  logic signed [18:0] high_qq [0:1];
  logic signed [18:0] high_qi [0:1];
  logic signed [18:0] high_iq [0:1];
  logic signed [18:0] low_ii  [0:1];
  logic signed [18:0] low_qq  [0:1];
  logic signed [18:0] low_qi  [0:1];
  logic signed [18:0] low_iq  [0:1];
  logic        [22:0] power_i [0:1];
  logic        [22:0] power_q [0:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      fine2  <= 1'b0;
    end else begin
      valid2 <= valid1 & ~flush;
      fine2  <= fine1 & ~flush;
    end
  end

  // Stages 1 to 4 carry the rotation of the fine pass too, which has no
  // valid flag here, so their gates follow a chain of their own.
  logic [3:1] busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= {busy[2:1], load1};
    end
  end

  ws_clkgate u_stage2_gate (
    .clk      (clk),
    .en       (busy[1]),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    last2   <= last1;
    early2  <= early1;
    tested2 <= tested1;
  end

  // Each 12x14 product is kept as two 12x7 partial products, on the
  // signed upper and the unsigned lower seven operand bits. A whole
  // product and its carry chain do not fit in one cycle.
  always_ff @(posedge stage2_clk) begin
    for (int a = 0; a < 2; a++) begin
      high_ii[a] <= late_i[a] * $signed(operand_i[a][13:7]);
      high_qq[a] <= late_q[a] * $signed(operand_q[a][13:7]);
      high_qi[a] <= late_q[a] * $signed(operand_i[a][13:7]);
      high_iq[a] <= late_i[a] * $signed(operand_q[a][13:7]);
      low_ii[a]  <= late_i[a] * $signed({1'b0, operand_i[a][6:0]});
      low_qq[a]  <= late_q[a] * $signed({1'b0, operand_q[a][6:0]});
      low_qi[a]  <= late_q[a] * $signed({1'b0, operand_i[a][6:0]});
      low_iq[a]  <= late_i[a] * $signed({1'b0, operand_q[a][6:0]});
      power_i[a] <= square12(size_i[a]);
      power_q[a] <= square12(size_q[a]);
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: sums per antenna
  // ------------------------------------------------------------------

  // x*conj(y) per antenna; for the ROT the same sums give xi*c + xq*s and xq*c - xi*s
  logic               stage3_clk;
  logic               valid3;
  logic               fine3;
  logic               last3;
  logic               early3;
  logic               tested3;
  logic signed [26:0] antenna_r [0:1];
  logic signed [26:0] antenna_i [0:1];
  logic        [23:0] antenna_p [0:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      fine3  <= 1'b0;
    end else begin
      valid3 <= valid2 & ~flush;
      fine3  <= fine2 & ~flush;
    end
  end

  ws_clkgate u_stage3_gate (
    .clk      (clk),
    .en       (busy[2]),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    last3   <= last2;
    early3  <= early2;
    tested3 <= tested2;
    for (int a = 0; a < 2; a++) begin
      antenna_r[a] <= (27'(high_ii[a]) <<< 7) + 27'(low_ii[a]) + (27'(high_qq[a]) <<< 7) + 27'(low_qq[a]);
      antenna_i[a] <= (27'(high_qi[a]) <<< 7) + 27'(low_qi[a]) - (27'(high_iq[a]) <<< 7) - 27'(low_iq[a]);
      antenna_p[a] <= 24'(power_i[a]) + 24'(power_q[a]);
    end
  end

  // ------------------------------------------------------------------
  // Stage 4: antenna combining, and rounding of the ROT
  // ------------------------------------------------------------------

  logic               stage4_clk;
  logic               valid4;
  logic               early4;
  logic               tested4;
  logic signed [25:0] term_r;
  logic signed [25:0] term_i;
  logic        [24:0] term_p;
  logic signed [26:0] round_i [0:1];
  logic signed [26:0] round_q [0:1];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      round_i[a] = antenna_r[a] + 27'sd4096;
      round_q[a] = antenna_i[a] + 27'sd4096;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4     <= 1'b0;
      prod_valid <= 1'b0;
    end else begin
      valid4     <= valid3 & ~flush;
      prod_valid <= fine3 & ~flush;
    end
  end

  ws_clkgate u_stage4_gate (
    .clk      (clk),
    .en       (busy[3]),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (stage4_clk)
  );

  // antenna sums are exact in 26 bits for 12-bit operands
  always_ff @(posedge stage4_clk) begin
    prod_last <= last3;
    early4    <= early3;
    tested4   <= tested3;
    term_r    <= 26'(antenna_r[0] + antenna_r[1]);
    term_i    <= 26'(antenna_i[0] + antenna_i[1]);
    term_p    <= 25'(antenna_p[0]) + 25'(antenna_p[1]);
    for (int a = 0; a < 2; a++) begin
      rotated[24*a +: 12]      <= saturate12(round_i[a][26:13]);
      rotated[24*a + 12 +: 12] <= saturate12(round_q[a][26:13]);
    end
  end

  assign prod_r = term_r;
  assign prod_i = term_i;

  // ------------------------------------------------------------------
  // Stage 5: window difference
  // ------------------------------------------------------------------

  logic        term_clk;
  logic [76:0] term_history [0:15];
  logic [76:0] term_oldest;

  ws_clkgate u_term_gate (
    .clk      (clk),
    .en       (valid4),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_history[0] <= {term_p, term_i, term_r};
    for (int i = 1; i < 16; i++) begin
      term_history[i] <= term_history[i-1];
    end
  end

  assign term_oldest = early4 ? 77'd0 : term_history[15];

  logic               stage5_clk;
  logic               valid5;
  logic               tested5;
  logic signed [26:0] step_r;
  logic signed [26:0] step_i;
  logic signed [25:0] step_p;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4 & ~flush;
    end
  end

  ws_clkgate u_stage5_gate (
    .clk      (clk),
    .en       (valid4),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    tested5 <= tested4;
    step_r  <= 27'(term_r) - 27'($signed(term_oldest[25:0]));
    step_i  <= 27'(term_i) - 27'($signed(term_oldest[51:26]));
    step_p  <= $signed({1'b0, term_p}) - $signed({1'b0, term_oldest[76:52]});
  end

  // ------------------------------------------------------------------
  // Stage 6: running sums
  // ------------------------------------------------------------------

  logic               stage6_clk;
  logic               valid6;
  logic               tested6;
  logic signed [29:0] sum_r;
  logic signed [29:0] sum_i;
  logic        [28:0] sum_p;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
    end else if (flush) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
  end

  ws_clkgate u_stage6_gate (
    .clk      (clk),
    .en       (valid5 | flush),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    if (!rst_n) begin
      sum_r <= '0;
      sum_i <= '0;
      sum_p <= '0;
    end else if (flush) begin
      sum_r <= '0;
      sum_i <= '0;
      sum_p <= '0;
    end else begin
      sum_r <= sum_r + 30'(step_r);
      sum_i <= sum_i + 30'(step_i);
      sum_p <= sum_p + 29'(step_p);
    end
  end

  always_ff @(posedge stage6_clk) begin
    tested6 <= tested5;
  end

  // ------------------------------------------------------------------
  // Stage 7: rounding
  // ------------------------------------------------------------------

  logic signed [17:0] round_r;
  logic signed [17:0] round_c;
  logic        [16:0] round_p;

  assign round_r = 18'((31'(sum_r) + 31'sd2048) >>> 12);
  assign round_c = 18'((31'(sum_i) + 31'sd2048) >>> 12);
  assign round_p = 17'((30'(sum_p) + 30'd2048) >> 12);

  logic               stage7_clk;
  logic               valid7;
  logic               tested7;
  logic signed [16:0] scaled_r;
  logic signed [16:0] scaled_i;
  logic        [16:0] scaled_p;
  logic signed [29:0] corr7_r;
  logic signed [29:0] corr7_i;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
    end else begin
      valid7 <= valid6 & ~flush;
    end
  end

  ws_clkgate u_stage7_gate (
    .clk      (clk),
    .en       (valid6),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    tested7  <= tested6;
    scaled_r <= saturate17(round_r);
    scaled_i <= saturate17(round_c);
    scaled_p <= round_p;
    corr7_r  <= sum_r;
    corr7_i  <= sum_i;
  end

  // ------------------------------------------------------------------
  // Stage 8: partial squares
  // ------------------------------------------------------------------

  // v^2 = high^2 * 2^18 + high*low * 2^10 + low^2, with v = high * 2^9 + low,
  // so that no stage holds a full 17-bit square
  logic               stage8_clk;
  logic               valid8;
  logic               tested8;
  logic               power8;
  logic signed [15:0] high_r;
  logic signed [15:0] high_i;
  logic        [15:0] high_p;
  logic signed [16:0] cross_r;
  logic signed [16:0] cross_i;
  logic        [16:0] cross_p;
  logic        [17:0] low_r;
  logic        [17:0] low_i;
  logic        [17:0] low_p;
  logic signed [29:0] corr8_r;
  logic signed [29:0] corr8_i;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid8 <= 1'b0;
    end else begin
      valid8 <= valid7 & ~flush;
    end
  end

  ws_clkgate u_stage8_gate (
    .clk      (clk),
    .en       (valid7),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    tested8 <= tested7;
    power8  <= scaled_p >= {1'b0, cfg_power_min};
    high_r  <= $signed(scaled_r[16:9]) * $signed(scaled_r[16:9]);
    high_i  <= $signed(scaled_i[16:9]) * $signed(scaled_i[16:9]);
    high_p  <= scaled_p[16:9] * scaled_p[16:9];
    cross_r <= $signed(scaled_r[16:9]) * $signed({1'b0, scaled_r[8:0]});
    cross_i <= $signed(scaled_i[16:9]) * $signed({1'b0, scaled_i[8:0]});
    cross_p <= scaled_p[16:9] * scaled_p[8:0];
    low_r   <= scaled_r[8:0] * scaled_r[8:0];
    low_i   <= scaled_i[8:0] * scaled_i[8:0];
    low_p   <= scaled_p[8:0] * scaled_p[8:0];
    corr8_r <= corr7_r;
    corr8_i <= corr7_i;
  end

  // ------------------------------------------------------------------
  // Stage 9: squares
  // ------------------------------------------------------------------

  logic               stage9_clk;
  logic               valid9;
  logic               tested9;
  logic               power9;
  logic        [32:0] square_r;
  logic        [32:0] square_i;
  logic        [32:0] square_p;
  logic signed [29:0] corr9_r;
  logic signed [29:0] corr9_i;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid9 <= 1'b0;
    end else begin
      valid9 <= valid8 & ~flush;
    end
  end

  ws_clkgate u_stage9_gate (
    .clk      (clk),
    .en       (valid8),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (stage9_clk)
  );

  // each sum is the exact square, so it is never negative
  always_ff @(posedge stage9_clk) begin
    tested9  <= tested8;
    power9   <= power8;
    square_r <= 33'({high_r, 18'd0} + 34'($signed({cross_r, 10'd0})) + 34'(low_r));
    square_i <= 33'({high_i, 18'd0} + 34'($signed({cross_i, 10'd0})) + 34'(low_i));
    square_p <= 33'({high_p, 18'd0} + 34'({cross_p, 10'd0}) + 34'(low_p));
    corr9_r  <= corr8_r;
    corr9_i  <= corr8_i;
  end

  // ------------------------------------------------------------------
  // Stage 10: magnitude and threshold
  // ------------------------------------------------------------------

  // THRESHOLD * Ps^2 in two parts, added in the compare stage
  logic               stage10_clk;
  logic               valid10;
  logic               tested10;
  logic               power10;
  logic        [33:0] magnitude;
  logic        [23:0] limit_high;
  logic        [24:0] limit_low;
  logic signed [29:0] corr10_r;
  logic signed [29:0] corr10_i;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid10 <= 1'b0;
    end else begin
      valid10 <= valid9 & ~flush;
    end
  end

  ws_clkgate u_stage10_gate (
    .clk      (clk),
    .en       (valid9),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (stage10_clk)
  );

  always_ff @(posedge stage10_clk) begin
    tested10   <= tested9;
    power10    <= power9;
    magnitude  <= 34'(square_r) + 34'(square_i);
    limit_high <= cfg_threshold * square_p[32:17];
    limit_low  <= cfg_threshold * square_p[16:0];
    corr10_r   <= corr9_r;
    corr10_i   <= corr9_i;
  end

  // ------------------------------------------------------------------
  // Stage 11: compare
  // ------------------------------------------------------------------

  logic stage11_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= valid10 & ~flush;
    end
  end

  ws_clkgate u_stage11_gate (
    .clk      (clk),
    .en       (valid10),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (stage11_clk)
  );

  always_ff @(posedge stage11_clk) begin
    det_tested <= tested10;
    det_meet   <= power10 && ({magnitude, 8'd0} > {1'b0, limit_high, 17'd0} + 42'(limit_low));
    det_corr_r <= corr10_r;
    det_corr_i <= corr10_i;
  end

  // ------------------------------------------------------------------
  // Functions
  // ------------------------------------------------------------------

  // Square of a 12-bit magnitude, with each cross product counted once;
  // half the partial products of a general multiplier.
  function automatic logic [22:0] square12(input logic [11:0] size);
    logic [22:0] total;
    total = '0;
    for (int i = 0; i < 12; i++) begin
      total = total + (23'(size[i]) << (2 * i));
      for (int j = i + 1; j < 12; j++) begin
        total = total + (23'(size[i] & size[j]) << (i + j + 1));
      end
    end
    square12 = total;
  endfunction

  // magnitude taken a stage ahead of the square, off its carry path
  function automatic logic [11:0] magnitude12(input logic [11:0] value);
    magnitude12 = value[11] ? 12'(-value) : value;
  endfunction

  function automatic logic [11:0] saturate12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      saturate12 = 12'h7ff;
    end else if (value < -14'sd2048) begin
      saturate12 = 12'h800;
    end else begin
      saturate12 = value[11:0];
    end
  endfunction

  function automatic logic signed [16:0] saturate17(input logic signed [17:0] value);
    if (value > 18'sd65535) begin
      saturate17 = 17'sd65535;
    end else if (value < -18'sd65536) begin
      saturate17 = -17'sd65536;
    end else begin
      saturate17 = 17'(value);
    end
  endfunction

endmodule

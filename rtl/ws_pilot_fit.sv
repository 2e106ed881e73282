// ------------------------------------------------------------------
// ws_pilot_fit.sv  pilot phase fit, phase loop and resampler loop
// ------------------------------------------------------------------

module ws_pilot_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] sum_u,
  input  logic [16:0] sum_x,
  input  logic [41:0] sum_xu,
  input  logic [23:0] pilot_recip,
  input  logic [31:0] loop_gain,
  input  logic [2:0]  drift_shift,
  input  logic        packet_end,
  input  logic [19:0] loop_offset,
  output logic        busy,
  output logic        ofs_push,
  output logic [19:0] ofs_word,
  output logic        rsmp_valid,
  output logic [23:0] rsmp_word,
  output logic [19:0] last_phase,
  output logic [31:0] last_slope
);

  // One radix-4 Booth multiplier runs the five products of a symbol in
  // turn, in this order. Each product starts from a preset accumulator,
  // so the sums and rounding constants around it cost no extra adder:
  //   N      = 64*Sxu - Sx*Su
  //   b      = sat32((2^39 + N*PILOT_RECIP) >> 40)
  //   i      = ((256*Su + 2^13 - b*Sx) >> 14) mod 2^20
  //   word   = sat24(((I << 16) + 2^15 + K0*b) >> 16)
  //   I next = sat24(((I << 16) + 2^15 + K1*b) >> 16)
  // rsmp_valid, PHASE and SLOPE are published together, so a packet end
  // right after the last resampler word still leaves its intercept.
  typedef enum logic [2:0] {
    IDLE,
    MUL_N,
    MUL_B,
    MUL_I,
    MUL_K0,
    MUL_K1,
    FINISH
  } phase_t;

  phase_t     phase;
  logic [3:0] step;
  logic [3:0] last_step;

  // step 0 loads the operands, steps 1..digits run the multiplier; the
  // operands of N are loaded by the start itself
  always_comb begin
    case (phase)
      MUL_N:   last_step = 4'd9;
      MUL_B:   last_step = 4'd13;
      MUL_I:   last_step = 4'd9;
      MUL_K0:  last_step = 4'd8;
      MUL_K1:  last_step = 4'd8;
      default: last_step = 4'd0;
    endcase
  end

  phase_t phase_after;

  always_comb begin
    case (phase)
      MUL_N:   phase_after = MUL_B;
      MUL_B:   phase_after = MUL_I;
      MUL_I:   phase_after = MUL_K0;
      MUL_K0:  phase_after = MUL_K1;
      MUL_K1:  phase_after = FINISH;
      default: phase_after = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || packet_end) begin
      phase <= IDLE;
      step  <= 4'd0;
    end else if (phase == IDLE) begin
      if (start) begin
        phase <= MUL_N;
        step  <= 4'd1;
      end
    end else if (step == last_step) begin
      phase <= phase_after;
      step  <= 4'd0;
    end else begin
      step <= step + 4'd1;
    end
  end

  assign busy = phase != IDLE;

  // ------------------------------------------------------------------
  // Clock gate of the arithmetic registers
  // ------------------------------------------------------------------

  logic gclk;

  ws_clkgate u_gate (
    .clk      (clk),
    .en       (busy || start),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (gclk)
  );

  // ------------------------------------------------------------------
  // Sums of the symbol
  // ------------------------------------------------------------------

  logic signed [31:0] fit_u;
  logic signed [16:0] fit_x;
  logic               load;

  assign load = start && !busy;

  always_ff @(posedge gclk) begin
    if (load) begin
      fit_u <= sum_u;
      fit_x <= sum_x;
    end
  end

  // ------------------------------------------------------------------
  // Booth multiplier
  // ------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic signed [51:0] acc_high;
  logic [17:0]        acc_low;
  logic [25:0]        multiplier;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [48:0] multiplicand;
  logic               subtract_all;

  // The digit of the coming step is decoded a cycle ahead into flops.
  logic               digit_one;
  logic               digit_two;
  logic               digit_negative;
  logic signed [51:0] addend;
  logic signed [51:0] acc_sum;

  always_comb begin
    if (digit_two) begin
      addend = 52'(multiplicand) <<< 1;
    end else if (digit_one) begin
      addend = 52'(multiplicand);
    end else begin
      addend = 52'sd0;
    end
  end

  assign acc_sum = digit_negative ? acc_high - addend : acc_high + addend;

  // ------------------------------------------------------------------
  // Results read from the accumulator
  // ------------------------------------------------------------------

  logic signed [48:0] numerator;
  logic signed [37:0] slope_wide;
  logic signed [31:0] slope;
  logic [19:0]        intercept;
  logic signed [23:0] acc_sat24;
  logic signed [51:0] intercept_preset;
  logic signed [23:0] integral;

  // N has 18 product bits in the low word after nine digits
  assign numerator  = {acc_high[30:0], acc_low};
  assign slope_wide = acc_high[51:14];
  assign intercept  = {acc_high[15:0], acc_low[17:14]};

  always_comb begin
    if (slope_wide > 38'sd2147483647) begin
      slope = 32'sh7fffffff;
    end else if (slope_wide < -38'sd2147483648) begin
      slope = 32'sh80000000;
    end else begin
      slope = slope_wide[31:0];
    end
  end

  always_comb begin
    if (acc_high > 52'sd8388607) begin
      acc_sat24 = 24'sh7fffff;
    end else if (acc_high < -52'sd8388608) begin
      acc_sat24 = 24'sh800000;
    end else begin
      acc_sat24 = acc_high[23:0];
    end
  end

  assign intercept_preset = (52'(fit_u) <<< 8) + 52'sd8192;

  // ------------------------------------------------------------------
  // Multiplier sequence
  // ------------------------------------------------------------------

  logic signed [31:0] slope_r;
  logic [19:0]        intercept_r;
  logic               preset;
  logic signed [51:0] acc_preset;
  logic signed [48:0] multiplicand_preset;
  logic [25:0]        multiplier_preset;
  logic               subtract_preset;
  logic [2:0]         next_bits;
  logic               next_subtract;

  // operands of each product
  always_comb begin
    preset              = load;
    acc_preset          = 52'($signed(sum_xu)) <<< 6;
    multiplicand_preset = 49'($signed(sum_u));
    multiplier_preset   = 26'($signed(sum_x));
    subtract_preset     = 1'b1;
    if (!load && step == 4'd0) begin
      case (phase)
        MUL_B: begin
          preset              = 1'b1;
          acc_preset          = 52'sd1 <<< 39;
          multiplicand_preset = numerator;
          multiplier_preset   = {2'b00, pilot_recip};
          subtract_preset     = 1'b0;
        end
        MUL_I: begin
          preset              = 1'b1;
          acc_preset          = intercept_preset;
          multiplicand_preset = 49'(slope);
          multiplier_preset   = 26'(fit_x);
          subtract_preset     = 1'b1;
        end
        MUL_K0: begin
          preset              = 1'b1;
          acc_preset          = {{12{integral[23]}}, integral, 16'h8000};
          multiplicand_preset = multiplicand;
          multiplier_preset   = 26'($signed(loop_gain[15:0]));
          subtract_preset     = 1'b0;
        end
        MUL_K1: begin
          preset              = 1'b1;
          acc_preset          = {{12{integral[23]}}, integral, 16'h8000};
          multiplicand_preset = multiplicand;
          multiplier_preset   = 26'($signed(loop_gain[31:16]));
          subtract_preset     = 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  assign next_bits     = preset ? {multiplier_preset[1:0], 1'b0} : {multiplier[3:2], multiplier[1]};
  assign next_subtract = preset ? subtract_preset : subtract_all;

  always_ff @(posedge gclk) begin
    if (preset) begin
      acc_high     <= acc_preset;
      acc_low      <= 18'd0;
      multiplicand <= multiplicand_preset;
      multiplier   <= multiplier_preset;
      subtract_all <= subtract_preset;
    end else if (step != 4'd0) begin
      acc_high   <= acc_sum >>> 2;
      acc_low    <= {acc_sum[1:0], acc_low[17:2]};
      multiplier <= {{2{multiplier[25]}}, multiplier[25:2]};
    end
    digit_one      <= next_bits[1] ^ next_bits[0];
    digit_two      <= next_bits == 3'b011 || next_bits == 3'b100;
    digit_negative <= next_bits[2] ^ next_subtract;
    if (phase == MUL_I && step == 4'd0) begin
      slope_r <= slope;
    end
    if (phase == MUL_K0 && step == 4'd0) begin
      intercept_r <= intercept;
    end
  end

  // ------------------------------------------------------------------
  // Phase loop, run during the K0 product
  // ------------------------------------------------------------------

  // ph(m) = OFS(m) + i(m), D(m) = D(m-1) + rnd(ph(m) - ph(m-1) - D(m-1),
  // SHIFT) from the second symbol on, OFS(m+2) = ph(m) + 2*D(m).
  logic [19:0]        offset_now;
  logic [19:0]        offset_next;
  logic [19:0]        phase_prev;
  logic [19:0]        drift;
  logic               first_symbol;
  logic [19:0]        phase_r;
  logic signed [19:0] error_r;
  logic [19:0]        shifted_r;
  logic               half_r;
  logic               loop_step;

  assign loop_step = phase == MUL_K0;

  // rnd(e, s) = (e >>> s) + e[s-1], added in the drift update
  always_ff @(posedge gclk) begin
    if (loop_step && step == 4'd1) begin
      phase_r <= offset_now + intercept_r;
    end
    if (loop_step && step == 4'd2) begin
      error_r <= phase_r - phase_prev - drift;
    end
    if (loop_step && step == 4'd3) begin
      shifted_r <= 20'(error_r >>> drift_shift);
      half_r    <= drift_shift != 3'd0 && error_r[5'(drift_shift - 3'd1)];
    end
  end

  assign ofs_push = loop_step && step == 4'd5;
  assign ofs_word = phase_r + {drift[18:0], 1'b0};

  // loop state, clocked by its own updates and by a packet end
  logic drift_load;
  logic drift_clk;
  logic offset_load;
  logic offset_clk;

  assign drift_load  = (loop_step && step == 4'd4 && !first_symbol) || packet_end;
  assign offset_load = ofs_push || packet_end;

  ws_clkgate u_drift_gate (
    .clk      (clk),
    .en       (drift_load),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (drift_clk)
  );

  ws_clkgate u_offset_gate (
    .clk      (clk),
    .en       (offset_load),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (offset_clk)
  );

  always_ff @(posedge drift_clk) begin
    if (!rst_n || packet_end) begin
      drift <= 20'd0;
    end else begin
      drift <= drift + shifted_r + {19'd0, half_r};
    end
  end

  // OFS(0) and OFS(1) are loaded with the restart
  always_ff @(posedge offset_clk) begin
    if (!rst_n) begin
      offset_now   <= 20'd0;
      offset_next  <= 20'd0;
      phase_prev   <= 20'd0;
      first_symbol <= 1'b1;
    end else if (packet_end) begin
      offset_now   <= loop_offset;
      offset_next  <= loop_offset;
      phase_prev   <= 20'd0;
      first_symbol <= 1'b1;
    end else begin
      offset_now   <= offset_next;
      offset_next  <= ofs_word;
      phase_prev   <= phase_r;
      first_symbol <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Resampler loop and published results
  // ------------------------------------------------------------------

  logic integral_load;
  logic integral_clk;
  logic publish;
  logic publish_clk;

  assign integral_load = phase == FINISH || packet_end;
  assign publish       = phase == MUL_K1 && step == 4'd0;

  ws_clkgate u_integral_gate (
    .clk      (clk),
    .en       (integral_load),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (integral_clk)
  );

  always_ff @(posedge integral_clk) begin
    if (!rst_n || packet_end) begin
      integral <= 24'sd0;
    end else begin
      integral <= acc_sat24;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsmp_valid <= 1'b0;
    end else begin
      rsmp_valid <= publish && !packet_end;
    end
  end

  // published results, which hold through a packet end
  ws_clkgate u_publish_gate (
    .clk      (clk),
    .en       (publish),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (publish_clk)
  );

  always_ff @(posedge publish_clk) begin
    if (!rst_n) begin
      rsmp_word  <= 24'd0;
      last_phase <= 20'd0;
      last_slope <= 32'd0;
    end else begin
      rsmp_word  <= acc_sat24;
      last_phase <= intercept_r;
      last_slope <= slope_r;
    end
  end

endmodule

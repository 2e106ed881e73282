// ------------------------------------------------------------------
// ws_smooth.sv  symmetric FIR across tones for one stream
// ------------------------------------------------------------------

// A new word is shifted in every second cycle, and the datapath filters
// I in the first cycle after the shift and Q in the second. Both results
// stand together on out_i and out_q in the seventh cycle after the shift,
// out_i from a register and out_q straight from the last stage.

module ws_smooth #(
  parameter int TAPS = 5
) (
  input  logic        clk,
  input  logic        shift,
  input  logic        bypass,
  input  logic [17:0] in_i,
  input  logic [17:0] in_q,
  input  logic [9:0]  coef0,
  input  logic [9:0]  coef1,
  // coefficients above (TAPS-1)/2 are left unconnected inside
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  coef2,
  input  logic [9:0]  coef3,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0] out_i,
  output logic [17:0] out_q
);

  localparam int HALF = (TAPS - 1) / 2;

  // ------------------------------------------------------------------
  // Coefficients, held next to the multipliers
  // ------------------------------------------------------------------

  logic [9:0] coef_in [HALF+1];
  logic [9:0] coef [HALF+1];

  assign coef_in[0] = coef0;
  assign coef_in[1] = coef1;
  if (HALF >= 2) begin : g_coef2
    assign coef_in[2] = coef2;
  end
  if (HALF >= 3) begin : g_coef3
    assign coef_in[3] = coef3;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i <= HALF; i++) begin
      coef[i] <= coef_in[i];
    end
  end

  // ------------------------------------------------------------------
  // Delay lines, newest word at index 0
  // ------------------------------------------------------------------

  // The I and Q lines swap places every cycle, so that the pre-add always
  // reads line_a: I in the cycle after a shift and Q in the one after that.
  logic signed [17:0] line_a [TAPS];
  logic signed [17:0] line_b [TAPS];
  logic               bypass_line;
  logic               lane_q;

  always_ff @(posedge clk) begin
    if (shift) begin
      line_a[0] <= in_i;
      line_b[0] <= in_q;
      for (int n = 1; n < TAPS; n++) begin
        line_a[n] <= line_b[n-1];
        line_b[n] <= line_a[n-1];
      end
    end else begin
      for (int n = 0; n < TAPS; n++) begin
        line_a[n] <= line_b[n];
        line_b[n] <= line_a[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      bypass_line <= bypass;
    end
    lane_q <= !shift;
  end

  // ------------------------------------------------------------------
  // Pre-add of symmetric pairs
  // ------------------------------------------------------------------

  logic signed [18:0] pair [HALF+1];
  logic               pair_lane_q;
  logic               pair_bypass;

  always_ff @(posedge clk) begin
    pair[0] <= 19'(line_a[HALF]);
    for (int i = 1; i <= HALF; i++) begin
      pair[i] <= 19'(line_a[HALF-i]) + 19'(line_a[HALF+i]);
    end
    pair_lane_q <= lane_q;
    pair_bypass <= bypass_line;
  end

  // ------------------------------------------------------------------
  // Coefficient multiply, carry-save
  // ------------------------------------------------------------------

  // Products are kept as sum and carry words, modulo 2^31, and the sum
  // stage adds them up. The sign row of each coefficient adds ~pair, so
  // the sum stage also adds 2^9 for every negative coefficient.
  typedef struct packed {
    logic [30:0] carry;
    logic [30:0] sum;
  } csa_t;

  function automatic csa_t compress(logic [30:0] a, logic [30:0] b, logic [30:0] c);
    csa_t result;
    result.sum   = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // partial products, reduced to four rows; sum and carry words are kept
  // in separate arrays, since Icarus cannot select a field of an element
  logic [30:0]        row [HALF+1][10];
  logic [30:0]        level1_sum [HALF+1][3];
  logic [30:0]        level1_carry [HALF+1][3];
  logic [30:0]        level2_sum [HALF+1][2];
  logic [30:0]        level2_carry [HALF+1][2];
  logic [30:0]        level3_sum [HALF+1];
  logic [30:0]        level3_carry [HALF+1];
  logic [30:0]        partial_upper_sum [HALF+1];
  logic [30:0]        partial_upper_carry [HALF+1];
  logic [30:0]        partial_rest [HALF+1];
  logic [30:0]        partial_sign [HALF+1];
  logic signed [17:0] partial_center;
  logic               partial_lane_q;
  logic               partial_bypass;

  always_comb begin
    for (int i = 0; i <= HALF; i++) begin
      for (int b = 0; b < 9; b++) begin
        row[i][b] = coef[i][b] ? 31'(pair[i]) << b : '0;
      end
      row[i][9] = coef[i][9] ? ~31'(pair[i]) << 9 : '0;

      {level1_carry[i][0], level1_sum[i][0]} = compress(row[i][0], row[i][1], row[i][2]);
      {level1_carry[i][1], level1_sum[i][1]} = compress(row[i][3], row[i][4], row[i][5]);
      {level1_carry[i][2], level1_sum[i][2]} = compress(row[i][6], row[i][7], row[i][8]);
      {level2_carry[i][0], level2_sum[i][0]} = compress(level1_sum[i][0], level1_carry[i][0], level1_sum[i][1]);
      {level2_carry[i][1], level2_sum[i][1]} = compress(level1_carry[i][1], level1_sum[i][2], level1_carry[i][2]);
      {level3_carry[i], level3_sum[i]}       = compress(level2_sum[i][0], level2_carry[i][0], level2_sum[i][1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i <= HALF; i++) begin
      partial_upper_sum[i]   <= level3_sum[i];
      partial_upper_carry[i] <= level3_carry[i];
      partial_rest[i]        <= level2_carry[i][1];
      partial_sign[i]        <= row[i][9];
    end
    partial_center <= pair[0][17:0];
    partial_lane_q <= pair_lane_q;
    partial_bypass <= pair_bypass;
  end

  // products, as sum and carry words
  logic [30:0]        level4_sum [HALF+1];
  logic [30:0]        level4_carry [HALF+1];
  logic [30:0]        level5_sum [HALF+1];
  logic [30:0]        level5_carry [HALF+1];
  logic [30:0]        product_sum [HALF+1];
  logic [30:0]        product_carry [HALF+1];
  logic signed [17:0] product_center;
  logic               product_lane_q;
  logic               product_bypass;

  always_comb begin
    for (int i = 0; i <= HALF; i++) begin
      {level4_carry[i], level4_sum[i]} = compress(partial_upper_sum[i], partial_upper_carry[i], partial_rest[i]);
      {level5_carry[i], level5_sum[i]} = compress(level4_sum[i], level4_carry[i], partial_sign[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i <= HALF; i++) begin
      product_sum[i]   <= level5_sum[i];
      product_carry[i] <= level5_carry[i];
    end
    product_center <= partial_center;
    product_lane_q <= partial_lane_q;
    product_bypass <= partial_bypass;
  end

  // ------------------------------------------------------------------
  // Sum of the products, reduced to two words
  // ------------------------------------------------------------------

  // The rounding constant of rnd(x, 10) and the sign corrections enter
  // as the starting sum word.
  csa_t               merge;
  csa_t               merged;
  logic signed [17:0] merged_center;
  logic               merged_lane_q;
  logic               merged_bypass;

  always_comb begin
    merge.sum   = 31'd512;
    merge.carry = '0;
    for (int i = 0; i <= HALF; i++) begin
      merge.sum = merge.sum + (31'(coef[i][9]) << 9);
    end
    for (int i = 0; i <= HALF; i++) begin
      merge = compress(merge.sum, merge.carry, product_sum[i]);
      merge = compress(merge.sum, merge.carry, product_carry[i]);
    end
  end

  always_ff @(posedge clk) begin
    merged        <= merge;
    merged_center <= product_center;
    merged_lane_q <= product_lane_q;
    merged_bypass <= product_bypass;
  end

  // ------------------------------------------------------------------
  // Final add
  // ------------------------------------------------------------------

  logic signed [20:0] rounded;
  logic signed [17:0] sum_center;
  logic               sum_lane_q;
  logic               sum_bypass;

  // keep only the bits that survive the shift
  always_ff @(posedge clk) begin
    rounded    <= 21'((merged.sum + merged.carry) >> 10);
    sum_center <= merged_center;
    sum_lane_q <= merged_lane_q;
    sum_bypass <= merged_bypass;
  end

  // ------------------------------------------------------------------
  // Saturate, bypass, I held for the Q cycle
  // ------------------------------------------------------------------

  logic [17:0] saturated;
  logic [17:0] result;

  always_comb begin
    if (rounded > 21'sd131071) begin
      saturated = 18'h1ffff;
    end else if (rounded < -21'sd131072) begin
      saturated = 18'h20000;
    end else begin
      saturated = rounded[17:0];
    end
  end

  assign result = sum_bypass ? sum_center : saturated;

  always_ff @(posedge clk) begin
    if (!sum_lane_q) begin
      out_i <= result;
    end
  end

  assign out_q = result;

endmodule

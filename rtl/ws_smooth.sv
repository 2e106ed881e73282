// ------------------------------------------------------------------
// ws_smooth.sv  symmetric FIR across tones for one stream
// ------------------------------------------------------------------

// A new word is shifted in every second cycle, and the datapath filters
// I in the first cycle after the shift and Q in the second. Both results
// stand together on out_i and out_q in the sixth cycle after the shift,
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
    coef <= coef_in;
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
      line_a <= line_b;
      line_b <= line_a;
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

  logic [30:0]        row [HALF+1][10];
  csa_t               level1 [HALF+1][3];
  csa_t               level2 [HALF+1][2];
  csa_t               level3 [HALF+1];
  csa_t               level4 [HALF+1];
  csa_t               level5 [HALF+1];
  csa_t               product [HALF+1];
  logic signed [17:0] product_center;
  logic               product_lane_q;
  logic               product_bypass;

  always_comb begin
    for (int i = 0; i <= HALF; i++) begin
      for (int b = 0; b < 9; b++) begin
        row[i][b] = coef[i][b] ? 31'(pair[i]) << b : '0;
      end
      row[i][9] = coef[i][9] ? ~31'(pair[i]) << 9 : '0;

      level1[i][0] = compress(row[i][0], row[i][1], row[i][2]);
      level1[i][1] = compress(row[i][3], row[i][4], row[i][5]);
      level1[i][2] = compress(row[i][6], row[i][7], row[i][8]);
      level2[i][0] = compress(level1[i][0].sum, level1[i][0].carry, level1[i][1].sum);
      level2[i][1] = compress(level1[i][1].carry, level1[i][2].sum, level1[i][2].carry);
      level3[i]    = compress(level2[i][0].sum, level2[i][0].carry, level2[i][1].sum);
      level4[i]    = compress(level3[i].sum, level3[i].carry, level2[i][1].carry);
      level5[i]    = compress(level4[i].sum, level4[i].carry, row[i][9]);
    end
  end

  always_ff @(posedge clk) begin
    product        <= level5;
    product_center <= pair[0][17:0];
    product_lane_q <= pair_lane_q;
    product_bypass <= pair_bypass;
  end

  // ------------------------------------------------------------------
  // Sum of the products, reduced to two words
  // ------------------------------------------------------------------

  // The rounding constant of rnd(x, 10) and the sign corrections enter
  // as the starting sum word.
  csa_t               merge;
  csa_t               partial;
  logic signed [17:0] partial_center;
  logic               partial_lane_q;
  logic               partial_bypass;

  always_comb begin
    merge.sum   = 31'd512;
    merge.carry = '0;
    for (int i = 0; i <= HALF; i++) begin
      merge.sum = merge.sum + (31'(coef[i][9]) << 9);
    end
    for (int i = 0; i <= HALF; i++) begin
      merge = compress(merge.sum, merge.carry, product[i].sum);
      merge = compress(merge.sum, merge.carry, product[i].carry);
    end
  end

  always_ff @(posedge clk) begin
    partial        <= merge;
    partial_center <= product_center;
    partial_lane_q <= product_lane_q;
    partial_bypass <= product_bypass;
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
    rounded    <= 21'((partial.sum + partial.carry) >> 10);
    sum_center <= partial_center;
    sum_lane_q <= partial_lane_q;
    sum_bypass <= partial_bypass;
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

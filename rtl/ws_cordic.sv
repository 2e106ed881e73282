// ------------------------------------------------------------------
// ws_cordic.sv  shared pipelined vectoring CORDIC
// ------------------------------------------------------------------

module ws_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        a_valid,
  output logic        a_ready,
  input  logic [23:0] a_x,
  input  logic [23:0] a_y,
  output logic        a_res_valid,
  output logic [19:0] a_res_angle,
  input  logic        p_valid,
  output logic        p_ready,
  input  logic [23:0] p_x,
  input  logic [23:0] p_y,
  output logic        p_res_valid,
  output logic [19:0] p_res_angle
);

  // Stage 0 holds the pre-rotated vector, stage k the vector after
  // iteration k-1, and stage 19 the angle. A request accepted on edge n
  // gives its result in the cycle after edge n+19.
  //
  // The angle steps are not accumulated stage by stage. Each stage
  // passes on the direction bits d(i) = (y(i) >= 0), and the angle
  // z = 2^19*neg + sum(d(i) ? A(i) : -A(i)) is formed in two adder trees.
  // Iteration 19 adds A(19) = 0 and is left out.
  localparam int LAST = 18;

  // atan(2^-i) in 2^20 steps per turn, rounded
  function automatic logic [19:0] atan_step(input int i);
    case (i)
      0:       atan_step = 20'd131072;
      1:       atan_step = 20'd77376;
      2:       atan_step = 20'd40884;
      3:       atan_step = 20'd20753;
      4:       atan_step = 20'd10417;
      5:       atan_step = 20'd5213;
      6:       atan_step = 20'd2607;
      7:       atan_step = 20'd1304;
      8:       atan_step = 20'd652;
      9:       atan_step = 20'd326;
      10:      atan_step = 20'd163;
      11:      atan_step = 20'd81;
      12:      atan_step = 20'd41;
      13:      atan_step = 20'd20;
      14:      atan_step = 20'd10;
      15:      atan_step = 20'd5;
      16:      atan_step = 20'd3;
      17:      atan_step = 20'd1;
      18:      atan_step = 20'd1;
      default: atan_step = 20'd0;
    endcase
  endfunction

  // Width that holds y after iteration k-1 (stage k). With x < 2^24.82
  // the vectoring steps keep |y(k)| <= x*2^(1-k) + k - 1 < 2^(26-k).
  function automatic int y_width(input int k);
    y_width = 27 - k;
  endfunction

  // 27-bit carry-select adder, a + b + carry_in
  //
  // Written out because synthesis otherwise maps the add to a ripple of
  // majority cells. The upper blocks form both sums, and the block
  // carries only steer multiplexers. An odd bit appended below both
  // operands gives the carry-in without a second adder.
  function automatic logic [26:0] add_select(input logic [26:0] a, input logic [26:0] b,
                                             input logic carry_in);
    // verilator lint_off UNUSEDSIGNAL
    logic [7:0] low;
    logic [7:0] sum_zero;
    logic [8:0] sum_one;
    // verilator lint_on UNUSEDSIGNAL
    logic       carry;
    low        = 8'({a[5:0], carry_in}) + 8'({b[5:0], carry_in});
    add_select = 27'(low[6:1]);
    carry      = low[7];
    for (int j = 0; j < 3; j++) begin
      sum_zero                  = 8'(a[6 + 7*j +: 7]) + 8'(b[6 + 7*j +: 7]);
      sum_one                   = 9'({a[6 + 7*j +: 7], 1'b1}) + 9'({b[6 + 7*j +: 7], 1'b1});
      add_select[6 + 7*j +: 7]  = carry ? sum_one[7:1] : sum_zero[6:0];
      carry                     = carry ? sum_one[8] : sum_zero[7];
    end
  endfunction

  // ------------------------------------------------------------------
  // Arbitration, acquisition first
  // ------------------------------------------------------------------

  logic               request;
  logic               from_pilot;
  logic signed [23:0] in_x;
  logic signed [23:0] in_y;

  assign a_ready    = 1'b1;
  assign p_ready    = !a_valid;
  assign request    = a_valid || p_valid;
  assign from_pilot = !a_valid;
  assign in_x       = a_valid ? a_x : p_x;
  assign in_y       = a_valid ? a_y : p_y;

  // ------------------------------------------------------------------
  // Valid pipeline and clock gate
  // ------------------------------------------------------------------

  // packed, because synthesis leaves a register array written on two
  // clocks as a memory
  logic [LAST+1:0] valid;
  logic [LAST+1:0] tag;
  logic            busy;
  logic            gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
      tag[0]   <= 1'b0;
    end else begin
      valid[0] <= request;
      tag[0]   <= from_pilot;
    end
  end

  // Stages 1 to LAST shift on the gated clock, which is open in every
  // cycle in which one of them holds or takes a request. The result stage
  // is cleared after the gate has closed, so it stays on the free-running
  // clock.
  for (genvar k = 1; k <= LAST + 1; k++) begin : g_valid
    if (k <= LAST) begin : g_gated
      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          valid[k] <= 1'b0;
          tag[k]   <= 1'b0;
        end else begin
          valid[k] <= valid[k-1];
          tag[k]   <= tag[k-1];
        end
      end
    end else begin : g_free
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[k] <= 1'b0;
          tag[k]   <= 1'b0;
        end else begin
          valid[k] <= valid[k-1];
          tag[k]   <= tag[k-1];
        end
      end
    end
  end

  // open in every cycle in which some stage captures a request
  logic [LAST-1:0] valid_vec;

  for (genvar k = 0; k < LAST; k++) begin : g_valid_vec
    assign valid_vec[k] = valid[k];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= request || |valid_vec;
    end
  end

  ws_clkgate u_gate (
    .clk      (clk),
    .en       (busy),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (gclk)
  );

  // ------------------------------------------------------------------
  // Pre-rotation into the right half plane
  // ------------------------------------------------------------------

  // The input register has a gate of its own, opened by the request,
  // because the stage gate is closed when a request arrives at an idle
  // pipeline.
  logic [25:0] start_x;
  logic [26:0] start_y;
  logic [26:0] start_y_next;
  logic        start_neg;
  logic        start_up;
  logic        start_down;
  logic        start_up_free;
  logic        start_down_free;
  logic        start_clk;

  assign start_y_next = in_x[23] ? -27'(in_y) : 27'(in_y);

  ws_clkgate u_start_gate (
    .clk      (clk),
    .en       (request),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_x    <= in_x[23] ? -26'(in_x) : 26'(in_x);
    start_y    <= start_y_next;
    start_neg  <= in_x[23];
    start_up   <= !start_y_next[26];
    start_down <= start_y_next[26];
  end

  always_ff @(posedge clk) begin
    start_up_free   <= !start_y_next[26];
    start_down_free <= start_y_next[26];
  end

  // stage registers after the input register
  logic [LAST-1:1][25:0] x;
  logic [LAST-1:1][26:0] y;
  logic [LAST:1][18:0]   dir;
  logic [LAST:1]         neg;

  // The sign of y is kept in four flops, one per half of each adder,
  // because a single sign flop drove both 27-bit adders through a deep
  // buffer tree. The copies differ in polarity or clock so that
  // synthesis cannot merge them. The up_free and down_free copies of the
  // stages therefore sit behind a second gate with the same enable, and
  // the input copies stay on the free-running clock, where the request
  // gate would merge them with start_up and start_down.
  logic [LAST-1:1]       up;
  logic [LAST-1:1]       down;
  logic [LAST-1:1]       up_free;
  logic [LAST-1:1]       down_free;
  logic                  copy_clk;

  ws_clkgate u_copy_gate (
    .clk      (clk),
    .en       (busy),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (copy_clk)
  );

  // ------------------------------------------------------------------
  // Iterations, one per stage
  // ------------------------------------------------------------------

  for (genvar k = 1; k <= LAST; k++) begin : g_stage
    localparam int I = k - 1;
    localparam int W = y_width(k);

    logic signed [25:0] x_in;
    logic signed [26:0] y_in;
    logic               up_in;
    logic               down_in;
    logic               up_free_in;
    logic               down_free_in;
    logic signed [26:0] x_operand;
    logic signed [26:0] y_operand;
    logic signed [26:0] x_wide;
    logic signed [26:0] x_shift;
    logic signed [26:0] y_shift;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [26:0] x_next;
    logic signed [26:0] y_next;
    // verilator lint_on UNUSEDSIGNAL
    logic [18:0]        dir_in;
    logic [18:0]        dir_next;
    logic               neg_in;

    if (k == 1) begin : g_first
      assign x_in         = start_x;
      assign y_in         = start_y;
      assign up_in        = start_up;
      assign down_in      = start_down;
      assign up_free_in   = start_up_free;
      assign down_free_in = start_down_free;
      assign dir_in       = 19'd0;
      assign neg_in       = start_neg;
    end else begin : g_next
      assign x_in         = x[k-1];
      assign y_in         = y[k-1];
      assign up_in        = up[k-1];
      assign down_in      = down[k-1];
      assign up_free_in   = up_free[k-1];
      assign down_free_in = down_free[k-1];
      assign dir_in       = dir[k-1];
      assign neg_in       = neg[k-1];
    end

    assign x_wide    = 27'(x_in);
    assign x_shift   = x_wide >>> I;
    assign y_shift   = y_in >>> I;
    assign x_operand = {y_shift[26:13] ^ {14{!up_free_in}}, y_shift[12:0] ^ {13{!up_in}}};
    assign y_operand = {x_shift[26:13] ^ {14{!down_in}}, x_shift[12:0] ^ {13{!down_free_in}}};
    assign x_next    = add_select(x_wide, x_operand, !up_in);
    assign y_next    = add_select(y_in, y_operand, !down_free_in);

    always_comb begin
      dir_next    = dir_in;
      dir_next[I] = up_in;
      if (k == LAST) begin
        dir_next[LAST] = !y_next[26];
      end
    end

    // y(k) is kept sign-extended from W bits, so the unused upper adder
    // bits and the duplicate flops fall away in synthesis.
    if (k < LAST) begin : g_vector
      always_ff @(posedge gclk) begin
        x[k]    <= x_next[25:0];
        y[k]    <= 27'($signed(y_next[W-1:0]));
        up[k]   <= !y_next[W-1];
        down[k] <= y_next[W-1];
      end

      always_ff @(posedge copy_clk) begin
        up_free[k]   <= !y_next[W-1];
        down_free[k] <= y_next[W-1];
      end
    end

    always_ff @(posedge gclk) begin
      dir[k] <= dir_next;
      neg[k] <= neg_in;
    end

    // narrowing check
    always_ff @(posedge gclk) begin
      if (valid[k-1]) begin
        assert (x_next[26] == x_next[25] && !x_next[25]);
        assert (y_next[26:W-1] == '0 || y_next[26:W-1] == '1);
      end
    end
  end

  // ------------------------------------------------------------------
  // Angle from the direction bits
  // ------------------------------------------------------------------

  // z = 2^19*neg - sum(A) + sum(d(i) * 2*A(i)), modulo 2^20, where
  // 757647 is -sum(A(0..18)) modulo 2^20
  localparam logic [19:0] ANGLE_BASE = 20'd757647;

  // The large steps 0..SPLIT-1 are summed as soon as their direction
  // bits are known and carried down the pipeline, so the last stage
  // adds only the small steps.
  localparam int SPLIT = 10;

  logic [LAST:SPLIT+1][19:0] angle_part;
  logic [19:0]               angle_first;
  logic [19:0]               angle_sum;
  logic [19:0]               angle;
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0]               step;
  logic [19:0]               step_first;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    angle_first = ANGLE_BASE + {neg[SPLIT], 19'd0};
    for (int i = 0; i < SPLIT; i++) begin
      step_first  = atan_step(i);
      angle_first = angle_first + ({step_first[18:0], 1'b0} & {20{dir[SPLIT][i]}});
    end
  end

  always_ff @(posedge gclk) begin
    angle_part[SPLIT+1] <= angle_first;
  end

  for (genvar k = SPLIT + 2; k <= LAST; k++) begin : g_angle
    always_ff @(posedge gclk) begin
      angle_part[k] <= angle_part[k-1];
    end
  end

  always_comb begin
    angle_sum = angle_part[LAST];
    for (int i = SPLIT; i <= LAST; i++) begin
      step      = atan_step(i);
      angle_sum = angle_sum + ({step[18:0], 1'b0} & {20{dir[LAST][i]}});
    end
  end

  always_ff @(posedge gclk) begin
    angle <= angle_sum;
  end

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------

  assign a_res_valid = valid[LAST+1] && !tag[LAST+1];
  assign p_res_valid = valid[LAST+1] && tag[LAST+1];
  assign a_res_angle = angle;
  assign p_res_angle = angle;

endmodule

// ------------------------------------------------------------------
// ws_rot.sv  NCO and complex multipliers on the wideband lanes
// ------------------------------------------------------------------

module ws_rot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        scan_en,
  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic        wb_sym,
  input  logic        wb_kind,
  input  logic        wb_end,
  input  logic [11:0] wb_i0,
  input  logic [11:0] wb_q0,
  input  logic [11:0] wb_i1,
  input  logic [11:0] wb_q1,
  output logic        rot_valid,
  output logic        rot_sym,
  output logic [11:0] rot_i0,
  output logic [11:0] rot_q0,
  output logic [11:0] rot_i1,
  output logic [11:0] rot_q1,
  input  logic [2:0]  acq_state,
  input  logic [19:0] freq_word,
  input  logic        ofs_valid,
  input  logic [19:0] ofs_value,
  output logic        ofs_take,
  input  logic        restart,
  output logic [19:0] nco_offset,
  input  logic        abort,
  output logic        wb_end_now,
  output logic [5:0]  wb_end_accepted,
  output logic        ev_wb_wait,
  output logic        ev_no_lock
);

  localparam logic [2:0]  ACQ_LOCKED = 3'd4;
  localparam logic [19:0] HALF_STEP  = 20'd512;

  // ------------------------------------------------------------------
  // Intake: input register and skid entry
  // ------------------------------------------------------------------

  // The input register is the NCO stage's operand. When a mark waits
  // there, a sample accepted on the next edge (wb_ready is a flop) goes
  // to the skid entry. A sample is {sym, kind, end, i0, q0, i1, q1}.
  logic [50:0] incoming;
  logic [50:0] head;
  logic [50:0] skid;
  logic        head_valid;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        accept;
  logic        advance;
  logic        head_free;
  logic        head_sym;
  logic        head_kind;
  logic        head_last;
  logic        skid_last;
  logic [47:0] head_x;
  logic        head_load;
  logic        skid_load;
  logic        head_clk;
  logic        skid_clk;

  assign incoming  = {wb_sym, wb_kind, wb_end, wb_i0, wb_q0, wb_i1, wb_q1};
  assign accept    = wb_valid && wb_ready;
  assign head_free = !head_valid || advance;

  assign {head_sym, head_kind, head_last, head_x} = head;
  assign skid_last = skid[48];

  always_comb begin
    if (head_free) begin
      skid_valid_next = skid_valid && accept;
    end else begin
      skid_valid_next = skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= !head_free || skid_valid || accept;
      skid_valid <= skid_valid_next;
    end
  end

  // wb_ready is low while the skid is full, so an accepted sample always
  // finds it empty. The skid also loads when the head moves on in the same
  // cycle, and then stays empty, which keeps the stall decode off its enable.
  assign head_load = head_free && (skid_valid || accept);
  assign skid_load = accept && head_valid;

  ws_clkgate u_head_gate (
    .clk      (clk),
    .en       (head_load),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head <= skid;
    end else begin
      head <= incoming;
    end
  end

  ws_clkgate u_skid_gate (
    .clk      (clk),
    .en       (skid_load),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  // ------------------------------------------------------------------
  // NCO state
  // ------------------------------------------------------------------

  // The phase registers carry the +512 of the table index rounding:
  // theta_r is theta + 512 for the next sample, theta_ahead the value
  // one sample later, and phase_r is theta + offset + 512. Keeping
  // theta_ahead lets every update be a two-input add.
  logic        active;
  logic [1:0]  data_marks;
  logic [19:0] freq;
  logic [19:0] theta_r;
  logic [19:0] theta_ahead;
  logic [19:0] phase_r;
  logic        nco_load;
  logic        nco_clk;

  // ------------------------------------------------------------------
  // Mark decode
  // ------------------------------------------------------------------

  logic        ending;
  logic        train_start;
  logic        data_mark;
  logic        offset_mark;
  logic        acq_busy;
  logic        locked;
  logic        stall;
  logic [19:0] freq_load;
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] offset_phase;
  // verilator lint_on UNUSEDSIGNAL
  logic [19:0] offset_ahead;
  logic [9:0]  rotate_index;

  // The other units end the packet on the edge after the wb_end transfer,
  // and the pilot queue is emptied then. A mark still in the intake with
  // the wb_end sample held behind it or on it would wait for an update
  // that never comes, so it is rotated as a plain sample instead.
  assign ending = (head_valid && head_last) || (skid_valid && skid_last);

  assign train_start = head_sym && !head_kind && !active && !ending;
  assign data_mark   = head_sym && head_kind && active && !ending;
  assign offset_mark = data_mark && data_marks == 2'd2 && !restart;
  assign acq_busy    = acq_state >= 3'd1 && acq_state <= 3'd3;
  assign locked      = acq_state == ACQ_LOCKED;

  // An abort takes effect ahead of the sample in the input register.
  assign stall   = abort || (train_start && acq_busy) || (offset_mark && !ofs_valid);
  assign advance = head_valid && !stall;

  assign ofs_take = advance && offset_mark;

  assign freq_load    = locked ? freq_word : 20'd0;
  assign offset_phase = theta_r + ofs_value;
  assign offset_ahead = theta_ahead + ofs_value;

  always_comb begin
    if (train_start) begin
      rotate_index = 10'd0;
    end else if (offset_mark) begin
      rotate_index = offset_phase[19:10];
    end else begin
      rotate_index = phase_r[19:10];
    end
  end

  // an abort stalls the head, so it never meets an advance
  assign nco_load = advance || abort;

  ws_clkgate u_nco_gate (
    .clk      (clk),
    .en       (nco_load),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (nco_clk)
  );

  always_ff @(posedge nco_clk) begin
    if (!rst_n || abort || head_last) begin
      active      <= 1'b0;
      freq        <= 20'd0;
      theta_r     <= HALF_STEP;
      theta_ahead <= HALF_STEP;
      phase_r     <= HALF_STEP;
    end else if (train_start) begin
      active      <= 1'b1;
      freq        <= freq_load;
      theta_r     <= HALF_STEP + freq_load;
      theta_ahead <= HALF_STEP + {freq_load[18:0], 1'b0};
      phase_r     <= HALF_STEP + freq_load;
    end else begin
      theta_r     <= theta_ahead;
      theta_ahead <= theta_ahead + freq;
      phase_r     <= offset_mark ? offset_ahead : phase_r + freq;
    end
  end

  // A new training in data restarts the count of data marks. The mark in
  // the input register at that edge leaves with no update and is not
  // counted, and a mark that waited for an offset is released this way.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      data_marks <= 2'd0;
    end else if (nco_load) begin
      if (abort || head_last || train_start) begin
        data_marks <= 2'd0;
      end else if (data_mark && data_marks != 2'd2) begin
        data_marks <= data_marks + 2'd1;
      end
    end
  end

  // offset in force, the start of the phase loop after a restart
  assign nco_offset = phase_r - theta_r;

  // ------------------------------------------------------------------
  // Ready, events and end of packet
  // ------------------------------------------------------------------

  // A waiting mark holds wb_ready low from the cycle after it is seen.
  // The sample taken on the edge that loaded the mark goes to the skid.
  logic mark_wait;
  logic waiting;

  assign mark_wait = head_valid && !abort && stall;

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      wb_ready <= 1'b0;
    end else begin
      wb_ready <= !skid_valid_next && !mark_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      ev_wb_wait <= 1'b0;
      ev_no_lock <= 1'b0;
    end else begin
      waiting    <= mark_wait;
      ev_wb_wait <= mark_wait && !waiting;
      ev_no_lock <= advance && train_start && !locked;
    end
  end

  // The end is taken from the port transfer. The read port needs it in
  // the same cycle, so that eq_rd_ready is already low on the next edge.
  assign wb_end_now = accept && wb_end;

  // One copy for each unit that ends its packet here, kept apart in
  // synthesis so no single flop drives them all.
  for (genvar k = 0; k < 6; k++) begin : g_end
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_end_accepted[k] <= 1'b0;
      end else begin
        wb_end_accepted[k] <= wb_end_now;
      end
    end
  end

  // ------------------------------------------------------------------
  // Datapath clock gate
  // ------------------------------------------------------------------

  // The enable is set one edge ahead: a stage captures in cycle n when
  // its source holds a sample in cycle n.
  logic valid_phase;
  logic valid_table;
  logic valid_part;
  logic valid_sum;
  logic gate_en;
  logic gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_en <= 1'b0;
    end else begin
      gate_en <= !head_free || skid_valid || accept || advance || valid_phase || valid_table
                 || valid_part;
    end
  end

  ws_clkgate u_gate (
    .clk      (clk),
    .en       (gate_en),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_phase <= 1'b0;
      valid_table <= 1'b0;
      valid_part  <= 1'b0;
      valid_sum   <= 1'b0;
      rot_valid   <= 1'b0;
    end else begin
      valid_phase <= advance;
      valid_table <= valid_phase;
      valid_part  <= valid_table;
      valid_sum   <= valid_part;
      rot_valid   <= valid_sum;
    end
  end

  // ------------------------------------------------------------------
  // Phase stage
  // ------------------------------------------------------------------

  logic        phase_sym;
  logic [9:0]  phase_index;
  logic [11:0] phase_x [0:3];

  always_ff @(posedge gclk) begin
    phase_sym   <= head_sym;
    phase_index <= rotate_index;
    phase_x[0]  <= head_x[47:36];
    phase_x[1]  <= head_x[35:24];
    phase_x[2]  <= head_x[23:12];
    phase_x[3]  <= head_x[11:0];
  end

  // ------------------------------------------------------------------
  // Table stage and operand set-up
  // ------------------------------------------------------------------

  // With the quadrant-0 outputs A = xi*C + xq*S and B = xq*C - xi*S,
  // and k1 = C*(xi+xq), k2 = xi*(C+S), k3 = xq*(C-S), rot_i = k1-k3 and
  // rot_q = k1-k2. The quadrant turns the sample instead, by a quarter
  // turn each: (xi, xq), (xq, -xi), (-xi, -xq), (-xq, xi). The products
  // are exact, so this equals negating and swapping the outputs, and the
  // output stage needs no sign select.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [13:0] sin_k;
  logic signed [13:0] cos_k;
  // verilator lint_on UNUSEDSIGNAL
  logic [12:0]        coef_c;
  logic [12:0]        coef_s;
  logic signed [14:0] coef_sum;
  logic signed [14:0] coef_diff;

  ws_sincos u_sincos (
    .k     (phase_index[7:0]),
    .sin_k (sin_k),
    .cos_k (cos_k)
  );

  // quarter-wave entries are never negative
  assign coef_c    = cos_k[12:0];
  assign coef_s    = sin_k[12:0];
  assign coef_sum  = 15'(coef_c) + 15'(coef_s);
  assign coef_diff = 15'(coef_c) - 15'(coef_s);

  // The coefficients are registered once per antenna, to halve the
  // fanout into the multipliers.
  logic               table_sym;
  logic [12:0]        table_c      [0:1];
  logic signed [14:0] table_coef_i [0:1];
  logic signed [14:0] table_coef_q [0:1];
  logic signed [13:0] table_xs     [0:1];
  logic signed [12:0] table_xi     [0:1];
  logic signed [12:0] table_xq     [0:1];
  logic               turn_swap;
  logic               turn_neg_i;
  logic               turn_neg_q;

  assign turn_swap  = phase_index[8];
  assign turn_neg_i = phase_index[9];
  assign turn_neg_q = phase_index[9] ^ phase_index[8];

  always_ff @(posedge gclk) begin
    table_sym <= phase_sym;
  end

  for (genvar a = 0; a < 2; a++) begin : g_table
    logic signed [11:0] xi;
    logic signed [11:0] xq;
    logic signed [12:0] turn_i;
    logic signed [12:0] turn_q;
    logic signed [13:0] term_i;
    logic signed [13:0] term_q;

    assign xi = phase_x[2*a];
    assign xq = phase_x[2*a+1];

    // turned sample, before the sign of each part
    assign turn_i = turn_swap ? 13'(xq) : 13'(xi);
    assign turn_q = turn_swap ? 13'(xi) : 13'(xq);
    assign term_i = turn_neg_i ? ~14'(turn_i) : 14'(turn_i);
    assign term_q = turn_neg_q ? ~14'(turn_q) : 14'(turn_q);

    always_ff @(posedge gclk) begin
      table_c[a]      <= coef_c;
      table_coef_i[a] <= coef_diff;
      table_coef_q[a] <= coef_sum;
      table_xs[a]     <= term_i + term_q + 14'(turn_neg_i) + 14'(turn_neg_q);
      table_xi[a]     <= turn_neg_q ? -turn_q : turn_q;
      table_xq[a]     <= turn_neg_i ? -turn_i : turn_i;
    end
  end

  // ------------------------------------------------------------------
  // Multiply, first stage: partial products
  // ------------------------------------------------------------------

  // Each coefficient is cut into three slices of at most five bits, so
  // a stage holds a 14x6 product at most. C is cut at bits 5 and 9, the
  // signed coefficients at bits 5 and 10.
  logic               part_sym;
  logic signed [18:0] part_k1 [0:1][0:2];
  logic signed [18:0] part_ki [0:1][0:2];
  logic signed [18:0] part_kq [0:1][0:2];

  for (genvar a = 0; a < 2; a++) begin : g_part
    logic signed [5:0]  slice_c [0:2];
    logic signed [5:0]  slice_i [0:2];
    logic signed [5:0]  slice_q [0:2];
    logic signed [19:0] k1 [0:2];
    logic signed [18:0] ki [0:2];
    logic signed [18:0] kq [0:2];

    assign slice_c[0] = {1'b0, table_c[a][4:0]};
    assign slice_c[1] = {2'b00, table_c[a][8:5]};
    assign slice_c[2] = {2'b00, table_c[a][12:9]};
    assign slice_i[0] = {1'b0, table_coef_i[a][4:0]};
    assign slice_i[1] = {1'b0, table_coef_i[a][9:5]};
    assign slice_i[2] = {table_coef_i[a][14], table_coef_i[a][14:10]};
    assign slice_q[0] = {1'b0, table_coef_q[a][4:0]};
    assign slice_q[1] = {1'b0, table_coef_q[a][9:5]};
    assign slice_q[2] = {table_coef_q[a][14], table_coef_q[a][14:10]};

    for (genvar n = 0; n < 3; n++) begin : g_slice
      assign k1[n] = table_xs[a] * slice_c[n];
      assign ki[n] = table_xi[a] * slice_i[n];
      assign kq[n] = table_xq[a] * slice_q[n];

      always_ff @(posedge gclk) begin
        part_k1[a][n] <= 19'(k1[n]);
        part_ki[a][n] <= ki[n];
        part_kq[a][n] <= kq[n];
      end
    end
  end

  always_ff @(posedge gclk) begin
    part_sym <= table_sym;
  end

  // ------------------------------------------------------------------
  // Multiply, second stage: products from the slices
  // ------------------------------------------------------------------

  logic               sum_sym;
  logic signed [26:0] sum_k1 [0:1];
  logic signed [26:0] sum_ki [0:1];
  logic signed [26:0] sum_kq [0:1];

  for (genvar a = 0; a < 2; a++) begin : g_sum
    always_ff @(posedge gclk) begin
      sum_k1[a] <= 27'(part_k1[a][0]) + (27'(part_k1[a][1]) <<< 5) + (27'(part_k1[a][2]) <<< 9);
      sum_ki[a] <= 27'(part_ki[a][0]) + (27'(part_ki[a][1]) <<< 5) + (27'(part_ki[a][2]) <<< 10);
      sum_kq[a] <= 27'(part_kq[a][0]) + (27'(part_kq[a][1]) <<< 5) + (27'(part_kq[a][2]) <<< 10);
    end
  end

  always_ff @(posedge gclk) begin
    sum_sym <= part_sym;
  end

  // ------------------------------------------------------------------
  // Combine, round and saturate into the output registers
  // ------------------------------------------------------------------

  // out = k1 - kx + 4096 as one sum. The subtracted product is
  // inverted, so the constant is 4096 plus the +1 of the negation.
  function automatic logic [11:0] combine(input logic signed [26:0] k1,
                                          input logic signed [26:0] kx);
    logic signed [27:0] other;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [27:0] total;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [14:0] shifted;
    other   = ~28'(kx);
    total   = 28'(k1) + other + 28'sd4097;
    shifted = total[27:13];
    if (shifted > 15'sd2047) begin
      combine = 12'h7ff;
    end else if (shifted < -15'sd2048) begin
      combine = 12'h800;
    end else begin
      combine = shifted[11:0];
    end
  endfunction

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rot_sym <= 1'b0;
      rot_i0  <= 12'd0;
      rot_q0  <= 12'd0;
      rot_i1  <= 12'd0;
      rot_q1  <= 12'd0;
    end else if (valid_sum) begin
      rot_sym <= sum_sym;
      rot_i0  <= combine(sum_k1[0], sum_ki[0]);
      rot_q0  <= combine(sum_k1[0], sum_kq[0]);
      rot_i1  <= combine(sum_k1[1], sum_ki[1]);
      rot_q1  <= combine(sum_k1[1], sum_kq[1]);
    end
  end

endmodule

// ------------------------------------------------------------------
// ws_pilot.sv  pilot derotation, phases and offset queue
// ------------------------------------------------------------------

module ws_pilot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         data_take,
  input  logic         take_first,
  input  logic         take_pol,
  input  logic [15:0]  take_i0,
  input  logic [15:0]  take_q0,
  input  logic [15:0]  take_i1,
  input  logic [15:0]  take_q1,
  output logic         pilot_ready,
  input  logic [767:0] pilot_table,
  input  logic [23:0]  pilot_recip,
  input  logic [31:0]  loop_gain,
  input  logic [2:0]   drift_shift,
  input  logic         packet_end,
  input  logic [19:0]  loop_offset,
  output logic         c_valid,
  input  logic         c_ready,
  output logic [23:0]  c_x,
  output logic [23:0]  c_y,
  input  logic         c_res_valid,
  input  logic [19:0]  c_res_angle,
  output logic         pilot_rd_valid,
  output logic [10:0]  pilot_rd_addr,
  input  logic         pilot_rd_data_valid,
  input  logic [143:0] pilot_rd_data,
  output logic         ofs_valid,
  output logic [19:0]  ofs_value,
  input  logic         ofs_take,
  output logic         rsmp_valid,
  output logic [23:0]  rsmp_word,
  output logic [19:0]  last_phase,
  output logic [31:0]  last_slope
);

  // One pilot takes two cycles of the derotation multipliers (one
  // antenna per cycle), so reads are issued at most every other cycle.
  // REQ_DEPTH credits cover the read and derotation latency, so the
  // CORDIC request queue never overflows while the acquisition holds
  // the CORDIC.
  localparam int BIN_DEPTH = 8;
  localparam int REQ_DEPTH = 6;
  localparam int X_DEPTH   = 16;
  localparam int OFS_DEPTH = 16;

  // A queued bin is {i0, q0, i1, q1, word, negate, first, last} and a
  // queued tone {position, first, last}.
  localparam int BIN_BITS  = 78;
  localparam int TONE_BITS = 13;

  // ------------------------------------------------------------------
  // Intake
  // ------------------------------------------------------------------

  logic        take;
  logic [6:0]  next_index;
  logic [5:0]  index;
  logic        polarity;
  logic        symbol_polarity;
  logic [11:0] entry;
  logic        take_last;
  logic [77:0] incoming;

  assign take            = data_take && !packet_end;
  assign index           = take_first ? 6'd0 : next_index[5:0];
  assign symbol_polarity = take_first ? take_pol : polarity;
  assign entry           = pilot_table[12*index +: 12];
  assign take_last       = take && index == 6'd63;

  assign incoming = {take_i0, take_q0, take_i1, take_q1, entry[10:0], entry[11] ^ symbol_polarity,
                     index == 6'd0, index == 6'd63};

  // intake counters
  logic intake_load;
  logic intake_clk;

  assign intake_load = take || packet_end;

  ws_clkgate u_intake_gate (
    .clk      (clk),
    .en       (intake_load),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    if (!rst_n || packet_end) begin
      next_index <= 7'd0;
      polarity   <= 1'b0;
    end else begin
      next_index <= {1'b0, index} + 7'd1;
      polarity   <= symbol_polarity;
    end
  end

  // ------------------------------------------------------------------
  // Bin queue: taken, read issued, estimates returned
  // ------------------------------------------------------------------

  // The queues are packed arrays, because synthesis leaves a register
  // array whose entries load on clocks of their own as a memory.
  logic [BIN_DEPTH-1:0][BIN_BITS-1:0] bin_queue;
  // verilator lint_off UNUSEDSIGNAL
  logic [BIN_BITS-1:0]                issue_entry;
  logic [BIN_BITS-1:0]                head_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]                         bin_write;
  logic [3:0]                         bin_issue;
  logic [3:0]                         bin_read;
  logic [3:0]                         bin_count;
  logic                               issue;
  logic                               read_keep;
  logic [10:0]                        issue_word;
  logic                               issue_first;
  logic                               issue_last;
  logic [63:0]                        head_bin;
  logic                               head_negate;

  assign bin_count      = bin_write - bin_read;
  assign issue_entry    = bin_queue[bin_issue[2:0]];
  assign head_entry     = bin_queue[bin_read[2:0]];
  assign issue_word     = issue_entry[13:3];
  assign issue_first    = issue_entry[1];
  assign issue_last     = issue_entry[0];
  assign head_bin       = head_entry[77:14];
  assign head_negate    = head_entry[2];

  // one gate per entry, opened by a take into it
  for (genvar e = 0; e < BIN_DEPTH; e++) begin : g_bin_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = take && bin_write[2:0] == 3'(e);

    ws_clkgate u_gate (
      .clk      (clk),
      .en       (entry_load),
      .in_reset (!rst_n),
      .test_en  (scan_en),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bin_queue[e] <= incoming;
    end
  end

  // write pointer, on the intake gate
  always_ff @(posedge intake_clk) begin
    if (!rst_n || packet_end) begin
      bin_write <= 4'd0;
    end else begin
      bin_write <= bin_write + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || packet_end) begin
      bin_issue <= 4'd0;
      bin_read  <= 4'd0;
    end else begin
      bin_issue <= bin_issue + {3'd0, issue};
      bin_read  <= bin_read + {3'd0, read_keep};
    end
  end

  // ------------------------------------------------------------------
  // Estimate reads
  // ------------------------------------------------------------------

  logic [2:0] credits;
  logic [4:0] tone_count;
  logic       fit_busy;
  logic       request_accept;
  logic [2:0] reads_out;

  // The last pilot of a symbol is read only once the fit engine is free,
  // so its sums can never arrive while the previous fit runs.
  assign issue = bin_issue != bin_write
                 && credits < 3'(REQ_DEPTH)
                 && tone_count < 5'(X_DEPTH - 1)
                 && !pilot_rd_valid
                 && !(issue_last && fit_busy)
                 && !packet_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_rd_valid <= 1'b0;
    end else begin
      pilot_rd_valid <= issue;
    end
  end

  logic issue_first_r;
  logic issue_last_r;

  always_ff @(posedge clk) begin
    if (issue) begin
      pilot_rd_addr <= issue_word;
      issue_first_r <= issue_first;
      issue_last_r  <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || packet_end) begin
      credits <= 3'd0;
    end else begin
      credits <= credits + {2'd0, issue} - {2'd0, request_accept};
    end
  end

  // Reads in flight at a packet end return later and are dropped.
  logic [2:0] reads_out_next;
  logic [2:0] reads_drop;

  assign reads_out_next = reads_out + {2'd0, pilot_rd_valid} - {2'd0, pilot_rd_data_valid};
  assign read_keep      = pilot_rd_data_valid && reads_drop == 3'd0 && !packet_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_out  <= 3'd0;
      reads_drop <= 3'd0;
    end else begin
      reads_out <= reads_out_next;
      if (packet_end) begin
        reads_drop <= reads_out_next;
      end else if (pilot_rd_data_valid && reads_drop != 3'd0) begin
        reads_drop <= reads_drop - 3'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Datapath clock gate
  // ------------------------------------------------------------------

  logic       ret_first;
  logic       ret_second;
  logic       sel_first;
  logic       sel_second;
  logic       op_first;
  logic       op_second;
  logic       part_first;
  logic       part_second;
  logic       prod_first;
  logic       prod_second;
  logic       g_first;
  logic       g_done;
  logic [4:0] results_out;
  logic       diff_valid;
  logic       unwrap_valid;
  logic       term_low_valid;
  logic       term_high_valid;
  logic       stream_en;
  logic       gclk;

  assign stream_en = reads_out != 3'd0 || ret_first || ret_second || sel_first || sel_second
                     || op_first || op_second
                     || part_first || part_second || prod_first || prod_second || g_first || g_done
                     || results_out != 5'd0 || diff_valid || unwrap_valid || term_low_valid
                     || term_high_valid;

  ws_clkgate u_gate (
    .clk      (clk),
    .en       (stream_en),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (gclk)
  );

  // The stage flags are all terms of the enable, and a read or result
  // enters them only while reads_out or results_out holds it, so they
  // shift on the gated clock. A packet end finds them clear when the
  // gate is closed.
  always_ff @(posedge gclk) begin
    if (!rst_n || packet_end) begin
      ret_first   <= 1'b0;
      ret_second  <= 1'b0;
      sel_first   <= 1'b0;
      sel_second  <= 1'b0;
      op_first    <= 1'b0;
      op_second   <= 1'b0;
      part_first  <= 1'b0;
      part_second <= 1'b0;
      prod_first  <= 1'b0;
      prod_second <= 1'b0;
      g_first     <= 1'b0;
      g_done      <= 1'b0;
    end else begin
      ret_first   <= read_keep;
      ret_second  <= ret_first;
      sel_first   <= ret_first;
      sel_second  <= ret_second;
      op_first    <= sel_first;
      op_second   <= sel_second;
      part_first  <= op_first;
      part_second <= op_second;
      prod_first  <= part_first;
      prod_second <= part_second;
      g_first     <= prod_first;
      g_done      <= prod_second;
    end
  end

  // ------------------------------------------------------------------
  // Operands of g(a) = b(a) * conj(E(a))
  // ------------------------------------------------------------------

  // With b = p + jq and E = c + jd:
  //   k1 = c*(p+q), k2 = p*(c+d), k3 = q*(c-d)
  //   Re g = k1 - k3, Im g = k1 - k2
  // The return stage forms E(a) = H(a,0) + H(a,1) for both antennas, and
  // the operand stage sets up one antenna per cycle.
  logic signed [17:0] field [0:7];
  logic signed [18:0] ret_c [0:1];
  logic signed [18:0] ret_d [0:1];
  logic signed [15:0] ret_p [0:1];
  logic signed [15:0] ret_q [0:1];
  logic               ret_negate;

  for (genvar n = 0; n < 8; n++) begin : g_field
    assign field[n] = pilot_rd_data[18*n +: 18];
  end

  for (genvar a = 0; a < 2; a++) begin : g_ret
    always_ff @(posedge gclk) begin
      if (read_keep) begin
        ret_c[a] <= 19'(field[4*a]) + 19'(field[4*a+2]);
        ret_d[a] <= 19'(field[4*a+1]) + 19'(field[4*a+3]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (read_keep) begin
      ret_p[0]   <= head_bin[63:48];
      ret_q[0]   <= head_bin[47:32];
      ret_p[1]   <= head_bin[31:16];
      ret_q[1]   <= head_bin[15:0];
      ret_negate <= head_negate;
    end
  end

  logic signed [18:0] sel_c;
  logic signed [18:0] sel_d;
  logic signed [15:0] sel_p;
  logic signed [15:0] sel_q;
  logic               sel_negate;
  logic signed [18:0] op_c;
  logic signed [19:0] op_c_sum;
  logic signed [19:0] op_c_dif;
  logic signed [16:0] op_pq;
  logic signed [15:0] op_p;
  logic signed [15:0] op_q;
  logic               op_negate;

  // antenna select
  always_ff @(posedge gclk) begin
    sel_c      <= ret_second ? ret_c[1] : ret_c[0];
    sel_d      <= ret_second ? ret_d[1] : ret_d[0];
    sel_p      <= ret_second ? ret_p[1] : ret_p[0];
    sel_q      <= ret_second ? ret_q[1] : ret_q[0];
    sel_negate <= ret_negate;
  end

  always_ff @(posedge gclk) begin
    op_c      <= sel_c;
    op_c_sum  <= 20'(sel_c) + 20'(sel_d);
    op_c_dif  <= 20'(sel_c) - 20'(sel_d);
    op_pq     <= 17'(sel_p) + 17'(sel_q);
    op_p      <= sel_p;
    op_q      <= sel_q;
    op_negate <= sel_negate;
  end

  // ------------------------------------------------------------------
  // Derotation products in slices
  // ------------------------------------------------------------------

  // The bin-side operand is cut at bits 6 and 12, so each slice is a
  // 20x7 product at most.
  logic signed [6:0]  slice_pq [0:2];
  logic signed [6:0]  slice_p  [0:2];
  logic signed [6:0]  slice_q  [0:2];
  logic signed [26:0] part_k1  [0:2];
  logic signed [26:0] part_k2  [0:2];
  logic signed [26:0] part_k3  [0:2];
  logic               part_negate;

  assign slice_pq[0] = {1'b0, op_pq[5:0]};
  assign slice_pq[1] = {1'b0, op_pq[11:6]};
  assign slice_pq[2] = {{2{op_pq[16]}}, op_pq[16:12]};
  assign slice_p[0]  = {1'b0, op_p[5:0]};
  assign slice_p[1]  = {1'b0, op_p[11:6]};
  assign slice_p[2]  = {{3{op_p[15]}}, op_p[15:12]};
  assign slice_q[0]  = {1'b0, op_q[5:0]};
  assign slice_q[1]  = {1'b0, op_q[11:6]};
  assign slice_q[2]  = {{3{op_q[15]}}, op_q[15:12]};

  for (genvar n = 0; n < 3; n++) begin : g_slice
    logic signed [25:0] k1;
    logic signed [26:0] k2;
    logic signed [26:0] k3;

    assign k1 = op_c * slice_pq[n];
    assign k2 = op_c_sum * slice_p[n];
    assign k3 = op_c_dif * slice_q[n];

    always_ff @(posedge gclk) begin
      part_k1[n] <= 27'(k1);
      part_k2[n] <= k2;
      part_k3[n] <= k3;
    end
  end

  always_ff @(posedge gclk) begin
    part_negate <= op_negate;
  end

  // ------------------------------------------------------------------
  // Products from the slices
  // ------------------------------------------------------------------

  logic signed [35:0] prod_k1;
  logic signed [35:0] prod_k2;
  logic signed [35:0] prod_k3;
  logic               prod_negate;

  always_ff @(posedge gclk) begin
    prod_k1     <= 36'(part_k1[0]) + (36'(part_k1[1]) <<< 6) + (36'(part_k1[2]) <<< 12);
    prod_k2     <= 36'(part_k2[0]) + (36'(part_k2[1]) <<< 6) + (36'(part_k2[2]) <<< 12);
    prod_k3     <= 36'(part_k3[0]) + (36'(part_k3[1]) <<< 6) + (36'(part_k3[2]) <<< 12);
    prod_negate <= part_negate;
  end

  // ------------------------------------------------------------------
  // g = g(0) + g(1)
  // ------------------------------------------------------------------

  logic signed [37:0] g_re;
  logic signed [37:0] g_im;
  logic               g_negate;

  always_ff @(posedge gclk) begin
    if (prod_first) begin
      g_re <= 38'(prod_k1) - 38'(prod_k3);
      g_im <= 38'(prod_k1) - 38'(prod_k2);
    end else if (prod_second) begin
      g_re <= g_re + 38'(prod_k1) - 38'(prod_k3);
      g_im <= g_im + 38'(prod_k1) - 38'(prod_k2);
    end
    g_negate <= prod_negate;
  end

  // ------------------------------------------------------------------
  // Sign, rounding and saturation into the CORDIC request queue
  // ------------------------------------------------------------------

  // A negated value is rounded as ~v + 2049, which equals -v + 2048.
  function automatic logic [23:0] round_sat24(input logic signed [37:0] value, input logic negate);
    // verilator lint_off UNUSEDSIGNAL
    logic signed [38:0] biased;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [26:0] shifted;
    if (negate) begin
      biased = 39'(~value) + 39'sd2049;
    end else begin
      biased = 39'(value) + 39'sd2048;
    end
    shifted = biased[38:12];
    if (shifted > 27'sd8388607) begin
      round_sat24 = 24'h7fffff;
    end else if (shifted < -27'sd8388608) begin
      round_sat24 = 24'h800000;
    end else begin
      round_sat24 = shifted[23:0];
    end
  endfunction

  logic [47:0] requests [0:REQ_DEPTH-1];
  logic [2:0]  req_write;
  logic [2:0]  req_read;
  logic [2:0]  req_count;
  logic        req_spacing;

  always_ff @(posedge gclk) begin
    if (g_done) begin
      requests[req_write] <= {round_sat24(g_im, g_negate), round_sat24(g_re, g_negate)};
    end
  end

  // Requests are spaced by a cycle at least, so the phases return at
  // most every other cycle like the pilots themselves.
  assign c_valid        = req_count != 3'd0 && !req_spacing;
  assign c_x            = requests[req_read][23:0];
  assign c_y            = requests[req_read][47:24];
  assign request_accept = c_valid && c_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || packet_end) begin
      req_write   <= 3'd0;
      req_read    <= 3'd0;
      req_count   <= 3'd0;
      req_spacing <= 1'b0;
    end else begin
      if (g_done) begin
        req_write <= req_write == 3'(REQ_DEPTH - 1) ? 3'd0 : req_write + 3'd1;
      end
      if (request_accept) begin
        req_read <= req_read == 3'(REQ_DEPTH - 1) ? 3'd0 : req_read + 3'd1;
      end
      req_count   <= req_count + {2'd0, g_done} - {2'd0, request_accept};
      req_spacing <= request_accept;
    end
  end

  // ------------------------------------------------------------------
  // Tone positions, from read issue to CORDIC result
  // ------------------------------------------------------------------

  logic [X_DEPTH-1:0][TONE_BITS-1:0] tones;
  logic [TONE_BITS-1:0]              tone_head;
  logic [3:0]                        tone_write;
  logic [3:0]                        tone_read;
  logic                              result_keep;

  assign tone_head = tones[tone_read];

  // pushed one cycle after the issue, from the read request registers
  for (genvar e = 0; e < X_DEPTH; e++) begin : g_tone_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = pilot_rd_valid && tone_write == 4'(e);

    ws_clkgate u_gate (
      .clk      (clk),
      .en       (entry_load),
      .in_reset (!rst_n),
      .test_en  (scan_en),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tones[e] <= {!pilot_rd_addr[10], pilot_rd_addr[9:0], issue_first_r, issue_last_r};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || packet_end) begin
      tone_write <= 4'd0;
      tone_read  <= 4'd0;
      tone_count <= 5'd0;
    end else begin
      tone_write <= tone_write + {3'd0, pilot_rd_valid};
      tone_read  <= tone_read + {3'd0, result_keep};
      tone_count <= tone_count + {4'd0, pilot_rd_valid} - {4'd0, result_keep};
    end
  end

  // CORDIC results in flight at a packet end are dropped.
  logic [4:0] results_out_next;
  logic [4:0] results_drop;

  assign results_out_next = results_out + {4'd0, request_accept} - {4'd0, c_res_valid};
  assign result_keep      = c_res_valid && results_drop == 5'd0 && !packet_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_out  <= 5'd0;
      results_drop <= 5'd0;
    end else begin
      results_out <= results_out_next;
      if (packet_end) begin
        results_drop <= results_out_next;
      end else if (c_res_valid && results_drop != 5'd0) begin
        results_drop <= results_drop - 5'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Unwrap along the tones
  // ------------------------------------------------------------------

  // u(0) = sgn(phi(0)), u(j) = u(j-1) + wrap20(phi(j) - phi(j-1)),
  // the difference in one cycle and the sum in the next.
  logic [19:0]        angle_prev;
  logic [19:0]        diff_angle;
  logic signed [19:0] diff_step;
  logic signed [10:0] diff_position;
  logic               diff_first;
  logic               diff_last;

  always_ff @(posedge gclk) begin
    if (result_keep) begin
      angle_prev <= c_res_angle;
    end
    diff_angle    <= c_res_angle;
    diff_step     <= c_res_angle - angle_prev;
    diff_position <= tone_head[12:2];
    diff_first    <= tone_head[1];
    diff_last     <= tone_head[0];
  end

  logic signed [25:0] unwrapped;
  logic signed [10:0] unwrap_position;
  logic               unwrap_first;
  logic               unwrap_last;

  always_ff @(posedge gclk) begin
    if (diff_valid) begin
      unwrap_position <= diff_position;
      unwrap_first    <= diff_first;
      unwrap_last     <= diff_last;
      if (diff_first) begin
        unwrapped <= 26'($signed(diff_angle));
      end else begin
        unwrapped <= unwrapped + 26'(diff_step);
      end
    end
  end

  // ------------------------------------------------------------------
  // Fit sums
  // ------------------------------------------------------------------

  // x*u takes two cycles, the low six bits of x and then the high five,
  // which the spacing of the results leaves room for. term_low_valid
  // marks the cycle in which term holds the low product. The slice of x
  // is registered ahead, so no select sits in front of the multiplier.
  logic signed [6:0]  term_slice;
  logic signed [32:0] term_product;
  logic signed [32:0] term;
  logic               term_first;
  logic               term_last;
  logic signed [31:0] sum_u;
  logic signed [16:0] sum_x;
  logic signed [41:0] sum_xu;
  logic signed [41:0] sum_xu_next;
  logic               fit_start;

  always_ff @(posedge gclk) begin
    term_slice <= unwrap_valid ? {{2{unwrap_position[10]}}, unwrap_position[10:6]}
                               : {1'b0, diff_position[5:0]};
  end

  assign term_product = unwrapped * term_slice;

  always_ff @(posedge gclk) begin
    term <= term_product;
    if (unwrap_valid) begin
      term_first <= unwrap_first;
      term_last  <= unwrap_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || packet_end) begin
      diff_valid      <= 1'b0;
      unwrap_valid    <= 1'b0;
      term_low_valid  <= 1'b0;
      term_high_valid <= 1'b0;
    end else begin
      diff_valid      <= result_keep;
      unwrap_valid    <= diff_valid;
      term_low_valid  <= unwrap_valid;
      term_high_valid <= term_low_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (unwrap_valid) begin
      sum_u <= unwrap_first ? 32'(unwrapped) : sum_u + 32'(unwrapped);
      sum_x <= unwrap_first ? 17'(unwrap_position) : sum_x + 17'(unwrap_position);
    end
  end

  always_comb begin
    if (term_low_valid) begin
      sum_xu_next = term_first ? 42'(term) : sum_xu + 42'(term);
    end else begin
      sum_xu_next = sum_xu + (42'(term) <<< 6);
    end
  end

  always_ff @(posedge gclk) begin
    if (term_low_valid || term_high_valid) begin
      sum_xu <= sum_xu_next;
    end
  end

  assign fit_start = term_high_valid && term_last && !packet_end;

  // The sums are handed over through registers, so the fit starts a cycle
  // after the last term. The next symbol's first tone reaches sum_u one
  // cycle after fit_start at the earliest, and is not in the copies.
  logic               fit_go;
  logic signed [31:0] fit_sum_u;
  logic signed [16:0] fit_sum_x;
  logic signed [41:0] fit_sum_xu;

  always_ff @(posedge clk) begin
    if (!rst_n || packet_end) begin
      fit_go <= 1'b0;
    end else begin
      fit_go <= fit_start;
    end
  end

  always_ff @(posedge gclk) begin
    if (fit_start) begin
      fit_sum_u  <= sum_u;
      fit_sum_x  <= sum_x;
      fit_sum_xu <= sum_xu_next;
    end
  end

  // ------------------------------------------------------------------
  // Fit, phase loop and resampler loop
  // ------------------------------------------------------------------

  logic        ofs_push;
  logic [19:0] ofs_word;

  ws_pilot_fit u_fit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (fit_go),
    .sum_u       (fit_sum_u),
    .sum_x       (fit_sum_x),
    .sum_xu      (fit_sum_xu),
    .pilot_recip (pilot_recip),
    .loop_gain   (loop_gain),
    .drift_shift (drift_shift),
    .packet_end  (packet_end),
    .loop_offset (loop_offset),
    .busy        (fit_busy),
    .ofs_push    (ofs_push),
    .ofs_word    (ofs_word),
    .rsmp_valid  (rsmp_valid),
    .rsmp_word   (rsmp_word),
    .last_phase  (last_phase),
    .last_slope  (last_slope)
  );

  // ------------------------------------------------------------------
  // Offset queue towards the NCO
  // ------------------------------------------------------------------

  // The head is a register of its own, so the NCO adds it without a
  // read multiplexer in the path. The queue is deep enough for a
  // packet's offsets, because a testbench may offer all bins long
  // before the wideband lane reaches the marks that take them.
  logic [19:0]                ofs_head;
  logic                       ofs_head_valid;
  logic [OFS_DEPTH-2:0][19:0] ofs_store;
  logic [3:0]                 store_write;
  logic [3:0]                 store_read;
  logic [4:0]                 store_count;
  logic [4:0]                 ofs_count;
  logic                       ofs_pop;
  logic                       store_push;
  logic                       store_pop;

  assign ofs_pop    = ofs_take && ofs_head_valid;
  assign store_pop  = ofs_pop && store_count != 5'd0;
  assign store_push = ofs_push && ofs_head_valid && !(ofs_pop && store_count == 5'd0);
  assign ofs_count  = store_count + {4'd0, ofs_head_valid};

  // An entry is written on every push, also one that goes to the head.
  // Such a push finds the store empty, so the entry written is free and
  // the next store push overwrites it, and the enable needs no term of
  // the rotator's take.
  for (genvar e = 0; e < OFS_DEPTH - 1; e++) begin : g_store_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = ofs_push && store_write == 4'(e);

    ws_clkgate u_gate (
      .clk      (clk),
      .en       (entry_load),
      .in_reset (!rst_n),
      .test_en  (scan_en),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ofs_store[e] <= ofs_word;
    end
  end

  always_ff @(posedge clk) begin
    if (store_pop) begin
      ofs_head <= ofs_store[store_read];
    end else if (ofs_push && (!ofs_head_valid || ofs_pop)) begin
      ofs_head <= ofs_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || packet_end) begin
      ofs_head_valid <= 1'b0;
      store_write    <= 4'd0;
      store_read     <= 4'd0;
      store_count    <= 5'd0;
    end else begin
      ofs_head_valid <= (ofs_head_valid && !ofs_pop) || store_pop || ofs_push;
      if (store_push) begin
        store_write <= store_write == 4'(OFS_DEPTH - 2) ? 4'd0 : store_write + 4'd1;
      end
      if (store_pop) begin
        store_read <= store_read == 4'(OFS_DEPTH - 2) ? 4'd0 : store_read + 4'd1;
      end
      store_count <= store_count + {4'd0, store_push} - {4'd0, store_pop};
    end
  end

  assign ofs_valid = ofs_head_valid;
  assign ofs_value = ofs_head;

  // ------------------------------------------------------------------
  // Ready towards the bin intake
  // ------------------------------------------------------------------

  // data_take follows pilot_ready by one cycle, so the decision made
  // from this cycle's registers covers a take now and two more: room for
  // three bins, and the last bin of a symbol only with a free offset entry.
  logic [4:0] pending;
  logic       last_window;
  logic       offset_room;

  assign last_window = next_index >= 7'd61 && next_index <= 7'd63;
  assign offset_room = 6'(ofs_count) + 6'(pending) < 6'(OFS_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n || packet_end) begin
      pending <= 5'd0;
    end else begin
      pending <= pending + {4'd0, take_last} - {4'd0, ofs_push};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_ready <= 1'b0;
    end else begin
      pilot_ready <= (bin_count <= 4'(BIN_DEPTH - 3)) && (!last_window || offset_room);
    end
  end

endmodule

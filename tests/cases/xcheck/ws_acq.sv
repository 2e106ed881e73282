// ------------------------------------------------------------------
// ws_acq.sv  acquisition, pri_ready without its reset
// ------------------------------------------------------------------

module ws_acq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        scan_en,
  input  logic        pri_valid,
  output logic        pri_ready,
  input  logic [11:0] pri_i0,
  input  logic [11:0] pri_q0,
  input  logic [11:0] pri_i1,
  input  logic [11:0] pri_q1,
  input  logic        det_en,
  input  logic [7:0]  cfg_threshold,
  input  logic [7:0]  cfg_length,
  input  logic [15:0] cfg_power_min,
  input  logic [9:0]  cfg_timing_min,
  input  logic        packet_end,
  input  logic        abort,
  output logic        acq_detect,
  output logic        acq_timing,
  output logic        acq_fail,
  output logic [5:0]  acq_fail_copy,
  output logic [15:0] acq_index,
  output logic [2:0]  acq_state,
  output logic [19:0] freq_word,
  output logic        cordic_valid,
  input  logic        cordic_ready,
  output logic [23:0] cordic_x,
  output logic [23:0] cordic_y,
  input  logic        cordic_res_valid,
  input  logic [19:0] cordic_res_angle
);

  localparam logic [2:0] SEARCH  = 3'd0;
  localparam logic [2:0] COARSE  = 3'd1;
  localparam logic [2:0] CAPTURE = 3'd2;
  localparam logic [2:0] FINE    = 3'd3;
  localparam logic [2:0] LOCKED  = 3'd4;

  // steps of the fine pass
  localparam logic [3:0] STEP_IDLE      = 4'd0;
  localparam logic [3:0] STEP_SETTLE    = 4'd1;
  localparam logic [3:0] STEP_SCAN      = 4'd2;
  localparam logic [3:0] STEP_SCAN_WAIT = 4'd3;
  localparam logic [3:0] STEP_BACK      = 4'd4;
  localparam logic [3:0] STEP_BACK_WAIT = 4'd5;
  localparam logic [3:0] STEP_PICK      = 4'd6;
  localparam logic [3:0] STEP_CHECK     = 4'd7;
  localparam logic [3:0] STEP_LAG       = 4'd8;
  localparam logic [3:0] STEP_LAG_WAIT  = 4'd9;
  localparam logic [3:0] STEP_ANGLE     = 4'd10;
  localparam logic [3:0] STEP_WORD      = 4'd11;

  logic [2:0] state;
  logic [3:0] step;
  logic       restart;
  logic       renew;
  logic       detect_now;
  logic       fail_now;
  logic       timing_now;
  logic       lock_now;

  // ------------------------------------------------------------------
  // Input register and sample count
  // ------------------------------------------------------------------

  logic        accept;
  logic [15:0] sample_count;
  logic [5:0]  search_count;
  logic        in_write;
  logic        in_valid;
  logic        in_early;
  logic        in_tested;
  logic [8:0]  in_index;
  logic [47:0] in_sample;
  logic        metric_on;
  logic        input_clk;

  assign accept = pri_valid & pri_ready;

  // A sample accepted in the cycle after a wb_end transfer opens the next
  // search. One accepted with an abort or a failure belongs to the search
  // that ends and is discarded.
  assign renew = accept & restart & ~abort & ~fail_now;

  // Samples reach the metric only in search and coarse. Capture, fine and
  // locked discard it, and search starts again from cleared sums.
  assign metric_on = state == SEARCH || state == COARSE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_write <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      in_write <= accept;
      in_valid <= (accept & ~restart & metric_on) | renew;
    end
  end

  ws_clkgate u_input_gate (
    .clk      (clk),
    .en       (accept | restart),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      sample_count <= '0;
      search_count <= '0;
    end else begin
      sample_count <= sample_count + 16'(accept);
      if (restart) begin
        search_count <= 6'(renew);
      end else if (accept && search_count != 6'd32) begin
        search_count <= search_count + 6'd1;
      end
    end
  end

  always_ff @(posedge input_clk) begin
    in_sample <= {pri_q1, pri_i1, pri_q0, pri_i0};
    in_index  <= sample_count[8:0];
    in_early  <= renew || search_count < 6'd16;
    in_tested <= !renew && search_count >= 6'd31;
  end

  // ------------------------------------------------------------------
  // Sample buffers
  // ------------------------------------------------------------------

  logic        read_valid;
  logic [8:0]  read_index;
  logic [47:0] buffered;

  ws_sbuf u_sbuf0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wr_valid  (in_write),
    .wr_index  (in_index),
    .wr_sample (in_sample[23:0]),
    .rd_valid  (read_valid),
    .rd_index  (read_index),
    .rd_sample (buffered[23:0])
  );

  ws_sbuf u_sbuf1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wr_valid  (in_write),
    .wr_index  (in_index),
    .wr_sample (in_sample[47:24]),
    .rd_valid  (read_valid),
    .rd_index  (read_index),
    .rd_sample (buffered[47:24])
  );

  // ------------------------------------------------------------------
  // Fine pass clock
  // ------------------------------------------------------------------

  logic fine_clk;

  ws_clkgate u_fine_gate (
    .clk      (clk),
    .en       (state == FINE),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (fine_clk)
  );

  // ------------------------------------------------------------------
  // Detection metric and shared multipliers
  // ------------------------------------------------------------------

  logic               rot_valid;
  logic signed [13:0] rot_cos;
  logic signed [13:0] rot_sin;
  logic               lag_valid;
  logic               lag_last;
  logic [47:0]        hold_early;
  logic [47:0]        rotated;
  logic               det_valid;
  logic               det_tested;
  logic               det_meet;
  logic signed [29:0] det_corr_r;
  logic signed [29:0] det_corr_i;
  logic               prod_valid;
  logic               prod_last;
  logic signed [25:0] prod_r;
  logic signed [25:0] prod_i;

  ws_acq_detect u_detect (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (restart),
    .in_valid      (in_valid),
    .in_early      (in_early),
    .in_tested     (in_tested),
    .in_sample     (in_sample),
    .rot_valid     (rot_valid),
    .rot_sample    (buffered),
    .rot_cos       (rot_cos),
    .rot_sin       (rot_sin),
    .lag_valid     (lag_valid),
    .lag_last      (lag_last),
    .lag_late      (rotated),
    .lag_early     (hold_early),
    .cfg_threshold (cfg_threshold),
    .cfg_power_min (cfg_power_min),
    .det_valid     (det_valid),
    .det_tested    (det_tested),
    .det_meet      (det_meet),
    .det_corr_r    (det_corr_r),
    .det_corr_i    (det_corr_i),
    .prod_valid    (prod_valid),
    .prod_last     (prod_last),
    .prod_r        (prod_r),
    .prod_i        (prod_i),
    .rotated       (rotated)
  );

  // ------------------------------------------------------------------
  // Detection decision
  // ------------------------------------------------------------------

  logic [7:0]  run;
  logic [15:0] det_count;
  logic        tested_now;
  logic        meet_now;
  logic        search_clk;

  assign tested_now = det_valid && det_tested && state == SEARCH;
  assign meet_now   = det_meet && det_en;
  assign detect_now = tested_now && meet_now && ({1'b0, run} + 9'd1 >= {1'b0, cfg_length}) && !packet_end;

  // The decision, the capture window and the coarse count load only on a
  // metric result or a restart. Detection is too deep a cone for a gate
  // enable, so it stays a load condition behind this gate.
  ws_clkgate u_search_gate (
    .clk      (clk),
    .en       (det_valid | restart),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      run <= '0;
    end else if (restart) begin
      run <= '0;
    end else if (tested_now) begin
      run <= meet_now ? run + 8'd1 : 8'd0;
    end
  end

  // index of the next sample to leave the metric pipeline
  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      det_count <= '0;
    end else if (restart) begin
      det_count <= accept && !renew ? sample_count + 16'd1 : sample_count;
    end else begin
      det_count <= det_count + 16'd1;
    end
  end

  // ------------------------------------------------------------------
  // Capture window
  // ------------------------------------------------------------------

  logic [15:0] start_index;
  logic [15:0] stop_index;
  logic        armed;
  logic        at_stop;
  logic        stop_take;
  logic        stored;

  assign stop_take = accept && at_stop;

  always_ff @(posedge search_clk) begin
    if (detect_now) begin
      start_index <= det_count + 16'd1;
      stop_index  <= det_count + 16'd320;
    end
  end

  // at_stop is high while the next accepted sample is n_d + 320
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed   <= 1'b0;
      at_stop <= 1'b0;
      stored  <= 1'b0;
    end else if (restart) begin
      armed   <= 1'b0;
      at_stop <= 1'b0;
      stored  <= 1'b0;
    end else begin
      if (detect_now) begin
        armed <= 1'b1;
      end else if (stop_take) begin
        armed <= 1'b0;
      end
      if (accept) begin
        at_stop <= armed && !stop_take && sample_count + 16'd1 == stop_index;
      end else begin
        at_stop <= armed && sample_count == stop_index;
      end
      if (stop_take) begin
        stored <= 1'b1;
      end else if (lock_now) begin
        stored <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart || lock_now) begin
      pri_ready <= 1'b1;
    end else if (stop_take) begin
      pri_ready <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Fine pass reads
  // ------------------------------------------------------------------

  // Three passes over the buffers: the scan (k = 0..255) gives T(p) and p1,
  // the back pass (k = p1-64 .. p1-1) gives T(p1-64), and the lag pass reads
  // k = p*+j and p*+64+j in slots 0 and 1 of triple j. Slot 2 of triple j+1
  // lends the multipliers to the product of pair j: it reaches the operand
  // select exactly when z(p*+64+j) leaves the rotation (tag 5), and
  // z(p*+j) waits one cycle in hold_early.
  logic [7:0]  pass_count;
  logic [1:0]  slot;
  logic [8:0]  pass_base;
  logic        issue;
  logic        issue_gap;
  logic        issue_last;
  logic        issue_end;
  logic [8:0]  issue_offset;
  logic        seq_valid;
  logic        seq_gap;
  logic        seq_lag;
  logic        seq_second;
  logic        seq_last;
  logic [8:0]  seq_offset;
  logic [7:0]  p_first;
  logic [7:0]  p_star;

  always_comb begin
    issue        = 1'b0;
    issue_gap    = 1'b0;
    issue_last   = 1'b0;
    issue_end    = 1'b0;
    issue_offset = pass_base + 9'(pass_count);
    case (step)
      STEP_SCAN: begin
        issue      = 1'b1;
        issue_last = pass_count == 8'd255;
        issue_end  = issue_last;
      end
      STEP_BACK: begin
        issue      = 1'b1;
        issue_last = pass_count == 8'd63;
        issue_end  = issue_last;
      end
      STEP_LAG: begin
        issue        = slot != 2'd2 && pass_count != 8'd64;
        issue_gap    = slot == 2'd2 && pass_count != 8'd0;
        issue_last   = slot == 2'd2 && pass_count == 8'd64;
        issue_end    = issue_last;
        issue_offset = pass_base + 9'(pass_count) + (slot[0] ? 9'd64 : 9'd0);
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_gap   <= 1'b0;
    end else begin
      seq_valid <= issue & ~restart;
      seq_gap   <= issue_gap & ~restart;
    end
  end

  always_ff @(posedge fine_clk) begin
    seq_lag    <= step == STEP_LAG;
    seq_second <= slot[0];
    seq_last   <= issue_last;
    seq_offset <= issue_offset;
  end

  assign read_valid = seq_valid;
  assign read_index = start_index[8:0] + seq_offset;

  // ------------------------------------------------------------------
  // Coarse offset removal
  // ------------------------------------------------------------------

  logic signed [16:0] coarse;

  ws_acq_phase u_phase (
    .clk     (fine_clk),
    .coarse  (coarse),
    .offset  (seq_offset),
    .rot_cos (rot_cos),
    .rot_sin (rot_sin)
  );

  // Tag i is i+1 cycles behind the read: the operands are selected at
  // tag 1 and the rotated samples appear at tag 5.
  logic [5:0] tag_valid;
  logic [1:0] tag_gap;
  logic [5:0] tag_lag;
  logic [5:0] tag_second;
  logic [5:0] tag_last;
  logic [8:0] tag_offset [0:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_gap   <= '0;
    end else if (restart) begin
      tag_valid <= '0;
      tag_gap   <= '0;
    end else begin
      tag_valid <= {tag_valid[4:0], seq_valid};
      tag_gap   <= {tag_gap[0], seq_gap};
    end
  end

  always_ff @(posedge fine_clk) begin
    tag_lag       <= {tag_lag[4:0], seq_lag};
    tag_second    <= {tag_second[4:0], seq_second};
    tag_last      <= {tag_last[4:0], seq_last};
    tag_offset[0] <= seq_offset;
    for (int i = 1; i < 6; i++) begin
      tag_offset[i] <= tag_offset[i-1];
    end
  end

  assign rot_valid = tag_valid[1];
  assign lag_valid = tag_gap[1] && state == FINE;
  assign lag_last  = tag_last[1];

  always_ff @(posedge fine_clk) begin
    if (tag_valid[5] && tag_lag[5] && !tag_second[5]) begin
      hold_early <= rotated;
    end
  end

  // ------------------------------------------------------------------
  // Sign correlation
  // ------------------------------------------------------------------

  logic [8:0] score;
  logic [6:0] fill;
  logic [3:0] score_valid;
  logic [3:0] score_last;
  logic [7:0] score_p [0:3];
  logic       scan_done;

  ws_acq_corr u_corr (
    .clk     (fine_clk),
    .rotated (rotated),
    .score   (score)
  );

  // the window holds z(p .. p+63) once 64 samples of one pass have shifted in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill        <= '0;
      score_valid <= '0;
      scan_done   <= 1'b0;
    end else if (restart) begin
      fill        <= '0;
      score_valid <= '0;
      scan_done   <= 1'b0;
    end else begin
      if (tag_valid[5] && !tag_lag[5]) begin
        fill <= (fill == 7'd64) ? fill : fill + 7'd1;
      end else begin
        fill <= '0;
      end
      score_valid <= {score_valid[2:0], tag_valid[5] && !tag_lag[5] && fill >= 7'd63};
      scan_done   <= score_valid[3] && score_last[3];
    end
  end

  always_ff @(posedge fine_clk) begin
    score_last <= {score_last[2:0], tag_last[5]};
    score_p[0] <= 8'(tag_offset[5] - 9'd63);
    for (int i = 1; i < 4; i++) begin
      score_p[i] <= score_p[i-1];
    end
  end

  // first largest T of the scan, and T(p1-64) from the back pass
  logic       have_best;
  logic [8:0] best_score;
  logic [8:0] back_score;
  logic       star_low;
  logic       scan_score;

  assign scan_score = score_valid[3] && (step == STEP_SCAN || step == STEP_SCAN_WAIT);

  always_ff @(posedge fine_clk) begin
    if (!rst_n) begin
      have_best <= 1'b0;
    end else if (step == STEP_SETTLE) begin
      have_best <= 1'b0;
    end else if (scan_score) begin
      have_best <= 1'b1;
    end
  end

  always_ff @(posedge fine_clk) begin
    if (scan_score && (!have_best || score > best_score)) begin
      best_score <= score;
      p_first    <= score_p[3];
    end
    if (score_valid[3] && step == STEP_BACK_WAIT) begin
      back_score <= score;
    end
  end

  // ------------------------------------------------------------------
  // Coarse sum A and fine sum F
  // ------------------------------------------------------------------

  logic               coarse_take;
  logic               lag_take;
  logic               lag_done;
  logic [6:0]         coarse_count;
  logic signed [35:0] sum_r;
  logic signed [35:0] sum_i;
  logic signed [35:0] addend_r;
  logic signed [35:0] addend_i;
  logic               lag_start;
  logic               sum_clk;

  assign coarse_take = det_valid && state == COARSE;
  assign lag_take    = prod_valid && state == FINE;
  assign lag_done    = lag_take && prod_last;
  assign addend_r    = (state == COARSE) ? 36'(det_corr_r) : 36'(prod_r);
  assign addend_i    = (state == COARSE) ? 36'(det_corr_i) : 36'(prod_i);

  // cleared at detection and at timing, both inside this enable
  ws_clkgate u_sum_gate (
    .clk      (clk),
    .en       (det_valid | prod_valid | lag_start),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (detect_now || lag_start) begin
      sum_r <= '0;
      sum_i <= '0;
    end else if (coarse_take || lag_take) begin
      sum_r <= sum_r + addend_r;
      sum_i <= sum_i + addend_i;
    end
  end

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      coarse_count <= '0;
    end else if (detect_now) begin
      coarse_count <= '0;
    end else if (coarse_take && !restart) begin
      coarse_count <= coarse_count + 7'd1;
    end
  end

  // ------------------------------------------------------------------
  // CORDIC requests
  // ------------------------------------------------------------------

  logic               want;
  logic               wait_result;
  logic               discard;
  logic               result_valid;
  logic [19:0]        result_angle;
  logic               request;
  logic signed [36:0] rounded_r;
  logic signed [36:0] rounded_i;
  logic               request_clk;
  logic               angle_clk;

  assign request = want && !cordic_valid && !wait_result && !discard;

  // rnd(A, 12) in coarse, rnd(F, 8) in fine
  assign rounded_r = 37'(sum_r) + ((state == FINE) ? 37'sd128 : 37'sd2048);
  assign rounded_i = 37'(sum_i) + ((state == FINE) ? 37'sd128 : 37'sd2048);

  ws_clkgate u_request_gate (
    .clk      (clk),
    .en       (request),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (state == FINE) begin
      cordic_x <= saturate24(29'(rounded_r >>> 8));
      cordic_y <= saturate24(29'(rounded_i >>> 8));
    end else begin
      cordic_x <= saturate24(29'(rounded_r >>> 12));
      cordic_y <= saturate24(29'(rounded_i >>> 12));
    end
  end

  // A request dropped by a restart after it was taken leaves a result in
  // flight, which is discarded; no new request goes out before it returns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want         <= 1'b0;
      cordic_valid <= 1'b0;
      wait_result  <= 1'b0;
      discard      <= 1'b0;
      result_valid <= 1'b0;
    end else if (restart) begin
      want         <= 1'b0;
      cordic_valid <= 1'b0;
      wait_result  <= 1'b0;
      discard      <= ((wait_result || discard) && !cordic_res_valid) || (cordic_valid && cordic_ready);
      result_valid <= 1'b0;
    end else begin
      if (coarse_take && coarse_count == 7'd63 || lag_done) begin
        want <= 1'b1;
      end else if (request) begin
        want <= 1'b0;
      end
      if (request) begin
        cordic_valid <= 1'b1;
      end else if (cordic_ready) begin
        cordic_valid <= 1'b0;
      end
      if (cordic_valid && cordic_ready) begin
        wait_result <= 1'b1;
      end else if (cordic_res_valid) begin
        wait_result <= 1'b0;
      end
      if (cordic_res_valid) begin
        discard <= 1'b0;
      end
      result_valid <= cordic_res_valid && wait_result;
    end
  end

  ws_clkgate u_angle_gate (
    .clk      (clk),
    .en       (cordic_res_valid),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    result_angle <= cordic_res_angle;
  end

  // ------------------------------------------------------------------
  // Offsets and frequency word
  // ------------------------------------------------------------------

  logic signed [20:0] angle_coarse;
  logic signed [20:0] angle_fine;
  logic signed [14:0] fine;
  logic               coarse_ready;
  logic signed [17:0] total;
  logic               coarse_clk;

  assign angle_coarse = 21'($signed(result_angle)) + 21'sd8;
  assign angle_fine   = 21'($signed(result_angle)) + 21'sd32;
  assign total        = 18'(coarse) + 18'(fine) + 18'sd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_ready <= 1'b0;
    end else if (restart || detect_now) begin
      coarse_ready <= 1'b0;
    end else if (result_valid && state == CAPTURE) begin
      coarse_ready <= 1'b1;
    end
  end

  ws_clkgate u_coarse_gate (
    .clk      (clk),
    .en       (result_valid && state == CAPTURE),
    .in_reset (~rst_n),
    .test_en  (scan_en),
    .gclk     (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse <= 17'(angle_coarse >>> 4);
  end

  always_ff @(posedge fine_clk) begin
    if (result_valid && step == STEP_ANGLE) begin
      fine <= 15'(angle_fine >>> 6);
    end
  end

  always_ff @(posedge fine_clk) begin
    if (!rst_n) begin
      freq_word <= '0;
    end else if (lock_now) begin
      freq_word <= 20'(total >>> 4);
    end
  end

  // ------------------------------------------------------------------
  // Timing decision
  // ------------------------------------------------------------------

  logic [10:0] back_weight;
  logic [10:0] best_weight;

  assign back_weight = {back_score, 2'b00};
  assign best_weight = {1'b0, best_score, 1'b0} + {2'b00, best_score};

  // The shadowed cfg_timing_min holds through the packet, so the score
  // is compared in the pick cycle, ahead of the check that uses it.
  always_ff @(posedge fine_clk) begin
    if (step == STEP_PICK) begin
      if (p_first >= 8'd64 && back_weight >= best_weight) begin
        p_star   <= p_first - 8'd64;
        star_low <= {1'b0, back_score} < cfg_timing_min;
      end else begin
        p_star   <= p_first;
        star_low <= {1'b0, best_score} < cfg_timing_min;
      end
    end
  end

  assign fail_now   = step == STEP_CHECK && star_low && !packet_end;
  assign timing_now = step == STEP_CHECK && !star_low && !packet_end;
  assign lock_now   = step == STEP_WORD && !packet_end;
  assign lag_start  = timing_now;
  assign restart    = packet_end || fail_now;

  // acq_index is a port, so it stays on the free-running clock and takes
  // its reset in every state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acq_index <= '0;
    end else if (timing_now) begin
      acq_index <= start_index + 16'(p_star);
    end
  end

  // ------------------------------------------------------------------
  // Acquisition state
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEARCH;
      step  <= STEP_IDLE;
    end else if (restart) begin
      state <= SEARCH;
      step  <= STEP_IDLE;
    end else begin
      case (state)
        SEARCH: begin
          if (detect_now) begin
            state <= COARSE;
          end
        end
        COARSE: begin
          if (coarse_take && coarse_count == 7'd63) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (stored && coarse_ready) begin
            state <= FINE;
            step  <= STEP_SETTLE;
          end
        end
        FINE: begin
          case (step)
            STEP_SETTLE: begin
              step <= STEP_SCAN;
            end
            STEP_SCAN: begin
              if (issue_end) begin
                step <= STEP_SCAN_WAIT;
              end
            end
            STEP_SCAN_WAIT: begin
              if (scan_done) begin
                step <= (p_first >= 8'd64) ? STEP_BACK : STEP_PICK;
              end
            end
            STEP_BACK: begin
              if (issue_end) begin
                step <= STEP_BACK_WAIT;
              end
            end
            STEP_BACK_WAIT: begin
              if (scan_done) begin
                step <= STEP_PICK;
              end
            end
            STEP_PICK: begin
              step <= STEP_CHECK;
            end
            STEP_CHECK: begin
              step <= STEP_LAG;
            end
            STEP_LAG: begin
              if (issue_end) begin
                step <= STEP_LAG_WAIT;
              end
            end
            STEP_LAG_WAIT: begin
              if (lag_done) begin
                step <= STEP_ANGLE;
              end
            end
            STEP_ANGLE: begin
              if (result_valid) begin
                step <= STEP_WORD;
              end
            end
            // STEP_WORD: freq_word is written on this edge
            default: begin
              state <= LOCKED;
              step  <= STEP_IDLE;
            end
          endcase
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // The pass counters move only in fine, and every pass leaves them at
  // zero, so a restart outside fine finds them cleared already.
  always_ff @(posedge fine_clk) begin
    if (!rst_n) begin
      pass_count <= '0;
      slot       <= '0;
      pass_base  <= '0;
    end else if (restart) begin
      pass_count <= '0;
      slot       <= '0;
    end else begin
      if (step == STEP_LAG) begin
        slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
        if (slot == 2'd2) begin
          pass_count <= issue_end ? 8'd0 : pass_count + 8'd1;
        end
      end else if (issue) begin
        pass_count <= issue_end ? 8'd0 : pass_count + 8'd1;
      end
      case (step)
        STEP_SETTLE: begin
          pass_base <= '0;
        end
        STEP_SCAN_WAIT: begin
          if (scan_done) begin
            pass_base <= 9'(p_first) - 9'd64;
          end
        end
        STEP_CHECK: begin
          pass_base <= 9'(p_star);
        end
        default: begin
          pass_base <= pass_base;
        end
      endcase
    end
  end

  assign acq_state = state;

  // ------------------------------------------------------------------
  // Event pulses
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acq_detect <= 1'b0;
      acq_timing <= 1'b0;
      acq_fail   <= 1'b0;
    end else begin
      acq_detect <= detect_now;
      acq_timing <= timing_now;
      acq_fail   <= fail_now;
    end
  end

  // One copy for each unit that ends its packet on a failure, kept apart
  // in synthesis so no single flop drives them all.
  for (genvar k = 0; k < 6; k++) begin : g_fail
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        acq_fail_copy[k] <= 1'b0;
      end else begin
        acq_fail_copy[k] <= fail_now;
      end
    end
  end

  // ------------------------------------------------------------------
  // Functions
  // ------------------------------------------------------------------

  function automatic logic [23:0] saturate24(input logic signed [28:0] value);
    if (value > 29'sd8388607) begin
      saturate24 = 24'h7fffff;
    end else if (value < -29'sd8388608) begin
      saturate24 = 24'h800000;
    end else begin
      saturate24 = value[23:0];
    end
  endfunction

endmodule

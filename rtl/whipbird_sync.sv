// ------------------------------------------------------------------
// whipbird_sync.sv  OFDM synchronization and channel estimation top
// ------------------------------------------------------------------

module whipbird_sync #(
  parameter int TAPS = 3
) (
  // clocks, resets, scan
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // wideband samples
  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic        wb_sym,
  input  logic        wb_kind,
  input  logic        wb_end,
  input  logic [11:0] wb_i0,
  input  logic [11:0] wb_q0,
  input  logic [11:0] wb_i1,
  input  logic [11:0] wb_q1,

  // rotated samples
  output logic        rot_valid,
  output logic        rot_sym,
  output logic [11:0] rot_i0,
  output logic [11:0] rot_q0,
  output logic [11:0] rot_i1,
  output logic [11:0] rot_q1,

  // primary samples
  input  logic        pri_valid,
  output logic        pri_ready,
  input  logic [11:0] pri_i0,
  input  logic [11:0] pri_q0,
  input  logic [11:0] pri_i1,
  input  logic [11:0] pri_q1,

  // acquisition events
  output logic        acq_detect,
  output logic        acq_timing,
  output logic        acq_fail,
  output logic [15:0] acq_index,

  // FFT bins
  input  logic        bin_valid,
  output logic        bin_ready,
  input  logic        bin_first,
  input  logic [1:0]  bin_kind,
  input  logic        bin_pol,
  input  logic [15:0] bin_i0,
  input  logic [15:0] bin_q0,
  input  logic [15:0] bin_i1,
  input  logic [15:0] bin_q1,

  // equalizer reads
  input  logic        eq_rd_valid,
  output logic        eq_rd_ready,
  input  logic [10:0] eq_rd_addr,
  output logic        eq_est_valid,
  output logic [17:0] eq_est_i00,
  output logic [17:0] eq_est_q00,
  output logic [17:0] eq_est_i01,
  output logic [17:0] eq_est_q01,
  output logic [17:0] eq_est_i10,
  output logic [17:0] eq_est_q10,
  output logic [17:0] eq_est_i11,
  output logic [17:0] eq_est_q11,

  // resampler word
  output logic        rsmp_valid,
  output logic [23:0] rsmp_word,

  // AXI4-Lite slave on clk_cfg
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic core_rst_early_n;
  logic core_rst_n;
  logic core_reset_grant;
  logic cfg_rst_early_n;
  logic cfg_rst_n;

  // The core logic enters reset only once the register unit grants it, so
  // that a core-side register access never ends in a core being reset.
  ws_rstsync u_rstsync_core (
    .clk         (clk_core),
    .rst_in_n    (rst_core_n),
    .grant       (core_reset_grant),
    .scan_mode   (scan_mode),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_n)
  );

  ws_rstsync u_rstsync_cfg (
    .clk         (clk_cfg),
    .rst_in_n    (rst_cfg_n),
    .grant       (1'b1),
    .scan_mode   (scan_mode),
    .rst_early_n (cfg_rst_early_n),
    .rst_n       (cfg_rst_n)
  );

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // chains are stitched in the flow; scan_in is connected there
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] scan_in_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_in_unused = scan_in;
  assign scan_out       = '0;

  // ------------------------------------------------------------------
  // Interconnect
  // ------------------------------------------------------------------

  localparam logic [1:0] EST_DATA = 2'd3;

  // packet ends
  logic [6:0]  ctrl_abort;
  logic        wb_end_now;
  logic [5:0]  wb_end_accepted;
  logic [5:0]  acq_fail_copy;
  logic        acq_packet_end;
  logic        rot_abort;
  logic        binin_abort;
  logic        binin_packet_end;
  logic        chest0_packet_end;
  logic        chest1_packet_end;
  logic        regs_packet_end;
  logic        packet_start;
  logic        pilot_end;
  logic        pilot_restart;
  logic        data_restart;
  logic        packet_begin;

  // configuration
  logic        det_en;
  logic [7:0]  cfg_threshold;
  logic [7:0]  cfg_length;
  logic [15:0] cfg_power_min;
  logic [9:0]  cfg_timing_min;
  logic [9:0]  coef0;
  logic [9:0]  coef1;
  logic [9:0]  coef2;
  logic [9:0]  coef3;
  logic [10:0] band_lo;
  logic [10:0] band_hi;
  logic [10:0] dc_lo;
  logic [10:0] dc_hi;
  logic [23:0] pilot_recip;
  logic [31:0] loop_gain;
  logic [2:0]  drift_shift;
  logic [767:0] pilot_table;

  // acquisition
  logic [2:0]  acq_state;
  logic [19:0] freq_word;
  logic        acq_cordic_valid;
  logic        acq_cordic_ready;
  logic [23:0] acq_cordic_x;
  logic [23:0] acq_cordic_y;
  logic        acq_cordic_res_valid;
  logic [19:0] acq_cordic_res_angle;

  // rotator
  logic        ofs_valid;
  logic [19:0] ofs_value;
  logic        ofs_take;
  logic [19:0] nco_offset;
  logic [19:0] loop_offset;
  logic        ev_wb_wait;
  logic        ev_no_lock;

  // bin intake
  logic        train_take;
  logic        data_take;
  logic        take_first;
  logic [1:0]  take_kind;
  logic        take_pol;
  logic [15:0] take_i0;
  logic [15:0] take_q0;
  logic [15:0] take_i1;
  logic [15:0] take_q1;
  logic        training;
  logic        ev_bin_order;

  // channel estimators
  logic [1:0]  est_state;
  logic        train_last;
  logic        smooth_done_0;
  logic        smooth_done_1;
  logic        ch_rd_valid;
  logic        ch_rd_next;

  // both estimators see the same takes, so antenna 0 reports for both
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]  est_state_1;
  logic        train_last_1;
  // verilator lint_on UNUSEDSIGNAL
  logic [10:0] ch_rd_addr;
  logic [35:0] ch0_h0;
  logic [35:0] ch0_h1;
  logic [35:0] ch1_h0;
  logic [35:0] ch1_h1;

  // pilot tracking
  logic        pilot_ready;
  logic        pilot_cordic_valid;
  logic        pilot_cordic_ready;
  logic [23:0] pilot_cordic_x;
  logic [23:0] pilot_cordic_y;
  logic        pilot_cordic_res_valid;
  logic [19:0] pilot_cordic_res_angle;
  logic        pilot_rd_valid;
  logic [10:0] pilot_rd_addr;
  logic        pilot_rd_data_valid;
  logic [143:0] pilot_rd_data;
  logic [19:0] last_phase;
  logic [31:0] last_slope;

  // events
  logic [6:0]  events;

  // ------------------------------------------------------------------
  // Packet end
  // ------------------------------------------------------------------

  // Every unit forms its packet end from its own copies of the causes,
  // to keep the fan-out of each cause flop small. The acquisition ends its
  // own packet on a failure, so it sees only the other two causes. The
  // wb_end copies rise on the edge of the port transfer, so a primary
  // sample or bin taken while one is high is already the next packet's.
  // One taken with an abort or a failure belongs to the packet that ends,
  // and the two intakes get those causes apart for this.
  assign acq_packet_end    = wb_end_accepted[0] | ctrl_abort[0];
  assign rot_abort         = ctrl_abort[1] | acq_fail_copy[0];
  assign binin_abort       = ctrl_abort[2] | acq_fail_copy[1];
  assign binin_packet_end  = wb_end_accepted[1] | binin_abort;
  assign chest0_packet_end = wb_end_accepted[2] | ctrl_abort[3] | acq_fail_copy[2];
  assign chest1_packet_end = wb_end_accepted[3] | ctrl_abort[4] | acq_fail_copy[3];
  assign regs_packet_end   = wb_end_accepted[5] | ctrl_abort[6] | acq_fail_copy[5];

  // packet begin for the shadows and the pilot table
  assign packet_begin = acq_detect | packet_start;

  // a new training restarts pilot tracking as well
  assign pilot_end     = wb_end_accepted[4] | ctrl_abort[5] | acq_fail_copy[4];
  assign pilot_restart = pilot_end | packet_start;

  // A new training in data also restarts the NCO's count of data marks.
  // est_state still reads the state before the training while
  // packet_start is high, because the estimator takes the bin a cycle
  // later. An end in the same cycle wins.
  assign data_restart = packet_start && est_state == EST_DATA && !pilot_end;

  // the phase loop restarts from the offset in force, zero after an end
  assign loop_offset = pilot_end ? 20'd0 : nco_offset;

  // ------------------------------------------------------------------
  // Acquisition
  // ------------------------------------------------------------------

  ws_acq u_acq (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .rst_early_n      (core_rst_early_n),
    .scan_en          (scan_en),
    .pri_valid        (pri_valid),
    .pri_ready        (pri_ready),
    .pri_i0           (pri_i0),
    .pri_q0           (pri_q0),
    .pri_i1           (pri_i1),
    .pri_q1           (pri_q1),
    .det_en           (det_en),
    .cfg_threshold    (cfg_threshold),
    .cfg_length       (cfg_length),
    .cfg_power_min    (cfg_power_min),
    .cfg_timing_min   (cfg_timing_min),
    .packet_end       (acq_packet_end),
    .abort            (ctrl_abort[0]),
    .acq_detect       (acq_detect),
    .acq_timing       (acq_timing),
    .acq_fail         (acq_fail),
    .acq_fail_copy    (acq_fail_copy),
    .acq_index        (acq_index),
    .acq_state        (acq_state),
    .freq_word        (freq_word),
    .cordic_valid     (acq_cordic_valid),
    .cordic_ready     (acq_cordic_ready),
    .cordic_x         (acq_cordic_x),
    .cordic_y         (acq_cordic_y),
    .cordic_res_valid (acq_cordic_res_valid),
    .cordic_res_angle (acq_cordic_res_angle)
  );

  // ------------------------------------------------------------------
  // Shared CORDIC
  // ------------------------------------------------------------------

  ws_cordic u_cordic (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .a_valid     (acq_cordic_valid),
    .a_ready     (acq_cordic_ready),
    .a_x         (acq_cordic_x),
    .a_y         (acq_cordic_y),
    .a_res_valid (acq_cordic_res_valid),
    .a_res_angle (acq_cordic_res_angle),
    .p_valid     (pilot_cordic_valid),
    .p_ready     (pilot_cordic_ready),
    .p_x         (pilot_cordic_x),
    .p_y         (pilot_cordic_y),
    .p_res_valid (pilot_cordic_res_valid),
    .p_res_angle (pilot_cordic_res_angle)
  );

  // ------------------------------------------------------------------
  // Rotator
  // ------------------------------------------------------------------

  ws_rot u_rot (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .rst_early_n     (core_rst_early_n),
    .scan_en         (scan_en),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_sym          (wb_sym),
    .wb_kind         (wb_kind),
    .wb_end          (wb_end),
    .wb_i0           (wb_i0),
    .wb_q0           (wb_q0),
    .wb_i1           (wb_i1),
    .wb_q1           (wb_q1),
    .rot_valid       (rot_valid),
    .rot_sym         (rot_sym),
    .rot_i0          (rot_i0),
    .rot_q0          (rot_q0),
    .rot_i1          (rot_i1),
    .rot_q1          (rot_q1),
    .acq_state       (acq_state),
    .freq_word       (freq_word),
    .ofs_valid       (ofs_valid),
    .ofs_value       (ofs_value),
    .ofs_take        (ofs_take),
    .restart         (data_restart),
    .nco_offset      (nco_offset),
    .abort           (rot_abort),
    .wb_end_now      (wb_end_now),
    .wb_end_accepted (wb_end_accepted),
    .ev_wb_wait      (ev_wb_wait),
    .ev_no_lock      (ev_no_lock)
  );

  // ------------------------------------------------------------------
  // Bin intake
  // ------------------------------------------------------------------

  ws_binin u_binin (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .rst_early_n    (core_rst_early_n),
    .scan_en        (scan_en),
    .bin_valid      (bin_valid),
    .bin_ready      (bin_ready),
    .bin_first      (bin_first),
    .bin_kind       (bin_kind),
    .bin_pol        (bin_pol),
    .bin_i0         (bin_i0),
    .bin_q0         (bin_q0),
    .bin_i1         (bin_i1),
    .bin_q1         (bin_q1),
    .est_state      (est_state),
    .train_last     (train_last),
    .pilot_ready    (pilot_ready),
    .read_busy      (ch_rd_valid),
    .read_busy_next (ch_rd_next),
    .packet_end     (binin_packet_end),
    .abort          (binin_abort),
    .train_take     (train_take),
    .data_take      (data_take),
    .take_first     (take_first),
    .take_kind      (take_kind),
    .take_pol       (take_pol),
    .take_i0        (take_i0),
    .take_q0        (take_q0),
    .take_i1        (take_i1),
    .take_q1        (take_q1),
    .packet_start   (packet_start),
    .training       (training),
    .ev_bin_order   (ev_bin_order)
  );

  // ------------------------------------------------------------------
  // Channel estimators
  // ------------------------------------------------------------------

  ws_chest #(
    .TAPS (TAPS)
  ) u_chest0 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .train_take  (train_take),
    .take_first  (take_first),
    .take_kind   (take_kind),
    .take_i      (take_i0),
    .take_q      (take_q0),
    .packet_end  (chest0_packet_end),
    .coef0       (coef0),
    .coef1       (coef1),
    .coef2       (coef2),
    .coef3       (coef3),
    .band_lo     (band_lo),
    .band_hi     (band_hi),
    .dc_lo       (dc_lo),
    .dc_hi       (dc_hi),
    .est_state   (est_state),
    .train_last  (train_last),
    .smooth_done (smooth_done_0),
    .rd_valid    (ch_rd_valid),
    .rd_addr     (ch_rd_addr),
    .rd_h0       (ch0_h0),
    .rd_h1       (ch0_h1)
  );

  ws_chest #(
    .TAPS (TAPS)
  ) u_chest1 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .train_take  (train_take),
    .take_first  (take_first),
    .take_kind   (take_kind),
    .take_i      (take_i1),
    .take_q      (take_q1),
    .packet_end  (chest1_packet_end),
    .coef0       (coef0),
    .coef1       (coef1),
    .coef2       (coef2),
    .coef3       (coef3),
    .band_lo     (band_lo),
    .band_hi     (band_hi),
    .dc_lo       (dc_lo),
    .dc_hi       (dc_hi),
    .est_state   (est_state_1),
    .train_last  (train_last_1),
    .smooth_done (smooth_done_1),
    .rd_valid    (ch_rd_valid),
    .rd_addr     (ch_rd_addr),
    .rd_h0       (ch1_h0),
    .rd_h1       (ch1_h1)
  );

  // ------------------------------------------------------------------
  // Read port
  // ------------------------------------------------------------------

  ws_eqrd u_eqrd (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .rst_early_n         (core_rst_early_n),
    .scan_en             (scan_en),
    .eq_rd_valid         (eq_rd_valid),
    .eq_rd_ready         (eq_rd_ready),
    .eq_rd_addr          (eq_rd_addr),
    .eq_est_valid        (eq_est_valid),
    .eq_est_i00          (eq_est_i00),
    .eq_est_q00          (eq_est_q00),
    .eq_est_i01          (eq_est_i01),
    .eq_est_q01          (eq_est_q01),
    .eq_est_i10          (eq_est_i10),
    .eq_est_q10          (eq_est_q10),
    .eq_est_i11          (eq_est_i11),
    .eq_est_q11          (eq_est_q11),
    .est_state           (est_state),
    .wb_end_now          (wb_end_now),
    .training            (training),
    .pilot_rd_valid      (pilot_rd_valid),
    .pilot_rd_addr       (pilot_rd_addr),
    .pilot_rd_data_valid (pilot_rd_data_valid),
    .pilot_rd_data       (pilot_rd_data),
    .ch_rd_valid         (ch_rd_valid),
    .ch_rd_next          (ch_rd_next),
    .ch_rd_addr          (ch_rd_addr),
    .ch0_h0              (ch0_h0),
    .ch0_h1              (ch0_h1),
    .ch1_h0              (ch1_h0),
    .ch1_h1              (ch1_h1)
  );

  // ------------------------------------------------------------------
  // Pilot tracking
  // ------------------------------------------------------------------

  ws_pilot u_pilot (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .data_take           (data_take),
    .take_first          (take_first),
    .take_pol            (take_pol),
    .take_i0             (take_i0),
    .take_q0             (take_q0),
    .take_i1             (take_i1),
    .take_q1             (take_q1),
    .pilot_ready         (pilot_ready),
    .pilot_table         (pilot_table),
    .pilot_recip         (pilot_recip),
    .loop_gain           (loop_gain),
    .drift_shift         (drift_shift),
    .packet_end          (pilot_restart),
    .loop_offset         (loop_offset),
    .c_valid             (pilot_cordic_valid),
    .c_ready             (pilot_cordic_ready),
    .c_x                 (pilot_cordic_x),
    .c_y                 (pilot_cordic_y),
    .c_res_valid         (pilot_cordic_res_valid),
    .c_res_angle         (pilot_cordic_res_angle),
    .pilot_rd_valid      (pilot_rd_valid),
    .pilot_rd_addr       (pilot_rd_addr),
    .pilot_rd_data_valid (pilot_rd_data_valid),
    .pilot_rd_data       (pilot_rd_data),
    .ofs_valid           (ofs_valid),
    .ofs_value           (ofs_value),
    .ofs_take            (ofs_take),
    .rsmp_valid          (rsmp_valid),
    .rsmp_word           (rsmp_word),
    .last_phase          (last_phase),
    .last_slope          (last_slope)
  );

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  // EVENTS bits; END is formed in the register unit
  assign events[0] = acq_detect;
  assign events[1] = acq_timing;
  assign events[2] = acq_fail;
  assign events[3] = smooth_done_0 | smooth_done_1;
  assign events[4] = ev_wb_wait;
  assign events[5] = ev_no_lock;
  assign events[6] = ev_bin_order;

  ws_regs u_regs (
    .clk_cfg          (clk_cfg),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_rst_early_n  (cfg_rst_early_n),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .core_rst_early_n (core_rst_early_n),
    .core_reset_grant (core_reset_grant),
    .scan_en          (scan_en),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .irq              (irq),
    .det_en           (det_en),
    .cfg_threshold    (cfg_threshold),
    .cfg_length       (cfg_length),
    .cfg_power_min    (cfg_power_min),
    .cfg_timing_min   (cfg_timing_min),
    .coef0            (coef0),
    .coef1            (coef1),
    .coef2            (coef2),
    .coef3            (coef3),
    .band_lo          (band_lo),
    .band_hi          (band_hi),
    .dc_lo            (dc_lo),
    .dc_hi            (dc_hi),
    .pilot_recip      (pilot_recip),
    .loop_gain        (loop_gain),
    .drift_shift      (drift_shift),
    .pilot_table      (pilot_table),
    .ctrl_abort       (ctrl_abort),
    .acq_state        (acq_state),
    .est_state        (est_state),
    .freq_word        (freq_word),
    .acq_timing       (acq_timing),
    .acq_index        (acq_index),
    .last_phase       (last_phase),
    .last_slope       (last_slope),
    .events           (events),
    .packet_begin     (packet_begin),
    .packet_end       (regs_packet_end)
  );

endmodule

// ------------------------------------------------------------------
// lockstep_tb.sv  release 1.0 and working RTL compared per cycle
// ------------------------------------------------------------------

module lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Shared inputs
  // ------------------------------------------------------------------

  logic        clk_core   = 1'b0;
  logic        clk_cfg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n  = 1'b0;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [15:0] scan_in    = '0;

  logic        wb_valid = 1'b0;
  logic        wb_sym   = 1'b0;
  logic        wb_kind  = 1'b0;
  logic        wb_end   = 1'b0;
  logic [11:0] wb_i0    = '0;
  logic [11:0] wb_q0    = '0;
  logic [11:0] wb_i1    = '0;
  logic [11:0] wb_q1    = '0;

  logic        pri_valid = 1'b0;
  logic [11:0] pri_i0    = '0;
  logic [11:0] pri_q0    = '0;
  logic [11:0] pri_i1    = '0;
  logic [11:0] pri_q1    = '0;

  logic        bin_valid = 1'b0;
  logic        bin_first = 1'b0;
  logic [1:0]  bin_kind  = '0;
  logic        bin_pol   = 1'b0;
  logic [15:0] bin_i0    = '0;
  logic [15:0] bin_q0    = '0;
  logic [15:0] bin_i1    = '0;
  logic [15:0] bin_q1    = '0;

  logic        eq_rd_valid = 1'b0;
  logic [10:0] eq_rd_addr  = '0;

  logic        s_axil_awvalid = 1'b0;
  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_bready  = 1'b0;
  logic        s_axil_arvalid = 1'b0;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_rready  = 1'b0;

  // ------------------------------------------------------------------
  // Outputs of each design
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [15:0] scan_out;
    logic        wb_ready;
    logic        rot_valid;
    logic        rot_sym;
    logic [11:0] rot_i0;
    logic [11:0] rot_q0;
    logic [11:0] rot_i1;
    logic [11:0] rot_q1;
    logic        pri_ready;
    logic        acq_detect;
    logic        acq_timing;
    logic        acq_fail;
    logic [15:0] acq_index;
    logic        bin_ready;
    logic        eq_rd_ready;
    logic        eq_est_valid;
    logic [17:0] eq_est_i00;
    logic [17:0] eq_est_q00;
    logic [17:0] eq_est_i01;
    logic [17:0] eq_est_q01;
    logic [17:0] eq_est_i10;
    logic [17:0] eq_est_q10;
    logic [17:0] eq_est_i11;
    logic [17:0] eq_est_q11;
    logic        rsmp_valid;
    logic [23:0] rsmp_word;
    logic        s_axil_awready;
    logic        s_axil_wready;
    logic        s_axil_bvalid;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_arready;
    logic        s_axil_rvalid;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        irq;
  } outputs_t;

  outputs_t release_out;
  outputs_t working_out;

  r10_whipbird_sync u_release (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (release_out.scan_out),
    .wb_valid       (wb_valid),
    .wb_ready       (release_out.wb_ready),
    .wb_sym         (wb_sym),
    .wb_kind        (wb_kind),
    .wb_end         (wb_end),
    .wb_i0          (wb_i0),
    .wb_q0          (wb_q0),
    .wb_i1          (wb_i1),
    .wb_q1          (wb_q1),
    .rot_valid      (release_out.rot_valid),
    .rot_sym        (release_out.rot_sym),
    .rot_i0         (release_out.rot_i0),
    .rot_q0         (release_out.rot_q0),
    .rot_i1         (release_out.rot_i1),
    .rot_q1         (release_out.rot_q1),
    .pri_valid      (pri_valid),
    .pri_ready      (release_out.pri_ready),
    .pri_i0         (pri_i0),
    .pri_q0         (pri_q0),
    .pri_i1         (pri_i1),
    .pri_q1         (pri_q1),
    .acq_detect     (release_out.acq_detect),
    .acq_timing     (release_out.acq_timing),
    .acq_fail       (release_out.acq_fail),
    .acq_index      (release_out.acq_index),
    .bin_valid      (bin_valid),
    .bin_ready      (release_out.bin_ready),
    .bin_first      (bin_first),
    .bin_kind       (bin_kind),
    .bin_pol        (bin_pol),
    .bin_i0         (bin_i0),
    .bin_q0         (bin_q0),
    .bin_i1         (bin_i1),
    .bin_q1         (bin_q1),
    .eq_rd_valid    (eq_rd_valid),
    .eq_rd_ready    (release_out.eq_rd_ready),
    .eq_rd_addr     (eq_rd_addr),
    .eq_est_valid   (release_out.eq_est_valid),
    .eq_est_i00     (release_out.eq_est_i00),
    .eq_est_q00     (release_out.eq_est_q00),
    .eq_est_i01     (release_out.eq_est_i01),
    .eq_est_q01     (release_out.eq_est_q01),
    .eq_est_i10     (release_out.eq_est_i10),
    .eq_est_q10     (release_out.eq_est_q10),
    .eq_est_i11     (release_out.eq_est_i11),
    .eq_est_q11     (release_out.eq_est_q11),
    .rsmp_valid     (release_out.rsmp_valid),
    .rsmp_word      (release_out.rsmp_word),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (release_out.s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (release_out.s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (release_out.s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (release_out.s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (release_out.s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (release_out.s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (release_out.s_axil_rdata),
    .s_axil_rresp   (release_out.s_axil_rresp),
    .irq            (release_out.irq)
  );

  whipbird_sync u_working (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (working_out.scan_out),
    .wb_valid       (wb_valid),
    .wb_ready       (working_out.wb_ready),
    .wb_sym         (wb_sym),
    .wb_kind        (wb_kind),
    .wb_end         (wb_end),
    .wb_i0          (wb_i0),
    .wb_q0          (wb_q0),
    .wb_i1          (wb_i1),
    .wb_q1          (wb_q1),
    .rot_valid      (working_out.rot_valid),
    .rot_sym        (working_out.rot_sym),
    .rot_i0         (working_out.rot_i0),
    .rot_q0         (working_out.rot_q0),
    .rot_i1         (working_out.rot_i1),
    .rot_q1         (working_out.rot_q1),
    .pri_valid      (pri_valid),
    .pri_ready      (working_out.pri_ready),
    .pri_i0         (pri_i0),
    .pri_q0         (pri_q0),
    .pri_i1         (pri_i1),
    .pri_q1         (pri_q1),
    .acq_detect     (working_out.acq_detect),
    .acq_timing     (working_out.acq_timing),
    .acq_fail       (working_out.acq_fail),
    .acq_index      (working_out.acq_index),
    .bin_valid      (bin_valid),
    .bin_ready      (working_out.bin_ready),
    .bin_first      (bin_first),
    .bin_kind       (bin_kind),
    .bin_pol        (bin_pol),
    .bin_i0         (bin_i0),
    .bin_q0         (bin_q0),
    .bin_i1         (bin_i1),
    .bin_q1         (bin_q1),
    .eq_rd_valid    (eq_rd_valid),
    .eq_rd_ready    (working_out.eq_rd_ready),
    .eq_rd_addr     (eq_rd_addr),
    .eq_est_valid   (working_out.eq_est_valid),
    .eq_est_i00     (working_out.eq_est_i00),
    .eq_est_q00     (working_out.eq_est_q00),
    .eq_est_i01     (working_out.eq_est_i01),
    .eq_est_q01     (working_out.eq_est_q01),
    .eq_est_i10     (working_out.eq_est_i10),
    .eq_est_q10     (working_out.eq_est_q10),
    .eq_est_i11     (working_out.eq_est_i11),
    .eq_est_q11     (working_out.eq_est_q11),
    .rsmp_valid     (working_out.rsmp_valid),
    .rsmp_word      (working_out.rsmp_word),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (working_out.s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (working_out.s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (working_out.s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (working_out.s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (working_out.s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (working_out.s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (working_out.s_axil_rdata),
    .s_axil_rresp   (working_out.s_axil_rresp),
    .irq            (working_out.irq)
  );

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam int PRI = 0;
  localparam int WB  = 1;
  localparam int BIN = 2;
  localparam int RD  = 3;

  localparam int MAX_SHOWN     = 20;
  localparam int GATE_TIMEOUT  = 6000;
  localparam int STALL_LIMIT   = 8000;
  localparam int AXI_TIMEOUT   = 10000;
  localparam int RESET_CYCLES  = 40;
  localparam int TRAINING_BINS = 2048;
  localparam int PILOT_BINS    = 64;

  // Repaired windows, in clk_core edges after a wb_end at edge E or in cycles
  localparam int END_EDGES    = 2;   // readies masked and lanes idle, as the repaired end is at E+1, 1.0's at E+2
  localparam int READ_EDGES   = 3;   // eq_rd_ready masked and reads idle, as 1.0 follows its estimator an edge later
  localparam int IRQ_EDGES    = 4;   // irq masked, as END is set an edge earlier and irq is registered on clk_cfg
  localparam int AXI_EDGES    = 6;   // no AXI access, as STATUS and EVENTS change an edge earlier
  localparam int QUIET_CYCLES = 32;  // no primary sample ahead of an end, so that no detection meets it
  localparam int READ_CLEAR   = 12;  // no training first bin after a read, so that the read is answered first
  localparam int ABORT_SETTLE = 8;   // primary samples and bins wait after CTRL.ABORT until it reaches the core

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_CTRL       = 12'h004;
  localparam logic [11:0] A_STATUS     = 12'h008;
  localparam logic [11:0] A_EVENTS     = 12'h00C;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] A_DETECT     = 12'h014;
  localparam logic [11:0] A_POWER_MIN  = 12'h018;
  localparam logic [11:0] A_TIMING_MIN = 12'h01C;
  localparam logic [11:0] A_DRIFT      = 12'h038;
  localparam logic [11:0] A_ACQ_FREQ   = 12'h040;
  localparam logic [11:0] A_ACQ_TIMING = 12'h044;
  localparam logic [11:0] A_PHASE      = 12'h048;
  localparam logic [11:0] A_SLOPE      = 12'h04C;
  localparam logic [11:0] A_PILOT      = 12'h400;

  // ------------------------------------------------------------------
  // Run settings and case data
  // ------------------------------------------------------------------

  real         period_ns  = 0.941176;
  real         half_ns    = 0.470588;
  int unsigned seed       = 1;
  int          max_cycles = 500000;
  string       case_list  = "";

  string       case_name     [$];
  int          case_first    [$];
  int          case_packets  [$];

  int          key_case  [$];
  string       key_name  [$];
  string       key_value [$];

  int          cfg_case   [$];
  int          cfg_packet [$];
  logic [11:0] cfg_addr   [$];
  logic [31:0] cfg_data   [$];

  logic [47:0] pri_vec [$];
  logic [50:0] wb_vec  [$];
  logic [67:0] bin_vec [$];
  logic [10:0] rd_vec  [$];

  // packets of every case, indexed globally
  int pk_in_base [$][4];
  int pk_in_n    [$][4];
  int pk_est     [$];
  int pk_acq     [$];
  int pk_rsmp    [$];
  int pk_mark    [$];

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  int          cycle      = 0;
  bit          armed      = 1'b0;
  int          compared   = 0;
  bit          finishing  = 1'b0;
  int unsigned rng        = 1;
  string       episode    = "power-up";
  bit          in_random  = 1'b0;

  // lanes
  logic [67:0] pri_items [$];
  logic [67:0] wb_items  [$];
  logic [67:0] bin_items [$];
  logic [67:0] rd_items  [$];
  int          lane_pos        [4] = '{0, 0, 0, 0};
  int          lane_gen        [4] = '{0, 0, 0, 0};
  int          offer_gen       [4] = '{0, 0, 0, 0};
  bit          lane_reload     [4] = '{0, 0, 0, 0};
  bit          lane_force      [4] = '{0, 0, 0, 0};
  int          lane_hold_until [4] = '{0, 0, 0, 0};
  int          gap_pct         [4] = '{20, 20, 20, 20};
  int          gap_max         [4] = '{6, 6, 6, 6};
  int          gap_left        [4] = '{0, 0, 0, 0};
  bit          offer_valid     [4] = '{0, 0, 0, 0};
  logic [67:0] offer_data      [4];
  bit          gate_wb         = 1'b0;
  int          mark_pos        = -1;
  bit          mark_free       = 1'b1;
  bit          end_free        = 1'b1;
  int          last_transfer   = 0;
  int          last_taken      [4] = '{-1000, -1000, -1000, -1000};
  int          last_mark       = -1000;
  bit          hs_now          [4] = '{0, 0, 0, 0};
  int          end_quiet_at    = -1;
  int          train_read_at   = -1;
  int          end_edge        = -1000;
  bit          end_ready       = 1'b0;
  bit          end_counted     = 1'b0;
  int          abort_hold      = 0;
  bit          core_reset_seen = 1'b0;

  // repaired windows, reached and kept out
  int          n_end_edges     = 0;
  int          n_end_held      = 0;
  int          n_end_masked    = 0;
  int          n_mark_end      = 0;
  int          n_end_quiet     = 0;
  int          n_abort_quiet   = 0;
  int          n_train_data    = 0;
  int          n_train_read    = 0;
  int          n_reset_waits   = 0;
  int          n_core_resets   = 0;
  int          n_abort_writes  = 0;

  // outputs of release 1.0, counted
  longint      taken           [4] = '{0, 0, 0, 0};
  int          n_detect        = 0;
  int          n_detect_random = 0;
  int          n_timing        = 0;
  int          n_fail          = 0;
  int          n_rot           = 0;
  int          n_est           = 0;
  int          n_rsmp          = 0;
  int          n_irq           = 0;
  int          n_training      = 0;
  int          n_data_syms     = 0;

  // episodes
  int          n_cases         = 0;
  int          n_packets       = 0;
  int          n_packets_end   = 0;
  int          n_packets_bins  = 0;
  int          n_packets_data  = 0;
  int          n_random        = 0;
  int          n_idle          = 0;
  int          n_cuts          = 0;
  int          n_aborts        = 0;
  int          n_stall_aborts  = 0;
  int          n_gate_timeouts = 0;

  // resets
  bit          reset_busy      = 1'b0;
  int          core_reset_gen  = 0;
  int          n_core_traffic  = 0;
  int          n_core_idle     = 0;
  int          n_cfg_open      = 0;
  int          n_cfg_idle      = 0;

  // AXI engine: one access at a time, requested by axi_access
  bit          axi_lock      = 1'b0;
  bit          axi_pending   = 1'b0;
  bit          axi_active    = 1'b0;
  bit          axi_done      = 1'b0;
  bit          axi_write     = 1'b0;
  logic [11:0] axi_addr      = '0;
  logic [31:0] axi_data      = '0;
  int          axi_hold      = 0;
  logic [31:0] axi_rdata     = '0;
  logic [1:0]  axi_resp      = '0;
  bit          axi_dropped   = 1'b0;
  bit          axi_edge      = 1'b0;
  bit          axi_a_hs      = 1'b0;
  bit          axi_w_hs      = 1'b0;
  bit          axi_r_hs      = 1'b0;
  logic [31:0] axi_edge_data = '0;
  logic [1:0]  axi_edge_resp = '0;
  int          cfg_low_edge  = -1;
  int          engine_first  = -1;
  bit          engine_a_done = 1'b0;
  bit          engine_w_done = 1'b0;
  int          engine_w_lag  = 0;
  int          engine_waited = 0;
  int          n_writes      = 0;
  int          n_reads       = 0;
  int          n_slverr      = 0;
  int          n_dropped     = 0;
  int          n_axi_timeout = 0;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // clk_cfg toggles on every rising edge of clk_core, so both rise together
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(half_ns);
      clk_core = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int below(int n);
    if (n <= 1) return 0;
    return int'(next_random() % n);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [67:0] junk68();
    return {4'(next_random()), next_random(), next_random()};
  endfunction

  // a signed sample of up to 2^bits in magnitude, as a 16-bit field
  function automatic logic [15:0] sample(int bits);
    int span;
    span = 1 << bits;
    return 16'(below(2 * span) - span);
  endfunction

  // ------------------------------------------------------------------
  // Port comparison
  // ------------------------------------------------------------------

  int shown = 0;

  function automatic void check_port(string name, logic [31:0] working, logic [31:0] released);
    if (working === released) return;
    shown++;
    if (shown <= MAX_SHOWN)
      $display("LOCKSTEP MISMATCH cycle %0d: port %s is 0x%0h in the working RTL, 0x%0h in release 1.0", cycle,
               name, working, released);
  endfunction

  // a port left out on the given edges after a wb_end, no lane offering there
  function automatic void check_ready(string name, logic working, logic released, int since_end, int edges);
    if (working === released) return;
    if (since_end >= 1 && since_end <= edges) begin
      n_end_masked++;
      return;
    end
    check_port(name, 32'(working), 32'(released));
  endfunction

  function automatic void compare_ports(int since_end);
    check_port("scan_out",       32'(working_out.scan_out),       32'(release_out.scan_out));
    check_ready("wb_ready",     working_out.wb_ready,     release_out.wb_ready, since_end, END_EDGES);
    check_port("rot_valid",      32'(working_out.rot_valid),      32'(release_out.rot_valid));
    check_port("rot_sym",        32'(working_out.rot_sym),        32'(release_out.rot_sym));
    check_port("rot_i0",         32'(working_out.rot_i0),         32'(release_out.rot_i0));
    check_port("rot_q0",         32'(working_out.rot_q0),         32'(release_out.rot_q0));
    check_port("rot_i1",         32'(working_out.rot_i1),         32'(release_out.rot_i1));
    check_port("rot_q1",         32'(working_out.rot_q1),         32'(release_out.rot_q1));
    check_ready("pri_ready",    working_out.pri_ready,    release_out.pri_ready, since_end, END_EDGES);
    check_port("acq_detect",     32'(working_out.acq_detect),     32'(release_out.acq_detect));
    check_port("acq_timing",     32'(working_out.acq_timing),     32'(release_out.acq_timing));
    check_port("acq_fail",       32'(working_out.acq_fail),       32'(release_out.acq_fail));
    check_port("acq_index",      32'(working_out.acq_index),      32'(release_out.acq_index));
    check_ready("bin_ready",    working_out.bin_ready,    release_out.bin_ready, since_end, END_EDGES);
    check_ready("eq_rd_ready",  working_out.eq_rd_ready,  release_out.eq_rd_ready, since_end, READ_EDGES);
    check_port("eq_est_valid",   32'(working_out.eq_est_valid),   32'(release_out.eq_est_valid));
    check_port("eq_est_i00",     32'(working_out.eq_est_i00),     32'(release_out.eq_est_i00));
    check_port("eq_est_q00",     32'(working_out.eq_est_q00),     32'(release_out.eq_est_q00));
    check_port("eq_est_i01",     32'(working_out.eq_est_i01),     32'(release_out.eq_est_i01));
    check_port("eq_est_q01",     32'(working_out.eq_est_q01),     32'(release_out.eq_est_q01));
    check_port("eq_est_i10",     32'(working_out.eq_est_i10),     32'(release_out.eq_est_i10));
    check_port("eq_est_q10",     32'(working_out.eq_est_q10),     32'(release_out.eq_est_q10));
    check_port("eq_est_i11",     32'(working_out.eq_est_i11),     32'(release_out.eq_est_i11));
    check_port("eq_est_q11",     32'(working_out.eq_est_q11),     32'(release_out.eq_est_q11));
    check_port("rsmp_valid",     32'(working_out.rsmp_valid),     32'(release_out.rsmp_valid));
    check_port("rsmp_word",      32'(working_out.rsmp_word),      32'(release_out.rsmp_word));
    check_port("s_axil_awready", 32'(working_out.s_axil_awready), 32'(release_out.s_axil_awready));
    check_port("s_axil_wready",  32'(working_out.s_axil_wready),  32'(release_out.s_axil_wready));
    check_port("s_axil_bvalid",  32'(working_out.s_axil_bvalid),  32'(release_out.s_axil_bvalid));
    check_port("s_axil_bresp",   32'(working_out.s_axil_bresp),   32'(release_out.s_axil_bresp));
    check_port("s_axil_arready", 32'(working_out.s_axil_arready), 32'(release_out.s_axil_arready));
    check_port("s_axil_rvalid",  32'(working_out.s_axil_rvalid),  32'(release_out.s_axil_rvalid));
    check_port("s_axil_rdata",   32'(working_out.s_axil_rdata),   32'(release_out.s_axil_rdata));
    check_port("s_axil_rresp",   32'(working_out.s_axil_rresp),   32'(release_out.s_axil_rresp));
    check_ready("irq",          working_out.irq,          release_out.irq, since_end, IRQ_EDGES);
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s (%s)", cycle, text, episode);
  endfunction

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  int load_errors = 0;

  function automatic void load_error(string text);
    load_errors++;
    $display("ERROR: %s", text);
  endfunction

  function automatic string trim(string line);
    int first;
    int last;
    first = 0;
    last  = line.len() - 1;
    while (first <= last && (line[first] == " " || line[first] == "\t")) first++;
    while (last >= first && (line[last] == " " || line[last] == "\t" || line[last] == "\n" || line[last] == "\r"))
      last--;
    if (last < first) return "";
    return line.substr(first, last);
  endfunction

  function automatic void split(string line, ref string words[$]);
    int start;
    words.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\t") begin
        if (start >= 0) words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic logic [31:0] hex_word(string word);
    if (word.len() > 2 && (word.substr(0, 1) == "0x" || word.substr(0, 1) == "0X"))
      word = word.substr(2, word.len() - 1);
    return word.atohex();
  endfunction

  function automatic int number(string word);
    if (word.len() > 1 && word[0] == "-") return -word.substr(1, word.len() - 1).atoi();
    return word.atoi();
  endfunction

  // lines that are neither blank nor comments
  function automatic int read_lines(string path, ref string lines[$]);
    int    fd;
    string line;
    lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      load_error($sformatf("cannot open %s", path));
      return -1;
    end
    while ($fgets(line, fd) != 0) begin
      line = trim(line);
      if (line.len() == 0 || line[0] == "#") continue;
      lines.push_back(line);
    end
    $fclose(fd);
    return lines.size();
  endfunction

  // numbers after the packet number of the first line of key for packet p of case c
  function automatic bit key_numbers(int c, string key, int p, ref int values[$]);
    string words[$];
    values.delete();
    foreach (key_name[i]) begin
      if (key_case[i] != c || key_name[i] != key) continue;
      split(key_value[i], words);
      if (words.size() == 0 || number(words[0]) != p) continue;
      for (int w = 1; w < words.size(); w++) values.push_back(number(words[w]));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // writes listed under key for packet p of case c, as address and data
  function automatic void key_writes(int c, string key, int p, ref logic [11:0] addrs[$], ref logic [31:0] datas[$]);
    string words[$];
    foreach (key_name[i]) begin
      if (key_case[i] != c || key_name[i] != key) continue;
      split(key_value[i], words);
      if (words.size() != 3 || number(words[0]) != p) continue;
      addrs.push_back(12'(hex_word(words[1])));
      datas.push_back(hex_word(words[2]));
    end
  endfunction

  function automatic void load_case(string dir);
    string lines[$];
    string words[$];
    logic [11:0] a, b, d, e;
    logic [15:0] f, g, h, k;
    logic [3:0]  flags;
    int c;
    int n;
    int first;
    int in_base [4];

    c = case_name.size();
    first = pk_est.size();
    in_base = '{pri_vec.size(), wb_vec.size(), bin_vec.size(), rd_vec.size()};
    case_name.push_back(dir);
    case_first.push_back(first);

    void'(read_lines({dir, "/case.txt"}, lines));
    foreach (lines[i]) begin
      int at;
      at = -1;
      for (int j = 0; j < lines[i].len(); j++) if (at < 0 && lines[i][j] == "=") at = j;
      if (at <= 0) begin
        load_error($sformatf("%s/case.txt: bad line '%s'", dir, lines[i]));
        continue;
      end
      key_case.push_back(c);
      key_name.push_back(trim(lines[i].substr(0, at - 1)));
      key_value.push_back(at + 1 < lines[i].len() ? trim(lines[i].substr(at + 1, lines[i].len() - 1)) : "");
    end

    void'(read_lines({dir, "/pri.hex"}, lines));
    foreach (lines[i]) begin
      n = $sscanf(lines[i], "%h %h %h %h", a, b, d, e);
      if (n != 4) load_error($sformatf("%s/pri.hex: bad line '%s'", dir, lines[i]));
      pri_vec.push_back({a, b, d, e});
    end

    void'(read_lines({dir, "/wb.hex"}, lines));
    foreach (lines[i]) begin
      n = $sscanf(lines[i], "%h %h %h %h %h", flags, a, b, d, e);
      if (n != 5) load_error($sformatf("%s/wb.hex: bad line '%s'", dir, lines[i]));
      wb_vec.push_back({flags[2:0], a, b, d, e});
    end

    void'(read_lines({dir, "/bin.hex"}, lines));
    foreach (lines[i]) begin
      n = $sscanf(lines[i], "%h %h %h %h %h", flags, f, g, h, k);
      if (n != 5) load_error($sformatf("%s/bin.hex: bad line '%s'", dir, lines[i]));
      bin_vec.push_back({flags, f, g, h, k});
    end

    void'(read_lines({dir, "/rd.hex"}, lines));
    foreach (lines[i]) begin
      n = $sscanf(lines[i], "%h", a);
      if (n != 1) load_error($sformatf("%s/rd.hex: bad line '%s'", dir, lines[i]));
      rd_vec.push_back(a[10:0]);
    end

    void'(read_lines({dir, "/config.txt"}, lines));
    foreach (lines[i]) begin
      split(lines[i], words);
      if (words.size() == 3 && words[0] == "W") begin
        cfg_case.push_back(c);
        cfg_packet.push_back(-1);
        cfg_addr.push_back(12'(hex_word(words[1])));
        cfg_data.push_back(hex_word(words[2]));
      end else if (words.size() == 5 && words[0] == "P" && words[2] == "W") begin
        cfg_case.push_back(c);
        cfg_packet.push_back(number(words[1]));
        cfg_addr.push_back(12'(hex_word(words[3])));
        cfg_data.push_back(hex_word(words[4]));
      end else begin
        load_error($sformatf("%s/config.txt: bad line '%s'", dir, lines[i]));
      end
    end

    // packets.txt: npri nwb nbin nrd nrot nest nacq nrsmp
    void'(read_lines({dir, "/packets.txt"}, lines));
    foreach (lines[i]) begin
      int count [8];
      int mark;
      n = $sscanf(lines[i], "%d %d %d %d %d %d %d %d", count[0], count[1], count[2], count[3], count[4], count[5],
                  count[6], count[7]);
      if (n != 8) begin
        load_error($sformatf("%s/packets.txt: bad line '%s'", dir, lines[i]));
        continue;
      end
      mark = -1;
      for (int j = 0; j < count[1] && in_base[WB] + j < wb_vec.size(); j++)
        if (mark < 0 && wb_vec[in_base[WB] + j][48] && !wb_vec[in_base[WB] + j][49]) mark = j;
      pk_in_base.push_back(in_base);
      pk_in_n.push_back('{count[0], count[1], count[2], count[3]});
      pk_est.push_back(count[5]);
      pk_acq.push_back(count[6]);
      pk_rsmp.push_back(count[7]);
      pk_mark.push_back(mark);
      for (int l = 0; l < 4; l++) in_base[l] += count[l];
    end
    case_packets.push_back(pk_est.size() - first);

    if (in_base[PRI] != pri_vec.size() || in_base[WB] != wb_vec.size() || in_base[BIN] != bin_vec.size() ||
        in_base[RD] != rd_vec.size())
      load_error($sformatf("%s/packets.txt: input counts differ from the files", dir));
    if (case_packets[c] == 0) load_error($sformatf("%s holds no packet", dir));
  endfunction

  function automatic void load_cases();
    string lines[$];
    if (case_list == "") begin
      load_error("no +case_list=FILE given");
      return;
    end
    void'(read_lines(case_list, lines));
    foreach (lines[i]) load_case(lines[i]);
    if (case_name.size() == 0) load_error($sformatf("%s names no case", case_list));
  endfunction

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------

  function automatic int lane_size(int lane);
    case (lane)
      PRI:     return pri_items.size();
      WB:      return wb_items.size();
      BIN:     return bin_items.size();
      default: return rd_items.size();
    endcase
  endfunction

  function automatic logic [67:0] lane_item(int lane, int index);
    case (lane)
      PRI:     return pri_items[index];
      WB:      return wb_items[index];
      BIN:     return bin_items[index];
      default: return rd_items[index];
    endcase
  endfunction

  function automatic bit lane_empty(int lane);
    return lane_pos[lane] >= lane_size(lane);
  endfunction

  function automatic bit lanes_empty();
    for (int l = 0; l < 4; l++) if (!lane_empty(l)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void clear_lanes();
    pri_items.delete();
    wb_items.delete();
    bin_items.delete();
    rd_items.delete();
    for (int l = 0; l < 4; l++) begin
      lane_pos[l]    = 0;
      lane_gen[l]++;
      lane_reload[l] = 1'b1;
      lane_force[l]  = 1'b0;
      gap_left[l]    = 0;
    end
    gate_wb       = 1'b0;
    last_transfer = cycle;
    mark_pos      = -1;
    mark_free     = 1'b1;
    end_free      = 1'b1;
  endfunction

  function automatic void random_gaps();
    for (int l = 0; l < 4; l++) begin
      case (below(5))
        0:       gap_pct[l] = 0;
        1:       gap_pct[l] = 10;
        2:       gap_pct[l] = 30;
        3:       gap_pct[l] = 60;
        default: gap_pct[l] = 90;
      endcase
      gap_max[l] = 1 + below(chance(80) ? 8 : 60);
    end
  endfunction

  // ------------------------------------------------------------------
  // Repaired windows
  // ------------------------------------------------------------------

  // the next wideband item is a wb_end that may go, or one already offered
  function automatic bit wb_end_next();
    logic [67:0] item;
    if (offer_valid[WB] && !hs_now[WB] && offer_data[WB][50]) return 1'b1;
    if (lane_empty(WB) || lane_force[WB]) return 1'b0;
    item = lane_item(WB, lane_pos[WB]);
    if (!item[50]) return 1'b0;
    if (gate_wb && !end_free) return 1'b0;
    return release_out.wb_ready === 1'b1;
  endfunction

  // Other lanes stay idle from a pending wb_end until edge E+2, so both
  // designs take the same transfers around the end of the packet. The
  // wideband lane waits as well, because release 1.0 still rotates a mark
  // taken at E+1 or E+2 with the ended packet's lock.
  function automatic bit held_for_end(int lane);
    if (lane_empty(lane)) return 1'b0;
    if (lane == WB && (end_ready || cycle > end_edge + END_EDGES - 1)) return 1'b0;
    if (!end_ready && cycle > end_edge + (lane == RD ? READ_EDGES : END_EDGES) - 1) return 1'b0;
    if (!end_counted) begin
      n_end_held++;
      end_counted = 1'b1;
    end
    return 1'b1;
  endfunction

  // primary samples and bins wait while a CTRL.ABORT write is under way
  function automatic bit withheld(int lane);
    if (held_for_end(lane)) return 1'b1;
    return abort_hold > 0 && (lane == PRI || lane == BIN);
  endfunction

  // A training first bin taken in smoothing or data restarts the packet,
  // which the repaired RTL does differently from release 1.0. The intake
  // of release 1.0 lags the port, so the end of training counts as well.
  function automatic bit training_in_data();
    if (u_release.est_state === 2'd2 || u_release.est_state === 2'd3) return 1'b1;
    if (u_release.u_binin.state === 2'd3 || u_release.u_binin.pass_wait === 1'b1) return 1'b1;
    return u_release.u_binin.state === 2'd2 && u_release.u_binin.words >= 12'(TRAINING_BINS - 4);
  endfunction

  // ------------------------------------------------------------------
  // Offers
  // ------------------------------------------------------------------

  function automatic bit may_offer(int lane);
    logic [67:0] item;
    if (lane_empty(lane)) return 1'b0;
    if (withheld(lane)) return 1'b0;
    if (lane_force[lane]) return 1'b1;
    if (lane_hold_until[lane] > cycle) return 1'b0;
    item = lane_item(lane, lane_pos[lane]);
    if (lane == WB && gate_wb) begin
      if (lane_pos[WB] == mark_pos && !mark_free) return 1'b0;
      if (item[50] && !end_free) return 1'b0;
    end

    // wb_end only after a quiet primary lane, so no detection meets it
    if (lane == WB && item[50]) begin
      if (cycle - last_taken[PRI] < QUIET_CYCLES) begin
        if (end_quiet_at != lane_pos[WB]) n_end_quiet++;
        end_quiet_at = lane_pos[WB];
        return 1'b0;
      end
      if (cycle - last_taken[BIN] < 4 || cycle - last_taken[RD] < 4 || axi_active) return 1'b0;
    end

    // training first bins: dropped in data, held while reads are in flight
    if (lane == BIN && item[66:64] == 3'b001) begin
      if (training_in_data()) begin
        n_train_data++;
        note("training first bin dropped in data");
        lane_pos[BIN]++;
        return may_offer(BIN);
      end
      if (cycle - last_taken[RD] <= READ_CLEAR) begin
        if (train_read_at != lane_pos[BIN]) n_train_read++;
        train_read_at = lane_pos[BIN];
        return 1'b0;
      end
    end
    if (gap_left[lane] > 0) begin
      gap_left[lane]--;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // Core edge: comparison, transfers of release 1.0 and next offers
  // ------------------------------------------------------------------

  always @(posedge clk_core) begin : core_edge
    bit valid_pin [4];
    bit ready_pin [4];
    bit hs        [4];

    cycle = cycle + 1;

    // outputs as sampled at this edge
    if (!armed && rst_core_n === 1'b1 && rst_cfg_n === 1'b1) armed = 1'b1;
    if (armed && !finishing) begin
      compared++;
      if (working_out !== release_out) compare_ports(cycle - end_edge);
      if (shown > 0) begin
        finishing = 1'b1;
        $display("LOCKSTEP FAIL: %0d output ports differ at cycle %0d (seed %0d, %s, rst_core_n %b, rst_cfg_n %b)",
                 shown, cycle, seed, episode, rst_core_n, rst_cfg_n);
        $display("last transfers: wb_end %0d, mark %0d, pri %0d, wb %0d, bin %0d, rd %0d", end_edge, last_mark,
                 last_taken[PRI], last_taken[WB], last_taken[BIN], last_taken[RD]);
        $finish;
      end
    end

    valid_pin = '{pri_valid === 1'b1, wb_valid === 1'b1, bin_valid === 1'b1, eq_rd_valid === 1'b1};
    ready_pin = '{release_out.pri_ready === 1'b1, release_out.wb_ready === 1'b1, release_out.bin_ready === 1'b1,
                  release_out.eq_rd_ready === 1'b1};

    // transfers, advancing on the handshake of release 1.0
    for (int l = 0; l < 4; l++) begin
      hs[l] = valid_pin[l] && ready_pin[l];
      hs_now[l] = hs[l];
      if (hs[l]) begin
        taken[l]++;
        last_transfer = cycle;
        last_taken[l] = cycle;
        if (offer_gen[l] == lane_gen[l] && !lane_empty(l)) begin
          if (l == BIN) begin
            logic [67:0] item;
            item = bin_items[lane_pos[BIN]];
            if (item[66:64] == 3'b001) n_training++;
            if (item[66:64] == 3'b101) n_data_syms++;
          end
          lane_pos[l]++;
          if (chance(gap_pct[l])) gap_left[l] = 1 + below(gap_max[l]);
        end
      end
    end

    // wb_end and marks as taken
    if (hs[WB] && wb_end === 1'b1) begin
      end_edge    = cycle;
      end_counted = 1'b0;
      n_end_edges++;
    end
    if (hs[WB] && wb_sym === 1'b1) last_mark = cycle;
    if (u_release.core_rst_n === 1'b0) core_reset_seen = 1'b1;
    end_ready = wb_end_next();

    // next offers; an offered item stays until it is taken or a window opens
    for (int l = 0; l < 4; l++) begin
      if (offer_valid[l] && !hs[l] && !lane_reload[l] && !withheld(l)) begin
      end else if (may_offer(l)) begin
        offer_valid[l] = 1'b1;
        offer_data[l]  = lane_item(l, lane_pos[l]);
        offer_gen[l]   = lane_gen[l];
      end else begin
        offer_valid[l] = 1'b0;
        offer_data[l]  = junk68();
      end
      lane_reload[l] = 1'b0;
    end

    // events of release 1.0
    if (release_out.acq_detect === 1'b1) begin
      n_detect++;
      if (in_random) n_detect_random++;
    end
    if (release_out.acq_timing === 1'b1) n_timing++;
    if (release_out.acq_fail === 1'b1) n_fail++;
    if (release_out.rot_valid === 1'b1) n_rot++;
    if (release_out.eq_est_valid === 1'b1) n_est++;
    if (release_out.rsmp_valid === 1'b1) n_rsmp++;
    if (release_out.irq === 1'b1) n_irq++;

    // AXI handshakes at clk_cfg edges, for the engine
    axi_edge = (clk_cfg === 1'b1);
    if (axi_edge) begin
      if (rst_cfg_n !== 1'b1) cfg_low_edge = cycle;
      axi_a_hs = (s_axil_awvalid === 1'b1 && release_out.s_axil_awready === 1'b1) ||
                 (s_axil_arvalid === 1'b1 && release_out.s_axil_arready === 1'b1);
      axi_w_hs = s_axil_wvalid === 1'b1 && release_out.s_axil_wready === 1'b1;
      axi_r_hs = (release_out.s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) ||
                 (release_out.s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1);
      axi_edge_data = release_out.s_axil_rdata;
      axi_edge_resp = axi_write ? release_out.s_axil_bresp : release_out.s_axil_rresp;
    end
  end

  always @(negedge clk_core) begin : apply_lanes
    pri_valid <= offer_valid[PRI];
    {pri_i0, pri_q0, pri_i1, pri_q1} <= offer_data[PRI][47:0];
    wb_valid <= offer_valid[WB];
    {wb_end, wb_kind, wb_sym, wb_i0, wb_q0, wb_i1, wb_q1} <= offer_data[WB][50:0];
    bin_valid <= offer_valid[BIN];
    {bin_pol, bin_kind, bin_first, bin_i0, bin_q0, bin_i1, bin_q1} <= offer_data[BIN];
    eq_rd_valid <= offer_valid[RD];
    eq_rd_addr <= offer_data[RD][10:0];
  end

  // ------------------------------------------------------------------
  // AXI4-Lite engine
  // ------------------------------------------------------------------

  // sole driver of the AXI inputs, with junk address and data between accesses
  always @(negedge clk_core) begin : axi_engine
    s_axil_wstrb = 4'(next_random());

    if (axi_active && axi_edge) begin
      if (engine_first < 0 && (axi_a_hs || axi_w_hs)) engine_first = cycle;
      if (axi_a_hs) begin
        engine_a_done  = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_arvalid = 1'b0;
      end
      if (axi_w_hs) begin
        engine_w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (axi_r_hs) begin
        axi_active = 1'b0;
        axi_rdata  = axi_write ? 32'h0 : axi_edge_data;
        axi_resp   = axi_edge_resp;
        axi_done   = 1'b1;
      end else if (engine_first >= 0 && engine_first <= cfg_low_edge + 4 && cycle >= cfg_low_edge + 6) begin
        // The AXI readies fall two clk_cfg edges after rst_cfg_n is first sampled low and the logic resets on
        // the third, so an access taken up to the second edge is dropped without a response.
        axi_active  = 1'b0;
        axi_dropped = 1'b1;
        axi_done    = 1'b1;
      end else begin
        if (!engine_w_done && !s_axil_wvalid && axi_write) begin
          if (engine_w_lag > 0) engine_w_lag--;
          if (engine_w_lag == 0) s_axil_wvalid = 1'b1;
        end
        if (axi_hold > 0) axi_hold--;
        engine_waited++;
        if (engine_waited > AXI_TIMEOUT) begin
          note($sformatf("AXI access to 0x%h (write %0d) unanswered after %0d clk_cfg cycles (address %0d, data %0d)",
                         axi_addr, axi_write, AXI_TIMEOUT, engine_a_done, engine_w_done));
          axi_active  = 1'b0;
          axi_dropped = 1'b1;
          axi_done    = 1'b1;
          n_axi_timeout++;
        end
      end
    end

    if (!axi_active && axi_pending && !end_ready && cycle > end_edge + AXI_EDGES) begin
      axi_pending   = 1'b0;
      axi_active    = 1'b1;
      axi_dropped   = 1'b0;
      engine_first  = -1;
      engine_a_done = 1'b0;
      engine_w_done = !axi_write;
      engine_waited = 0;
      engine_w_lag  = (axi_write && chance(25)) ? 1 + below(3) : 0;
      if (axi_write) begin
        s_axil_awaddr  = axi_addr;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = axi_data;
        s_axil_wvalid  = engine_w_lag == 0;
        s_axil_arvalid = 1'b0;
      end else begin
        s_axil_araddr  = axi_addr;
        s_axil_arvalid = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
      end
    end

    if (axi_active) begin
      s_axil_bready = axi_write && axi_hold == 0;
      s_axil_rready = !axi_write && axi_hold == 0;
      if (!s_axil_awvalid) s_axil_awaddr = 12'(next_random());
      if (!s_axil_arvalid) s_axil_araddr = 12'(next_random());
      if (!s_axil_wvalid && engine_w_done) s_axil_wdata = next_random();
    end else begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready  = 1'b0;
      s_axil_rready  = 1'b0;
      s_axil_awaddr  = 12'(next_random());
      s_axil_araddr  = 12'(next_random());
      s_axil_wdata   = next_random();
    end
  end

  // one access through the engine, with the response ready held back hold clk_cfg cycles
  task automatic axi_access(input bit write, input logic [11:0] addr, input logic [31:0] data, input int hold,
                            output logic [31:0] rdata, output logic [1:0] resp, output bit dropped);
    bit abort;
    while (axi_lock) @(negedge clk_core);
    axi_lock    = 1'b1;

    // A detection or a training begin that meets an abort is ordered
    // differently by the repaired RTL. Primary samples stop QUIET_CYCLES
    // ahead of the write, bins a few cycles ahead, and both wait until the
    // abort has settled.
    abort = write && addr[11:2] == A_CTRL[11:2] && data[1];
    if (abort) begin
      n_abort_writes++;
      abort_hold++;
      if (cycle - last_taken[PRI] < QUIET_CYCLES || cycle - last_taken[BIN] < 4) n_abort_quiet++;
      while (cycle - last_taken[PRI] < QUIET_CYCLES || cycle - last_taken[BIN] < 4) @(negedge clk_core);
    end

    axi_write   = write;
    axi_addr    = addr;
    axi_data    = data;
    axi_hold    = hold;
    axi_done    = 1'b0;
    axi_pending = 1'b1;
    while (!axi_done) @(negedge clk_core);
    rdata   = axi_rdata;
    resp    = axi_resp;
    dropped = axi_dropped;
    if (dropped) n_dropped++;
    else if (write) n_writes++;
    else n_reads++;
    if (!dropped && resp == 2'b10) n_slverr++;
    if (abort) begin
      core_cycles(ABORT_SETTLE);
      abort_hold--;
    end
    axi_lock = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic [1:0]  resp;
    bit          dropped;
    axi_access(1'b1, addr, data, chance(20) ? below(4) : 0, rdata, resp, dropped);
  endtask

  task automatic read_reg(input logic [11:0] addr);
    logic [31:0] rdata;
    logic [1:0]  resp;
    bit          dropped;
    axi_access(1'b0, addr, 32'h0, chance(20) ? below(4) : 0, rdata, resp, dropped);
  endtask

  // lanes that wait for ever, for example on a data mark after an abort, are let go by another abort
  task automatic stall_abort();
    logic [31:0] status;
    logic [31:0] events;
    logic [1:0]  resp;
    bit          dropped;
    axi_access(1'b0, A_STATUS, 32'h0, 0, status, resp, dropped);
    axi_access(1'b0, A_EVENTS, 32'h0, 0, events, resp, dropped);
    note($sformatf("no transfer for %0d cycles, items left pri %0d wb %0d bin %0d rd %0d, STATUS 0x%0h EVENTS 0x%0h",
                   cycle - last_transfer, lane_size(PRI) - lane_pos[PRI], lane_size(WB) - lane_pos[WB],
                   lane_size(BIN) - lane_pos[BIN], lane_size(RD) - lane_pos[RD], status, events));
    write_reg(A_CTRL, 32'h3);
    n_stall_aborts++;
  endtask

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  function automatic logic [31:0] reset_value(logic [11:0] addr);
    case (addr)
      12'h004: return 32'h0000_0001;
      12'h014: return 32'h0000_2064;
      12'h018: return 32'd16;
      12'h01C: return 32'd192;
      12'h020: return 32'h0101_01FE;
      12'h028: return 32'h07FA_0006;
      12'h02C: return 32'h0402_03FE;
      12'h030: return 32'd196656;
      12'h034: return 32'h0040_0400;
      12'h038: return 32'd2;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [11:0] register_address();
    int index;
    index = below(20);
    if (index < 15) return 12'(4 * index);
    if (index < 19) return A_ACQ_FREQ + 12'(4 * (index - 15));
    return A_PILOT + 12'(4 * below(64));
  endfunction

  // values that differ from reset, mostly within each field's useful range
  function automatic logic [31:0] config_value(logic [11:0] addr);
    if (chance(15)) return next_random();
    case (addr)
      A_CTRL:       return chance(85) ? 32'h1 : 32'h0;
      A_IRQ_ENABLE: return 32'(next_random());
      A_DETECT:     return {16'h0, 8'(below(48)), 8'(chance(50) ? below(16) : below(256))};
      A_POWER_MIN:  return chance(60) ? 32'(below(40)) : 32'(16'(next_random()));
      A_TIMING_MIN: return chance(60) ? 32'(below(200)) : 32'(10'(next_random()));
      12'h020:      return {6'h0, 10'(next_random()), 6'h0, 10'(next_random())};
      12'h024:      return {6'h0, 10'(below(64) - 32), 6'h0, 10'(below(256) - 128)};
      12'h028:      return {5'h0, 11'(1900 + below(148)), 5'h0, 11'(below(120))};
      12'h02C:      return {5'h0, 11'(1024 + below(40)), 5'h0, 11'(984 + below(40))};
      12'h030:      return chance(50) ? 32'(196656 + below(4096) - 2048) : 32'(24'(next_random()));
      12'h034:      return next_random();
      A_DRIFT:      return 32'(below(8));
      default:      return next_random();
    endcase
  endfunction

  function automatic logic [31:0] pilot_value();
    return {15'h0, 1'(next_random()), 5'h0, 11'(next_random())};
  endfunction

  task automatic restore_defaults();
    for (int a = 4; a < 12'h03C; a += 4)
      if (a != A_STATUS && a != A_EVENTS) write_reg(12'(a), reset_value(12'(a)));
  endtask

  task automatic apply_config(int c, int p);
    for (int i = 0; i < cfg_case.size(); i++)
      if (cfg_case[i] == c && cfg_packet[i] == p) write_reg(cfg_addr[i], cfg_data[i]);
  endtask

  task automatic end_reads();
    read_reg(A_STATUS);
    read_reg(A_EVENTS);
    read_reg(A_ACQ_FREQ);
    read_reg(A_ACQ_TIMING);
    read_reg(A_PHASE);
    read_reg(A_SLOPE);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  function automatic bit traffic();
    return pri_valid === 1'b1 || wb_valid === 1'b1 || bin_valid === 1'b1 || eq_rd_valid === 1'b1 || !lanes_empty();
  endfunction

  task automatic core_cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  // assert at this falling edge or the next, so that both clk_cfg phases occur
  task automatic reset_core(int hold);
    while (reset_busy) @(negedge clk_core);
    reset_busy = 1'b1;
    if (chance(50)) @(negedge clk_core);
    if (traffic()) n_core_traffic++;
    else n_core_idle++;
    note($sformatf("rst_core_n low for %0d cycles, lanes %s", hold, traffic() ? "busy" : "idle"));
    assert_core_reset();
    core_cycles(hold);
    if (chance(50)) @(negedge clk_core);
    rst_core_n = 1'b1;
    reset_busy = 1'b0;
  endtask

  // A core reset that meets a core-side access is granted late. Release
  // 1.0 then loses a short pulse and enters on the grant, the repaired RTL
  // holds the request and enters an edge later. The pin therefore falls
  // only with no access open, and none starts until the core is in reset.
  task automatic assert_core_reset();
    n_core_resets++;
    if (axi_lock) n_reset_waits++;
    while (axi_lock) @(negedge clk_core);
    axi_lock = 1'b1;
    rst_core_n = 1'b0;
    core_reset_seen = 1'b0;
    core_reset_gen++;
    fork
      begin
        while (!core_reset_seen) @(negedge clk_core);
        axi_lock = 1'b0;
      end
    join_none
  endtask

  task automatic reset_cfg(int hold);
    while (reset_busy) @(negedge clk_core);
    reset_busy = 1'b1;
    if (chance(50)) @(negedge clk_core);
    if (axi_active) n_cfg_open++;
    else n_cfg_idle++;
    note($sformatf("rst_cfg_n low for %0d cycles, AXI %s", hold, axi_active ? "busy" : "idle"));
    rst_cfg_n = 1'b0;
    core_cycles(hold);
    if (chance(50)) @(negedge clk_core);
    rst_cfg_n = 1'b1;
    reset_busy = 1'b0;
  endtask

  task automatic power_up();
    int core_at;
    int cfg_at;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    core_at = 8 + below(40);
    cfg_at  = 8 + below(40);
    for (int i = 0; i <= 48; i++) begin
      @(negedge clk_core);
      if (i == core_at) rst_core_n = 1'b1;
      if (i == cfg_at) rst_cfg_n = 1'b1;
    end
  endtask

  // each domain alone, in turn, at random times, in traffic or while idle
  task automatic reset_driver();
    bit core;
    int spacing;
    core = chance(50);
    spacing = max_cycles / 10;
    forever begin
      int hold;
      int waited;
      core_cycles(spacing / 2 + below(spacing));
      waited = 0;
      hold = chance(20) ? 1 + below(3) : 4 + below(80);
      case (below(3))
        0: if (core) begin
             while (!traffic() && waited < 20000) begin
               @(negedge clk_core);
               waited++;
             end
             reset_core(hold);
           end else begin
             cfg_reset_with_access(register_address(), below(16), hold);
           end
        1: begin
             while ((core ? traffic() : axi_lock) && waited < 20000) begin
               @(negedge clk_core);
               waited++;
             end
             if (core) reset_core(hold);
             else reset_cfg(hold);
           end
        default: if (core) reset_core(hold);
                 else reset_cfg(hold);
      endcase
      core = !core;
    end
  endtask

  // ------------------------------------------------------------------
  // Register traffic beside the lanes
  // ------------------------------------------------------------------

  task automatic axi_traffic();
    logic [11:0] addr;
    forever begin
      core_cycles(20 + below(chance(50) ? 200 : 3000));
      addr = register_address();
      case (below(20))
        0, 1, 2, 3, 4, 5, 6:
          read_reg(addr);
        7, 8:
          read_reg(12'(next_random()));
        9, 10, 11, 12:
          if (addr < A_ACQ_FREQ) write_reg(addr, config_value(addr));
          else read_reg(addr);
        13:
          write_reg(addr, reset_value(addr));
        14:
          write_reg(A_EVENTS, 32'(next_random()));
        15:
          write_reg(A_PILOT + 12'(4 * below(64)), pilot_value());
        16:
          write_reg(12'(next_random()), next_random());
        17:
          write_reg(A_IRQ_ENABLE, next_random());
        18:
          if (chance(5)) begin
            note("CTRL.ABORT");
            write_reg(A_CTRL, 32'h3);
            n_aborts++;
          end else begin
            write_reg(A_CTRL, chance(80) ? 32'h1 : 32'h0);
          end
        default:
          write_reg(12'(below(4) == 0 ? A_ID : A_ACQ_FREQ + 12'(4 * below(4))), next_random());
      endcase
    end
  endtask

  // ------------------------------------------------------------------
  // Case packets
  // ------------------------------------------------------------------

  function automatic void load_packet(int k);
    clear_lanes();
    for (int i = 0; i < pk_in_n[k][PRI]; i++) pri_items.push_back(68'(pri_vec[pk_in_base[k][PRI] + i]));
    for (int i = 0; i < pk_in_n[k][WB]; i++) wb_items.push_back(68'(wb_vec[pk_in_base[k][WB] + i]));
    for (int i = 0; i < pk_in_n[k][BIN]; i++) bin_items.push_back(bin_vec[pk_in_base[k][BIN] + i]);
    for (int i = 0; i < pk_in_n[k][RD]; i++) rd_items.push_back(68'(rd_vec[pk_in_base[k][RD] + i]));
    gate_wb   = 1'b1;
    mark_pos  = pk_mark[k];
    mark_free = pk_acq[k] == 0;
    end_free  = 1'b0;
  endfunction

  // a core reset after the given bin, with every lane offering, and the next packet offered through it
  task automatic cut_at_bin(int c, int p);
    for (int l = 0; l < 4; l++) lane_force[l] = !lane_empty(l);
    core_cycles(2);
    while (reset_busy) @(negedge clk_core);
    reset_busy = 1'b1;
    n_core_traffic++;
    note($sformatf("rst_core_n low after bin %0d", lane_pos[BIN]));
    assert_core_reset();
    core_cycles(6);
    if (p + 1 < case_packets[c]) begin
      fork
        apply_config(c, p + 1);
      join_none
      load_packet(case_first[c] + p + 1);
      for (int l = 0; l < 4; l++) lane_force[l] = !lane_empty(l);
    end else begin
      clear_lanes();
    end
    core_cycles(RESET_CYCLES);
    rst_core_n = 1'b1;
    reset_busy = 1'b0;
    core_cycles(4);
    for (int l = 0; l < 4; l++) lane_force[l] = 1'b0;
  endtask

  // a clk_cfg reset with an access open, its response held
  task automatic cfg_reset_with_access(logic [11:0] addr, int delay, int hold);
    logic [31:0] rdata;
    logic [1:0]  resp;
    bit          dropped;
    bit          answered;
    answered = 1'b0;
    fork
      begin
        axi_access(chance(30), addr, next_random(), 60, rdata, resp, dropped);
        answered = 1'b1;
      end
      begin
        while (!(axi_active && axi_addr == addr) && !answered) @(negedge clk_core);
        core_cycles(delay);
        reset_cfg(hold);
      end
    join
  endtask

  // a random core reset cut the packet: lanes stop now or a few cycles after the release
  task automatic after_cut();
    n_cuts++;
    if (chance(50)) clear_lanes();
    while (rst_core_n !== 1'b1 || reset_busy) @(negedge clk_core);
    core_cycles(below(24));
    clear_lanes();
  endtask

  // outcome 0 ended, 1 cut by a reset or an abort, 2 cut at a bin with packet p+1 already offered
  task automatic run_packet(int c, int p, bit offered, output int outcome);
    int          k;
    int          gen;
    int          values[$];
    logic [11:0] write_addr[$];
    logic [31:0] write_data[$];
    int          cut_bin;
    int          cfg_symbol;
    int          hold_symbol;
    int          hold_span;
    int          base_acq;
    int          base_detect;
    int          base_est;
    int          base_rsmp;
    int          base_symbols;
    longint      base_bins;
    int          pri_done_at;
    int          others_done_at;
    int          all_done_at;
    int          wb_low;
    bit          ends;

    k = case_first[c] + p;
    episode = $sformatf("case %s packet %0d", case_name[c], p);
    outcome = 0;
    if (!offered) begin
      apply_config(c, p);
      write_reg(A_EVENTS, 32'hFF);
      load_packet(k);
    end
    n_packets++;
    note("packet starts");
    random_gaps();
    if (chance(30)) for (int l = 0; l < 4; l++) gap_pct[l] = 0;

    cut_bin     = key_numbers(c, "reset_core_at_bin", p, values) ? values[0] : -1;
    cfg_symbol  = key_numbers(c, "reset_cfg_at_data_symbol", p, values) ? values[0] : -1;
    hold_symbol = -1;
    hold_span   = 0;
    if (key_numbers(c, "hold_bins", p, values) && values.size() >= 2) begin
      hold_symbol = values[0];
      hold_span   = values[1];
    end
    key_writes(c, "write_during_packet", p, write_addr, write_data);
    key_writes(c, "pilot_write_during_packet", p, write_addr, write_data);

    base_acq       = n_detect + n_timing + n_fail;
    base_detect    = n_detect;
    base_est       = n_est;
    base_rsmp      = n_rsmp;
    base_symbols   = n_data_syms;
    base_bins      = taken[BIN];
    pri_done_at    = -1;
    others_done_at = -1;
    all_done_at    = -1;
    wb_low         = 0;
    ends           = pk_in_n[k][WB] > 0 && wb_items.size() > 0 && wb_items[wb_items.size() - 1][50];
    gen            = core_reset_gen;

    forever begin
      int acq_seen;
      @(negedge clk_core);
      if (cycle >= max_cycles) return;
      if (core_reset_gen != gen) begin
        after_cut();
        outcome = 1;
        return;
      end

      // the front end's order rules, with time limits for configurations the case was not made for
      acq_seen = n_detect + n_timing + n_fail - base_acq;
      if (pri_done_at < 0 && lane_empty(PRI)) pri_done_at = cycle;
      if (others_done_at < 0 && lane_empty(PRI) && lane_empty(BIN) && lane_empty(RD)) others_done_at = cycle;
      if (!mark_free && (acq_seen >= pk_acq[k] || (pri_done_at >= 0 && cycle - pri_done_at > GATE_TIMEOUT))) begin
        mark_free = 1'b1;
        if (acq_seen < pk_acq[k]) begin
          note("first training mark offered without the acquisition's result");
          n_gate_timeouts++;
        end
      end
      if (!end_free && others_done_at >= 0) begin
        if (acq_seen >= pk_acq[k] && n_est - base_est >= pk_est[k] && n_rsmp - base_rsmp >= pk_rsmp[k]) begin
          end_free = 1'b1;
        end else if (cycle - others_done_at > GATE_TIMEOUT) begin
          note("wb_end offered without every expected output");
          end_free = 1'b1;
          n_gate_timeouts++;
        end
      end

      // the case's own events
      if (cut_bin >= 0 && lane_pos[BIN] >= cut_bin) begin
        cut_at_bin(c, p);
        outcome = (p + 1 < case_packets[c]) ? 2 : 1;
        return;
      end
      if (cfg_symbol >= 0 && n_data_syms - base_symbols > cfg_symbol) begin
        cfg_symbol = -1;
        cfg_reset_with_access(A_ID, 12, RESET_CYCLES);
      end
      if (write_addr.size() > 0 && n_detect > base_detect) begin
        while (write_addr.size() > 0) write_reg(write_addr.pop_front(), write_data.pop_front());
      end
      if (hold_symbol >= 0 && !lane_empty(BIN) && bin_items[lane_pos[BIN]][66:64] == 3'b101 &&
          n_data_syms - base_symbols == hold_symbol) begin
        lane_hold_until[BIN] = cycle + hold_span;
        hold_symbol = -1;
      end

      // the end: wb_end taken, acq_fail of a packet without wideband lines, or an abort at a mark that waits
      if (lanes_empty()) begin
        if (all_done_at < 0) all_done_at = cycle;
        wb_low = (release_out.wb_ready !== 1'b1) ? wb_low + 1 : 0;
        if (ends) begin
          n_packets_end++;
          break;
        end
        if (pk_in_n[k][WB] == 0) begin
          if (acq_seen >= pk_acq[k] || cycle - all_done_at > GATE_TIMEOUT) break;
        end else if (wb_low >= 100 || cycle - all_done_at > 3000) begin
          write_reg(A_CTRL, 32'h3);
          n_aborts++;
          break;
        end
      end else if (cycle - last_transfer > STALL_LIMIT) begin
        stall_abort();
        clear_lanes();
        outcome = 1;
        break;
      end
    end

    if (taken[BIN] > base_bins) n_packets_bins++;
    if (n_rsmp > base_rsmp) n_packets_data++;
    clear_lanes();
    core_cycles(16);
    end_reads();
    if (key_numbers(c, "reset_core_after_packet", p, values)) reset_core(RESET_CYCLES);
  endtask

  task automatic run_case(int c);
    int p;
    int outcome;
    bit offered;
    n_cases++;
    episode = $sformatf("case %s", case_name[c]);
    if (chance(60)) restore_defaults();
    write_reg(A_CTRL, 32'h1);
    apply_config(c, -1);
    p = chance(75) ? 0 : below(case_packets[c]);
    offered = 1'b0;
    while (p < case_packets[c] && cycle < max_cycles) begin
      run_packet(c, p, offered, outcome);
      offered = outcome == 2;
      p++;
    end
  endtask

  // ------------------------------------------------------------------
  // Random stretches
  // ------------------------------------------------------------------

  // primary samples in segments: noise, a 16-sample period that the detector can find, or full scale
  function automatic void random_primary(int count);
    logic [47:0] period [16];
    int kind;
    int bits;
    int left;
    kind = 0;
    bits = 4;
    left = 0;
    for (int n = 0; n < count; n++) begin
      logic [47:0] value;
      if (left == 0) begin
        kind = below(4);
        bits = 2 + below(10);
        left = 64 + below(1024);
        for (int i = 0; i < 16; i++)
          period[i] = {12'(sample(bits)), 12'(sample(bits)), 12'(sample(bits)), 12'(sample(bits))};
      end
      left--;
      case (kind)
        0: value = {12'(sample(bits)), 12'(sample(bits)), 12'(sample(bits)), 12'(sample(bits))};
        1: value = period[n % 16] + {12'(sample(2)), 12'(sample(2)), 12'(sample(2)), 12'(sample(2))};
        2: value = {12'(next_random()), 12'(next_random()), 12'(next_random()), 12'(next_random())};
        default: value = period[n % 16];
      endcase
      pri_items.push_back(68'(value));
    end
  endfunction

  // A wb_end on a mark or right behind one would release a waiting mark
  // in the repaired RTL, so such ends are left out.
  function automatic void random_wideband(int count);
    logic after_mark;
    after_mark = 1'b0;
    for (int n = 0; n < count; n++) begin
      logic sym;
      logic kind;
      logic last;
      sym  = below(48) == 0;
      kind = chance(70);
      last = below(400) == 0;
      if (last && (sym || after_mark)) begin
        last = 1'b0;
        n_mark_end++;
      end
      after_mark = sym;
      wb_items.push_back(68'({last, kind, sym, 12'(next_random()), 12'(next_random()), 12'(next_random()),
                              12'(next_random())}));
    end
  endfunction

  // two training symbols and data symbols in order, or bins of any kind
  function automatic void random_bins(int count);
    int bits;
    bits = 6 + below(10);
    if (chance(70)) begin
      int symbols;
      for (int t = 0; t < 2; t++)
        for (int w = 0; w < TRAINING_BINS; w++)
          bin_items.push_back({1'b0, 2'(t), w == 0, sample(bits), sample(bits), sample(bits), sample(bits)});
      symbols = below(16);
      for (int s = 0; s < symbols; s++) begin
        logic pol;
        pol = 1'(next_random());
        for (int w = 0; w < PILOT_BINS; w++)
          bin_items.push_back({pol, 2'd2, w == 0, sample(bits), sample(bits), sample(bits), sample(bits)});
        if (chance(5)) bin_items.push_back(junk68());
      end
    end else begin
      for (int n = 0; n < count; n++) begin
        logic [67:0] item;
        item = junk68();
        item[64] = below(64) == 0;
        bin_items.push_back(item);
      end
    end
  endfunction

  task automatic run_random();
    int length;
    int start;
    int gen;
    length = 4000 + below(40000);
    start  = cycle;
    n_random++;
    in_random = 1'b1;
    episode = "random data";
    note($sformatf("%0d cycles", length));
    if (chance(75)) begin
      write_reg(A_DETECT, {16'h0, 8'(below(40)), 8'(below(12))});
      write_reg(A_TIMING_MIN, 32'(below(120)));
      write_reg(A_POWER_MIN, 32'(below(32)));
      write_reg(A_CTRL, 32'h1);
    end
    clear_lanes();
    if (chance(85)) random_primary(length / (1 + below(3)));
    if (chance(60)) random_wideband(length / (1 + below(8)));
    if (chance(70)) random_bins(length / 4);
    if (chance(60)) for (int n = 0; n < length / (2 + below(16)); n++) rd_items.push_back(68'(11'(next_random())));
    random_gaps();
    gen = core_reset_gen;
    while (cycle - start < length && cycle < max_cycles && !lanes_empty()) begin
      @(negedge clk_core);
      if (core_reset_gen != gen) begin
        after_cut();
        in_random = 1'b0;
        return;
      end
      if (cycle - last_transfer > STALL_LIMIT) begin
        stall_abort();
        break;
      end
    end
    clear_lanes();
    core_cycles(8);
    in_random = 1'b0;
    if (chance(80)) begin
      write_reg(A_CTRL, 32'h3);
      n_aborts++;
    end
    core_cycles(16);
    end_reads();
  endtask

  task automatic run_idle();
    int length;
    length = 100 + below(3000);
    n_idle++;
    episode = "idle";
    note($sformatf("%0d cycles", length));
    clear_lanes();
    core_cycles(length);
  endtask

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------

  task automatic finish_run();
    string missed;
    finishing = 1'b1;
    $display("seed %0d: %0d cycles, %0d compared with every output port equal", seed, cycle, compared);
    $display("transfers of release 1.0: pri %0d wb %0d bin %0d rd %0d", taken[PRI], taken[WB], taken[BIN],
             taken[RD]);
    $display("acquisition of release 1.0: acq_detect %0d (%0d in random data), acq_timing %0d, acq_fail %0d",
             n_detect, n_detect_random, n_timing, n_fail);
    $display("other outputs of release 1.0: rot_valid %0d, eq_est_valid %0d, rsmp_valid %0d, irq high %0d cycles",
             n_rot, n_est, n_rsmp, n_irq);
    $display("bins taken: %0d first training bins, %0d first data bins", n_training, n_data_syms);
    $display("case packets: %0d in %0d case runs, %0d ended by wb_end, %0d with bins, %0d with rsmp_valid",
             n_packets, n_cases, n_packets_end, n_packets_bins, n_packets_data);
    $display("other episodes: %0d random data, %0d idle", n_random, n_idle);
    $display("packets cut by a core reset %0d, CTRL.ABORT writes %0d, aborts after a stall %0d, gates opened by time %0d",
             n_cuts, n_aborts, n_stall_aborts, n_gate_timeouts);
    $display("resets: core %0d in traffic, %0d idle; clk_cfg %0d with an access open, %0d idle",
             n_core_traffic, n_core_idle, n_cfg_open, n_cfg_idle);
    $display("AXI: %0d writes, %0d reads, %0d SLVERR, %0d dropped by a clk_cfg reset, %0d timed out",
             n_writes, n_reads, n_slverr, n_dropped, n_axi_timeout);
    $display("windows: wb_end %0d taken, %0d with lanes held, %0d ready cycles masked; ",
             n_end_edges, n_end_held, n_end_masked,
             "wb_end on or behind a mark %0d left out; ", n_mark_end,
             "detection before an end %0d wb_end and %0d of %0d aborts held; ", n_end_quiet, n_abort_quiet,
             n_abort_writes,
             "training first bins %0d dropped in data, %0d held behind reads; ", n_train_data, n_train_read,
             "core resets %0d of %0d delayed behind an AXI access", n_reset_waits, n_core_resets);

    // a run that reached too little of the design proves little, so it fails
    missed = "";
    if (n_detect == 0 || n_timing == 0 || n_fail == 0) missed = {missed, " acquisition"};
    if (n_rot == 0) missed = {missed, " rotation"};
    if (n_est == 0) missed = {missed, " estimates"};
    if (n_rsmp == 0) missed = {missed, " pilot fits"};
    if (n_core_traffic + n_core_idle == 0) missed = {missed, " core reset"};
    if (n_cfg_open + n_cfg_idle == 0) missed = {missed, " clk_cfg reset"};
    if (n_writes == 0 || n_reads == 0) missed = {missed, " AXI"};
    if (compared < max_cycles / 2) missed = {missed, " cycles"};
    if (missed != "") $display("LOCKSTEP FAIL: the stimulus reached no%s", missed);
    else $display("LOCKSTEP PASS");
    $finish;
  endtask

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", max_cycles));
    void'($value$plusargs("case_list=%s", case_list));
    rng = (seed * 32'h9E37_79B9) ^ 32'h85EB_CA6B;
    if (rng == 0) rng = 1;
    load_cases();
    if (load_errors > 0) begin
      $display("LOCKSTEP FAIL: %0d errors in the case files", load_errors);
      $finish;
    end
    $display("seed %0d: %0d cases, %0d packets, %0d cycles", seed, case_name.size(), pk_est.size(), max_cycles);

    power_up();
    fork
      reset_driver();
      axi_traffic();
    join_none

    while (cycle < max_cycles) begin
      int choice;
      choice = below(100);
      if (choice < 50) run_case(below(case_name.size()));
      else if (choice < 88) run_random();
      else run_idle();
    end
    finish_run();
  end

endmodule

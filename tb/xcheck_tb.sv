// ------------------------------------------------------------------
// xcheck_tb.sv  four-state check of the outputs after reset
// ------------------------------------------------------------------

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Timing of the run
  // ------------------------------------------------------------------

  // Both resets are held for 16 core cycles. The core logic enters reset
  // only when the register unit grants it, and the grant needs the
  // configuration logic in reset first: three clk_cfg edges through its
  // synchronizer and one more for the grant flop, 8 core cycles in all.
  //
  // After release the core logic leaves reset on the third clk_core edge
  // and the configuration logic on the third clk_cfg edge (6 core
  // cycles). Ready outputs rise one edge later, so the check starts 10
  // core cycles after release and then samples 32 core cycles, which
  // covers both clk_cfg phases.
  localparam realtime HALF_PERIOD   = 0.4705882;
  localparam int      RESET_CYCLES  = 16;
  localparam int      SETTLE_CYCLES = 10;
  localparam int      CHECK_CYCLES  = 32;

  // ------------------------------------------------------------------
  // Design ports
  // ------------------------------------------------------------------

  logic        clk_core   = 1'b0;
  logic        clk_cfg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n  = 1'b0;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;

  logic        wb_valid = 1'b0;
  logic        wb_ready;
  logic        wb_sym   = 1'b0;
  logic        wb_kind  = 1'b0;
  logic        wb_end   = 1'b0;
  logic [11:0] wb_i0    = '0;
  logic [11:0] wb_q0    = '0;
  logic [11:0] wb_i1    = '0;
  logic [11:0] wb_q1    = '0;

  logic        rot_valid;
  logic        rot_sym;
  logic [11:0] rot_i0;
  logic [11:0] rot_q0;
  logic [11:0] rot_i1;
  logic [11:0] rot_q1;

  logic        pri_valid = 1'b0;
  logic        pri_ready;
  logic [11:0] pri_i0    = '0;
  logic [11:0] pri_q0    = '0;
  logic [11:0] pri_i1    = '0;
  logic [11:0] pri_q1    = '0;

  logic        acq_detect;
  logic        acq_timing;
  logic        acq_fail;
  logic [15:0] acq_index;

  logic        bin_valid = 1'b0;
  logic        bin_ready;
  logic        bin_first = 1'b0;
  logic [1:0]  bin_kind  = '0;
  logic        bin_pol   = 1'b0;
  logic [15:0] bin_i0    = '0;
  logic [15:0] bin_q0    = '0;
  logic [15:0] bin_i1    = '0;
  logic [15:0] bin_q1    = '0;

  logic        eq_rd_valid = 1'b0;
  logic        eq_rd_ready;
  logic [10:0] eq_rd_addr  = '0;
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

  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b1;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        irq;

  whipbird_sync dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_sym         (wb_sym),
    .wb_kind        (wb_kind),
    .wb_end         (wb_end),
    .wb_i0          (wb_i0),
    .wb_q0          (wb_q0),
    .wb_i1          (wb_i1),
    .wb_q1          (wb_q1),
    .rot_valid      (rot_valid),
    .rot_sym        (rot_sym),
    .rot_i0         (rot_i0),
    .rot_q0         (rot_q0),
    .rot_i1         (rot_i1),
    .rot_q1         (rot_q1),
    .pri_valid      (pri_valid),
    .pri_ready      (pri_ready),
    .pri_i0         (pri_i0),
    .pri_q0         (pri_q0),
    .pri_i1         (pri_i1),
    .pri_q1         (pri_q1),
    .acq_detect     (acq_detect),
    .acq_timing     (acq_timing),
    .acq_fail       (acq_fail),
    .acq_index      (acq_index),
    .bin_valid      (bin_valid),
    .bin_ready      (bin_ready),
    .bin_first      (bin_first),
    .bin_kind       (bin_kind),
    .bin_pol        (bin_pol),
    .bin_i0         (bin_i0),
    .bin_q0         (bin_q0),
    .bin_i1         (bin_i1),
    .bin_q1         (bin_q1),
    .eq_rd_valid    (eq_rd_valid),
    .eq_rd_ready    (eq_rd_ready),
    .eq_rd_addr     (eq_rd_addr),
    .eq_est_valid   (eq_est_valid),
    .eq_est_i00     (eq_est_i00),
    .eq_est_q00     (eq_est_q00),
    .eq_est_i01     (eq_est_i01),
    .eq_est_q01     (eq_est_q01),
    .eq_est_i10     (eq_est_i10),
    .eq_est_q10     (eq_est_q10),
    .eq_est_i11     (eq_est_i11),
    .eq_est_q11     (eq_est_q11),
    .rsmp_valid     (rsmp_valid),
    .rsmp_word      (rsmp_word),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // clk_cfg toggles on every clk_core rising edge, so its rising edges
  // fall on every second clk_core rising edge.
  initial begin
    forever begin
      #(HALF_PERIOD);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(HALF_PERIOD);
      clk_core = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------

  // The outputs below count as control and must be 0 or 1 in every
  // sampled cycle. Each data output is checked only in cycles where its
  // valid is high.
  //
  //   Control                          Data, qualified by
  //   wb_ready                         rot_sym, rot_i0 .. rot_q1   rot_valid
  //   rot_valid                        eq_est_i00 .. eq_est_q11    eq_est_valid
  //   pri_ready                        rsmp_word                   rsmp_valid
  //   acq_detect, acq_timing           s_axil_rdata                s_axil_rvalid
  //   acq_fail, acq_index
  //   bin_ready
  //   eq_rd_ready, eq_est_valid
  //   rsmp_valid
  //   s_axil_awready, s_axil_wready
  //   s_axil_bvalid, s_axil_bresp
  //   s_axil_arready
  //   s_axil_rvalid, s_axil_rresp
  //   irq
  //   scan_out
  int          cycle;
  int          unknown_count = 0;
  logic [31:0] reported      = '0;

  task automatic check(input int index, input string name, input logic [191:0] value);
    if ($isunknown(value)) begin
      if (!reported[index]) begin
        $display("XCHECK unknown %-16s = %0h, %0d core cycles after release", name, value,
                 SETTLE_CYCLES + cycle);
        unknown_count++;
      end
      reported[index] = 1'b1;
    end
  endtask

  task automatic check_outputs;
    check(0,  "wb_ready",       wb_ready);
    check(1,  "rot_valid",      rot_valid);
    check(2,  "pri_ready",      pri_ready);
    check(3,  "acq_detect",     acq_detect);
    check(4,  "acq_timing",     acq_timing);
    check(5,  "acq_fail",       acq_fail);
    check(6,  "acq_index",      acq_index);
    check(7,  "bin_ready",      bin_ready);
    check(8,  "eq_rd_ready",    eq_rd_ready);
    check(9,  "eq_est_valid",   eq_est_valid);
    check(10, "rsmp_valid",     rsmp_valid);
    check(11, "s_axil_awready", s_axil_awready);
    check(12, "s_axil_wready",  s_axil_wready);
    check(13, "s_axil_bvalid",  s_axil_bvalid);
    check(14, "s_axil_bresp",   s_axil_bresp);
    check(15, "s_axil_arready", s_axil_arready);
    check(16, "s_axil_rvalid",  s_axil_rvalid);
    check(17, "s_axil_rresp",   s_axil_rresp);
    check(18, "irq",            irq);
    check(19, "scan_out",       scan_out);

    check(20, "rot data",       rot_valid === 1'b1 ? {rot_sym, rot_i0, rot_q0, rot_i1, rot_q1} : '0);
    check(21, "eq_est data",    eq_est_valid === 1'b1 ? {eq_est_i00, eq_est_q00, eq_est_i01, eq_est_q01,
                                                          eq_est_i10, eq_est_q10, eq_est_i11, eq_est_q11} : '0);
    check(22, "rsmp_word",      rsmp_valid === 1'b1 ? rsmp_word : '0);
    check(23, "s_axil_rdata",   s_axil_rvalid === 1'b1 ? s_axil_rdata : '0);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // Inputs change and outputs are sampled on the falling clk_core edge,
  // away from both clocks' rising edges.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;

    repeat (SETTLE_CYCLES) @(negedge clk_core);
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      check_outputs();
      @(negedge clk_core);
    end

    if (unknown_count == 0) begin
      $display("XCHECK PASS: control outputs known for %0d core cycles from %0d cycles after release",
               CHECK_CYCLES, SETTLE_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d outputs unknown after reset", unknown_count);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2 * HALF_PERIOD * (RESET_CYCLES + SETTLE_CYCLES + CHECK_CYCLES + 100));
    $display("XCHECK FAIL: watchdog expired");
    $finish;
  end

endmodule

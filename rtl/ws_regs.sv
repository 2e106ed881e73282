// ------------------------------------------------------------------
// ws_regs.sv  AXI4-Lite slave and configuration registers
// ------------------------------------------------------------------

module ws_regs (
  // clk_cfg domain
  input  logic         clk_cfg,
  input  logic         cfg_rst_n,
  input  logic         cfg_rst_early_n,

  // clk_core domain
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         core_rst_early_n,
  output logic         core_reset_grant,
  input  logic         scan_en,

  // AXI4-Lite slave
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  // configuration to the core
  output logic         det_en,
  output logic [7:0]   cfg_threshold,
  output logic [7:0]   cfg_length,
  output logic [15:0]  cfg_power_min,
  output logic [9:0]   cfg_timing_min,
  output logic [9:0]   coef0,
  output logic [9:0]   coef1,
  output logic [9:0]   coef2,
  output logic [9:0]   coef3,
  output logic [10:0]  band_lo,
  output logic [10:0]  band_hi,
  output logic [10:0]  dc_lo,
  output logic [10:0]  dc_hi,
  output logic [23:0]  pilot_recip,
  output logic [31:0]  loop_gain,
  output logic [2:0]   drift_shift,
  output logic [767:0] pilot_table,
  output logic [6:0]   ctrl_abort,

  // core status and events
  input  logic [2:0]   acq_state,
  input  logic [1:0]   est_state,
  input  logic [19:0]  freq_word,
  input  logic         acq_timing,
  input  logic [15:0]  acq_index,
  input  logic [19:0]  last_phase,
  input  logic [31:0]  last_slope,
  input  logic [6:0]   events,
  input  logic         packet_begin,
  input  logic         packet_end
);

  localparam logic [31:0] BLOCK_ID = 32'h5753_0001;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // ------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------

  logic        reg_det_en;
  logic [7:0]  reg_irq_enable;
  logic [7:0]  reg_threshold;
  logic [7:0]  reg_length;
  logic [15:0] reg_power_min;
  logic [9:0]  reg_timing_min;
  logic [9:0]  reg_coef0;
  logic [9:0]  reg_coef1;
  logic [9:0]  reg_coef2;
  logic [9:0]  reg_coef3;
  logic [10:0] reg_band_lo;
  logic [10:0] reg_band_hi;
  logic [10:0] reg_dc_lo;
  logic [10:0] reg_dc_hi;
  logic [23:0] reg_pilot_recip;
  logic [31:0] reg_loop_gain;
  logic [2:0]  reg_drift_shift;
  logic        abort_request;
  logic        config_changed;
  logic [13:4] reg_clk;

  // ------------------------------------------------------------------
  // Core interface
  // ------------------------------------------------------------------

  logic        cfg_toggle;
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [7:0]  request_entry_hi;
  logic [7:0]  request_entry_lo;
  logic [11:0] request_wdata;
  logic [31:0] response_rdata;
  logic        response_error;
  logic [7:0]  core_events;
  logic        core_blocked;
  logic        core_waiting;

  // ------------------------------------------------------------------
  // AXI state
  // ------------------------------------------------------------------

  logic        ar_full;
  logic [9:0]  ar_addr;
  logic        aw_full;
  logic [9:0]  aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic        ar_full_next;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_core;
  logic        aw_core;
  logic        ar_clk;
  logic        aw_clk;
  logic        w_clk;
  logic        request_clk;
  logic        response_clk;
  logic        arvalid_cfg;
  logic        awvalid_cfg;
  logic        idle;
  logic        start_read;
  logic        start_write;
  logic        cfg_write;
  logic        read_done;
  logic [31:0] cfg_rdata;

  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]  wstrb_unused;
  // verilator lint_on UNUSEDSIGNAL

  // every write is a full word
  assign wstrb_unused = s_axil_wstrb;

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------

  // An unaligned address becomes word 0x3FF, which lies outside the map.
  function automatic logic [9:0] word_of(input logic [11:0] addr);
    word_of = (addr[1:0] == 2'b00) ? addr[11:2] : 10'h3FF;
  endfunction

  // core-side words: STATUS, EVENTS, ACQ_FREQ .. SLOPE, PILOT[0..63]
  function automatic logic is_core_word(input logic [9:0] word);
    is_core_word = (word == 10'd2) || (word == 10'd3) || (word >= 10'd16 && word <= 10'd19) || (word[9:6] == 4'd4);
  endfunction

  assign arvalid_cfg = s_axil_arvalid & ~is_core_word(word_of(s_axil_araddr));
  assign awvalid_cfg = s_axil_awvalid & ~is_core_word(word_of(s_axil_awaddr));

  // ------------------------------------------------------------------
  // Core reset handshake
  // ------------------------------------------------------------------

  // From a core reset request until the core logic has left reset, no
  // core-side address is taken. An access taken before that still runs, and
  // the reset is granted only when no such access waits or is in flight.
  // The synchronizer keeps the core in reset once granted, and an access
  // completed meanwhile (write data after its address) waits for the release.
  assign core_blocked = ~core_rst_early_n | ~core_rst_n;
  assign core_waiting = (ar_full & ar_core & ~((request_valid & ~request_write) | s_axil_rvalid))
                      | (aw_full & w_full & aw_core & ~((request_valid & request_write) | s_axil_bvalid));

  assign core_reset_grant = ~(request_valid | core_waiting);

  // ------------------------------------------------------------------
  // Access scheduling
  // ------------------------------------------------------------------

  assign idle        = ~request_valid & ~s_axil_rvalid & ~s_axil_bvalid;
  assign start_read  = idle & ar_full & (~ar_core | core_rst_n);
  assign start_write = idle & ~start_read & aw_full & w_full & (~aw_core | core_rst_n);
  assign cfg_write   = start_write & ~aw_core;

  // ------------------------------------------------------------------
  // Address and data capture
  // ------------------------------------------------------------------

  always_comb begin
    ar_full_next = (ar_full & ~(s_axil_rvalid & s_axil_rready)) | (s_axil_arvalid & s_axil_arready);
    aw_full_next = (aw_full & ~(s_axil_bvalid & s_axil_bready)) | (s_axil_awvalid & s_axil_awready);
    w_full_next  = (w_full & ~(s_axil_bvalid & s_axil_bready)) | (s_axil_wvalid & s_axil_wready);
    if (!cfg_rst_n) begin
      ar_full_next = 1'b0;
      aw_full_next = 1'b0;
      w_full_next  = 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    ar_full <= ar_full_next;
    aw_full <= aw_full_next;
    w_full  <= w_full_next;
  end

  // The side of an address is decoded on capture, so that the core reset
  // grant and the access start see a flop instead of a compare.
  ws_clkgate u_ar_gate (
    .clk      (clk_cfg),
    .en       (s_axil_arvalid & s_axil_arready),
    .in_reset (!cfg_rst_n),
    .test_en  (scan_en),
    .gclk     (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_addr <= word_of(s_axil_araddr);
    ar_core <= is_core_word(word_of(s_axil_araddr));
  end

  ws_clkgate u_aw_gate (
    .clk      (clk_cfg),
    .en       (s_axil_awvalid & s_axil_awready),
    .in_reset (!cfg_rst_n),
    .test_en  (scan_en),
    .gclk     (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= word_of(s_axil_awaddr);
    aw_core <= is_core_word(word_of(s_axil_awaddr));
  end

  ws_clkgate u_w_gate (
    .clk      (clk_cfg),
    .en       (s_axil_wvalid & s_axil_wready),
    .in_reset (!cfg_rst_n),
    .test_en  (scan_en),
    .gclk     (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= s_axil_wdata;
  end

  // ------------------------------------------------------------------
  // Ready outputs
  // ------------------------------------------------------------------

  // While the core is in reset or entering it, an address is taken only
  // once it is seen to be a cfg-side one, so a core-side access waits with
  // its ready low.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_early_n) begin
      s_axil_arready <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
    end else begin
      s_axil_arready <= ~ar_full_next & (~core_blocked | arvalid_cfg);
      s_axil_awready <= ~aw_full_next & (~core_blocked | awvalid_cfg);
      s_axil_wready  <= ~w_full_next;
    end
  end

  // ------------------------------------------------------------------
  // Core request
  // ------------------------------------------------------------------

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      cfg_toggle    <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      cfg_toggle    <= ~cfg_toggle;
      request_valid <= (start_read & ar_core) | (start_write & aw_core);
    end
  end

  ws_clkgate u_request_gate (
    .clk      (clk_cfg),
    .en       (start_read | start_write),
    .in_reset (!cfg_rst_n),
    .test_en  (scan_en),
    .gclk     (request_clk)
  );

  // the write data of a read request is never used
  always_ff @(posedge request_clk) begin
    if (!cfg_rst_n) begin
      request_write    <= 1'b0;
      request_addr     <= '0;
      request_entry_hi <= 8'd1;
      request_entry_lo <= 8'd1;
      request_wdata    <= '0;
    end else if (start_read) begin
      request_write    <= 1'b0;
      request_addr     <= ar_addr;
      request_entry_hi <= 8'd1 << ar_addr[5:3];
      request_entry_lo <= 8'd1 << ar_addr[2:0];
      request_wdata    <= {w_data[16], w_data[10:0]};
    end else begin
      request_write    <= 1'b1;
      request_addr     <= aw_addr;
      request_entry_hi <= 8'd1 << aw_addr[5:3];
      request_entry_lo <= 8'd1 << aw_addr[2:0];
      request_wdata    <= {w_data[16], w_data[10:0]};
    end
  end

  // ------------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------------

  assign read_done = (start_read & ~ar_core) | (request_valid & ~request_write);

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_done) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  ws_clkgate u_response_gate (
    .clk      (clk_cfg),
    .en       (read_done),
    .in_reset (!cfg_rst_n),
    .test_en  (scan_en),
    .gclk     (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!cfg_rst_n) begin
      s_axil_rdata <= '0;
      s_axil_rresp <= OKAY;
    end else if (start_read && !ar_core) begin
      s_axil_rdata <= cfg_rdata;
      s_axil_rresp <= OKAY;
    end else begin
      s_axil_rdata <= response_rdata;
      s_axil_rresp <= response_error ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= OKAY;
    end else if (cfg_write) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= OKAY;
    end else if (request_valid && request_write) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= response_error ? SLVERR : OKAY;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // cfg-side registers
  // ------------------------------------------------------------------

  // One gate per register word from IRQ_ENABLE to LOOP_GAIN, opened by a
  // write to that word. CTRL.DET_EN and DRIFT are too narrow to pay for one.
  for (genvar k = 4; k <= 13; k++) begin : g_reg_gate
    ws_clkgate u_gate (
      .clk      (clk_cfg),
      .en       (cfg_write & (aw_addr == 10'(k))),
      .in_reset (!cfg_rst_n),
      .test_en  (scan_en),
      .gclk     (reg_clk[k])
    );
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      reg_det_en <= 1'b1;
    end else if (cfg_write && aw_addr == 10'd1) begin
      reg_det_en <= w_data[0];
    end
  end

  always_ff @(posedge reg_clk[4]) begin
    if (!cfg_rst_n) begin
      reg_irq_enable <= 8'h00;
    end else begin
      reg_irq_enable <= w_data[7:0];
    end
  end

  always_ff @(posedge reg_clk[5]) begin
    if (!cfg_rst_n) begin
      reg_threshold <= 8'h64;
      reg_length    <= 8'h20;
    end else begin
      reg_threshold <= w_data[7:0];
      reg_length    <= w_data[15:8];
    end
  end

  always_ff @(posedge reg_clk[6]) begin
    if (!cfg_rst_n) begin
      reg_power_min <= 16'd16;
    end else begin
      reg_power_min <= w_data[15:0];
    end
  end

  always_ff @(posedge reg_clk[7]) begin
    if (!cfg_rst_n) begin
      reg_timing_min <= 10'd192;
    end else begin
      reg_timing_min <= w_data[9:0];
    end
  end

  always_ff @(posedge reg_clk[8]) begin
    if (!cfg_rst_n) begin
      reg_coef0 <= 10'h1FE;
      reg_coef1 <= 10'h101;
    end else begin
      reg_coef0 <= w_data[9:0];
      reg_coef1 <= w_data[25:16];
    end
  end

  always_ff @(posedge reg_clk[9]) begin
    if (!cfg_rst_n) begin
      reg_coef2 <= 10'h000;
      reg_coef3 <= 10'h000;
    end else begin
      reg_coef2 <= w_data[9:0];
      reg_coef3 <= w_data[25:16];
    end
  end

  always_ff @(posedge reg_clk[10]) begin
    if (!cfg_rst_n) begin
      reg_band_lo <= 11'h006;
      reg_band_hi <= 11'h7FA;
    end else begin
      reg_band_lo <= w_data[10:0];
      reg_band_hi <= w_data[26:16];
    end
  end

  always_ff @(posedge reg_clk[11]) begin
    if (!cfg_rst_n) begin
      reg_dc_lo <= 11'h3FE;
      reg_dc_hi <= 11'h402;
    end else begin
      reg_dc_lo <= w_data[10:0];
      reg_dc_hi <= w_data[26:16];
    end
  end

  always_ff @(posedge reg_clk[12]) begin
    if (!cfg_rst_n) begin
      reg_pilot_recip <= 24'd196656;
    end else begin
      reg_pilot_recip <= w_data[23:0];
    end
  end

  always_ff @(posedge reg_clk[13]) begin
    if (!cfg_rst_n) begin
      reg_loop_gain <= 32'h0040_0400;
    end else begin
      reg_loop_gain <= w_data;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      reg_drift_shift <= 3'd2;
    end else if (cfg_write && aw_addr == 10'd14) begin
      reg_drift_shift <= w_data[2:0];
    end
  end

  // The core-side shadows load only after this flag, which is set on every
  // clk_cfg edge that can change DETECT to DRIFT: a write to one of them,
  // or the clk_cfg reset.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      config_changed <= 1'b1;
    end else begin
      config_changed <= cfg_write & (aw_addr >= 10'd5) & (aw_addr <= 10'd14);
    end
  end

  // CTRL.ABORT, one clk_cfg cycle; the core side narrows it to one core cycle
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      abort_request <= 1'b0;
    end else begin
      abort_request <= cfg_write & (aw_addr == 10'd1) & w_data[1];
    end
  end

  assign det_en = reg_det_en;

  // ------------------------------------------------------------------
  // cfg-side read data
  // ------------------------------------------------------------------

  always_comb begin
    case (ar_addr)
      10'd0:   cfg_rdata = BLOCK_ID;
      10'd1:   cfg_rdata = {31'd0, reg_det_en};
      10'd4:   cfg_rdata = {24'd0, reg_irq_enable};
      10'd5:   cfg_rdata = {16'd0, reg_length, reg_threshold};
      10'd6:   cfg_rdata = {16'd0, reg_power_min};
      10'd7:   cfg_rdata = {22'd0, reg_timing_min};
      10'd8:   cfg_rdata = {6'd0, reg_coef1, 6'd0, reg_coef0};
      10'd9:   cfg_rdata = {6'd0, reg_coef3, 6'd0, reg_coef2};
      10'd10:  cfg_rdata = {5'd0, reg_band_hi, 5'd0, reg_band_lo};
      10'd11:  cfg_rdata = {5'd0, reg_dc_hi, 5'd0, reg_dc_lo};
      10'd12:  cfg_rdata = {8'd0, reg_pilot_recip};
      10'd13:  cfg_rdata = reg_loop_gain;
      10'd14:  cfg_rdata = {29'd0, reg_drift_shift};
      default: cfg_rdata = 32'd0;
    endcase
  end

  // ------------------------------------------------------------------
  // Interrupt
  // ------------------------------------------------------------------

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(core_events & reg_irq_enable);
    end
  end

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------

  ws_regs_core u_core (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_toggle      (cfg_toggle),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_entry_hi (request_entry_hi),
    .request_entry_lo (request_entry_lo),
    .request_wdata   (request_wdata),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .abort_request   (abort_request),
    .ctrl_abort      (ctrl_abort),
    .reg_threshold   (reg_threshold),
    .reg_length      (reg_length),
    .reg_power_min   (reg_power_min),
    .reg_timing_min  (reg_timing_min),
    .reg_coef0       (reg_coef0),
    .reg_coef1       (reg_coef1),
    .reg_coef2       (reg_coef2),
    .reg_coef3       (reg_coef3),
    .reg_band_lo     (reg_band_lo),
    .reg_band_hi     (reg_band_hi),
    .reg_dc_lo       (reg_dc_lo),
    .reg_dc_hi       (reg_dc_hi),
    .reg_pilot_recip (reg_pilot_recip),
    .reg_loop_gain   (reg_loop_gain),
    .reg_drift_shift (reg_drift_shift),
    .config_changed  (config_changed),
    .cfg_threshold   (cfg_threshold),
    .cfg_length      (cfg_length),
    .cfg_power_min   (cfg_power_min),
    .cfg_timing_min  (cfg_timing_min),
    .coef0           (coef0),
    .coef1           (coef1),
    .coef2           (coef2),
    .coef3           (coef3),
    .band_lo         (band_lo),
    .band_hi         (band_hi),
    .dc_lo           (dc_lo),
    .dc_hi           (dc_hi),
    .pilot_recip     (pilot_recip),
    .loop_gain       (loop_gain),
    .drift_shift     (drift_shift),
    .pilot_table     (pilot_table),
    .acq_state       (acq_state),
    .est_state       (est_state),
    .freq_word       (freq_word),
    .acq_timing      (acq_timing),
    .acq_index       (acq_index),
    .last_phase      (last_phase),
    .last_slope      (last_slope),
    .events          (events),
    .packet_begin    (packet_begin),
    .packet_end      (packet_end),
    .sticky_events   (core_events)
  );

endmodule

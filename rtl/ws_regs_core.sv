// ------------------------------------------------------------------
// ws_regs_core.sv  core-side registers, shadows and pilot table
// ------------------------------------------------------------------

module ws_regs_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // requests from clk_cfg
  input  logic         cfg_toggle,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [9:0]   request_addr,
  input  logic [7:0]   request_entry_hi,
  input  logic [7:0]   request_entry_lo,
  input  logic [11:0]  request_wdata,
  output logic [31:0]  response_rdata,
  output logic         response_error,
  input  logic         abort_request,
  output logic [6:0]   ctrl_abort,

  // configuration registers
  input  logic [7:0]   reg_threshold,
  input  logic [7:0]   reg_length,
  input  logic [15:0]  reg_power_min,
  input  logic [9:0]   reg_timing_min,
  input  logic [9:0]   reg_coef0,
  input  logic [9:0]   reg_coef1,
  input  logic [9:0]   reg_coef2,
  input  logic [9:0]   reg_coef3,
  input  logic [10:0]  reg_band_lo,
  input  logic [10:0]  reg_band_hi,
  input  logic [10:0]  reg_dc_lo,
  input  logic [10:0]  reg_dc_hi,
  input  logic [23:0]  reg_pilot_recip,
  input  logic [31:0]  reg_loop_gain,
  input  logic [2:0]   reg_drift_shift,
  input  logic         config_changed,

  // shadows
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

  // status and events
  input  logic [2:0]   acq_state,
  input  logic [1:0]   est_state,
  input  logic [19:0]  freq_word,
  input  logic         acq_timing,
  input  logic [15:0]  acq_index,
  input  logic [19:0]  last_phase,
  input  logic [31:0]  last_slope,
  input  logic [6:0]   events,
  input  logic         packet_begin,
  input  logic         packet_end,
  output logic [7:0]   sticky_events
);

  localparam logic [2:0] ACQ_LOCKED = 3'd4;

  // ------------------------------------------------------------------
  // clk_cfg phase
  // ------------------------------------------------------------------

  // A clk_cfg request is seen on two core edges. cfg_first is high in the
  // core cycle that ends on the first core edge after a clk_cfg edge, the
  // only edge on which a request is acted on.
  logic cfg_toggle_seen;
  logic cfg_first;

  always_ff @(posedge clk) begin
    cfg_toggle_seen <= cfg_toggle;
    cfg_first       <= cfg_toggle == cfg_toggle_seen;
  end

  // ------------------------------------------------------------------
  // Request decode
  // ------------------------------------------------------------------

  logic       access;
  logic       write;
  logic       pilot_word;
  logic [63:0] pilot_select;
  logic       packet;
  logic       hold;
  logic       pilot_write;
  logic [7:0] events_clear;

  assign access      = request_valid & cfg_first;
  assign write       = access & request_write;
  assign pilot_word  = request_addr[9:6] == 4'd4;

  // shadows and table hold from the packet's first cycle to its end
  assign hold = packet | packet_begin;

  assign pilot_write  = write & pilot_word & ~hold;
  assign events_clear = (write && request_addr == 10'd3) ? request_wdata[7:0] : 8'd0;

  // ------------------------------------------------------------------
  // Packet flag
  // ------------------------------------------------------------------

  // A begin that arrives with an end belongs to the packet that ends,
  // because each unit drops a begin in the cycle of its own end and the
  // begins reach this unit one register later. The end therefore wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet <= 1'b0;
    end else if (packet_end) begin
      packet <= 1'b0;
    end else if (packet_begin) begin
      packet <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Abort pulse
  // ------------------------------------------------------------------

  // One copy for each unit that ends its packet on an abort, so no single
  // flop drives them all. The keep attribute stops synthesis merging them.
  for (genvar k = 0; k < 7; k++) begin : g_abort
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctrl_abort[k] <= 1'b0;
      end else begin
        ctrl_abort[k] <= abort_request & cfg_first;
      end
    end
  end

  // ------------------------------------------------------------------
  // Sticky events
  // ------------------------------------------------------------------

  // END marks the end of a running packet, whatever its cause, and of a
  // packet that begins in the cycle of its end
  logic [7:0] events_set;

  assign events_set = {(packet | packet_begin) & packet_end, events};

  // an event in the cycle of its clear leaves the bit set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_events <= 8'd0;
    end else begin
      sticky_events <= (sticky_events & ~events_clear) | events_set;
    end
  end

  // A clear held for a second core edge would erase an event that arrived
  // on the first, so a clear from clk_cfg acts on exactly one core edge.
  logic clear_seen;

  always_ff @(posedge clk) begin
    clear_seen <= events_clear != 8'd0;
  end

  always_ff @(posedge clk) begin
    if (rst_n && clear_seen) begin
      clear_one_edge: assert (events_clear == 8'd0);
    end
  end

  // ------------------------------------------------------------------
  // Status captures
  // ------------------------------------------------------------------

  logic [19:0] acq_freq;
  logic [15:0] acq_timing_index;
  logic        freq_clk;
  logic        timing_clk;

  ws_clkgate u_freq_gate (
    .clk      (clk),
    .en       (acq_state == ACQ_LOCKED),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (freq_clk)
  );

  always_ff @(posedge freq_clk) begin
    if (!rst_n) begin
      acq_freq <= 20'd0;
    end else begin
      acq_freq <= freq_word;
    end
  end

  ws_clkgate u_timing_gate (
    .clk      (clk),
    .en       (acq_timing),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (timing_clk)
  );

  always_ff @(posedge timing_clk) begin
    if (!rst_n) begin
      acq_timing_index <= 16'd0;
    end else begin
      acq_timing_index <= acq_index;
    end
  end

  // ------------------------------------------------------------------
  // Shadows
  // ------------------------------------------------------------------

  // An idle edge loads the shadows only while a register may differ from
  // them, from a clk_cfg edge that can change one (config_changed) until an
  // idle edge has taken it. The gate is open in reset, so the first packet
  // after a core reset runs on the current registers.
  logic shadow_pending;
  logic shadow_stale;
  logic shadow_clk;

  assign shadow_stale = config_changed | shadow_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_pending <= 1'b0;
    end else begin
      shadow_pending <= shadow_stale & hold;
    end
  end

  ws_clkgate u_shadow_gate (
    .clk      (clk),
    .en       (shadow_stale & ~hold),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    cfg_threshold  <= reg_threshold;
    cfg_length     <= reg_length;
    cfg_power_min  <= reg_power_min;
    cfg_timing_min <= reg_timing_min;
    coef0          <= reg_coef0;
    coef1          <= reg_coef1;
    coef2          <= reg_coef2;
    coef3          <= reg_coef3;
    band_lo        <= reg_band_lo;
    band_hi        <= reg_band_hi;
    dc_lo          <= reg_dc_lo;
    dc_hi          <= reg_dc_hi;
    pilot_recip    <= reg_pilot_recip;
    loop_gain      <= reg_loop_gain;
    drift_shift    <= reg_drift_shift;
  end

  // ------------------------------------------------------------------
  // Pilot table
  // ------------------------------------------------------------------

  // The entry arrives decoded as two one-hot groups of eight, which keeps
  // the address bits off the 64 write enables and the read mux.
  for (genvar j = 0; j < 64; j++) begin : g_select
    assign pilot_select[j] = request_entry_hi[j / 8] & request_entry_lo[j % 8];
  end

  // entry j: [10:0] tone word, reset 16 + 32j; [11] sign, reset 0
  for (genvar j = 0; j < 64; j++) begin : g_pilot
    logic        entry_clk;
    logic [11:0] entry;

    ws_clkgate u_gate (
      .clk      (clk),
      .en       (pilot_write & pilot_select[j]),
      .in_reset (!rst_n),
      .test_en  (scan_en),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= {1'b0, 11'(16 + 32 * j)};
      end else begin
        entry <= request_wdata;
      end
    end

    assign pilot_table[12*j +: 12] = entry;
  end

  // ------------------------------------------------------------------
  // Read data and response
  // ------------------------------------------------------------------

  logic [11:0] pilot_entry;
  logic [31:0] read_data;

  always_comb begin
    pilot_entry = '0;
    for (int j = 0; j < 64; j++) begin
      pilot_entry = pilot_entry | (pilot_select[j] ? pilot_table[12*j +: 12] : 12'd0);
    end
  end

  always_comb begin
    if (pilot_word) begin
      read_data = {15'd0, pilot_entry[11], 5'd0, pilot_entry[10:0]};
    end else begin
      case (request_addr)
        10'd2:   read_data = {25'd0, acq_state == ACQ_LOCKED, packet, est_state, acq_state};
        10'd3:   read_data = {24'd0, sticky_events};
        10'd16:  read_data = {12'd0, acq_freq};
        10'd17:  read_data = {16'd0, acq_timing_index};
        10'd18:  read_data = {12'd0, last_phase};
        10'd19:  read_data = last_slope;
        default: read_data = 32'd0;
      endcase
    end
  end

  // the clk_cfg side takes the response on its next edge
  logic response_clk;

  ws_clkgate u_response_gate (
    .clk      (clk),
    .en       (access),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      response_rdata <= 32'd0;
      response_error <= 1'b0;
    end else begin
      response_rdata <= request_write ? 32'd0 : read_data;
      response_error <= write & pilot_word & hold;
    end
  end

endmodule

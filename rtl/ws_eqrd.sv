// ------------------------------------------------------------------
// ws_eqrd.sv  equalizer read port against pilot reads
// ------------------------------------------------------------------

// Latency: a request accepted on eq_rd in cycle n gives eq_est_valid in
// cycle n+5 when no pilot read meets it. A pilot read with pilot_rd_valid
// in cycle n gives pilot_rd_data_valid in cycle n+4, always.

module ws_eqrd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,
  input  logic         eq_rd_valid,
  output logic         eq_rd_ready,
  input  logic [10:0]  eq_rd_addr,
  output logic         eq_est_valid,
  output logic [17:0]  eq_est_i00,
  output logic [17:0]  eq_est_q00,
  output logic [17:0]  eq_est_i01,
  output logic [17:0]  eq_est_q01,
  output logic [17:0]  eq_est_i10,
  output logic [17:0]  eq_est_q10,
  output logic [17:0]  eq_est_i11,
  output logic [17:0]  eq_est_q11,
  input  logic [1:0]   est_state,
  input  logic         wb_end_now,
  input  logic         training,
  input  logic         pilot_rd_valid,
  input  logic [10:0]  pilot_rd_addr,
  output logic         pilot_rd_data_valid,
  output logic [143:0] pilot_rd_data,
  output logic         ch_rd_valid,
  output logic         ch_rd_next,
  output logic [10:0]  ch_rd_addr,
  input  logic [35:0]  ch0_h0,
  input  logic [35:0]  ch0_h1,
  input  logic [35:0]  ch1_h0,
  input  logic [35:0]  ch1_h1
);

  localparam logic [1:0] EST_DATA = 2'd3;

  // ------------------------------------------------------------------
  // Request queue
  // ------------------------------------------------------------------

  // The head is the request register. A second entry takes the request
  // accepted in the cycle in which a pilot read holds the head back. Every
  // accepted request is answered, even if the estimator leaves data first.
  logic        accept;
  logic        grant;
  logic        head_free;
  logic        head_valid;
  logic [10:0] head_addr;
  logic        spare_valid;
  logic        spare_valid_next;
  logic [10:0] spare_addr;

  assign accept    = eq_rd_valid && eq_rd_ready;
  assign grant     = head_valid && !pilot_rd_valid;
  assign head_free = !head_valid || grant;

  always_comb begin
    if (head_free) begin
      spare_valid_next = spare_valid && accept;
    end else begin
      spare_valid_next = spare_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= !head_free || spare_valid || accept;
      spare_valid <= spare_valid_next;
    end
  end

  // address banks, each behind its own gate
  logic head_load;
  logic spare_load;
  logic head_clk;
  logic spare_clk;

  assign head_load  = head_free && (spare_valid || accept);
  assign spare_load = accept && (spare_valid || !head_free);

  ws_clkgate u_head_gate (
    .clk      (clk),
    .en       (head_load),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      head_addr <= spare_addr;
    end else begin
      head_addr <= eq_rd_addr;
    end
  end

  ws_clkgate u_spare_gate (
    .clk      (clk),
    .en       (spare_load),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_addr <= eq_rd_addr;
  end

  // est_state leaves data on the edge after a wb_end transfer, and ready
  // would follow it an edge later. The transfer and its registered copy
  // hold ready low over those two edges, so that no request is taken
  // after the edge of the transfer.
  logic end_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_seen <= 1'b0;
    end else begin
      end_seen <= wb_end_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      eq_rd_ready <= 1'b0;
    end else begin
      eq_rd_ready <= est_state == EST_DATA && !training && !spare_valid_next && !wb_end_now && !end_seen;
    end
  end

  // ------------------------------------------------------------------
  // Arbitration, pilot reads first
  // ------------------------------------------------------------------

  logic arb_pilot;

  assign ch_rd_next = pilot_rd_valid || head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_rd_valid <= 1'b0;
      arb_pilot   <= 1'b0;
    end else begin
      ch_rd_valid <= ch_rd_next;
      arb_pilot   <= pilot_rd_valid;
    end
  end

  logic channel_load;
  logic channel_clk;

  assign channel_load = pilot_rd_valid || head_valid;

  ws_clkgate u_channel_gate (
    .clk      (clk),
    .en       (channel_load),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    if (pilot_rd_valid) begin
      ch_rd_addr <= pilot_rd_addr;
    end else begin
      ch_rd_addr <= head_addr;
    end
  end

  // ------------------------------------------------------------------
  // Read in flight: address register, then SRAM read
  // ------------------------------------------------------------------

  logic address_eq;
  logic address_pilot;
  logic read_eq;
  logic read_pilot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_eq    <= 1'b0;
      address_pilot <= 1'b0;
      read_eq       <= 1'b0;
      read_pilot    <= 1'b0;
    end else begin
      address_eq    <= ch_rd_valid && !arb_pilot;
      address_pilot <= ch_rd_valid && arb_pilot;
      read_eq       <= address_eq;
      read_pilot    <= address_pilot;
    end
  end

  // ------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------

  // These flops are the eq_est_ port registers and drive the pins with
  // no logic after them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_est_valid        <= 1'b0;
      pilot_rd_data_valid <= 1'b0;
    end else begin
      eq_est_valid        <= read_eq;
      pilot_rd_data_valid <= read_pilot;
    end
  end

  logic est_clk;
  logic pilot_clk;

  ws_clkgate u_est_gate (
    .clk      (clk),
    .en       (read_eq),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (est_clk)
  );

  // The gate is open during a core reset, while the SRAMs still show their
  // last read, which may be a pilot read. The estimates therefore keep
  // their load condition so that the pins hold through the reset.
  always_ff @(posedge est_clk) begin
    if (read_eq) begin
      eq_est_i00 <= ch0_h0[17:0];
      eq_est_q00 <= ch0_h0[35:18];
      eq_est_i01 <= ch0_h1[17:0];
      eq_est_q01 <= ch0_h1[35:18];
      eq_est_i10 <= ch1_h0[17:0];
      eq_est_q10 <= ch1_h0[35:18];
      eq_est_i11 <= ch1_h1[17:0];
      eq_est_q11 <= ch1_h1[35:18];
    end
  end

  ws_clkgate u_pilot_gate (
    .clk      (clk),
    .en       (read_pilot),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (pilot_clk)
  );

  always_ff @(posedge pilot_clk) begin
    pilot_rd_data <= {ch1_h1, ch1_h0, ch0_h1, ch0_h0};
  end

endmodule

// ------------------------------------------------------------------
// ws_binin.sv  bin lane intake and routing
// ------------------------------------------------------------------

module ws_binin (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        bin_valid,
  output logic        bin_ready,
  input  logic        bin_first,
  input  logic [1:0]  bin_kind,
  input  logic        bin_pol,
  input  logic [15:0] bin_i0,
  input  logic [15:0] bin_q0,
  input  logic [15:0] bin_i1,
  input  logic [15:0] bin_q1,
  input  logic [1:0]  est_state,
  input  logic        train_last,
  input  logic        pilot_ready,
  input  logic        packet_end,
  output logic        train_take,
  output logic        data_take,
  output logic        take_first,
  output logic [1:0]  take_kind,
  output logic        take_pol,
  output logic [15:0] take_i0,
  output logic [15:0] take_q0,
  output logic [15:0] take_i1,
  output logic [15:0] take_q1,
  output logic        packet_start,
  output logic        ev_bin_order
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] TRAIN1 = 2'd1;
  localparam logic [1:0] TRAIN2 = 2'd2;
  localparam logic [1:0] DATA   = 2'd3;

  localparam logic [1:0] EST_SMOOTH = 2'd2;

  localparam logic [11:0] WORDS  = 12'd2048;
  localparam logic [6:0]  PILOTS = 7'd64;

  typedef struct packed {
    logic        train;
    logic        first;
    logic [1:0]  kind;
    logic        pol;
    logic [15:0] i0;
    logic [15:0] q0;
    logic [15:0] i1;
    logic [15:0] q1;
  } entry_t;

  // ------------------------------------------------------------------
  // Order of the bins
  // ------------------------------------------------------------------

  // The intake keeps its own count of training words and pilot bins,
  // because est_state follows a take by two cycles and ready must fall
  // right after the last training bin. A bin out of this order is taken
  // and dropped.
  logic [1:0]  state;
  logic [11:0] words;
  logic [6:0]  pilots;
  logic        accept;
  logic        keep;
  logic        start;
  logic        next_symbol;
  logic        next_word;
  logic        fits_train;
  logic        fits_data;
  logic        last;
  logic        push;

  // a bin taken in the cycle of packet_end belongs to the packet that ends
  assign accept = bin_valid && bin_ready;
  assign keep   = accept && !packet_end;
  assign start  = bin_first && bin_kind == 2'd0;

  assign next_symbol = state == TRAIN1 && words == WORDS && bin_first && bin_kind == 2'd1;
  assign next_word   = words != WORDS && !bin_first && bin_kind == (state == TRAIN1 ? 2'd0 : 2'd1);
  assign fits_train  = start || next_symbol || ((state == TRAIN1 || state == TRAIN2) && next_word);
  assign last        = !start && state == TRAIN2 && next_word && words == WORDS - 12'd1;

  always_comb begin
    fits_data = 1'b0;
    if (!start && state == DATA && bin_kind == 2'd2) begin
      if (bin_first) begin
        fits_data = pilots == 7'd0 || pilots == PILOTS;
      end else begin
        fits_data = pilots != 7'd0 && pilots != PILOTS;
      end
    end
  end

  assign push = keep && (fits_train || fits_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      words <= '0;
    end else if (packet_end) begin
      state <= IDLE;
      words <= '0;
    end else if (keep && start) begin
      state <= TRAIN1;
      words <= 12'd1;
    end else if (keep && next_symbol) begin
      state <= TRAIN2;
      words <= 12'd1;
    end else if (keep && fits_train) begin
      state <= last ? DATA : state;
      words <= words + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilots <= '0;
    end else if (packet_end || (keep && fits_train)) begin
      pilots <= '0;
    end else if (keep && fits_data) begin
      pilots <= bin_first ? 7'd1 : pilots + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_start <= 1'b0;
      ev_bin_order <= 1'b0;
    end else begin
      packet_start <= keep && start;
      ev_bin_order <= keep && !fits_train && !fits_data;
    end
  end

  // ------------------------------------------------------------------
  // Two-entry queue: the head is the take register
  // ------------------------------------------------------------------

  // A data bin leaves only when the pilot unit was ready in the cycle
  // before, so a second entry catches the bin accepted meanwhile.
  entry_t incoming;
  entry_t head;
  entry_t spare;
  logic   head_valid;
  logic   spare_valid;
  logic   spare_valid_next;
  logic   pilot_ready_q;
  logic   pop;
  logic   head_free;

  assign incoming = '{
    train: fits_train,
    first: bin_first,
    kind:  bin_kind,
    pol:   bin_pol,
    i0:    bin_i0,
    q0:    bin_q0,
    i1:    bin_i1,
    q1:    bin_q1
  };

  assign pop       = head_valid && (head.train || pilot_ready_q);
  assign head_free = !head_valid || pop;

  always_comb begin
    if (packet_end) begin
      spare_valid_next = 1'b0;
    end else if (head_free && spare_valid) begin
      spare_valid_next = push;
    end else if (head_free) begin
      spare_valid_next = 1'b0;
    end else begin
      spare_valid_next = spare_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      pilot_ready_q <= 1'b0;
    end else begin
      head_valid    <= !packet_end && (!head_free || spare_valid || push);
      spare_valid   <= spare_valid_next;
      pilot_ready_q <= pilot_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && spare_valid) begin
      head <= spare;
    end else if (head_free && push) begin
      head <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (spare_valid || !head_free)) begin
      spare <= incoming;
    end
  end

  assign train_take = head_valid && head.train;
  assign data_take  = head_valid && !head.train && pilot_ready_q;
  assign take_first = head.first;
  assign take_kind  = head.kind;
  assign take_pol   = head.pol;
  assign take_i0    = head.i0;
  assign take_q0    = head.q0;
  assign take_i1    = head.i1;
  assign take_q1    = head.q1;

  // ------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------

  // Ready falls in the cycle after the last training bin and stays low
  // until the estimator has left the smoothing pass.
  logic pass_wait;
  logic hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_wait <= 1'b0;
    end else if (packet_end) begin
      pass_wait <= 1'b0;
    end else begin
      pass_wait <= (pass_wait || (keep && last)) && !train_last;
    end
  end

  assign hold = (keep && last) || pass_wait || est_state == EST_SMOOTH;

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      bin_ready <= 1'b0;
    end else begin
      bin_ready <= !spare_valid_next && !hold;
    end
  end

endmodule

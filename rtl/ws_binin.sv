// ------------------------------------------------------------------
// ws_binin.sv  bin lane intake and routing
// ------------------------------------------------------------------

module ws_binin (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        scan_en,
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
  input  logic        read_busy,
  input  logic        read_busy_next,
  input  logic        packet_end,
  input  logic        abort,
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
  output logic        training,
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
  // Bin register
  // ------------------------------------------------------------------

  // Bins are registered as they arrive, and the order check works on the
  // copy in the next cycle, so the ports see no logic beyond an enable.
  logic        accept;
  logic        held_valid;
  logic        held_first;
  logic [1:0]  held_kind;
  logic        held_pol;
  logic [15:0] held_i0;
  logic [15:0] held_q0;
  logic [15:0] held_i1;
  logic [15:0] held_q1;
  logic        held_clk;

  // A bin taken in the cycle of an abort or a failure belongs to the packet
  // that ends. A wb_end reaches this unit one edge after its transfer, so a
  // bin taken in the cycle of that end is already the next packet's.
  assign accept = bin_valid && bin_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= accept && !abort;
    end
  end

  ws_clkgate u_held_gate (
    .clk      (clk),
    .en       (accept),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_first <= bin_first;
    held_kind  <= bin_kind;
    held_pol   <= bin_pol;
    held_i0    <= bin_i0;
    held_q0    <= bin_q0;
    held_i1    <= bin_i1;
    held_q1    <= bin_q1;
  end

  // ------------------------------------------------------------------
  // Order of the bins
  // ------------------------------------------------------------------

  // The intake keeps its own count of training words and pilot bins,
  // because est_state follows an accepted bin by three cycles and ready
  // must fall right after the last training bin. A bin out of this order
  // is taken and dropped.
  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [11:0] words;
  logic [11:0] words_next;
  logic [6:0]  pilots;
  logic        pilots_none;
  logic        pilots_full;
  logic        words_full;
  logic        words_final;
  logic        keep;
  logic        start;
  logic        next_symbol;
  logic        next_word;
  logic        fits_train;
  logic        fits_data;
  logic        last;
  logic        push;

  assign keep  = held_valid && !packet_end;
  assign start = held_first && held_kind == 2'd0;

  assign next_symbol = state == TRAIN1 && words_full && held_first && held_kind == 2'd1;
  assign next_word   = !words_full && !held_first && held_kind == (state == TRAIN1 ? 2'd0 : 2'd1);
  assign fits_train  = start || next_symbol || ((state == TRAIN1 || state == TRAIN2) && next_word);
  assign last        = !start && state == TRAIN2 && next_word && words_final;

  always_comb begin
    fits_data = 1'b0;
    if (!start && state == DATA && held_kind == 2'd2) begin
      if (held_first) begin
        fits_data = pilots_none || pilots_full;
      end else begin
        fits_data = !pilots_none && !pilots_full;
      end
    end
  end

  assign push = keep && (fits_train || fits_data);

  always_comb begin
    state_next = state;
    words_next = words;
    if (packet_end) begin
      state_next = IDLE;
      words_next = '0;
    end else if (keep && start) begin
      state_next = TRAIN1;
      words_next = 12'd1;
    end else if (keep && next_symbol) begin
      state_next = TRAIN2;
      words_next = 12'd1;
    end else if (keep && fits_train) begin
      state_next = last ? DATA : state;
      words_next = words + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      words <= '0;
    end else begin
      state <= state_next;
      words <= words_next;
    end
  end

  // count decodes, registered with the counts to keep the compares off
  // the paths from packet_end and the held bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_full  <= 1'b0;
      words_final <= 1'b0;
    end else if (packet_end || (keep && (start || next_symbol))) begin
      words_full  <= 1'b0;
      words_final <= 1'b0;
    end else if (keep && fits_train) begin
      words_full  <= words_final;
      words_final <= words == WORDS - 12'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilots      <= '0;
      pilots_none <= 1'b1;
      pilots_full <= 1'b0;
    end else if (packet_end || (keep && fits_train)) begin
      pilots      <= '0;
      pilots_none <= 1'b1;
      pilots_full <= 1'b0;
    end else if (keep && fits_data) begin
      pilots      <= held_first ? 7'd1 : pilots + 7'd1;
      pilots_none <= 1'b0;
      pilots_full <= !held_first && pilots == PILOTS - 7'd1;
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
  // before, so a second entry catches the bin accepted meanwhile. A
  // training bin waits while a read holds the estimate SRAMs, because
  // reads accepted in data must be answered before a new training writes.
  // Only a new training in data meets such reads.
  entry_t incoming;
  entry_t head;
  entry_t spare;
  logic   head_valid;
  logic   spare_valid;
  logic   spare_valid_next;
  logic   pilot_ready_q;
  logic   pop;
  logic   head_free;
  logic   head_load;
  logic   spare_load;
  logic   head_clk;
  logic   spare_clk;

  assign incoming.train = fits_train;
  assign incoming.first = held_first;
  assign incoming.kind  = held_kind;
  assign incoming.pol   = held_pol;
  assign incoming.i0    = held_i0;
  assign incoming.q0    = held_q0;
  assign incoming.i1    = held_i1;
  assign incoming.q1    = held_q1;

  // A data bin still queued ahead of a new training belongs to the data
  // phase that the training ends. It leaves without a take, because pilot
  // tracking has restarted by then and would count it as a bin of the
  // first data symbol after the training.
  logic stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else begin
      stale <= keep && start;
    end
  end

  assign pop       = head_valid && (head.train ? !read_busy : pilot_ready_q || stale);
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

  // The head also takes a held bin that is then dropped, and head_valid
  // falls with it. This keeps the order decode out of the gate enable.
  assign head_load  = head_free && (spare_valid || keep);
  assign spare_load = push && (spare_valid || !head_free);

  ws_clkgate u_head_gate (
    .clk      (clk),
    .en       (head_load),
    .in_reset (!rst_n),
    .test_en  (scan_en),
    .gclk     (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      head <= spare;
    end else begin
      head <= incoming;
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
    spare <= incoming;
  end

  assign train_take = head_valid && head.train && !read_busy;
  assign data_take  = head_valid && !head.train && pilot_ready_q && !stale;
  assign take_first = head.first;
  assign take_kind  = head.kind;
  assign take_pol   = head.pol;
  assign take_i0    = head.i0;
  assign take_q0    = head.q0;
  assign take_i1    = head.i1;
  assign take_q1    = head.q1;

  // ------------------------------------------------------------------
  // Training under way, for the read port
  // ------------------------------------------------------------------

  // A training first bin at the port counts at once, so that eq_rd_ready
  // is low on the next edge.
  assign training = (accept && bin_first && bin_kind == 2'd0) || (held_valid && start)
                    || state == TRAIN1 || state == TRAIN2;

  // ------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------

  // Ready falls in the cycle after the last training bin and stays low
  // until the estimator has left the smoothing pass. At the port, any bin
  // that may complete the count is treated as the last one, which at worst
  // costs a single ready cycle after a gap.
  logic pass_wait;
  logic last_window;
  logic arriving_last;
  logic hold;

  // TRAIN2 with words at 2046 or 2047, decoded a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_window <= 1'b0;
    end else if (packet_end || (keep && (start || next_symbol))) begin
      last_window <= 1'b0;
    end else if (keep && fits_train) begin
      last_window <= state == TRAIN2 && (words == WORDS - 12'd3 || words == WORDS - 12'd2);
    end else begin
      last_window <= state == TRAIN2 && (words == WORDS - 12'd2 || words_final);
    end
  end

  assign arriving_last = accept && last_window && !bin_first && bin_kind == 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_wait <= 1'b0;
    end else if (packet_end) begin
      pass_wait <= 1'b0;
    end else begin
      pass_wait <= (pass_wait || (keep && last)) && !train_last;
    end
  end

  assign hold = arriving_last || (keep && last) || pass_wait || est_state == EST_SMOOTH;

  // A bin accepted now reaches the queue one cycle later, so ready looks
  // at the entries left after the next cycle's pop and counts the bin
  // being accepted as already queued.
  logic       head_valid_next;
  logic       head_train_next;
  logic       pop_next;
  logic [1:0] backlog;

  assign head_valid_next = !packet_end && (!head_free || spare_valid || push);

  always_comb begin
    if (head_free && spare_valid) begin
      head_train_next = spare.train;
    end else if (head_free) begin
      head_train_next = fits_train;
    end else begin
      head_train_next = head.train;
    end
  end

  assign pop_next = head_valid_next && (head_train_next ? !read_busy_next : pilot_ready);
  assign backlog  = 2'(head_valid_next) + 2'(spare_valid_next) - 2'(pop_next);

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      bin_ready <= 1'b0;
    end else begin
      bin_ready <= !hold && (backlog == 2'd0 || (backlog == 2'd1 && !accept));
    end
  end

endmodule

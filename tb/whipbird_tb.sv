// ------------------------------------------------------------------
// whipbird_tb.sv  self-checking top-level testbench of whipbird_sync
// ------------------------------------------------------------------

module whipbird_tb;

  timeunit 1ns;
  timeprecision 1ps;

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
  logic        s_axil_bready  = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;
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
  // Constants
  // ------------------------------------------------------------------

  localparam int PRI = 0;
  localparam int WB  = 1;
  localparam int BIN = 2;
  localparam int RD  = 3;

  localparam int ROT  = 0;
  localparam int EST  = 1;
  localparam int ACQ  = 2;
  localparam int RSMP = 3;

  localparam int MAX_ERRORS   = 10;
  localparam int ROT_LIMIT    = 6;
  localparam int READ_LIMIT   = 5;
  localparam int SMOOTH_LIMIT = 4500;
  localparam int WORDS        = 2048;
  localparam int RESET_CYCLES = 40;
  localparam int STALL_LIMIT  = 20000;

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_CTRL       = 12'h004;
  localparam logic [11:0] A_STATUS     = 12'h008;
  localparam logic [11:0] A_EVENTS     = 12'h00C;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] A_DETECT     = 12'h014;
  localparam logic [11:0] A_DRIFT      = 12'h038;
  localparam logic [11:0] A_ACQ_FREQ   = 12'h040;
  localparam logic [11:0] A_ACQ_TIMING = 12'h044;
  localparam logic [11:0] A_PHASE      = 12'h048;
  localparam logic [11:0] A_SLOPE      = 12'h04C;
  localparam logic [11:0] A_PILOT      = 12'h400;

  localparam logic [31:0] ID_VALUE   = 32'h5753_0001;
  localparam logic [31:0] PILOT_MASK = 32'h0001_07FF;

  localparam int EV_WB_WAIT   = 4;
  localparam int EV_BIN_ORDER = 6;

  // ------------------------------------------------------------------
  // Run settings and case data
  // ------------------------------------------------------------------

  string       test_name  = "";
  string       case_dir   = "";
  real         period_ns  = 0.941176;
  real         half_ns    = 0.470588;
  int unsigned seed       = 1;
  int          taps       = 5;
  int          max_cycles = 0;

  // cases played in this run, the first named by +test
  string       case_list   [$];
  bit          case_failed [$];
  int          case_index  = 0;
  int          case_errors = 0;

  string       key_name  [$];
  string       key_value [$];

  logic [47:0]  pri_vec  [$];
  logic [50:0]  wb_vec   [$];
  logic [67:0]  bin_vec  [$];
  logic [10:0]  rd_vec   [$];
  logic [48:0]  rot_vec  [$];
  logic [143:0] est_vec  [$];
  logic [17:0]  acq_vec  [$];
  logic [23:0]  rsmp_vec [$];

  // packet slices, indexed by lane (inputs) or stream (outputs)
  int pk_count = 0;
  int pk_in_n     [$][4];
  int pk_in_base  [$][4];
  int pk_out_n    [$][4];
  int pk_out_base [$][4];
  int pk_first_mark   [$];
  int pk_first_train  [$];
  int pk_last_train   [$];
  int pk_data_symbols [$];

  // configuration writes, packet -1 before the case
  int          cfg_packet [$];
  logic [11:0] cfg_addr   [$];
  logic [31:0] cfg_data   [$];

  // register values expected after a packet
  int          exp_packet [$];
  logic [11:0] exp_addr   [$];
  logic [31:0] exp_data   [$];

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  int  cycle     = 0;
  int  errors    = 0;
  bit  judge     = 1'b0;
  bit  finishing = 1'b0;

  // core reset model: stage 2 clears the readies, stage 3 is the logic reset
  bit  rc1 = 1'b1;
  bit  rc2 = 1'b1;
  bit  rc3 = 1'b1;
  bit  rc3_last = 1'b1;
  bit  core_seen_reset   = 1'b0;
  int  core_reset_age    = 0;
  int  core_release_edge = 0;
  int  first_transfers   = 0;
  int  reset_sample_edge = 0;
  bit  reset_model_hold  = 1'b0;

  // clk_cfg reset model
  bit  cc1 = 1'b1;
  bit  cc2 = 1'b1;
  bit  cc3 = 1'b1;
  bit  cc3_last = 1'b1;
  bit  cfg_seen_reset   = 1'b0;
  bit  cfg_release_next = 1'b0;
  int  cfg_drop_gen     = 0;

  // lanes
  int          lane_pos    [4] = '{0, 0, 0, 0};
  int          lane_lim    [4] = '{0, 0, 0, 0};
  int          lane_stop   [4] = '{-1, -1, -1, -1};
  int          lane_gate   [4] = '{-1, -1, -1, -1};
  bit          lane_run    [4] = '{0, 0, 0, 0};
  bit          lane_hold   [4] = '{0, 0, 0, 0};
  bit          lane_force  [4] = '{0, 0, 0, 0};
  bit          lane_reload [4] = '{0, 0, 0, 0};
  int          gap_mode    [4] = '{1, 1, 1, 1};
  int          gap_default [4] = '{1, 1, 1, 1};
  int          gap_pct     [4] = '{20, 20, 20, 20};
  int          gap_max     [4] = '{6, 6, 6, 6};
  real         rate        [4] = '{1.0, 1.0, 1.0, 1.0};
  int          burst       [4] = '{64, 64, 64, 64};
  real         tokens      [4] = '{0.0, 0.0, 0.0, 0.0};
  int          burst_left  [4] = '{0, 0, 0, 0};
  int          gap_left    [4] = '{0, 0, 0, 0};
  int unsigned lane_seed   [4] = '{1, 2, 3, 4};
  int unsigned junk_seed   = 32'h1234_5678;
  bit          junk_inputs = 1'b1;
  longint      offered     [4] = '{0, 0, 0, 0};
  longint      accepted    [4] = '{0, 0, 0, 0};

  logic        pri_valid_n = 1'b0;
  logic [47:0] pri_data_n  = '0;
  logic        wb_valid_n  = 1'b0;
  logic [50:0] wb_data_n   = '0;
  logic        bin_valid_n = 1'b0;
  logic [67:0] bin_data_n  = '0;
  logic        rd_valid_n  = 1'b0;
  logic [10:0] rd_data_n   = '0;

  // bins that the bench adds outside the case files
  bit          inject_req   = 1'b0;
  logic [67:0] inject_data  = '0;
  bit          injecting    = 1'b0;
  int          inject_cycle = 0;

  // outputs
  int  out_idx [4] = '{0, 0, 0, 0};
  int  out_lim [4] = '{0, 0, 0, 0};

  // current packet
  int  pkt            = -1;
  int  end_hold       = 0;
  int  mark_need      = 0;
  int  acq_seen       = 0;
  bit  detect_seen    = 1'b0;
  int  rsmp_seen      = 0;
  int  syms_started   = 0;
  int  last_data_bin_cycle = -1000000;
  int  smooth_start   = 0;
  bit  smooth_on      = 1'b0;
  int  training_start = 0;
  bit  training_on    = 1'b0;
  bit  in_data        = 1'b0;
  int  rd_collisions  = 0;
  int  progress_cycle = 0;
  int  wb_low_cycle   = 0;
  int  wb_wait_flagged = -1;

  // latency bookkeeping
  int          wb_accept_q [$];
  int          wb_index_q  [$];
  longint      bin_stall   [3] = '{0, 0, 0};
  int          rd_accept_q [$];
  bit          rd_quiet_q  [$];
  logic [10:0] rd_addr_q   [$];

  // figures
  int  max_rot_latency  = 0;
  int  max_read_latency = 0;
  int  max_smoothing    = 0;
  int  read_samples     = 0;

  // estimates computed by the bench
  bit           bins_hand  = 1'b0;
  bit           hand_valid = 1'b0;
  logic [143:0] hand_est [WORDS];
  int           hand_checked = 0;
  bit           line_on    [2][2];
  int           line_value [2][2][4];
  int           line_checked = 0;

  // register mirror (offset / 4), pilot table and the shadows of the current packet
  logic [31:0] mirror       [32];
  logic [31:0] pilot_mirror [64];
  logic [31:0] shadow       [32];

  // intercept and slope after each data symbol
  bit          phase_watch = 1'b0;
  int          phase_read  = 0;
  logic [31:0] phase_seen [$];
  logic [31:0] slope_seen [$];

  // AXI master
  bit  axi_lock       = 1'b0;
  bit  axi_hold_resp  = 1'b0;
  int  axi_addr_cycle = 0;
  int  axi_resp_cycle = 0;
  int  axi_timeout    = 4000;
  int  axi_count      = 0;

  // AXI protocol monitor
  int  ar_open = 0;
  int  aw_open = 0;
  int  w_open  = 0;

  // next packet behind a wb_end transfer, by lane (inputs) or stream (outputs)
  bit  follow_on       = 1'b0;
  int  follow_in    [4];
  int  follow_out   [4];
  int  follow_delay [4];
  int  follow_taken [4];
  int  follow_edge     = -1;
  int  follow_train    = -1;
  bit  follow_rd_watch = 1'b0;

  // training restarted among equalizer reads
  int  restart_bin       = -1;
  int  restart_trigger   = -1;
  int  restart_reads     = -1;
  int  restart_edge      = -1;
  int  restart_read_edge = -1;
  int  restart_waiting   = 0;
  int  restart_during    = 0;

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
  // Reporting
  // ------------------------------------------------------------------

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS && !finishing) begin
      finishing = 1'b1;
      $display("BENCH FAIL: stopped after %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic string stream_name(int stream);
    case (stream)
      ROT:     return "rot";
      EST:     return "est";
      ACQ:     return "acq";
      default: return "rsmp";
    endcase
  endfunction

  function automatic string lane_name(int lane);
    case (lane)
      PRI:     return "pri";
      WB:      return "wb";
      BIN:     return "bin";
      default: return "eq_rd";
    endcase
  endfunction

  function automatic string fmt_rot(logic [48:0] v);
    return $sformatf("%h %h %h %h %h", v[48], v[47:36], v[35:24], v[23:12], v[11:0]);
  endfunction

  function automatic string fmt_est(logic [143:0] v);
    return $sformatf("%h %h %h %h %h %h %h %h", v[143:126], v[125:108], v[107:90], v[89:72], v[71:54], v[53:36],
                     v[35:18], v[17:0]);
  endfunction

  function automatic string fmt_acq(logic [17:0] v);
    return $sformatf("%0d %h", v[17:16], v[15:0]);
  endfunction

  // ------------------------------------------------------------------
  // Arithmetic
  // ------------------------------------------------------------------

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic longint rnd(longint x, int s);
    if (s == 0) return x;
    return (x + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint x, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (x > top) return top;
    if (x < -top - 1) return -top - 1;
    return x;
  endfunction

  function automatic int wrap20(longint x);
    longint v;
    v = x & 64'hFFFFF;
    if (v >= 64'h80000) v -= 64'h100000;
    return int'(v);
  endfunction

  function automatic int magnitude(int x);
    return (x < 0) ? -x : x;
  endfunction

  function automatic bit is_pilot(logic [11:0] addr);
    return addr >= A_PILOT && addr < A_PILOT + 12'h100;
  endfunction

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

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
  function automatic int read_lines(string name, ref string lines[$], input bit needed);
    int    fd;
    string line;
    lines.delete();
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) begin
      if (needed) fail($sformatf("cannot open %s/%s", case_dir, name));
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

  // values of a case.txt key whose first number is packet p
  function automatic int key_lines(string key, int p, ref string values[$]);
    string words[$];
    values.delete();
    foreach (key_name[i]) begin
      if (key_name[i] != key) continue;
      split(key_value[i], words);
      if (p < 0 || (words.size() > 0 && number(words[0]) == p)) values.push_back(key_value[i]);
    end
    return values.size();
  endfunction

  // the numbers after the packet number of a key's first line for packet p
  function automatic bit key_numbers(string key, int p, ref int values[$]);
    string lines[$];
    string words[$];
    values.delete();
    if (key_lines(key, p, lines) == 0) return 1'b0;
    split(lines[0], words);
    for (int i = 1; i < words.size(); i++) values.push_back(number(words[i]));
    return 1'b1;
  endfunction

  function automatic string key_text(string key);
    foreach (key_name[i]) if (key_name[i] == key) return key_value[i];
    return "";
  endfunction

  function automatic void load_case();
    string lines[$];
    string words[$];
    logic [11:0] a, b, c, d;
    logic [15:0] e, f, g, h;
    logic [17:0] v0, v1, v2, v3, v4, v5, v6, v7;
    logic [3:0]  flags;
    logic [23:0] w;
    int n;

    if (read_lines("case.txt", lines, 1'b1) > 0) begin
      foreach (lines[i]) begin
        int at;
        at = -1;
        for (int k = 0; k < lines[i].len(); k++) if (at < 0 && lines[i][k] == "=") at = k;
        if (at <= 0) begin
          fail($sformatf("case.txt: bad line '%s'", lines[i]));
          continue;
        end
        key_name.push_back(trim(lines[i].substr(0, at - 1)));
        key_value.push_back(at + 1 < lines[i].len() ? trim(lines[i].substr(at + 1, lines[i].len() - 1)) : "");
      end
    end

    void'(read_lines("pri.hex", lines, 1'b1));
    foreach (lines[i]) begin
      n = $sscanf(lines[i], "%h %h %h %h", a, b, c, d);
      if (n != 4) fail($sformatf("pri.hex: bad line '%s'", lines[i]));
      pri_vec.push_back({a, b, c, d});
    end

    void'(read_lines("wb.hex", lines, 1'b1));
    foreach (lines[i]) begin
      n = $sscanf(lines[i], "%h %h %h %h %h", flags, a, b, c, d);
      if (n != 5) fail($sformatf("wb.hex: bad line '%s'", lines[i]));
      wb_vec.push_back({flags[2:0], a, b, c, d});
    end

    void'(read_lines("bin.hex", lines, 1'b1));
    foreach (lines[i]) begin
      n = $sscanf(lines[i], "%h %h %h %h %h", flags, e, f, g, h);
      if (n != 5) fail($sformatf("bin.hex: bad line '%s'", lines[i]));
      bin_vec.push_back({flags, e, f, g, h});
    end

    void'(read_lines("rd.hex", lines, 1'b1));
    foreach (lines[i]) begin
      n = $sscanf(lines[i], "%h", a);
      if (n != 1) fail($sformatf("rd.hex: bad line '%s'", lines[i]));
      rd_vec.push_back(a[10:0]);
    end

    void'(read_lines("rot.hex", lines, 1'b1));
    foreach (lines[i]) begin
      n = $sscanf(lines[i], "%h %h %h %h %h", flags, a, b, c, d);
      if (n != 5) fail($sformatf("rot.hex: bad line '%s'", lines[i]));
      rot_vec.push_back({flags[0], a, b, c, d});
    end

    void'(read_lines("est.hex", lines, 1'b1));
    foreach (lines[i]) begin
      n = $sscanf(lines[i], "%h %h %h %h %h %h %h %h", v0, v1, v2, v3, v4, v5, v6, v7);
      if (n != 8) fail($sformatf("est.hex: bad line '%s'", lines[i]));
      est_vec.push_back({v0, v1, v2, v3, v4, v5, v6, v7});
    end

    void'(read_lines("acq.hex", lines, 1'b1));
    foreach (lines[i]) begin
      n = $sscanf(lines[i], "%h %h", flags, e);
      if (n != 2 || flags < 1 || flags > 3) fail($sformatf("acq.hex: bad line '%s'", lines[i]));
      acq_vec.push_back({flags[1:0], e});
    end

    void'(read_lines("rsmp.hex", lines, 1'b1));
    foreach (lines[i]) begin
      n = $sscanf(lines[i], "%h", w);
      if (n != 1) fail($sformatf("rsmp.hex: bad line '%s'", lines[i]));
      rsmp_vec.push_back(w);
    end

    void'(read_lines("config.txt", lines, 1'b1));
    foreach (lines[i]) begin
      split(lines[i], words);
      if (words.size() == 3 && words[0] == "W") begin
        cfg_packet.push_back(-1);
        cfg_addr.push_back(12'(hex_word(words[1])));
        cfg_data.push_back(hex_word(words[2]));
      end else if (words.size() == 5 && words[0] == "P" && words[2] == "W") begin
        cfg_packet.push_back(number(words[1]));
        cfg_addr.push_back(12'(hex_word(words[3])));
        cfg_data.push_back(hex_word(words[4]));
      end else begin
        fail($sformatf("config.txt: bad line '%s'", lines[i]));
      end
    end

    void'(read_lines("regs.hex", lines, 1'b1));
    foreach (lines[i]) begin
      split(lines[i], words);
      if (words.size() == 5 && words[0] == "P" && words[2] == "R") begin
        exp_packet.push_back(number(words[1]));
        exp_addr.push_back(12'(hex_word(words[3])));
        exp_data.push_back(hex_word(words[4]));
      end else begin
        fail($sformatf("regs.hex: bad line '%s'", lines[i]));
      end
    end

    void'(read_lines("packets.txt", lines, 1'b1));
    foreach (lines[i]) begin
      int cnt0, cnt1, cnt2, cnt3, cnt4, cnt5, cnt6, cnt7;
      n = $sscanf(lines[i], "%d %d %d %d %d %d %d %d", cnt0, cnt1, cnt2, cnt3, cnt4, cnt5, cnt6, cnt7);
      if (n != 8) begin
        fail($sformatf("packets.txt: bad line '%s'", lines[i]));
        continue;
      end
      pk_in_n.push_back('{cnt0, cnt1, cnt2, cnt3});
      pk_out_n.push_back('{cnt4, cnt5, cnt6, cnt7});
      pk_count++;
    end
  endfunction

  // slice bases and the items that the drivers gate on
  function automatic void index_packets();
    int in_base  [4];
    int out_base [4];
    in_base  = '{0, 0, 0, 0};
    out_base = '{0, 0, 0, 0};
    for (int p = 0; p < pk_count; p++) begin
      int mark;
      int first_train;
      int last_train;
      int symbols;
      pk_in_base.push_back(in_base);
      pk_out_base.push_back(out_base);
      mark = -1;
      for (int i = in_base[WB]; i < in_base[WB] + pk_in_n[p][WB] && i < wb_vec.size(); i++)
        if (mark < 0 && wb_vec[i][48] && !wb_vec[i][49]) mark = i;
      first_train = -1;
      last_train  = -1;
      symbols     = 0;
      for (int i = in_base[BIN]; i < in_base[BIN] + pk_in_n[p][BIN] && i < bin_vec.size(); i++) begin
        if (bin_vec[i][66:64] == 3'b001 && first_train < 0) first_train = i;
        if (bin_vec[i][66:65] == 2'd1) last_train = i;
        if (bin_vec[i][66:64] == 3'b101) symbols++;
      end
      pk_first_mark.push_back(mark);
      pk_first_train.push_back(first_train);
      pk_last_train.push_back(last_train);
      pk_data_symbols.push_back(symbols);
      for (int l = 0; l < 4; l++) in_base[l] += pk_in_n[p][l];
      for (int s = 0; s < 4; s++) out_base[s] += pk_out_n[p][s];
    end
    if (in_base[PRI] != pri_vec.size() || in_base[WB] != wb_vec.size() || in_base[BIN] != bin_vec.size() ||
        in_base[RD] != rd_vec.size())
      fail($sformatf("packets.txt input counts %0d %0d %0d %0d differ from the files %0d %0d %0d %0d",
                     in_base[PRI], in_base[WB], in_base[BIN], in_base[RD], pri_vec.size(), wb_vec.size(),
                     bin_vec.size(), rd_vec.size()));
    if (out_base[ROT] != rot_vec.size() || out_base[EST] != est_vec.size() || out_base[ACQ] != acq_vec.size() ||
        out_base[RSMP] != rsmp_vec.size())
      fail($sformatf("packets.txt output counts %0d %0d %0d %0d differ from the files %0d %0d %0d %0d",
                     out_base[ROT], out_base[EST], out_base[ACQ], out_base[RSMP], rot_vec.size(), est_vec.size(),
                     acq_vec.size(), rsmp_vec.size()));
    if (key_text("packets").atoi() != pk_count)
      fail($sformatf("case.txt gives %s packets, packets.txt has %0d", key_text("packets"), pk_count));
    if (key_text("taps") == "") fail("case.txt gives no taps");
  endfunction

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  function automatic logic [31:0] reset_value(logic [11:0] addr);
    if (is_pilot(addr)) return 32'(16 + 32 * int'((addr - A_PILOT) >> 2));
    case (addr)
      12'h000: return ID_VALUE;
      12'h004: return 32'h0000_0001;
      12'h014: return 32'h0000_2064;
      12'h018: return 32'd16;
      12'h01C: return 32'd192;
      12'h020: return 32'h0101_01FE;
      12'h024: return 32'h0000_0000;
      12'h028: return 32'h07FA_0006;
      12'h02C: return 32'h0402_03FE;
      12'h030: return 32'd196656;
      12'h034: return 32'h0040_0400;
      12'h038: return 32'd2;
      default: return 32'h0;
    endcase
  endfunction

  // bits that a write stores and a read returns (CTRL.ABORT is an action)
  function automatic logic [31:0] field_mask(logic [11:0] addr);
    if (is_pilot(addr)) return PILOT_MASK;
    case (addr)
      12'h004: return 32'h0000_0001;
      12'h010: return 32'h0000_00FF;
      12'h014: return 32'h0000_FFFF;
      12'h018: return 32'h0000_FFFF;
      12'h01C: return 32'h0000_03FF;
      12'h020: return 32'h03FF_03FF;
      12'h024: return 32'h03FF_03FF;
      12'h028: return 32'h07FF_07FF;
      12'h02C: return 32'h07FF_07FF;
      12'h030: return 32'h00FF_FFFF;
      12'h034: return 32'hFFFF_FFFF;
      12'h038: return 32'h0000_0007;
      default: return 32'h0;
    endcase
  endfunction

  function automatic int event_bit(string name);
    case (name)
      "DETECT":      return 0;
      "TIMING":      return 1;
      "FAIL":        return 2;
      "SMOOTH_DONE": return 3;
      "WB_WAIT":     return 4;
      "NO_LOCK":     return 5;
      "BIN_ORDER":   return 6;
      "END":         return 7;
      default:       return -1;
    endcase
  endfunction

  function automatic void mirror_reset_cfg();
    for (int i = 0; i < 32; i++) mirror[i] = reset_value(12'(i * 4));
  endfunction

  function automatic void mirror_reset_core();
    for (int j = 0; j < 64; j++) pilot_mirror[j] = reset_value(A_PILOT + 12'(4 * j));
  endfunction

  // ------------------------------------------------------------------
  // Lane drivers
  // ------------------------------------------------------------------

  function automatic bit end_ready();
    return lane_pos[PRI] >= lane_lim[PRI] && lane_pos[BIN] >= lane_lim[BIN] && lane_pos[RD] >= lane_lim[RD] &&
           out_idx[EST] >= out_lim[EST] && out_idx[RSMP] >= out_lim[RSMP] && out_idx[ACQ] >= out_lim[ACQ] &&
           end_hold == 0;
  endfunction

  // random gaps, or a token rate drained in bursts
  function automatic bit paced(int lane);
    int remaining;
    int size;
    if (gap_mode[lane] == 0) return 1'b1;
    if (gap_mode[lane] == 1) begin
      if (gap_left[lane] > 0) begin
        gap_left[lane]--;
        return 1'b0;
      end
      return 1'b1;
    end
    remaining = lane_lim[lane] - lane_pos[lane];
    if (burst_left[lane] == 0) begin
      size = (remaining < burst[lane]) ? remaining : burst[lane];
      if (size > 0 && tokens[lane] >= real'(size)) burst_left[lane] = size;
    end
    return burst_left[lane] > 0;
  endfunction

  function automatic void after_transfer(int lane);
    if (gap_mode[lane] == 1) begin
      if (int'(next_random(lane_seed[lane]) % 100) < gap_pct[lane])
        gap_left[lane] = 1 + int'(next_random(lane_seed[lane]) % gap_max[lane]);
    end else if (gap_mode[lane] == 2) begin
      tokens[lane] -= 1.0;
      if (burst_left[lane] > 0) burst_left[lane]--;
    end
  endfunction

  // the items and outputs of the packet before the wb_end transfer
  function automatic bit first_end_ready();
    return lane_pos[PRI] >= follow_in[PRI] && lane_pos[BIN] >= follow_in[BIN] && lane_pos[RD] >= follow_in[RD] &&
           out_idx[EST] >= follow_out[EST] && out_idx[RSMP] >= follow_out[RSMP] && out_idx[ACQ] >= follow_out[ACQ] &&
           end_hold == 0;
  endfunction

  function automatic bit may_offer(int lane);
    int pos;
    pos = lane_pos[lane];
    if (!lane_run[lane] || pos >= lane_lim[lane]) return 1'b0;
    if (lane_force[lane]) return 1'b1;
    if (lane_hold[lane]) return 1'b0;
    if (lane_stop[lane] >= 0 && pos >= lane_stop[lane]) return 1'b0;
    if (lane_gate[lane] >= 0 && pos >= lane_gate[lane]) return 1'b0;
    if (lane == WB) begin
      if (pkt >= 0 && pos == pk_first_mark[pkt] && acq_seen < mark_need) return 1'b0;
      if (follow_on && pos < follow_in[WB]) begin
        if (wb_vec[pos][50] && !first_end_ready()) return 1'b0;
      end else if (wb_vec[pos][50] && !end_ready()) return 1'b0;
    end
    if (follow_on && pos >= follow_in[lane] && (follow_edge < 0 || cycle < follow_edge + follow_delay[lane] - 1))
      return 1'b0;
    // the next data symbol waits until the last one's intercept has been read
    if (lane == BIN && phase_watch && bin_vec[pos][66:64] == 3'b101 && syms_started > phase_read) return 1'b0;
    return paced(lane);
  endfunction

  function automatic logic [63:0] junk64();
    return {next_random(junk_seed), next_random(junk_seed)};
  endfunction

  // ------------------------------------------------------------------
  // Core edge: reset checks, monitors and lane bookkeeping
  // ------------------------------------------------------------------

  always @(posedge clk_core) begin : core_step
    bit hs        [4];
    bit valid_pin [4];
    bit ready_pin [4];
    bit reset_edge;
    bit first_edge;

    cycle = cycle + 1;
    reset_edge = !rc3;
    first_edge = rc3 && !rc3_last && core_seen_reset;
    if (reset_edge) begin
      core_seen_reset = 1'b1;
      core_reset_age++;
    end else begin
      core_reset_age = 0;
    end

    valid_pin = '{pri_valid === 1'b1, wb_valid === 1'b1, bin_valid === 1'b1, eq_rd_valid === 1'b1};
    ready_pin = '{pri_ready === 1'b1, wb_ready === 1'b1, bin_ready === 1'b1, eq_rd_ready === 1'b1};
    for (int l = 0; l < 4; l++) hs[l] = valid_pin[l] && ready_pin[l];

    // reset protocol
    if (judge) begin
      if ($isunknown({wb_ready, pri_ready, bin_ready, eq_rd_ready}))
        fail($sformatf("a ready output is unknown: wb %b pri %b bin %b eq_rd %b", wb_ready, pri_ready, bin_ready,
                       eq_rd_ready));
      if ($isunknown({rot_valid, eq_est_valid, rsmp_valid, acq_detect, acq_timing, acq_fail}))
        fail("an output valid or acquisition event is unknown after reset");
    end
    if (core_seen_reset && reset_edge) begin
      for (int l = 0; l < 4; l++) begin
        if (ready_pin[l]) fail($sformatf("%s_ready is high at an edge where the core logic is in reset", lane_name(l)));
        if (hs[l]) fail($sformatf("%s transfer while the core logic is in reset", lane_name(l)));
      end
      if (core_reset_age > 24 && (rot_valid === 1'b1 || eq_est_valid === 1'b1 || rsmp_valid === 1'b1 ||
                                  acq_detect === 1'b1 || acq_timing === 1'b1 || acq_fail === 1'b1))
        fail("an output is valid after 24 cycles of core reset");
    end
    if (first_edge) begin
      core_release_edge = cycle;
      for (int l = PRI; l <= BIN; l++) begin
        if (!ready_pin[l]) fail($sformatf("%s_ready is low in the first cycle after the core left reset", lane_name(l)));
        else if (valid_pin[l]) first_transfers++;
      end
    end

    // monitors
    if (judge) begin
      if (!ready_pin[WB]) wb_low_cycle = cycle;
      // a sample held past its latency since taken or since wb_ready last fell waits at a mark, with wb_ready low
      if (wb_accept_q.size() > 0 && ready_pin[WB] && wb_wait_flagged != wb_index_q[0] &&
          cycle - ((wb_accept_q[0] > wb_low_cycle) ? wb_accept_q[0] : wb_low_cycle) > ROT_LIMIT + 1) begin
        wb_wait_flagged = wb_index_q[0];
        fail($sformatf("wb_ready is high while wideband line %0d (flags %0d), taken %0d cycles ago, waits inside",
                       wb_index_q[0] + 1, wb_vec[wb_index_q[0]][50:48], cycle - wb_accept_q[0]));
      end
      monitor_outputs();
      if (in_data && valid_pin[RD] && !ready_pin[RD]) rd_collisions++;
      if (smooth_on && ready_pin[RD]) begin
        int span;
        span = cycle - smooth_start;
        smooth_on = 1'b0;
        in_data = 1'b1;
        if (span > max_smoothing) max_smoothing = span;
        if (span > SMOOTH_LIMIT)
          fail($sformatf("eq_rd_ready rose %0d cycles after the last training bin (limit %0d)", span, SMOOTH_LIMIT));
      end
      // training and the pass last at least 4096 cycles after the first training bin
      if (training_on) begin
        if (cycle - training_start > 4096) training_on = 1'b0;
        else if (ready_pin[RD])
          fail($sformatf("eq_rd_ready is high %0d cycles after a first training bin", cycle - training_start));
      end
      if (smooth_on && cycle - smooth_start <= 4096 && hs[BIN] && !injecting)
        fail($sformatf("a bin was taken %0d cycles after the last training bin, during the smoothing pass",
                       cycle - smooth_start));
    end

    // next packet behind a wb_end transfer
    if (follow_on) begin
      if (follow_rd_watch && ready_pin[RD]) begin
        fail($sformatf("eq_rd_ready is high at edge E+%0d after the wb_end transfer at edge %0d", cycle - follow_edge,
                       follow_edge));
        follow_rd_watch = 1'b0;
      end
      if (hs[BIN] && !injecting && lane_pos[BIN] == follow_train) follow_rd_watch = 1'b0;
      if (hs[WB] && lane_pos[WB] == follow_in[WB] - 1) begin
        follow_edge = cycle;
        follow_rd_watch = 1'b1;
      end
      for (int l = 0; l < 4; l++)
        if (hs[l] && !(l == BIN && injecting) && lane_pos[l] == follow_in[l]) follow_taken[l] = cycle;
    end

    // training restarted among reads
    if (restart_bin >= 0) begin
      if (restart_during > 0 && hs[BIN] && !injecting && lane_pos[BIN] == restart_bin - restart_during)
        lane_hold[RD] = 1'b0;
      if (hs[RD] && lane_pos[RD] == restart_trigger) lane_stop[BIN] = -1;
      if (hs[RD] && lane_pos[RD] == restart_reads - 1) restart_read_edge = cycle;
      if (hs[BIN] && !injecting && lane_pos[BIN] == restart_bin) begin
        restart_edge = cycle;
        restart_waiting = rd_accept_q.size();
        lane_stop[RD] = -1;
      end
    end

    // lane bookkeeping
    if (hs[PRI]) begin
      accepted[PRI]++;
      lane_pos[PRI]++;
      after_transfer(PRI);
    end
    if (hs[WB]) begin
      accepted[WB]++;
      wb_accept_q.push_back(cycle);
      wb_index_q.push_back(lane_pos[WB]);
      lane_pos[WB]++;
      after_transfer(WB);
    end
    if (hs[BIN]) begin
      if (injecting) begin
        injecting = 1'b0;
        inject_cycle = cycle;
      end else begin
        int pos;
        pos = lane_pos[BIN];
        accepted[BIN]++;
        if (bin_vec[pos][66:65] == 2'd2) begin
          last_data_bin_cycle = cycle;
          if (bin_vec[pos][64]) syms_started++;
        end
        if (bin_vec[pos][66:64] == 3'b001) begin
          training_on = 1'b1;
          training_start = cycle;
          in_data = 1'b0;
        end
        if (pkt >= 0 && pos == pk_last_train[pkt]) begin
          smooth_on = 1'b1;
          smooth_start = cycle;
        end
        lane_pos[BIN]++;
        after_transfer(BIN);
      end
    end
    if (hs[RD]) begin
      accepted[RD]++;
      rd_accept_q.push_back(cycle);
      // the pilot reads of a symbol end well within 48 cycles of its last bin
      rd_quiet_q.push_back(syms_started == rsmp_seen || cycle - last_data_bin_cycle >= 48);
      rd_addr_q.push_back(eq_rd_addr);
      lane_pos[RD]++;
      after_transfer(RD);
    end
    for (int l = 0; l < 4; l++) begin
      if (hs[l]) progress_cycle = cycle;
      if (lane_run[l] && valid_pin[l] && !(l == BIN && injecting)) offered[l]++;
      if (l == BIN && lane_run[l] && valid_pin[l] && !ready_pin[l]) bin_stall[smooth_on ? 0 : in_data ? 1 : 2]++;
      if (gap_mode[l] == 2) begin
        tokens[l] += rate[l];
        if (tokens[l] > real'(burst[l])) tokens[l] = real'(burst[l]);
      end
    end

    // next items; an offered item stays until it is taken
    if (pri_valid_n && !hs[PRI] && !lane_reload[PRI]) begin
    end else if (may_offer(PRI)) begin
      pri_valid_n = 1'b1;
      pri_data_n  = pri_vec[lane_pos[PRI]];
    end else begin
      pri_valid_n = 1'b0;
      if (junk_inputs) pri_data_n = 48'(junk64());
    end

    if (wb_valid_n && !hs[WB] && !lane_reload[WB]) begin
    end else if (may_offer(WB)) begin
      wb_valid_n = 1'b1;
      wb_data_n  = wb_vec[lane_pos[WB]];
    end else begin
      wb_valid_n = 1'b0;
      if (junk_inputs) wb_data_n = 51'(junk64());
    end

    if (bin_valid_n && !hs[BIN] && !lane_reload[BIN]) begin
    end else if (inject_req) begin
      inject_req  = 1'b0;
      injecting   = 1'b1;
      bin_valid_n = 1'b1;
      bin_data_n  = inject_data;
    end else if (may_offer(BIN)) begin
      bin_valid_n = 1'b1;
      bin_data_n  = bin_vec[lane_pos[BIN]];
    end else begin
      bin_valid_n = 1'b0;
      if (junk_inputs) bin_data_n = {4'(junk64()), junk64()};
    end

    if (rd_valid_n && !hs[RD] && !lane_reload[RD]) begin
    end else if (may_offer(RD)) begin
      rd_valid_n = 1'b1;
      rd_data_n  = rd_vec[lane_pos[RD]];
    end else begin
      rd_valid_n = 1'b0;
      if (junk_inputs) rd_data_n = 11'(junk64());
    end
    lane_reload = '{0, 0, 0, 0};

    // reset model update
    rc3_last = rc3;
    rc3 = rc2;
    rc2 = rc1;
    if (rc1 && rst_core_n !== 1'b1) reset_sample_edge = cycle;
    rc1 = (rst_core_n === 1'b1);
    if (reset_model_hold) rc1 = 1'b1;
    if (core_seen_reset && !reset_edge) judge = 1'b1;
  end

  always @(negedge clk_core) begin : apply_lanes
    pri_valid <= pri_valid_n;
    {pri_i0, pri_q0, pri_i1, pri_q1} <= pri_data_n;
    wb_valid <= wb_valid_n;
    {wb_end, wb_kind, wb_sym, wb_i0, wb_q0, wb_i1, wb_q1} <= wb_data_n;
    bin_valid <= bin_valid_n;
    {bin_pol, bin_kind, bin_first, bin_i0, bin_q0, bin_i1, bin_q1} <= bin_data_n;
    eq_rd_valid <= rd_valid_n;
    eq_rd_addr <= rd_data_n;
  end

  // ------------------------------------------------------------------
  // New training in data
  // ------------------------------------------------------------------

  localparam int  STAGE_STUCK = 2000;
  localparam real PI          = 3.14159265358979323846;

  int  sin_table [256];
  int  cos_table [256];

  // offset and wideband line of each rot output line under a mark_offset key
  int  offset_at    [int];
  int  offset_line  [int];
  int  offset_mark  [int];
  int  offset_checked = 0;

  initial begin
    for (int k = 0; k < 256; k++) begin
      sin_table[k] = int'($floor(8191.0 * $sin(2.0 * PI * real'(k) / 1024.0) + 0.5));
      cos_table[k] = int'($floor(8191.0 * $cos(2.0 * PI * real'(k) / 1024.0) + 0.5));
    end
  end

  function automatic logic [23:0] rot_sample(logic [23:0] x, int phase);
    int     index;
    int     c;
    int     s;
    longint xi;
    longint xq;
    index = (((phase & 32'hFFFFF) + 512) >> 10) & 1023;
    case (index >> 8)
      0:       begin c =  cos_table[index & 255]; s =  sin_table[index & 255]; end
      1:       begin c = -sin_table[index & 255]; s =  cos_table[index & 255]; end
      2:       begin c = -cos_table[index & 255]; s = -sin_table[index & 255]; end
      default: begin c =  sin_table[index & 255]; s = -cos_table[index & 255]; end
    endcase
    xi = longint'($signed(x[23:12]));
    xq = longint'($signed(x[11:0]));
    return {12'(sat(rnd(xi * c + xq * s, 13), 12)), 12'(sat(rnd(xq * c - xi * s, 13), 12))};
  endfunction

  // every line of data symbol m (counted over the data marks of wb.hex) with its offset
  function automatic void load_mark_offsets(int p);
    string lines[$];
    string words[$];
    offset_at.delete();
    offset_line.delete();
    offset_mark.delete();
    offset_checked = 0;
    void'(key_lines("mark_offset", p, lines));
    foreach (lines[i]) begin
      int marks;
      int first;
      split(lines[i], words);
      if (words.size() != 3) begin
        fail($sformatf("case.txt: bad mark_offset '%s'", lines[i]));
        continue;
      end
      marks = 0;
      first = -1;
      for (int w = pk_in_base[p][WB]; w < pk_in_base[p][WB] + pk_in_n[p][WB]; w++) begin
        if (first >= 0 && wb_vec[w][48]) break;
        if (wb_vec[w][48] && wb_vec[w][49]) begin
          if (marks == number(words[1])) first = w;
          marks++;
        end
        if (first >= 0) begin
          int line;
          line = pk_out_base[p][ROT] + (w - pk_in_base[p][WB]);
          offset_at[line]   = number(words[2]);
          offset_line[line] = w;
          offset_mark[line] = number(words[1]);
        end
      end
      if (first < 0) fail($sformatf("mark_offset: packet %0d has no data mark %s", p, words[1]));
    end
  endfunction

  // a rot output whose symbol has a mark_offset key, before check_output moves on
  function automatic void check_mark_offset(logic [48:0] got);
    int          line;
    logic [48:0] want;
    logic [50:0] item;
    line = out_idx[ROT];
    if (!offset_at.exists(line)) return;
    item = wb_vec[offset_line[line]];
    want = {item[48], rot_sample(item[47:24], offset_at[line]), rot_sample(item[23:0], offset_at[line])};
    offset_checked++;
    if (got !== want)
      fail($sformatf("data mark %0d, wideband line %0d: expected a rotation by its offset %0d to give %s, got %s",
                     offset_mark[line], offset_line[line] + 1, offset_at[line], fmt_rot(want), fmt_rot(got)));
  endfunction

  // lanes in turn, each stage's limits reached before the next stage opens
  task automatic stage_hook(int p);
    string lines[$];
    string words[$];
    logic [31:0] events;
    logic [1:0]  resp;

    void'(key_lines("stage", p, lines));
    foreach (lines[i]) begin
      int wb_stop;
      int bin_stop;
      int rd_stop;
      int words_needed;
      bit pass_end;
      int stuck;
      split(lines[i], words);
      if (words.size() != 7) begin
        fail($sformatf("case.txt: bad stage '%s'", lines[i]));
        continue;
      end
      wb_stop      = pk_in_base[p][WB] + number(words[1]);
      bin_stop     = pk_in_base[p][BIN] + number(words[2]);
      rd_stop      = pk_in_base[p][RD] + number(words[3]);
      words_needed = number(words[4]);
      pass_end     = number(words[5]) != 0;
      lane_stop[WB]  = wb_stop;
      lane_stop[BIN] = bin_stop;
      lane_stop[RD]  = rd_stop;
      gap_mode[BIN]  = number(words[6]) != 0 ? 0 : gap_default[BIN];
      stuck = 0;
      while (live(p) && !(lane_pos[WB] >= wb_stop && lane_pos[BIN] >= bin_stop && lane_pos[RD] >= rd_stop &&
                          rsmp_seen >= words_needed && (!pass_end || eq_rd_ready === 1'b1))) begin
        stuck = (lane_pos[WB] < wb_stop && wb_valid === 1'b1 && wb_ready !== 1'b1) ? stuck + 1 : 0;
        if (stuck > STAGE_STUCK) break;
        @(negedge clk_core);
      end

      // A line that waits here waits for bins that the front end gives only after it. The stages
      // are dropped so that the run goes on and shows what the line then carries.
      if (stuck > STAGE_STUCK) begin
        axi_read(A_EVENTS, events, resp);
        fail($sformatf("packet %0d stage %0d: wideband line %0d (flags %0d) not taken for %0d cycles, EVENTS 0x%h; %s", p,
                       i, lane_pos[WB] + 1, wb_vec[lane_pos[WB]][50:48], STAGE_STUCK, events, progress_text()));
        break;
      end
    end
    lane_stop[WB]  = -1;
    lane_stop[BIN] = -1;
    lane_stop[RD]  = -1;
    gap_mode[BIN]  = gap_default[BIN];
  endtask

  // the new training's first bin is taken before the fit of the symbol ahead of it has ended
  task automatic in_flight_hook(int p, int bin, int words);
    int target;
    target = pk_in_base[p][BIN] + bin;
    while (live(p) && lane_pos[BIN] <= target) @(negedge clk_core);
    if (!live(p)) return;
    note($sformatf("packet %0d: first bin of the new training taken with %0d resampler words seen", p, rsmp_seen));
    if (rsmp_seen > words)
      fail($sformatf("packet %0d: %0d resampler words were seen when the new training began, so no fit was in flight",
                     p, rsmp_seen));
  endtask

  task automatic retrain_end_checks(int p);
    int          values[$];
    logic [31:0] events;
    logic [1:0]  resp;
    if (key_numbers("no_wait", p, values)) begin
      axi_read(A_EVENTS, events, resp);
      if (resp !== 2'b00 || events[EV_WB_WAIT])
        fail($sformatf("packet %0d: EVENTS 0x%h resp %b, WB_WAIT must stay clear", p, events, resp));
    end
    if (offset_at.size() > 0) begin
      note($sformatf("packet %0d: %0d rotated samples checked against their data symbol's offset", p, offset_checked));
      if (offset_checked != offset_at.size())
        fail($sformatf("packet %0d: %0d of %0d samples with a mark_offset key were checked", p, offset_checked,
                       offset_at.size()));
    end
  endtask

  // ------------------------------------------------------------------
  // New training behind queued pilots
  // ------------------------------------------------------------------

  // idle cycles on the bin lane between bin B-1 and bin B of a packet
  task automatic bin_pause_hook(int p, int bin, int cycles);
    int target;
    int earlier;
    target = pk_in_base[p][BIN] + bin;
    while (live(p) && lane_pos[BIN] < target - 1) @(negedge clk_core);
    if (!live(p)) return;
    if (lane_pos[BIN] >= target) begin
      fail($sformatf("packet %0d: bin %0d was offered before its pause could begin", p, bin));
      return;
    end

    // The hold is set while bin B-1 is current, because the next bin is offered at the edge
    // that takes it.
    lane_hold[BIN] = 1'b1;
    while (live(p) && lane_pos[BIN] < target) @(negedge clk_core);
    earlier = cycle;
    repeat (cycles - 1) @(negedge clk_core);
    lane_hold[BIN] = 1'b0;
    fork
      pause_check(p, bin, earlier, cycles);
    join_none

    // bin B is offered at the next edge, so a following pause may set the hold after it
    @(negedge clk_core);
  endtask

  task automatic pause_check(int p, int bin, int earlier, int cycles);
    while (live(p) && lane_pos[BIN] <= pk_in_base[p][BIN] + bin) @(negedge clk_core);
    if (!live(p)) return;
    note($sformatf("packet %0d: bin %0d taken at cycle %0d, bin %0d at %0d", p, bin - 1, earlier, bin, cycle));
    if (cycle - earlier < cycles + 1)
      fail($sformatf("packet %0d: bin %0d was taken %0d cycles after bin %0d, %0d idle cycles asked", p, bin,
                     cycle - earlier, bin - 1, cycles));
  endtask

  // pauses of a packet in the order listed
  task automatic bin_pauses(int p);
    string lines[$];
    string words[$];
    void'(key_lines("bin_pause", p, lines));
    foreach (lines[i]) begin
      split(lines[i], words);
      if (words.size() != 3) begin
        fail($sformatf("case.txt: bad bin_pause '%s'", lines[i]));
        continue;
      end
      bin_pause_hook(p, number(words[1]), number(words[2]));
    end
  endtask

  // ------------------------------------------------------------------
  // New training inside a training
  // ------------------------------------------------------------------

  // wideband line L and bin B of a packet taken D edges apart, the bin later for D > 0
  task automatic meet_hook(int p, int line, int bin, int delta);
    int wb_at;
    int bin_at;
    int wb_edge;
    int bin_edge;
    int first;
    int second;
    wb_at  = pk_in_base[p][WB] + line;
    bin_at = pk_in_base[p][BIN] + bin;
    lane_gate[WB]  = wb_at;
    lane_gate[BIN] = bin_at;
    while (live(p) && !(lane_pos[WB] >= wb_at && lane_pos[BIN] >= bin_at)) @(negedge clk_core);
    if (!live(p)) return;

    // Both lanes run without gaps here, so that each item is offered on the edge after its gate opens.
    gap_mode[WB]  = 0;
    gap_mode[BIN] = 0;
    first  = (delta >= 0) ? WB : BIN;
    second = (delta >= 0) ? BIN : WB;
    wb_edge  = -1;
    bin_edge = -1;
    lane_gate[first] = -1;
    for (int waited = 0; live(p) && (wb_edge < 0 || bin_edge < 0) && waited <= STAGE_STUCK; waited++) begin
      if (waited == magnitude(delta)) lane_gate[second] = -1;
      @(negedge clk_core);
      if (wb_edge < 0 && lane_pos[WB] > wb_at) wb_edge = cycle;
      if (bin_edge < 0 && lane_pos[BIN] > bin_at) bin_edge = cycle;
    end
    lane_gate[WB]  = -1;
    lane_gate[BIN] = -1;
    gap_mode[WB]   = gap_default[WB];
    gap_mode[BIN]  = gap_default[BIN];
    if (!live(p)) return;

    note($sformatf("train_meet: wideband line %0d taken at edge %0d, bin %0d at edge %0d", line + 1, wb_edge, bin + 1,
                   bin_edge));
    if (wb_edge < 0 || bin_edge < 0 || bin_edge - wb_edge != delta)
      fail($sformatf("train_meet: packet %0d needs bin %0d taken %0d edges after wideband line %0d, taken at edges %0d and %0d",
                     p, bin + 1, delta, line + 1, bin_edge, wb_edge));
  endtask

  // ------------------------------------------------------------------
  // Output monitors
  // ------------------------------------------------------------------

  function automatic void check_output(int stream, logic [143:0] got, string shown_got);
    int idx;
    int item;
    logic [143:0] expected;
    string shown_exp;
    idx = out_idx[stream];
    if (idx >= out_lim[stream]) begin
      fail($sformatf("MISMATCH %s: output beyond the %0d expected for packet %0d: got %s", stream_name(stream),
                     pkt >= 0 ? pk_out_n[pkt][stream] : 0, pkt, shown_got));
      return;
    end
    case (stream)
      ROT:     begin expected = 144'(rot_vec[idx]);  shown_exp = fmt_rot(rot_vec[idx]); end
      EST:     begin expected = est_vec[idx];        shown_exp = fmt_est(est_vec[idx]); end
      ACQ:     begin expected = 144'(acq_vec[idx]);  shown_exp = fmt_acq(acq_vec[idx]); end
      default: begin expected = 144'(rsmp_vec[idx]); shown_exp = $sformatf("%h", rsmp_vec[idx]); end
    endcase
    item = idx - pk_out_base[pkt][stream];
    if (got !== expected)
      fail($sformatf("MISMATCH %s line %0d (packet %0d item %0d): expected %s got %s", stream_name(stream), idx + 1,
                     pkt, item, shown_exp, shown_got));
    out_idx[stream]++;
  endfunction

  function automatic void check_acq_event(logic [1:0] code);
    logic [17:0] got;
    got = {code, (code == 2'd2) ? acq_index : 16'h0};
    check_output(ACQ, 144'(got), fmt_acq(got));
    acq_seen++;
    if (code == 2'd1) detect_seen = 1'b1;
  endfunction

  function automatic void check_estimate(logic [143:0] got, logic [10:0] addr);
    if (bins_hand && hand_valid) begin
      hand_checked++;
      if (got !== hand_est[addr])
        fail($sformatf("MISMATCH est word %0d against the estimate computed from the bins sent: expected %s got %s",
                       addr, fmt_est(hand_est[addr]), fmt_est(got)));
    end
    for (int a = 0; a < 2; a++)
      for (int s = 0; s < 2; s++) begin
        logic [17:0] want_i;
        logic [17:0] want_q;
        logic [17:0] got_i;
        logic [17:0] got_q;
        if (!line_on[a][s]) continue;
        want_i = 18'(line_value[a][s][0] + line_value[a][s][1] * int'(addr));
        want_q = 18'(line_value[a][s][2] + line_value[a][s][3] * int'(addr));
        got_i  = got[143 - 36 * (2 * a + s) -: 18];
        got_q  = got[125 - 36 * (2 * a + s) -: 18];
        line_checked++;
        if (got_i !== want_i || got_q !== want_q)
          fail($sformatf("MISMATCH est word %0d H(%0d,%0d) against the case's channel line: expected %h %h got %h %h",
                         addr, a, s, want_i, want_q, got_i, got_q));
      end
  endfunction

  function automatic void monitor_outputs();
    if (rot_valid === 1'b1) begin
      logic [48:0] got;
      int latency;
      got = {rot_sym, rot_i0, rot_q0, rot_i1, rot_q1};
      check_mark_offset(got);
      check_output(ROT, 144'(got), fmt_rot(got));
      if (wb_accept_q.size() == 0) begin
        fail("rot_valid without an accepted wideband sample");
      end else begin
        int index;
        int taken;
        taken = wb_accept_q.pop_front();
        index = wb_index_q.pop_front();
        latency = cycle - taken;
        // a sample that shares the pipeline with a waiting mark is not timed
        if (wb_low_cycle <= taken && wb_wait_flagged != index) begin
          if (latency > max_rot_latency) max_rot_latency = latency;
          if (latency > ROT_LIMIT)
            fail($sformatf("wideband line %0d (flags %0d) rotated %0d cycles after its acceptance with no wait (limit %0d)",
                           index + 1, wb_vec[index][50:48], latency, ROT_LIMIT));
        end
      end
    end
    if (eq_est_valid === 1'b1) begin
      logic [143:0] got;
      logic [10:0]  addr;
      int latency;
      int taken;
      bit quiet;
      got = {eq_est_i00, eq_est_q00, eq_est_i01, eq_est_q01, eq_est_i10, eq_est_q10, eq_est_i11, eq_est_q11};
      check_output(EST, got, fmt_est(got));
      if (rd_accept_q.size() == 0) begin
        fail("eq_est_valid without an accepted read");
      end else begin
        taken = rd_accept_q.pop_front();
        quiet = rd_quiet_q.pop_front();
        addr  = rd_addr_q.pop_front();
        latency = cycle - taken;
        // no pilot read can meet a read taken after the last symbol's fit with no bin since
        if (quiet && last_data_bin_cycle < taken) begin
          read_samples++;
          if (latency > max_read_latency) max_read_latency = latency;
          if (latency > READ_LIMIT)
            fail($sformatf("estimates of word %0d came %0d cycles after the read with no pilot read pending (limit %0d)",
                           addr, latency, READ_LIMIT));
        end
        check_estimate(got, addr);
      end
    end
    if (acq_detect === 1'b1) check_acq_event(2'd1);
    if (acq_timing === 1'b1) check_acq_event(2'd2);
    if (acq_fail === 1'b1) check_acq_event(2'd3);
    if (rsmp_valid === 1'b1) begin
      check_output(RSMP, 144'(rsmp_word), $sformatf("%h", rsmp_word));
      rsmp_seen++;
    end
    if (rot_valid === 1'b1 || eq_est_valid === 1'b1 || rsmp_valid === 1'b1 || acq_detect === 1'b1 ||
        acq_timing === 1'b1 || acq_fail === 1'b1)
      progress_cycle = cycle;
  endfunction

  // ------------------------------------------------------------------
  // clk_cfg edge: reset model and AXI protocol checks
  // ------------------------------------------------------------------

  always @(posedge clk_cfg) begin : cfg_step
    bit reset_edge;
    bit first_edge;
    bit ar_hs;
    bit aw_hs;
    bit w_hs;
    bit r_hs;
    bit b_hs;

    reset_edge = !cc3;
    first_edge = cc3 && !cc3_last && cfg_seen_reset;
    if (reset_edge) cfg_seen_reset = 1'b1;

    ar_hs = s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1;
    aw_hs = s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1;
    w_hs  = s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1;
    r_hs  = s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1;
    b_hs  = s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1;

    if (cfg_seen_reset && !reset_edge &&
        $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}))
      fail("an AXI ready, AXI response valid or irq is unknown after reset");
    if (cfg_seen_reset && reset_edge) begin
      if (s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1)
        fail("an AXI ready is high at a clk_cfg edge where the configuration logic is in reset");
      if (!cc3_last && (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1))
        fail("an AXI response is valid after the configuration logic was reset");
      ar_open = 0;
      aw_open = 0;
      w_open  = 0;
    end else if (cfg_seen_reset) begin
      if (first_edge && !(s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && s_axil_arready === 1'b1))
        fail($sformatf("AXI readies aw %b w %b ar %b in the first clk_cfg cycle out of reset", s_axil_awready,
                       s_axil_wready, s_axil_arready));
      if (s_axil_rvalid === 1'b1 && ar_open == 0) fail("rvalid without an open read");
      if (s_axil_bvalid === 1'b1 && (aw_open == 0 || w_open == 0)) fail("bvalid without an open write");
      if (ar_hs) ar_open++;
      if (aw_hs) aw_open++;
      if (w_hs) w_open++;
      if (r_hs) ar_open--;
      if (b_hs) begin
        aw_open--;
        w_open--;
      end
      if (ar_open + aw_open > 1 || w_open > 1) fail("more than one AXI access open");
    end

    cfg_release_next = cc2 && !cc3;
    cc3_last = cc3;
    cc3 = cc2;
    cc2 = cc1;
    cc1 = (rst_cfg_n === 1'b1);
  end

  // ------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------

  // drive point: the core falling edge after a clk_cfg rising edge
  task automatic to_drive_point();
    do @(negedge clk_core); while (clk_cfg !== 1'b1);
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  // one access; with now set it is driven at this falling edge, else at the next drive point
  task automatic axi_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic [1:0] resp, output bit dropped,
                            input bit now = 1'b0);
    bit a_done;
    bit w_done;
    bit r_done;
    bit a_hs;
    bit w_hs;
    bit r_hs;
    bit at_sample;
    logic [31:0] data_s;
    logic [1:0]  resp_s;
    int waited;
    int gen;

    while (axi_lock) @(negedge clk_core);
    axi_lock = 1'b1;
    if (!now) to_drive_point();
    at_sample = (clk_cfg === 1'b0);
    gen = cfg_drop_gen;
    dropped = 1'b0;
    rdata = '0;
    resp = 2'b11;
    a_done = 1'b0;
    w_done = !write;
    r_done = 1'b0;
    waited = 0;
    axi_count++;
    if (write) begin
      s_axil_awaddr  = addr;
      s_axil_wdata   = data;
      s_axil_wstrb   = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid  = 1'b1;
      s_axil_bready  = !axi_hold_resp;
    end else begin
      s_axil_araddr  = addr;
      s_axil_arvalid = 1'b1;
      s_axil_rready  = !axi_hold_resp;
    end
    while (!r_done) begin
      // sample at the falling edge just ahead of the next clk_cfg edge
      if (!at_sample) @(negedge clk_core);
      at_sample = 1'b0;
      if (write) begin
        a_hs   = s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1;
        w_hs   = s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1;
        r_hs   = s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1;
        data_s = '0;
        resp_s = s_axil_bresp;
      end else begin
        a_hs   = s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1;
        w_hs   = 1'b0;
        r_hs   = s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1;
        data_s = s_axil_rdata;
        resp_s = s_axil_rresp;
      end
      @(negedge clk_core);
      if (a_hs) begin
        a_done = 1'b1;
        axi_addr_cycle = cycle;
        s_axil_awvalid = 1'b0;
        s_axil_arvalid = 1'b0;
      end
      if (w_hs) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (r_hs && !(a_done && w_done)) begin
        fail($sformatf("AXI %s of 0x%h: response before the %s was taken", write ? "write" : "read", addr,
                       a_done ? "write data" : "address"));
      end
      if (r_hs) begin
        r_done = 1'b1;
        rdata = data_s;
        resp = resp_s;
        axi_resp_cycle = cycle;
        if ($isunknown(data_s) || $isunknown(resp_s))
          fail($sformatf("AXI %s of 0x%h returned unknown bits: %h resp %b", write ? "write" : "read", addr, data_s,
                         resp_s));
      end
      if (!axi_hold_resp) begin
        s_axil_bready = write;
        s_axil_rready = !write;
      end
      if (cfg_drop_gen != gen) begin
        dropped = 1'b1;
        break;
      end
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("AXI %s of 0x%h got no response in %0d clk_cfg cycles (address taken %b%s)",
                       write ? "write" : "read", addr, axi_timeout, a_done, write ? (w_done ? ", data taken" : ", data not taken") : ""));
        dropped = 1'b1;
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_rready  = 1'b0;
    if (!dropped) begin
      progress_cycle = cycle;
      if (write && resp === 2'b00) begin
        if (is_pilot(addr)) pilot_mirror[(addr - A_PILOT) >> 2] = data & PILOT_MASK;
        else if (addr < 12'h040 && field_mask(addr) != 0) mirror[addr >> 2] = data & field_mask(addr);
      end
    end
    axi_lock = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    logic [31:0] unused;
    bit dropped;
    axi_access(1'b1, addr, data, unused, resp, dropped);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit dropped;
    axi_access(1'b0, addr, 32'h0, data, resp, dropped);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== 2'b00) fail($sformatf("AXI write of 0x%h to 0x%h returned %b, expected OKAY", data, addr, resp));
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== 2'b00) fail($sformatf("%s: read of 0x%h returned %b, expected OKAY", what, addr, resp));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%h read 0x%h, expected 0x%h (mask 0x%h)", what, addr, data, expected, mask));
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    core_cycles(24);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    core_cycles(16);
    mirror_reset_cfg();
    mirror_reset_core();
  endtask

  // reach the falling edge after which rst_core_n is first sampled on a clk_cfg edge (aligned) or between two
  task automatic reset_phase(bit aligned);
    @(negedge clk_core);
    // clk_cfg is low here when the next core edge is also a clk_cfg edge
    if ((clk_cfg === 1'b0) != aligned) @(negedge clk_core);
  endtask

  // the falling edge just before the first core edge out of reset
  task automatic to_core_release();
    while (!(rc3 && !rc3_last)) @(negedge clk_core);
  endtask

  // ------------------------------------------------------------------
  // Estimates computed from the training bins sent
  // ------------------------------------------------------------------

  function automatic void hand_compute(int p);
    bit          negative [WORDS];
    logic [6:0]  state;
    longint      y1 [2][WORDS][2];
    longint      y2 [2][WORDS][2];
    longint      h  [2][2][WORDS][2];
    int          count1;
    int          count2;
    int          half;
    int          lo;
    int          hi;
    int          dc_lo;
    int          dc_hi;
    longint      coef [4];

    // sequence signs: x^7 + x^4 + 1 from all ones, once per symbol
    state = 7'h7F;
    for (int k = 0; k < WORDS; k++) begin
      bit b;
      b = state[6] ^ state[3];
      state = {state[5:0], b};
      negative[k] = b;
    end

    count1 = 0;
    count2 = 0;
    for (int i = pk_in_base[p][BIN]; i < pk_in_base[p][BIN] + pk_in_n[p][BIN]; i++) begin
      logic [67:0] item;
      longint      value [2][2];
      item = bin_vec[i];
      value[0][0] = longint'($signed(item[63:48]));
      value[0][1] = longint'($signed(item[47:32]));
      value[1][0] = longint'($signed(item[31:16]));
      value[1][1] = longint'($signed(item[15:0]));
      if (item[66:65] == 2'd0) begin
        if (item[64]) count1 = 0;
        if (count1 < WORDS) begin
          for (int a = 0; a < 2; a++)
            for (int c = 0; c < 2; c++) y1[a][count1][c] = negative[count1] ? -value[a][c] : value[a][c];
          count1++;
        end
      end else if (item[66:65] == 2'd1) begin
        if (item[64]) count2 = 0;
        if (count2 < WORDS) begin
          for (int a = 0; a < 2; a++)
            for (int c = 0; c < 2; c++) y2[a][count2][c] = negative[count2] ? -value[a][c] : value[a][c];
          count2++;
        end
      end
    end
    hand_valid = (count1 == WORDS && count2 == WORDS);
    if (!hand_valid) return;

    // combine: H0 = (Y1 - Y2) / 2, H1 = (Y1 + Y2) / 2
    for (int a = 0; a < 2; a++)
      for (int k = 0; k < WORDS; k++)
        for (int c = 0; c < 2; c++) begin
          h[a][0][k][c] = rnd(y1[a][k][c] - y2[a][k][c], 1);
          h[a][1][k][c] = rnd(y1[a][k][c] + y2[a][k][c], 1);
        end

    // smoothing with the packet's shadows
    half    = (taps - 1) / 2;
    coef[0] = longint'($signed(shadow[8][9:0]));
    coef[1] = longint'($signed(shadow[8][25:16]));
    coef[2] = longint'($signed(shadow[9][9:0]));
    coef[3] = longint'($signed(shadow[9][25:16]));
    lo      = int'(shadow[10][10:0]);
    hi      = int'(shadow[10][26:16]);
    dc_lo   = int'(shadow[11][10:0]);
    dc_hi   = int'(shadow[11][26:16]);
    for (int k = 0; k < WORDS; k++) begin
      bit          plain;
      logic [17:0] field [2][2][2];
      plain = 1'b0;
      for (int i = k - half; i <= k + half; i++)
        if (i < 0 || i >= WORDS || i < lo || i > hi || (i >= dc_lo && i <= dc_hi)) plain = 1'b1;
      for (int a = 0; a < 2; a++)
        for (int s = 0; s < 2; s++)
          for (int c = 0; c < 2; c++) begin
            longint acc;
            if (plain) begin
              acc = h[a][s][k][c];
            end else begin
              acc = coef[0] * h[a][s][k][c];
              for (int i = 1; i <= half; i++) acc += coef[i] * (h[a][s][k - i][c] + h[a][s][k + i][c]);
              acc = sat(rnd(acc, 10), 18);
            end
            field[a][s][c] = 18'(acc);
          end
      hand_est[k] = {field[0][0][0], field[0][0][1], field[0][1][0], field[0][1][1],
                     field[1][0][0], field[1][0][1], field[1][1][0], field[1][1][1]};
    end
  endfunction

  // ------------------------------------------------------------------
  // Packet sequencing
  // ------------------------------------------------------------------

  task automatic apply_config(int p);
    for (int i = 0; i < cfg_packet.size(); i++)
      if (cfg_packet[i] == p) write_ok(cfg_addr[i], cfg_data[i]);
  endtask

  function automatic void take_shadow();
    for (int i = 0; i < 32; i++) shadow[i] = mirror[i];
  endfunction

  // an item that the front end's rules allow now, gaps aside
  function automatic bit permitted(int lane);
    int pos;
    pos = lane_pos[lane];
    if (!lane_run[lane] || pos >= lane_lim[lane]) return 1'b0;
    if (lane == WB) begin
      if (pos == pk_first_mark[pkt] && acq_seen < mark_need) return 1'b0;
      if (wb_vec[pos][50] && !end_ready()) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit has_phase_keys(int p);
    string lines[$];
    return key_lines("phase_zero", p, lines) + key_lines("phase_bound", p, lines) +
           key_lines("small_correction", p, lines) > 0;
  endfunction

  // outputs of packet p are compared from its first line on
  function automatic void open_outputs(int p);
    for (int s = 0; s < 4; s++) begin
      out_idx[s] = pk_out_base[p][s];
      out_lim[s] = pk_out_base[p][s] + pk_out_n[p][s];
    end
    wb_accept_q.delete();
    wb_index_q.delete();
    rd_accept_q.delete();
    rd_quiet_q.delete();
    rd_addr_q.delete();
  endfunction

  // lanes, monitors and per-packet checks move to packet p; called at a falling edge
  function automatic void open_packet(int p);
    string lines[$];
    string words[$];
    int    values[$];
    pkt = p;
    for (int l = 0; l < 4; l++) begin
      lane_pos[l]    = pk_in_base[p][l];
      lane_lim[l]    = pk_in_base[p][l] + pk_in_n[p][l];
      lane_stop[l]   = -1;
      lane_gate[l]   = -1;
      lane_hold[l]   = 1'b0;
      lane_run[l]    = 1'b1;
      lane_reload[l] = 1'b1;
      gap_mode[l]    = gap_default[l];
    end
    open_outputs(p);
    mark_need     = pk_out_n[p][ACQ];
    acq_seen      = 0;
    detect_seen   = 1'b0;
    rsmp_seen     = 0;
    syms_started  = 0;
    in_data       = 1'b0;
    smooth_on     = 1'b0;
    training_on   = 1'b0;
    rd_collisions = 0;
    phase_read    = 0;
    phase_seen.delete();
    slope_seen.delete();
    phase_watch   = has_phase_keys(p);
    end_hold      = (phase_watch && pk_out_n[p][RSMP] > 0) ? 1 : 0;
    if (key_numbers("reads_back_to_back", p, values)) begin
      lane_hold[RD] = 1'b1;
      gap_mode[RD]  = 0;
    end
    line_checked = 0;
    for (int a = 0; a < 2; a++)
      for (int s = 0; s < 2; s++) line_on[a][s] = 1'b0;
    void'(key_lines("hand_estimate", p, lines));
    foreach (lines[i]) begin
      split(lines[i], words);
      if (words.size() == 7) begin
        int a;
        int s;
        a = number(words[1]) & 1;
        s = number(words[2]) & 1;
        line_on[a][s] = 1'b1;
        for (int n = 0; n < 4; n++) line_value[a][s][n] = number(words[3 + n]);
      end else begin
        fail($sformatf("case.txt: bad hand_estimate '%s'", lines[i]));
      end
    end
    hand_checked = 0;
    hand_valid   = 1'b0;
    if (bins_hand) hand_compute(p);
    open_follow(p);
    load_mark_offsets(p);
  endfunction

  function automatic bit inputs_done();
    for (int l = 0; l < 4; l++) if (lane_pos[l] < lane_lim[l]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit outputs_done();
    for (int s = 0; s < 4; s++) if (out_idx[s] < out_lim[s]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string progress_text();
    if (pkt < 0) return "no packet";
    return {$sformatf("packet %0d: pri %0d/%0d wb %0d/%0d bin %0d/%0d rd %0d/%0d, ", pkt,
                      lane_pos[PRI] - pk_in_base[pkt][PRI], pk_in_n[pkt][PRI],
                      lane_pos[WB] - pk_in_base[pkt][WB], pk_in_n[pkt][WB],
                      lane_pos[BIN] - pk_in_base[pkt][BIN], pk_in_n[pkt][BIN],
                      lane_pos[RD] - pk_in_base[pkt][RD], pk_in_n[pkt][RD]),
            $sformatf("rot %0d/%0d est %0d/%0d acq %0d/%0d rsmp %0d/%0d, ",
                      out_idx[ROT] - pk_out_base[pkt][ROT], pk_out_n[pkt][ROT],
                      out_idx[EST] - pk_out_base[pkt][EST], pk_out_n[pkt][EST],
                      out_idx[ACQ] - pk_out_base[pkt][ACQ], pk_out_n[pkt][ACQ],
                      out_idx[RSMP] - pk_out_base[pkt][RSMP], pk_out_n[pkt][RSMP]),
            $sformatf("ready wb %b pri %b bin %b eq_rd %b", wb_ready, pri_ready, bin_ready, eq_rd_ready)};
  endfunction

  // every item taken and every expected line seen
  task automatic wait_packet_done();
    int since;
    since = -1;
    while (!(inputs_done() && outputs_done())) begin
      if (inputs_done()) begin
        if (since < 0) since = cycle;
        if (cycle - since > 3000) begin
          fail($sformatf("expected outputs missing 3000 cycles after the last input: %s", progress_text()));
          break;
        end
      end
      @(negedge clk_core);
    end
  endtask

  task automatic start_packet(int p);
    apply_config(p);
    write_ok(A_EVENTS, 32'hFF);
    take_shadow();
    @(negedge clk_core);
    open_packet(p);
  endtask

  // hooks, the end, and the checks after the 16 idle cycles; last is the packet that ran to its end
  task automatic finish_packet(int p, output int last);
    int values[$];
    int ran;
    ran = p;
    fork
      packet_hooks(p);
      begin
        if (key_numbers("reset_core_at_bin", p, values)) begin
          while (lane_pos[BIN] - pk_in_base[p][BIN] < values[0] && !inputs_done()) @(negedge clk_core);
          cut_by_core_reset(p);
          ran = p + 1;
          fork
            packet_hooks(p + 1);
            run_to_end();
          join
        end else begin
          run_to_end();
        end
      end
    join
    last = ran;
    core_cycles(16);
    packet_end_checks(last);
  endtask

  task automatic run_to_end();
    wait_packet_done();
    for (int l = 0; l < 4; l++) lane_run[l] = 1'b0;
  endtask

  // the packet's lanes are still open
  function automatic bit live(int p);
    return pkt == p && lane_run[PRI];
  endfunction

  task automatic packet_end_checks(int p);
    string lines[$];
    string words[$];
    int    values[$];

    for (int i = 0; i < exp_packet.size(); i++)
      if (exp_packet[i] == p) read_check(exp_addr[i], exp_data[i], 32'hFFFF_FFFF, $sformatf("packet %0d end", p));

    // sticky events of the packet, WB_WAIT only where listed
    if (key_lines("events", p, lines) > 0) begin
      logic [31:0] events;
      logic [31:0] want;
      logic [31:0] mask;
      logic [1:0]  resp;
      want = '0;
      mask = 32'hFFFF_FFFF;
      mask[EV_WB_WAIT] = 1'b0;
      foreach (lines[i]) begin
        split(lines[i], words);
        for (int w = 1; w < words.size(); w++) begin
          int b;
          b = event_bit(words[w]);
          if (b < 0) fail($sformatf("case.txt: unknown event %s", words[w]));
          else begin
            want[b] = 1'b1;
            mask[b] = 1'b1;
          end
        end
      end
      axi_read(A_EVENTS, events, resp);
      if (resp !== 2'b00 || (events & mask) !== (want & mask))
        fail($sformatf("packet %0d EVENTS 0x%h, expected 0x%h (mask 0x%h)", p, events, want, mask));
    end

    // intercepts and slopes after each data symbol
    if (has_phase_keys(p)) begin
      if (phase_seen.size() != pk_out_n[p][RSMP])
        fail($sformatf("packet %0d: %0d intercept readings for %0d data symbols", p, phase_seen.size(),
                       pk_out_n[p][RSMP]));
      foreach (phase_seen[m])
        note($sformatf("packet %0d symbol %0d: PHASE %0d SLOPE %0d", p, m, wrap20(phase_seen[m]),
                       $signed(slope_seen[m])));
      void'(key_lines("phase_zero", p, lines));
      foreach (lines[i]) phase_limit(p, lines[i], "phase_zero");
      void'(key_lines("phase_bound", p, lines));
      foreach (lines[i]) phase_limit(p, lines[i], "phase_bound");
      if (key_numbers("small_correction", p, values)) begin
        foreach (phase_seen[m]) begin
          if (magnitude(wrap20(phase_seen[m])) > values[0] || magnitude(int'($signed(slope_seen[m]))) > values[1])
            fail($sformatf("packet %0d symbol %0d: PHASE %0d SLOPE %0d, expected within %0d and %0d of zero", p, m,
                           wrap20(phase_seen[m]), $signed(slope_seen[m]), values[0], values[1]));
        end
      end
    end

    // estimates against the bench's own values
    for (int a = 0; a < 2; a++)
      for (int s = 0; s < 2; s++)
        if (line_on[a][s] && line_checked == 0 && pk_out_n[p][EST] > 0)
          fail($sformatf("packet %0d: no estimate was checked against the case's channel line", p));
    if (bins_hand && hand_valid && hand_checked == 0 && pk_out_n[p][EST] > 0)
      fail($sformatf("packet %0d: no estimate was checked against the bins sent", p));
    if (bins_hand && hand_valid) note($sformatf("packet %0d: %0d estimates checked against the bins sent", p,
                                                hand_checked));
    retrain_end_checks(p);
  endtask

  function automatic void phase_limit(int p, string line, string key);
    string words[$];
    int first;
    int limit;
    split(line, words);
    if (words.size() != 3) begin
      fail($sformatf("case.txt: bad %s '%s'", key, line));
      return;
    end
    first = number(words[1]);
    limit = number(words[2]);
    foreach (phase_seen[m])
      if (m >= first && magnitude(wrap20(phase_seen[m])) > limit)
        fail($sformatf("packet %0d symbol %0d: PHASE %0d beyond %s %0d", p, m, wrap20(phase_seen[m]), key, limit));
  endfunction

  // ------------------------------------------------------------------
  // Hooks while a packet runs
  // ------------------------------------------------------------------

  task automatic packet_hooks(int p);
    int    values[$];
    string lines[$];
    fork
      begin
        if (key_numbers("hold_bins", p, values)) hold_hook(p, values[0], values[1]);
      end
      begin
        write_hook(p);
      end
      begin
        if (key_numbers("reads_back_to_back", p, values)) back_to_back_hook(p);
      end
      begin
        if (key_numbers("reset_cfg_at_data_symbol", p, values)) cfg_reset_hook(p, values[0]);
      end
      begin
        if (key_numbers("abort", p, values)) abort_hook(p);
      end
      begin
        if (has_phase_keys(p)) phase_hook(p);
      end
      begin
        if (key_numbers("end_follow", p, values)) follow_hook(p);
      end
      begin
        if (key_numbers("train_in_reads", p, values)) restart_hook(p, values[0], values[1], values[2]);
      end
      begin
        if (key_lines("stage", p, lines) > 0) stage_hook(p);
      end
      begin
        if (key_numbers("in_flight", p, values)) in_flight_hook(p, values[0], values[1]);
      end
      begin
        if (key_lines("bin_pause", p, lines) > 0) bin_pauses(p);
      end
      begin
        if (key_numbers("train_meet", p, values)) meet_hook(p, values[0], values[1], values[2]);
      end
    join
  endtask

  // bins of data symbol m held back while the wideband lane runs into the mark of m+2
  task automatic hold_hook(int p, int symbol, int span);
    int stop_bin;
    int mark_index;
    int mark_line;
    int marks;
    int symbols;
    int held_at;
    int waiting_at;

    stop_bin = -1;
    symbols  = 0;
    for (int i = pk_in_base[p][BIN]; i < pk_in_base[p][BIN] + pk_in_n[p][BIN]; i++) begin
      if (bin_vec[i][66:64] == 3'b101) begin
        if (symbols == symbol) stop_bin = i;
        symbols++;
      end
    end
    mark_index = -1;
    marks = 0;
    for (int i = pk_in_base[p][WB]; i < pk_in_base[p][WB] + pk_in_n[p][WB]; i++) begin
      if (wb_vec[i][48] && wb_vec[i][49]) begin
        if (marks == symbol + 2) mark_index = i;
        marks++;
      end
    end
    if (stop_bin < 0 || mark_index < 0) begin
      fail($sformatf("hold_bins: packet %0d has no data symbol %0d or no mark of symbol %0d", p, symbol, symbol + 2));
      return;
    end
    mark_line = pk_out_base[p][ROT] + (mark_index - pk_in_base[p][WB]);

    // the mark waits: taken at most with the one sample behind it, its output held back
    lane_stop[BIN] = stop_bin;
    while (lane_pos[BIN] < stop_bin && live(p)) @(negedge clk_core);
    held_at = cycle;
    waiting_at = -1;
    while (live(p) && !(cycle - held_at >= span && waiting_at >= 0 && cycle - waiting_at >= 64)) begin
      if (waiting_at < 0 && (lane_pos[WB] > mark_index || (lane_pos[WB] == mark_index && wb_valid === 1'b1 &&
                                                           wb_ready !== 1'b1)))
        waiting_at = cycle;
      if (lane_pos[WB] > mark_index + 2 || out_idx[ROT] > mark_line) begin
        fail($sformatf("hold_bins: the mark of data symbol %0d passed while the bins of symbol %0d were held", symbol + 2,
                       symbol));
        break;
      end
      @(negedge clk_core);
    end
    note($sformatf("hold_bins: bins of data symbol %0d held %0d cycles, the mark of symbol %0d waited %0d cycles", symbol,
                   cycle - held_at, symbol + 2, waiting_at >= 0 ? cycle - waiting_at : 0));
    lane_stop[BIN] = -1;
  endtask

  // configuration writes taken at the next packet, pilot table writes refused
  task automatic write_hook(int p);
    string lines[$];
    string words[$];
    logic [31:0] value;
    logic [31:0] previous;
    logic [1:0]  resp;
    int          count;

    count = key_lines("write_during_packet", p, lines);
    count += key_lines("pilot_write_during_packet", p, words);
    if (count == 0) return;
    end_hold++;
    while (!detect_seen && live(p)) @(negedge clk_core);

    void'(key_lines("write_during_packet", p, lines));
    foreach (lines[i]) begin
      logic [11:0] addr;
      logic [31:0] data;
      split(lines[i], words);
      addr = 12'(hex_word(words[1]));
      data = hex_word(words[2]);
      write_ok(addr, data);
      read_check(addr, data, field_mask(addr), $sformatf("write during packet %0d", p));
    end

    void'(key_lines("pilot_write_during_packet", p, lines));
    foreach (lines[i]) begin
      logic [11:0] addr;
      logic [31:0] data;
      split(lines[i], words);
      addr = 12'(hex_word(words[1]));
      data = hex_word(words[2]);
      axi_read(addr, previous, resp);
      axi_write(addr, data, resp);
      if (resp !== 2'b10)
        fail($sformatf("pilot table write to 0x%h during packet %0d returned %b, expected SLVERR", addr, p, resp));
      axi_read(addr, value, resp);
      if (resp !== 2'b00 || value !== previous)
        fail($sformatf("pilot entry 0x%h after a write during packet %0d: 0x%h resp %b, expected 0x%h OKAY", addr, p,
                       value, resp, previous));
    end
    end_hold--;
  endtask

  // reads back to back from the first data bin on, so that they meet pilot reads
  task automatic back_to_back_hook(int p);
    while (syms_started == 0 && live(p)) @(negedge clk_core);
    lane_hold[RD] = 1'b0;
    while (lane_pos[RD] < lane_lim[RD] && live(p)) @(negedge clk_core);
    note($sformatf("packet %0d: eq_rd_ready was low %0d times with a read offered in data", p, rd_collisions));
    if (rd_collisions == 0) fail($sformatf("packet %0d: reads never met a pilot read (eq_rd_ready never low)", p));
  endtask

  // clk_cfg reset alone during a data symbol, with an access left open
  task automatic cfg_reset_hook(int p, int symbol);
    logic [31:0] events_before;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          dropped;
    int          target;

    while (syms_started <= symbol && live(p)) @(negedge clk_core);
    end_hold++;
    note($sformatf("clk_cfg reset in data symbol %0d of packet %0d", symbol, p));
    axi_read(A_EVENTS, events_before, resp);
    to_drive_point();
    to_drive_point();
    if ((events_before & mirror[A_IRQ_ENABLE >> 2]) != 0 && irq !== 1'b1)
      fail($sformatf("irq is low with EVENTS 0x%h and IRQ_ENABLE 0x%h", events_before, mirror[A_IRQ_ENABLE >> 2]));

    // a read whose response is held when the reset comes
    axi_hold_resp = 1'b1;
    fork
      axi_access(1'b0, A_ID, 32'h0, value, resp, dropped);
      begin
        core_cycles(12);
        rst_cfg_n = 1'b0;
        cfg_drop_gen++;
        core_cycles(40);
        axi_hold_resp = 1'b0;
      end
    join
    if (!dropped) fail("an AXI read held across a clk_cfg reset was answered");

    // a read offered in the first clk_cfg cycle out of reset
    to_drive_point();
    rst_cfg_n = 1'b1;
    while (!cfg_release_next) to_drive_point();
    target = cycle + 2;
    axi_access(1'b0, A_ID, 32'h0, value, resp, dropped, 1'b1);
    if (dropped || value !== ID_VALUE || resp !== 2'b00)
      fail($sformatf("ID read in the first clk_cfg cycle after reset: 0x%h resp %b", value, resp));
    if (axi_addr_cycle != target)
      fail($sformatf("ID read offered in the first clk_cfg cycle after reset was taken %0d core cycles later",
                     axi_addr_cycle - target));
    mirror_reset_cfg();

    // configuration back at reset values, core state kept
    for (int a = 4; a < 12'h040; a += 4)
      if (a != A_STATUS && a != A_EVENTS) read_check(12'(a), reset_value(12'(a)), 32'hFFFF_FFFF, "after clk_cfg reset");
    if (irq !== 1'b0) fail("irq is high after a clk_cfg reset returned IRQ_ENABLE to 0");
    axi_read(A_EVENTS, value, resp);
    if ((value & events_before) !== events_before)
      fail($sformatf("EVENTS lost bits across a clk_cfg reset: 0x%h before, 0x%h after", events_before, value));
    for (int j = 0; j < 64; j += 9)
      read_check(A_PILOT + 12'(4 * j), pilot_mirror[j], 32'hFFFF_FFFF, "pilot table after clk_cfg reset");
    end_hold--;
  endtask

  // CTRL.ABORT once the last wideband line, a mark that waits for ever, has waited 100 cycles
  task automatic abort_hook(int p);
    int wait_index;
    int mark_line;
    int low;
    wait_index = lane_lim[WB] - 1;
    mark_line  = pk_out_base[p][ROT] + (wait_index - pk_in_base[p][WB]);
    while (!(lane_pos[WB] >= wait_index && lane_pos[BIN] >= lane_lim[BIN] && lane_pos[PRI] >= lane_lim[PRI] &&
             lane_pos[RD] >= lane_lim[RD] && out_idx[ROT] >= mark_line && out_idx[EST] >= out_lim[EST] &&
             out_idx[ACQ] >= out_lim[ACQ] && out_idx[RSMP] >= out_lim[RSMP]) && live(p))
      @(negedge clk_core);

    // the mark is taken and waits inside with wb_ready low and no output
    low = 0;
    for (int waited = 0; waited < 400 && low < 100 && live(p); waited++) begin
      @(negedge clk_core);
      if (out_idx[ROT] > mark_line) begin
        fail($sformatf("abort: the mark that waits for ever (wideband line %0d) left before the abort", wait_index + 1));
        return;
      end
      low = (wb_ready !== 1'b1) ? low + 1 : 0;
    end
    if (lane_pos[WB] <= wait_index)
      fail($sformatf("abort: the waiting mark (wideband line %0d) was refused, not taken", wait_index + 1));
    write_ok(A_CTRL, 32'h3);
  endtask

  // PHASE and SLOPE after every data symbol; the next symbol's bins wait for the reading
  task automatic phase_hook(int p);
    logic [31:0] value;
    logic [1:0]  resp;
    while (live(p) && phase_read < pk_out_n[p][RSMP]) begin
      if (rsmp_seen > phase_read) begin
        core_cycles(24);
        axi_read(A_PHASE, value, resp);
        phase_seen.push_back(value);
        axi_read(A_SLOPE, value, resp);
        slope_seen.push_back(value);
        phase_read++;
      end else begin
        @(negedge clk_core);
      end
    end
    if (pk_out_n[p][RSMP] > 0 && end_hold > 0) end_hold--;
  endtask

  // ------------------------------------------------------------------
  // Packet ends and training restarts
  // ------------------------------------------------------------------

  function automatic void stop_run(string text);
    fail(text);
    if (finishing) return;
    finishing = 1'b1;
    $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // lanes of the next packet held until their edge after the wb_end transfer; called from open_packet
  function automatic void open_follow(int p);
    int values[$];
    int firsts;
    follow_on       = 1'b0;
    follow_edge     = -1;
    follow_train    = -1;
    follow_rd_watch = 1'b0;
    follow_taken    = '{-1, -1, -1, -1};
    if (key_numbers("end_follow", p, values)) begin
      if (values.size() != 12) begin
        fail($sformatf("case.txt: end_follow of packet %0d needs 12 numbers", p));
      end else begin
        follow_on = 1'b1;
        for (int l = 0; l < 4; l++) begin
          follow_in[l]    = pk_in_base[p][l] + values[l];
          follow_out[l]   = pk_out_base[p][l] + values[4 + l];
          follow_delay[l] = values[8 + l];
        end
        mark_need = values[4 + ACQ];
        for (int i = follow_in[BIN]; i < lane_lim[BIN]; i++)
          if (follow_train < 0 && bin_vec[i][66:64] == 3'b001) follow_train = i;
      end
    end

    restart_bin       = -1;
    restart_edge      = -1;
    restart_read_edge = -1;
    restart_during    = 0;
    if (key_numbers("train_in_reads", p, values)) begin
      firsts = 0;
      for (int i = pk_in_base[p][BIN]; i < lane_lim[BIN]; i++) begin
        if (bin_vec[i][66:64] == 3'b001) firsts++;
        if (restart_bin < 0 && firsts == 2) restart_bin = i;
      end
      if (restart_bin < 0 || values.size() != 3 || values[1] > values[0] || values[1] < values[0] - 1) begin
        fail($sformatf("train_in_reads: packet %0d needs a second training, R of G-1 or G, and W", p));
        restart_bin = -1;
      end else begin
        restart_reads   = pk_in_base[p][RD] + values[0];
        restart_trigger = pk_in_base[p][RD] + values[1] - 1;
        restart_during  = values[2];
        lane_stop[BIN]  = restart_bin;
        lane_stop[RD]   = restart_reads;
        lane_hold[RD]   = 1'b1;
      end
    end
  endfunction

  // a lane whose first item after the wb_end transfer is offered at its edge and must be taken there
  function automatic bit follow_timed(int lane);
    if (lane == RD || follow_in[lane] >= lane_lim[lane]) return 1'b0;
    return !(lane == WB && wb_vec[follow_in[WB]][50]);
  endfunction

  // first items of the next packet at their edges, then its smoothing pass
  task automatic follow_hook(int p);
    string text;
    int    pass_start;
    while (follow_edge < 0 && live(p)) @(negedge clk_core);
    if (follow_edge < 0) begin
      fail($sformatf("end_follow: the wb_end line of packet %0d's first part was never taken", p));
      return;
    end
    while (live(p) && ((follow_timed(PRI) && follow_taken[PRI] < 0) || (follow_timed(WB) && follow_taken[WB] < 0) ||
                       (follow_timed(BIN) && follow_taken[BIN] < 0)))
      @(negedge clk_core);

    // the read lane waits with eq_rd_ready low, the others are taken at once
    text = "";
    for (int l = PRI; l <= BIN; l++) begin
      if (!follow_timed(l)) continue;
      text = {text, $sformatf(" %s E+%0d", lane_name(l), follow_taken[l] - follow_edge)};
      if (follow_taken[l] - follow_edge != follow_delay[l])
        fail($sformatf("end_follow: the first %s item after the wb_end transfer was taken at E+%0d, the case needs E+%0d",
                       lane_name(l), follow_taken[l] - follow_edge, follow_delay[l]));
    end
    if (follow_in[RD] < lane_lim[RD]) text = {text, $sformatf(", reads offered from E+%0d", follow_delay[RD])};
    note($sformatf("end_follow: wb_end taken at edge %0d, first items after it taken at%s", follow_edge, text));

    if (follow_train < 0) return;
    while (live(p) && lane_pos[BIN] <= pk_last_train[p]) @(negedge clk_core);
    pass_start = cycle;
    while (live(p) && smooth_on && cycle - pass_start <= SMOOTH_LIMIT + 64) @(negedge clk_core);
    if (live(p) && smooth_on)
      stop_run($sformatf("no smoothing pass after the training that followed the wb_end transfer: eq_rd_ready low %0d cycles after its last bin, bin_ready %b",
                         cycle - pass_start, bin_ready));
  endtask

  // reads back to back after the last fit, or behind the pilot reads of a symbol that is never fitted
  task automatic restart_hook(int p, int group, int trigger, int during);
    int symbols;
    int partial;
    int needed;
    symbols = 0;
    partial = -1;
    for (int i = pk_in_base[p][BIN]; i < restart_bin; i++) begin
      if (bin_vec[i][66:64] == 3'b101) begin
        symbols++;
        partial = i;
      end
    end

    // The short symbol waits for the last fit, because the restart would drop a fit in flight. Its
    // W-th last bin then releases the group, and read R the training's first bin.
    if (during != 0) begin
      lane_stop[BIN] = partial;
      while (live(p) && rsmp_seen < symbols - 1) @(negedge clk_core);
      core_cycles(48);
      lane_stop[BIN] = restart_bin;
    end else begin
      while (live(p) && rsmp_seen < symbols) @(negedge clk_core);
      core_cycles(48);
      lane_hold[RD] = 1'b0;
    end
    while (live(p) && restart_edge < 0) @(negedge clk_core);
    if (restart_edge < 0) begin
      fail($sformatf("train_in_reads: the new training of packet %0d never started", p));
      return;
    end
    note($sformatf("train_in_reads: read %0d taken at edge %0d, the new training's first bin at edge %0d with %0d reads unanswered",
                   group, restart_read_edge, restart_edge, restart_waiting));

    // the case must place the bin where it says
    if (during == 0) begin
      needed = 1 - (group - trigger);
      if (restart_edge - restart_read_edge != needed)
        fail($sformatf("train_in_reads: the first training bin was taken %0d edges after read %0d, the case needs %0d",
                       restart_edge - restart_read_edge, group, needed));
    end else if (restart_read_edge < 0 || restart_read_edge > restart_edge || restart_waiting == 0) begin
      fail($sformatf("train_in_reads: packet %0d needs the group taken and a read of it unanswered at the first training bin",
                     p));
    end
  endtask

  // ------------------------------------------------------------------
  // Core resets
  // ------------------------------------------------------------------

  // lanes offer packet p's first items; called at a falling edge while the core logic is in reset
  task automatic offer_through_reset(int p);
    apply_config(p);
    take_shadow();
    open_packet(p);
    for (int l = 0; l < 4; l++) lane_force[l] = permitted(l);
  endtask

  // after the first core edge out of reset: the forced items must have been taken
  task automatic release_lanes(int expected);
    int previous;
    previous = first_transfers;
    to_core_release();
    @(negedge clk_core);
    for (int l = 0; l < 4; l++) lane_force[l] = 1'b0;
    if (first_transfers - previous != expected)
      fail($sformatf("%0d of %0d lanes took their offered item in the first cycle after the core reset",
                     first_transfers - previous, expected));
  endtask

  function automatic int forced_lanes();
    int count;
    count = 0;
    for (int l = PRI; l <= BIN; l++) if (lane_force[l]) count++;
    return count;
  endfunction

  // packet p cut by a core reset with valid high on every lane, packet p+1 offered through the reset
  task automatic cut_by_core_reset(int p);
    int forced;
    int values[$];
    if (!key_numbers("compare_prefix", p, values))
      fail($sformatf("case.txt cuts packet %0d by a reset but does not list it under compare_prefix", p));
    for (int l = 0; l < 4; l++) lane_force[l] = permitted(l);
    core_cycles(2);
    rst_core_n = 1'b0;
    while (rc3) @(negedge clk_core);
    @(negedge clk_core);
    note($sformatf("core reset cuts %s", progress_text()));
    mirror_reset_core();
    offer_through_reset(p + 1);
    forced = forced_lanes();
    core_cycles(RESET_CYCLES);
    rst_core_n = 1'b1;
    release_lanes(forced);

    // core state cleared, configuration kept
    read_check(A_EVENTS, 32'h0, 32'hFF, "EVENTS after a core reset");
    for (int a = A_DETECT; a <= A_DRIFT; a += 4)
      read_check(12'(a), mirror[a >> 2], 32'hFFFF_FFFF, "configuration after a core reset");
    read_check(A_PILOT + 12'h010, reset_value(A_PILOT + 12'h010), 32'hFFFF_FFFF, "pilot table after a core reset");
  endtask

  function automatic int key_int(string key, int fallback);
    string text;
    text = key_text(key);
    return text == "" ? fallback : number(text);
  endfunction

  // a bin of the wrong kind, taken about two edges after this falling edge
  function automatic void inject_bin_order();
    inject_data = {4'b0100, 64'h0001_0002_0003_0004};
    inject_req  = 1'b1;
  endfunction

  // core reset alone with AXI around it: 0 write during, 1 read during, 2 read in the first cycle after
  task automatic core_reset_axi(bit aligned, int mode, int next);
    logic [31:0] value;
    logic [31:0] previous;
    logic [1:0]  resp;
    bit          dropped;
    bit          in_reset;
    int          released_before;
    int          release_cycle;
    int          entry;
    int          forced;
    string       phase;

    phase = aligned ? "aligned with clk_cfg" : "between clk_cfg edges";
    entry = aligned ? 3 : 11;

    // an event for the reset to clear
    @(negedge clk_core);
    inject_bin_order();
    core_cycles(40);
    axi_read(A_EVENTS, previous, resp);
    if (!previous[EV_BIN_ORDER]) fail($sformatf("BIN_ORDER not set by a bin of the wrong kind (EVENTS 0x%h)", previous));
    released_before = core_release_edge;
    release_cycle = 0;
    forced = 0;
    in_reset = 1'b0;

    to_drive_point();
    fork
      begin
        // a read taken just before rst_core_n falls finishes first, with the old value
        if (mode == 1) begin
          axi_access(1'b0, A_EVENTS, 32'h0, value, resp, dropped, 1'b1);
          if (dropped || resp !== 2'b00)
            fail($sformatf("EVENTS read open at a core reset (%s): resp %b", phase, resp));
          else if (value !== previous)
            fail($sformatf("EVENTS read open at a core reset (%s) returned 0x%h, expected 0x%h", phase, value, previous));
          if (release_cycle != 0 && axi_resp_cycle > release_cycle)
            fail($sformatf("EVENTS read taken before a core reset (%s) was answered only after rst_core_n rose", phase));
          note($sformatf("EVENTS read taken at core edge %0d, rst_core_n first sampled low at edge %0d, answered at %0d",
                         axi_addr_cycle, reset_sample_edge, axi_resp_cycle));
        end

        // accesses that arrive during the reset wait until the core has left it
        while (!in_reset) @(negedge clk_core);
        if (mode == 0) begin
          axi_access(1'b1, A_PILOT + 12'(4 * entry), 32'h0001_0000 | 32'(100 + entry), value, resp, dropped);
          if (dropped || resp !== 2'b00) fail($sformatf("PILOT write during a core reset (%s): resp %b", phase, resp));
        end else if (mode == 1) begin
          axi_access(1'b0, A_EVENTS, 32'h0, value, resp, dropped);
          if (dropped || resp !== 2'b00) fail($sformatf("EVENTS read during a core reset (%s): resp %b", phase, resp));
          else if (value !== 32'h0)
            fail($sformatf("EVENTS read during a core reset (%s) returned 0x%h, expected 0", phase, value));
        end
        if (mode != 2 && (core_release_edge == released_before || axi_addr_cycle < core_release_edge))
          fail($sformatf("a core-side access during a core reset (%s) was taken at edge %0d, before the core left reset",
                         phase, axi_addr_cycle));
      end
      begin
        reset_phase(aligned);
        rst_core_n = 1'b0;
        while (rc3) @(negedge clk_core);
        core_cycles(4);
        in_reset = 1'b1;
        if (next >= 0) begin
          offer_through_reset(next);
          forced = forced_lanes();
        end
        core_cycles(RESET_CYCLES);
        reset_phase(aligned);
        release_cycle = cycle;
        rst_core_n = 1'b1;
        mirror_reset_core();
        if (mode == 2) first_cycle_access(phase, next, forced);
      end
    join

    if (mode == 0) begin
      read_check(A_PILOT + 12'(4 * entry), 32'h0001_0000 | 32'(100 + entry), 32'hFFFF_FFFF,
                 "PILOT written during a core reset");
      write_ok(A_PILOT + 12'(4 * entry), reset_value(A_PILOT + 12'(4 * entry)));
    end
    note($sformatf("core reset %s, mode %0d done", phase, mode));
  endtask

  // a core-side read offered at the first clk_cfg edge at or after the first core edge out of reset
  task automatic first_cycle_access(string phase, int next, int forced);
    logic [31:0] value;
    logic [1:0]  resp;
    bit          dropped;
    int          target;
    int          transfers;
    to_core_release();
    target = (clk_cfg === 1'b0) ? cycle + 1 : cycle + 2;
    transfers = first_transfers;
    fork
      axi_access(1'b0, next >= 0 ? A_STATUS : A_EVENTS, 32'h0, value, resp, dropped, 1'b1);
      begin
        @(negedge clk_core);
        for (int l = 0; l < 4; l++) lane_force[l] = 1'b0;
      end
    join
    if (dropped || resp !== 2'b00)
      fail($sformatf("core-side read in the first cycle after a core reset (%s): resp %b", phase, resp));
    else if (next < 0 && value !== 32'h0)
      fail($sformatf("EVENTS read in the first cycle after a core reset (%s) returned 0x%h", phase, value));
    if (axi_addr_cycle != target)
      note($sformatf("core-side read offered in the first clk_cfg cycle after a core reset (%s) was taken %0d core cycles later",
                     phase, axi_addr_cycle - target));
    if (next >= 0 && first_transfers - transfers != forced)
      fail($sformatf("%0d of %0d lanes took their offered item in the first cycle after the core reset",
                     first_transfers - transfers, forced));
  endtask

  task automatic reset_axi_sequence(int next);
    core_reset_axi(1'b1, 0, -1);
    core_reset_axi(1'b1, 1, -1);
    core_reset_axi(1'b1, 2, -1);
    core_reset_axi(1'b0, 0, -1);
    core_reset_axi(1'b0, 1, -1);
    core_reset_axi(1'b0, 2, next);
  endtask

  // ------------------------------------------------------------------
  // Register checks outside packets
  // ------------------------------------------------------------------

  task automatic reset_value_checks();
    for (int a = 0; a < 12'h050; a += 4) read_check(12'(a), reset_value(12'(a)), 32'hFFFF_FFFF, "reset value");
    for (int j = 0; j < 64; j++)
      read_check(A_PILOT + 12'(4 * j), reset_value(A_PILOT + 12'(4 * j)), 32'hFFFF_FFFF, "pilot reset value");
  endtask

  task automatic register_access_checks();
    logic [31:0] patterns  [3];
    logic [11:0] read_only [6];
    logic [11:0] outside   [7];
    logic [11:0] addr;
    logic [1:0]  resp;

    // every writable register keeps exactly its fields
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C};
    for (int a = 4; a < 12'h040; a += 4) begin
      addr = 12'(a);
      if (addr == A_EVENTS || addr == A_STATUS) continue;
      foreach (patterns[i]) begin
        // CTRL.ABORT is left alone here
        write_ok(addr, patterns[i] & ((addr == A_CTRL) ? 32'hFFFF_FFFD : 32'hFFFF_FFFF));
        read_check(addr, patterns[i] & field_mask(addr), 32'hFFFF_FFFF, "read back");
      end
      write_ok(addr, reset_value(addr));
    end
    for (int j = 0; j < 64; j += 7) begin
      addr = A_PILOT + 12'(4 * j);
      foreach (patterns[i]) begin
        write_ok(addr, patterns[i]);
        read_check(addr, patterns[i] & PILOT_MASK, 32'hFFFF_FFFF, "pilot read back");
      end
      write_ok(addr, reset_value(addr));
    end

    // read-only registers ignore writes
    read_only = '{A_ID, A_STATUS, A_ACQ_FREQ, A_ACQ_TIMING, A_PHASE, A_SLOPE};
    foreach (read_only[i]) begin
      axi_write(read_only[i], 32'hFFFF_FFFF, resp);
      read_check(read_only[i], reset_value(read_only[i]), 32'hFFFF_FFFF, "read-only register after a write");
    end

    // outside the map: reads 0, OKAY
    outside = '{12'h03C, 12'h050, 12'h100, 12'h3FC, 12'h500, 12'h800, 12'hFFC};
    foreach (outside[i]) begin
      axi_write(outside[i], 32'hFFFF_FFFF, resp);
      if (resp !== 2'b00) fail($sformatf("write outside the map at 0x%h returned %b, expected OKAY", outside[i], resp));
      read_check(outside[i], 32'h0, 32'hFFFF_FFFF, "outside the map");
    end
    reset_value_checks();
    mirror_reset_cfg();
    mirror_reset_core();
  endtask

  task automatic settle_cfg(int n);
    repeat (n) to_drive_point();
  endtask

  task automatic w1c_and_irq_checks();
    logic [31:0] events;
    logic [1:0]  resp;

    axi_read(A_EVENTS, events, resp);
    if (events[7:0] == 0) fail("no event is set after the packets");
    settle_cfg(3);
    if (irq !== 1'b0) fail("irq is high with IRQ_ENABLE at 0");

    // irq follows enabled events only
    for (int b = 0; b < 8; b++) begin
      write_ok(A_IRQ_ENABLE, 32'(1 << b));
      settle_cfg(3);
      if (irq !== events[b]) fail($sformatf("irq is %b with IRQ_ENABLE bit %0d and EVENTS 0x%h", irq, b, events));
    end

    // write one to clear, a bit at a time; zeros clear nothing
    write_ok(A_IRQ_ENABLE, 32'hFF);
    write_ok(A_EVENTS, 32'h0);
    read_check(A_EVENTS, events, 32'hFFFF_FFFF, "EVENTS after writing 0");
    for (int b = 0; b < 8; b++) begin
      if (!events[b]) continue;
      write_ok(A_EVENTS, 32'(1 << b));
      events[b] = 1'b0;
      read_check(A_EVENTS, events, 32'hFFFF_FFFF, $sformatf("EVENTS after clearing bit %0d", b));
      settle_cfg(3);
      if (irq !== (events[7:0] != 0)) fail($sformatf("irq is %b with EVENTS 0x%h all enabled", irq, events));
    end

    // a new event raises irq again
    @(negedge clk_core);
    inject_bin_order();
    core_cycles(40);
    read_check(A_EVENTS, 32'(1 << EV_BIN_ORDER), 32'hFFFF_FFFF, "EVENTS after a bin of the wrong kind");
    settle_cfg(3);
    if (irq !== 1'b1) fail("irq is low with BIN_ORDER set and enabled");
    write_ok(A_IRQ_ENABLE, 32'h0);
    settle_cfg(3);
    if (irq !== 1'b0) fail("irq is high after IRQ_ENABLE was cleared");
    write_ok(A_EVENTS, 32'hFF);
  endtask

  // an event against its W1C clear, swept over core edges on both sides of the clear
  task automatic event_clear_sweep();
    bit          outcome [$];
    int          event_edge [$];
    int          clear_edge [$];
    logic [31:0] value;
    logic [1:0]  resp;
    bit          dropped;
    int          flips;
    string       text;

    for (int offset = 0; offset < 40; offset++) begin
      write_ok(A_EVENTS, 32'hFF);
      read_check(A_EVENTS, 32'h0, 32'hFF, "EVENTS before a sweep step");
      to_drive_point();
      fork
        begin
          core_cycles(12);
          axi_access(1'b1, A_EVENTS, 32'(1 << EV_BIN_ORDER), value, resp, dropped, 1'b1);
        end
        begin
          core_cycles(offset);
          inject_bin_order();
        end
      join
      clear_edge.push_back(axi_addr_cycle);
      core_cycles(24);
      event_edge.push_back(inject_cycle);
      axi_read(A_EVENTS, value, resp);
      outcome.push_back(value[EV_BIN_ORDER]);
    end

    // cleared while the event comes early, kept once it meets or follows the clear
    flips = 0;
    text = "";
    foreach (outcome[i]) begin
      text = {text, outcome[i] ? "1" : "0"};
      if (i > 0 && outcome[i] != outcome[i - 1]) flips++;
    end
    if (outcome[0] !== 1'b0 || outcome[outcome.size() - 1] !== 1'b1 || flips != 1) begin
      fail($sformatf("event against its W1C clear: kept by offset %s, expected 0...01...1", text));
    end else begin
      for (int i = 1; i < outcome.size(); i++) begin
        if (outcome[i] && !outcome[i - 1])
          note($sformatf("event against its W1C clear: %s; kept from %0d core edges after the write's address edge, cleared at %0d",
                         text, event_edge[i] - clear_edge[i], event_edge[i - 1] - clear_edge[i - 1]));
      end
    end
    write_ok(A_EVENTS, 32'hFF);
  endtask

  // ------------------------------------------------------------------
  // Detection against an end
  // ------------------------------------------------------------------

  // edges of the current trial, as core cycle numbers
  bit trial_watch       = 1'b0;
  int trial_pri_edge    = -1;
  int trial_detect_edge = -1;
  int trial_wb_edge     = -1;
  int detect_latency    = -1;

  always @(negedge clk_core) begin : trial_edges
    if (trial_watch && pkt >= 0) begin
      if (trial_pri_edge < 0 && pk_in_n[pkt][PRI] > 0 && lane_pos[PRI] >= lane_lim[PRI]) trial_pri_edge = cycle;
      if (trial_wb_edge < 0 && pk_in_n[pkt][WB] > 0 && lane_pos[WB] >= lane_lim[WB]) trial_wb_edge = cycle;
      if (trial_detect_edge < 0 && detect_seen) trial_detect_edge = cycle;
    end
  end

  // packet p again from its first item, every lane held and without gaps; ends at a drive point
  task automatic open_trial(int p);
    apply_config(p);
    write_ok(A_EVENTS, 32'hFF);
    take_shadow();
    to_drive_point();
    open_packet(p);
    for (int l = 0; l < 4; l++) begin
      lane_hold[l] = 1'b1;
      gap_mode[l]  = 0;
    end
    trial_pri_edge    = -1;
    trial_detect_edge = -1;
    trial_wb_edge     = -1;
    trial_watch       = 1'b1;
  endtask

  task automatic wait_lane(int lane, int limit, string what);
    int start;
    start = cycle;
    while (lane_pos[lane] < lane_lim[lane] && cycle - start < limit) @(negedge clk_core);
    if (lane_pos[lane] < lane_lim[lane])
      fail($sformatf("%s: %s lane not done %0d cycles after its release: %s", what, lane_name(lane), limit,
                     progress_text()));
  endtask

  // after the end: a packet that was reported is read against the model, a dropped one by hand
  task automatic after_end_checks(int p, bit reported, logic [31:0] dropped_events, string what);
    if (reported) begin
      packet_end_checks(p);
    end else begin
      read_check(A_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("%s, detection dropped", what));
      read_check(A_EVENTS, dropped_events, 32'hFF, $sformatf("%s, detection dropped", what));
    end
  endtask

  // acq_detect comes at its usual edge if that is no later than the edge at which the end takes effect
  function automatic void outcome_check(int end_edge, bit reported, string what);
    int due;
    due = trial_pri_edge + detect_latency;
    if (reported && trial_detect_edge != due)
      fail($sformatf("%s: acq_detect at %0d, expected at %0d", what, trial_detect_edge, due));
    else if (reported && trial_detect_edge > end_edge)
      fail($sformatf("%s: acq_detect at %0d follows the end at %0d", what, trial_detect_edge, end_edge));
    else if (!reported && due <= end_edge)
      fail($sformatf("%s: acq_detect dropped, although due at %0d and the end took effect at %0d", what, due,
                     end_edge));
  endfunction

  // a pilot table write is taken once no packet runs
  task automatic pilot_write_check(int entry, string what);
    logic [11:0] addr;
    logic [31:0] data;
    logic [1:0]  resp;
    addr = A_PILOT + 12'(4 * entry);
    data = 32'h0001_0000 | 32'(300 + entry);
    axi_write(addr, data, resp);
    if (resp !== 2'b00) begin
      fail($sformatf("%s: pilot table write to 0x%h returned %b, expected OKAY", what, addr, resp));
      return;
    end
    read_check(addr, data, 32'hFFFF_FFFF, what);
    write_ok(addr, reset_value(addr));
  endtask

  // The probe packet carries its own POWER_MIN and the same samples. Once the shadows follow the
  // registers again they must find nothing, and CTRL = 3 then clears the search history.
  task automatic shadow_probe(int q, string what);
    open_trial(q);
    lane_hold[PRI] = 1'b0;
    wait_lane(PRI, 2000, what);
    core_cycles(40);
    trial_watch = 1'b0;
    if (acq_seen != 0)
      fail($sformatf("%s: a configuration write after the end did not reach the shadows (the samples were detected again)",
                     what));
    write_ok(A_CTRL, 32'h3);
    core_cycles(8);
  endtask

  // CTRL = 3 launched lead cycles after the drive point, the primary lane released after shift
  task automatic abort_trial(int p, int shift, int lead, output bit reported, output int write_offset,
                             output int detect_offset);
    logic [31:0] unused;
    logic [1:0]  resp;
    bit          dropped;

    open_trial(p);
    fork
      begin
        core_cycles(shift);
        lane_hold[PRI] = 1'b0;
      end
      begin
        core_cycles(lead);
        axi_access(1'b1, A_CTRL, 32'h3, unused, resp, dropped, 1'b1);
        if (dropped || resp !== 2'b00) fail($sformatf("detect_end: CTRL = 3 returned %b", resp));
      end
    join
    wait_lane(PRI, 2000, "detect_end");
    core_cycles(24);
    trial_watch = 1'b0;
    reported    = trial_detect_edge >= 0;
    write_offset  = axi_addr_cycle - trial_pri_edge;
    detect_offset = reported ? trial_detect_edge - trial_pri_edge : -1;
    note($sformatf("detect_end: detection sample at %0d, CTRL = 3 taken at %0d (B at %0d), acq_detect %s",
                   trial_pri_edge, axi_addr_cycle, axi_resp_cycle,
                   reported ? $sformatf("at %0d", trial_detect_edge) : "dropped"));
  endtask

  // CTRL = 3 swept from before the detection sample to past acq_detect
  task automatic detect_abort_sweep(int p, int probe);
    bit    reported;
    int    reference;
    int    latency;
    int    offset;
    int    detect_offset;
    int    lead;
    string outcome;

    // reference trial with the abort long after acq_detect
    lead = pk_in_n[p][PRI] + 64;
    abort_trial(p, 0, lead, reported, reference, latency);
    if (!reported || reference <= latency) begin
      fail($sformatf("detect_end: no acq_detect ahead of an abort %0d cycles after the detection sample", reference));
      return;
    end
    detect_latency = latency;
    after_end_checks(p, reported, 32'h0, "detect_end reference");
    pilot_write_check(0, "detect_end reference");
    shadow_probe(probe, "detect_end reference");

    outcome = "";
    for (int target = -6; target <= latency + 6; target++) begin
      string what;
      what = $sformatf("detect_end, CTRL = 3 taken %0d cycles after the detection sample", target);
      abort_trial(p, reference - target, lead, reported, offset, detect_offset);
      if (offset != target) fail($sformatf("%s: the write was taken at %0d instead", what, offset));
      outcome = {outcome, reported ? "1" : "0"};
      // with bready high the B handshake is the first clk_cfg edge after bvalid rises
      outcome_check(axi_resp_cycle, reported, what);
      after_end_checks(p, reported, 32'h0, what);
      pilot_write_check(1 + (target & 31), what);
      shadow_probe(probe, what);
    end
    note($sformatf("detect_end: acq_detect %0d cycles after the detection sample; with CTRL = 3 taken from %0d to %0d cycles after it: %s",
                   latency, -6, latency + 6, outcome));
  endtask

  // ten training bins, the primary samples, and wb_end taken after cycles past the detection sample
  task automatic wb_end_trial(int p, int probe, int after);
    bit    reported;
    string what;
    what = $sformatf("detect_end, wb_end taken %0d cycles after the detection sample", after);

    open_trial(p);
    lane_hold[BIN] = 1'b0;
    wait_lane(BIN, 200, what);
    lane_hold[PRI] = 1'b0;
    wait_lane(PRI, 2000, what);
    core_cycles(after - 2);
    lane_force[WB] = 1'b1;
    wait_lane(WB, 200, what);
    lane_force[WB] = 1'b0;
    core_cycles(24);
    trial_watch = 1'b0;
    reported = trial_detect_edge >= 0;
    note($sformatf("detect_end: detection sample at %0d, wb_end taken at %0d, acq_detect %s", trial_pri_edge,
                   trial_wb_edge, reported ? $sformatf("at %0d", trial_detect_edge) : "dropped"));
    if (trial_wb_edge - trial_pri_edge != after)
      fail($sformatf("%s: wb_end was taken at %0d instead", what, trial_wb_edge - trial_pri_edge));
    if (out_idx[ROT] < out_lim[ROT]) fail($sformatf("%s: the wb_end sample did not leave the rotator", what));
    outcome_check(trial_wb_edge + 1, reported, what);
    after_end_checks(p, reported, 32'h80, what);
    pilot_write_check(32 + after, what);
    shadow_probe(probe, what);
  endtask

  // every number of the first line of a key
  function automatic bit key_all(string key, ref int values[$]);
    string lines[$];
    string words[$];
    values.delete();
    if (key_lines(key, -1, lines) == 0) return 1'b0;
    split(lines[0], words);
    foreach (words[i]) values.push_back(number(words[i]));
    return 1'b1;
  endfunction

  task automatic detect_end_run();
    int values[$];

    if (!key_all("detect_abort", values) || values.size() != 2) begin
      fail("case.txt: detect_abort needs the packet and its probe packet");
      return;
    end
    detect_abort_sweep(values[0], values[1]);
    if (detect_latency < 0) return;

    if (!key_all("detect_wb_end", values) || values.size() != 4) begin
      fail("case.txt: detect_wb_end needs the packet, its probe packet and the first and last offset");
      return;
    end
    for (int after = values[2]; after <= values[3]; after++) wb_end_trial(values[0], values[1], after);
  endtask

  // ------------------------------------------------------------------
  // Short core resets against a core-side access
  // ------------------------------------------------------------------

  // the packet runs to detection and timing and is aborted, so EVENTS and ACQ_TIMING hold values
  task automatic acquire_and_abort(int p, string what);
    open_trial(p);
    lane_hold[PRI] = 1'b0;
    wait_lane(PRI, 4000, what);
    while (out_idx[ACQ] < out_lim[ACQ] && cycle - trial_pri_edge < 3000) @(negedge clk_core);
    trial_watch = 1'b0;
    if (out_idx[ACQ] < out_lim[ACQ]) fail($sformatf("%s: acquisition events missing: %s", what, progress_text()));
    write_ok(A_CTRL, 32'h3);
    core_cycles(16);
    packet_end_checks(p);
  endtask

  // rst_core_n low across width edges, the first delay edges after the access was taken
  task automatic short_reset_trial(int p, bit write, int delay, int width);
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          dropped;
    bit          done;
    bit          first;
    int          entry;
    int          start;
    int          low_edge;
    int          fall_edge;
    int          rise_edge;
    string       what;

    what = $sformatf("short_reset, %s taken at edge A, rst_core_n low across %0d edges from %s",
                     write ? "pilot write" : "EVENTS read", width,
                     delay < 0 ? $sformatf("A%0d", delay) : $sformatf("A+%0d", delay));
    acquire_and_abort(p, what);
    axi_read(A_EVENTS, previous, resp);
    entry = 4 * (delay + 2) + width;
    addr  = write ? A_PILOT + 12'(4 * entry) : A_EVENTS;
    data  = 32'h0001_0000 | 32'(500 + entry);

    // The bench's synchronizer model cannot know when the grant comes, so it is kept out of reset
    // here and the trial judges the readies itself.
    to_drive_point();
    start = cycle;
    low_edge = start + 6 + delay;
    fall_edge = -1;
    rise_edge = -1;
    reset_model_hold = 1'b1;
    axi_hold_resp = 1'b1;
    done = 1'b0;
    fork
      begin
        core_cycles(4);
        axi_access(write, addr, data, value, resp, dropped, 1'b1);
        done = 1'b1;
      end
      begin
        core_cycles(5 + delay);
        rst_core_n = 1'b0;
        core_cycles(width);
        rst_core_n = 1'b1;
        core_cycles(4);
        axi_hold_resp = 1'b0;
      end
      begin
        int after_done;
        bit fell_again;
        after_done = 0;
        fell_again = 1'b0;
        while (after_done < 40) begin
          bit [2:0] ready;
          @(negedge clk_core);
          if (done) after_done++;
          ready = {wb_ready === 1'b1, pri_ready === 1'b1, bin_ready === 1'b1};
          // values here are the ones sampled at the next edge
          if (eq_rd_ready !== 1'b0) fail($sformatf("%s: eq_rd_ready is %b outside data", what, eq_rd_ready));
          if (fall_edge < 0) begin
            if (ready != 3'b111) begin
              fall_edge = cycle + 1;
              if (ready != 3'b000)
                fail($sformatf("%s: readies wb %b pri %b bin %b do not fall together", what, ready[2], ready[1],
                               ready[0]));
            end
          end else if (rise_edge < 0) begin
            if (ready != 3'b000) begin
              rise_edge = cycle + 1;
              if (ready != 3'b111)
                fail($sformatf("%s: readies wb %b pri %b bin %b do not rise together at %0d", what, ready[2],
                               ready[1], ready[0], cycle + 1));
            end
          end else if (ready != 3'b111 && !fell_again) begin
            fell_again = 1'b1;
            fail($sformatf("%s: readies wb %b pri %b bin %b low again at %0d", what, ready[2], ready[1], ready[0],
                           cycle + 1));
          end
        end
      end
    join
    note($sformatf("short_reset: access taken at %0d, rst_core_n low from %0d to %0d, response at %0d, readies low from %0d to %0d",
                   axi_addr_cycle, low_edge, low_edge + width - 1, axi_resp_cycle, fall_edge,
                   rise_edge - 1));

    // An access taken before the second stage asserts finishes first. One taken after it, which the
    // port may still take because its ready was set a clk_cfg edge earlier, waits for the reset.
    first = axi_addr_cycle <= low_edge + 1;
    if (low_edge + 1 >= start + 6 && !first)
      fail($sformatf("%s: the access was taken at %0d, not at %0d", what, axi_addr_cycle, start + 6));
    if (dropped || resp !== 2'b00) fail($sformatf("%s: response %b, expected OKAY", what, resp));
    else if (!write && first && value !== previous)
      fail($sformatf("%s: EVENTS read returned 0x%h, expected the value before the reset 0x%h", what, value, previous));
    else if (!write && !first && value !== 32'h0)
      fail($sformatf("%s: EVENTS read returned 0x%h, expected 0 after the reset", what, value));
    if (fall_edge != low_edge + 3)
      fail($sformatf("%s: readies fell at %0d, expected %0d", what, fall_edge, low_edge + 3));
    if (fall_edge >= 0 && rise_edge < 0)
      fail($sformatf("%s: readies wb %b pri %b bin %b still low %0d cycles after the response", what, wb_ready,
                     pri_ready, bin_ready, cycle - axi_resp_cycle));
    else if (rise_edge > axi_resp_cycle + 24)
      fail($sformatf("%s: readies rose at %0d, %0d cycles after the response", what, rise_edge,
                     rise_edge - axi_resp_cycle));
    read_check(A_EVENTS, 32'h0, 32'hFFFF_FFFF, $sformatf("%s, EVENTS after", what));
    read_check(A_ACQ_TIMING, 32'h0, 32'hFFFF_FFFF, $sformatf("%s, ACQ_TIMING after", what));
    read_check(A_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("%s, STATUS after", what));
    mirror_reset_core();
    if (write && first) read_check(addr, reset_value(addr), 32'hFFFF_FFFF, $sformatf("%s, pilot entry after", what));
    if (write && !first) begin
      read_check(addr, data, 32'hFFFF_FFFF, $sformatf("%s, pilot entry written after the reset", what));
      write_ok(addr, reset_value(addr));
    end

    // a full reset brings a core that missed the pulse back for the next trial
    if ({wb_ready, pri_ready, bin_ready} !== 3'b111) begin
      rst_core_n = 1'b0;
      core_cycles(RESET_CYCLES);
      rst_core_n = 1'b1;
      core_cycles(16);
    end
    reset_model_hold = 1'b0;
  endtask

  task automatic short_reset_run();
    int values[$];
    int last;

    if (!key_all("short_reset", values) || values.size() != 2) begin
      fail("case.txt: short_reset needs the acquired packet and the packet that follows");
      return;
    end
    for (int write = 0; write < 2; write++)
      for (int delay = -2; delay <= 4; delay++)
        for (int width = 1; width <= 4; width++) short_reset_trial(values[0], write[0], delay, width);

    // eq_rd_ready rises in the data of a packet after the last pulse
    start_packet(values[1]);
    finish_packet(values[1], last);
  endtask

  // ------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------

  initial begin : watchdog
    while (max_cycles == 0) @(negedge clk_core);
    forever begin
      @(negedge clk_core);
      if (cycle > max_cycles || cycle - progress_cycle > STALL_LIMIT) begin
        $display("ERROR cycle %0d: watchdog, %s; %s", cycle,
                 cycle > max_cycles ? $sformatf("the run passed %0d cycles", max_cycles) :
                                      $sformatf("no transfer, output or AXI access for %0d cycles", STALL_LIMIT),
                 progress_text());
        $display("BENCH FAIL: watchdog in test %s", test_name);
        $finish;
      end
    end
  end

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------

  task automatic set_pacing();
    int pct;
    int gap;
    bit heavy;
    heavy = key_text("gaps") == "random";
    pct = heavy ? 40 : 15;
    gap = heavy ? 12 : 4;
    for (int l = 0; l < 4; l++) begin
      gap_mode[l]  = 1;
      gap_pct[l]   = pct;
      gap_max[l]   = gap;
      lane_seed[l] = (seed + 32'(l)) * 32'h9E37_79B9 + 32'h85EB_CA6B;
      if (lane_seed[l] == 0) lane_seed[l] = 32'(l + 1);
    end
    junk_seed = (seed * 32'h2545_F491) | 32'h1;
    if (test_name == "workload") begin
      // the front end drains a FIFO in bursts: 320 MS/s per antenna, the primary stream at 20 MS/s
      junk_inputs = 1'b0;
      for (int l = PRI; l <= BIN; l++) begin
        gap_mode[l] = 2;
        rate[l]     = ((l == PRI) ? 0.020 : 0.320) * period_ns;
        burst[l]    = (l == PRI) ? 8 : 64;
        tokens[l]   = 0.0;
      end
    end
    // edge-exact cases offer an item in every cycle that allows one
    if (test_name == "end_edge" || test_name == "read_train") gap_mode = '{0, 0, 0, 0};
    gap_default = gap_mode;
  endtask

  task automatic finish_case();
    real wb_rate;
    real bin_rate;
    real lane_rate;
    if (!inputs_done() || !outputs_done()) fail($sformatf("run ended early: %s", progress_text()));
    $display("cycles %0d, transfers pri %0d wb %0d bin %0d rd %0d, AXI accesses %0d", cycle, accepted[PRI],
             accepted[WB], accepted[BIN], accepted[RD], axi_count);
    if (test_name == "workload") begin
      wb_rate   = offered[WB]  > 0 ? real'(accepted[WB])  * 1000.0 / (real'(offered[WB])  * period_ns) : 0.0;
      bin_rate  = offered[BIN] > 0 ? real'(accepted[BIN]) * 1000.0 / (real'(offered[BIN]) * period_ns) : 0.0;
      lane_rate = wb_rate < bin_rate ? wb_rate : bin_rate;
      if (read_samples == 0) fail("no read was measured with no pilot read pending");
      if (max_smoothing == 0) fail("no smoothing pass was measured");
      note($sformatf("wideband lane %0.1f MS/s, bin lane %0.1f MS/s while offered; %0d reads timed", wb_rate,
                     bin_rate, read_samples));
      note($sformatf("bin lane offered but not ready: %0d cycles in smoothing, %0d in data, %0d otherwise",
                     bin_stall[0], bin_stall[1], bin_stall[2]));
      $display("FIGURE lane_msps %0d", int'($floor(lane_rate)));
      $display("FIGURE rotator_latency_cycles %0d", max_rot_latency);
      $display("FIGURE read_latency_cycles %0d", max_read_latency);
      $display("FIGURE smoothing_cycles %0d", max_smoothing);
    end
    // the first case alone gives the run's cycle figure
    if (case_index == 0) $display("FIGURE cycles %0d", cycle);
    if (case_list.size() > 1) begin
      case_failed.push_back(errors > case_errors);
      $display("CASE %s %s, %0d errors", test_name, errors > case_errors ? "FAIL" : "PASS", errors - case_errors);
    end
  endtask

  task automatic finish_run();
    string names;
    string failed;
    names  = "";
    failed = "";
    foreach (case_list[i]) begin
      names = {names, i > 0 ? " " : "", case_list[i]};
      if (i < case_failed.size() && case_failed[i]) failed = {failed, failed != "" ? " " : "", case_list[i]};
    end
    finishing = 1'b1;
    if (case_list.size() > 1) $display("cases run: %s", names);
    if (errors == 0) $display("BENCH PASS");
    else if (case_list.size() > 1) $display("BENCH FAIL: %0d errors in cases %s", errors, failed);
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Cases in sequence
  // ------------------------------------------------------------------

  function automatic bit known_case(string name);
    case (name)
      "workload", "rst_core", "rst_cfg", "stalls", "collisions", "axi", "phase", "streams", "polarity", "sram",
      "abort", "reset_axi", "end_edge", "read_train", "retrain_data", "detect_end", "short_reset",
      "retrain_queue", "retrain_train":
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // +test names the first case, +then a comma list of the cases played after it
  function automatic void read_case_list();
    string text;
    int    start;
    case_list.delete();
    case_list.push_back(test_name);
    if (!$value$plusargs("then=%s", text)) return;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > start) case_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Every variable that a case reads goes back to its value at time 0. The lanes and the AXI master
  // are idle here, because the case before has run to its end.
  task automatic clear_bench();
    // the next core edge must also be a rising clk_cfg edge, as at time 0
    @(negedge clk_core);
    if (clk_cfg !== 1'b0) @(negedge clk_core);

    // case data
    key_name.delete();
    key_value.delete();
    pri_vec.delete();
    wb_vec.delete();
    bin_vec.delete();
    rd_vec.delete();
    rot_vec.delete();
    est_vec.delete();
    acq_vec.delete();
    rsmp_vec.delete();
    pk_count = 0;
    pk_in_n.delete();
    pk_in_base.delete();
    pk_out_n.delete();
    pk_out_base.delete();
    pk_first_mark.delete();
    pk_first_train.delete();
    pk_last_train.delete();
    pk_data_symbols.delete();
    cfg_packet.delete();
    cfg_addr.delete();
    cfg_data.delete();
    exp_packet.delete();
    exp_addr.delete();
    exp_data.delete();
    taps = 5;

    // reset models
    cycle             = 0;
    judge             = 1'b0;
    rc1               = 1'b1;
    rc2               = 1'b1;
    rc3               = 1'b1;
    rc3_last          = 1'b1;
    core_seen_reset   = 1'b0;
    core_reset_age    = 0;
    core_release_edge = 0;
    first_transfers   = 0;
    reset_sample_edge = 0;
    reset_model_hold  = 1'b0;
    cc1               = 1'b1;
    cc2               = 1'b1;
    cc3               = 1'b1;
    cc3_last          = 1'b1;
    cfg_seen_reset    = 1'b0;
    cfg_release_next  = 1'b0;
    cfg_drop_gen      = 0;

    // lanes
    lane_pos    = '{0, 0, 0, 0};
    lane_lim    = '{0, 0, 0, 0};
    lane_stop   = '{-1, -1, -1, -1};
    lane_gate   = '{-1, -1, -1, -1};
    lane_run    = '{0, 0, 0, 0};
    lane_hold   = '{0, 0, 0, 0};
    lane_force  = '{0, 0, 0, 0};
    lane_reload = '{0, 0, 0, 0};
    gap_mode    = '{1, 1, 1, 1};
    gap_default = '{1, 1, 1, 1};
    gap_pct     = '{20, 20, 20, 20};
    gap_max     = '{6, 6, 6, 6};
    rate        = '{1.0, 1.0, 1.0, 1.0};
    burst       = '{64, 64, 64, 64};
    tokens      = '{0.0, 0.0, 0.0, 0.0};
    burst_left  = '{0, 0, 0, 0};
    gap_left    = '{0, 0, 0, 0};
    lane_seed   = '{1, 2, 3, 4};
    junk_seed   = 32'h1234_5678;
    junk_inputs = 1'b1;
    offered     = '{0, 0, 0, 0};
    accepted    = '{0, 0, 0, 0};
    pri_valid_n = 1'b0;
    pri_data_n  = '0;
    wb_valid_n  = 1'b0;
    wb_data_n   = '0;
    bin_valid_n = 1'b0;
    bin_data_n  = '0;
    rd_valid_n  = 1'b0;
    rd_data_n   = '0;
    inject_req   = 1'b0;
    inject_data  = '0;
    injecting    = 1'b0;
    inject_cycle = 0;

    // outputs and the current packet
    out_idx             = '{0, 0, 0, 0};
    out_lim             = '{0, 0, 0, 0};
    pkt                 = -1;
    end_hold            = 0;
    mark_need           = 0;
    acq_seen            = 0;
    detect_seen         = 1'b0;
    rsmp_seen           = 0;
    syms_started        = 0;
    last_data_bin_cycle = -1000000;
    smooth_start        = 0;
    smooth_on           = 1'b0;
    training_start      = 0;
    training_on         = 1'b0;
    in_data             = 1'b0;
    rd_collisions       = 0;
    progress_cycle      = 0;
    wb_low_cycle        = 0;
    wb_wait_flagged     = -1;
    wb_accept_q.delete();
    wb_index_q.delete();
    bin_stall = '{0, 0, 0};
    rd_accept_q.delete();
    rd_quiet_q.delete();
    rd_addr_q.delete();

    // figures and computed estimates
    max_rot_latency  = 0;
    max_read_latency = 0;
    max_smoothing    = 0;
    read_samples     = 0;
    bins_hand        = 1'b0;
    hand_valid       = 1'b0;
    hand_checked     = 0;
    line_checked     = 0;
    foreach (hand_est[k]) hand_est[k] = '0;
    for (int a = 0; a < 2; a++)
      for (int s = 0; s < 2; s++) begin
        line_on[a][s] = 1'b0;
        for (int n = 0; n < 4; n++) line_value[a][s][n] = 0;
      end

    // registers, intercepts and the AXI master
    for (int i = 0; i < 32; i++) begin
      mirror[i] = '0;
      shadow[i] = '0;
    end
    for (int j = 0; j < 64; j++) pilot_mirror[j] = '0;
    phase_watch = 1'b0;
    phase_read  = 0;
    phase_seen.delete();
    slope_seen.delete();
    axi_lock       = 1'b0;
    axi_hold_resp  = 1'b0;
    axi_addr_cycle = 0;
    axi_resp_cycle = 0;
    axi_timeout    = 4000;
    axi_count      = 0;
    ar_open        = 0;
    aw_open        = 0;
    w_open         = 0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;

    // packet ends, training restarts, mark offsets and trials
    follow_on       = 1'b0;
    follow_in       = '{0, 0, 0, 0};
    follow_out      = '{0, 0, 0, 0};
    follow_delay    = '{0, 0, 0, 0};
    follow_taken    = '{0, 0, 0, 0};
    follow_edge     = -1;
    follow_train    = -1;
    follow_rd_watch = 1'b0;
    restart_bin       = -1;
    restart_trigger   = -1;
    restart_reads     = -1;
    restart_edge      = -1;
    restart_read_edge = -1;
    restart_waiting   = 0;
    restart_during    = 0;
    offset_at.delete();
    offset_line.delete();
    offset_mark.delete();
    offset_checked    = 0;
    trial_watch       = 1'b0;
    trial_pri_edge    = -1;
    trial_detect_edge = -1;
    trial_wb_edge     = -1;
    detect_latency    = -1;
  endtask

  // one case from its files to the checks after its last packet
  task automatic play_case();
    int values[$];
    int total;
    int last;
    int p;
    bit opened;

    case_dir = {"tests/cases/", test_name};
    case_errors = errors;
    if (known_case(test_name)) begin
      load_case();
      index_packets();
    end else begin
      fail($sformatf("unknown test '%s'", test_name));
    end
    if (errors > case_errors) begin
      $display("BENCH FAIL: no usable case for test '%s'", test_name);
      $finish;
      wait (1'b0);
    end
    void'($value$plusargs("seed=%d", seed));
    taps = key_int("taps", 5);
    total = pri_vec.size() * 60 + (wb_vec.size() + bin_vec.size() + rd_vec.size()) * 8 + pk_count * 30000;
    max_cycles = 100000 + total;
    set_pacing();
    bins_hand = test_name == "streams" || test_name == "sram";
    note($sformatf("test %s (%s): %0d packets, pri %0d wb %0d bin %0d rd %0d, seed %0d, taps %0d", test_name,
                   key_text("title"), pk_count, pri_vec.size(), wb_vec.size(), bin_vec.size(), rd_vec.size(), seed,
                   taps));

    power_up();
    if (test_name == "axi") register_access_checks();
    if (test_name == "reset_axi") reset_value_checks();
    apply_config(-1);

    p = 0;
    opened = 1'b0;
    if (test_name == "detect_end") begin
      detect_end_run();
      p = pk_count;
    end
    if (test_name == "short_reset") begin
      short_reset_run();
      p = pk_count;
    end
    while (p < pk_count) begin
      if (!opened) start_packet(p);
      finish_packet(p, last);
      opened = 1'b0;
      if (key_numbers("reset_core_after_packet", last, values) && last + 1 < pk_count) begin
        reset_axi_sequence(last + 1);
        opened = 1'b1;
      end
      p = last + 1;
    end

    if (test_name == "axi") w1c_and_irq_checks();
    if (test_name == "collisions") event_clear_sweep();
    core_cycles(16);
    finish_case();
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("period_ns=%f", period_ns));
    read_case_list();
    for (int i = 1; i < case_list.size(); i++)
      if (!known_case(case_list[i])) fail($sformatf("unknown case '%s' in +then", case_list[i]));
    if (errors > 0) begin
      $display("BENCH FAIL: no usable case list");
      $finish;
    end else begin
      // each further case starts from a core and clk_cfg reset with the bench as at time 0
      foreach (case_list[i]) begin
        case_index = i;
        if (i > 0) begin
          clear_bench();
          test_name = case_list[i];
          $display("cycle 0: case %0d of %0d, %s, after a core and clk_cfg reset", i + 1, case_list.size(),
                   test_name);
        end
        play_case();
      end
      finish_run();
    end
  end

endmodule

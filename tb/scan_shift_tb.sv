// ------------------------------------------------------------------
// scan_shift_tb.sv  scan shift through every chain of the netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MARGIN     = 256;
  localparam int MAX_CYCLES = 8192;

  // ------------------------------------------------------------------
  // Clocks and mode
  // ------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;

  always #5 clk_core = ~clk_core;
  always #5 clk_cfg  = ~clk_cfg;

  // Resets are held released, so that only scan_en holds the clock gates
  // open. With a reset asserted the gates open through their reset term
  // and a gate whose test enable is lost would go unseen.
  logic rst_core_n = 1'b1;
  logic rst_cfg_n  = 1'b1;
  logic scan_en    = 1'b1;
  logic scan_mode  = 1'b1;

  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // ------------------------------------------------------------------
  // Netlist
  // ------------------------------------------------------------------

  whipbird_sync dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wb_valid       (1'b0),
    .wb_ready       (),
    .wb_sym         (1'b0),
    .wb_kind        (1'b0),
    .wb_end         (1'b0),
    .wb_i0          (12'd0),
    .wb_q0          (12'd0),
    .wb_i1          (12'd0),
    .wb_q1          (12'd0),
    .rot_valid      (),
    .rot_sym        (),
    .rot_i0         (),
    .rot_q0         (),
    .rot_i1         (),
    .rot_q1         (),
    .pri_valid      (1'b0),
    .pri_ready      (),
    .pri_i0         (12'd0),
    .pri_q0         (12'd0),
    .pri_i1         (12'd0),
    .pri_q1         (12'd0),
    .acq_detect     (),
    .acq_timing     (),
    .acq_fail       (),
    .acq_index      (),
    .bin_valid      (1'b0),
    .bin_ready      (),
    .bin_first      (1'b0),
    .bin_kind       (2'd0),
    .bin_pol        (1'b0),
    .bin_i0         (16'd0),
    .bin_q0         (16'd0),
    .bin_i1         (16'd0),
    .bin_q1         (16'd0),
    .eq_rd_valid    (1'b0),
    .eq_rd_ready    (),
    .eq_rd_addr     (11'd0),
    .eq_est_valid   (),
    .eq_est_i00     (),
    .eq_est_q00     (),
    .eq_est_i01     (),
    .eq_est_q01     (),
    .eq_est_i10     (),
    .eq_est_q10     (),
    .eq_est_i11     (),
    .eq_est_q11     (),
    .rsmp_valid     (),
    .rsmp_word      (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .irq            ()
  );

  // ------------------------------------------------------------------
  // Chain table
  // ------------------------------------------------------------------

  int chain_of [CHAINS];
  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int table_ok;

  task automatic read_table(input string path);
    int    file;
    int    port;
    int    chain;
    int    count;
    int    flag;
    int    rows;
    string line;

    table_ok = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN cannot open chain table %s", path);
      return;
    end
    rows = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%d %d %d %d", port, chain, count, flag) != 4) continue;
      if (port < 0 || port >= CHAINS || count < 1) begin
        $display("SCAN bad table line: %s", line);
        $fclose(file);
        return;
      end
      chain_of[port] = chain;
      length[port]   = count;
      inverted[port] = flag[0];
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $display("SCAN chain table has %0d rows, expected %0d", rows, CHAINS);
      return;
    end
    table_ok = 1;
  endtask

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------

  logic [15:0] sent [MAX_CYCLES];
  logic [15:0] seen [MAX_CYCLES];
  int          cycles;

  // Bit m of seen is taken 2 ns after rising edge m, and sent[m] is driven
  // then for edge m + 1, so a chain of n stages gives seen[m] = sent[m - n].
  function automatic bit stream_matches(int out_port, int in_port, int delay, bit invert);
    for (int m = delay; m <= cycles; m++) begin
      if (seen[m][out_port] !== (sent[m - delay][in_port] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  string path;
  int    failures;
  int    found_port;
  int    found_delay;
  bit    found_invert;
  string verdict;

  initial begin
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN no +chains=FILE given");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    read_table(path);
    if (!table_ok) begin
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    longest = 0;
    foreach (length[port]) longest = (length[port] > longest) ? length[port] : longest;
    cycles = longest + MARGIN;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN longest chain %0d exceeds the testbench limit", longest);
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // Stream in, flush and capture
    sent[0] = 16'($urandom);
    scan_in = sent[0];
    for (int m = 1; m <= cycles; m++) begin
      @(posedge clk_core);
      #2;
      seen[m] = scan_out;
      sent[m] = 16'($urandom);
      scan_in = sent[m];
    end

    // Delay and polarity seen on every scan_out
    failures = 0;
    $display("SCAN %0d cycles shifted, %0d compared after the longest chain", cycles, MARGIN);
    $display("SCAN port chain expected seen   source       polarity  result");
    for (int port = 0; port < CHAINS; port++) begin
      found_port = -1;
      found_delay = 0;
      found_invert = 1'b0;
      if (stream_matches(port, port, length[port], inverted[port])) begin
        found_port = port;
        found_delay = length[port];
        found_invert = inverted[port];
      end
      for (int source = 0; source < CHAINS && found_port < 0; source++) begin
        for (int delay = 1; delay <= cycles - 32 && found_port < 0; delay++) begin
          for (int invert = 0; invert < 2 && found_port < 0; invert++) begin
            if (stream_matches(port, source, delay, invert[0])) begin
              found_port = source;
              found_delay = delay;
              found_invert = invert[0];
            end
          end
        end
      end

      if (found_port == port && found_delay == length[port] && found_invert == inverted[port]) begin
        verdict = "PASS";
      end else begin
        verdict = "FAIL";
        failures++;
      end
      if (found_port < 0) begin
        $display("SCAN %4d %5d %8d %6s   %-12s %-9s %s", port, chain_of[port], length[port], "none", "-", "-", verdict);
      end else begin
        $display("SCAN %4d %5d %8d %6d   %-12s %-9s %s", port, chain_of[port], length[port], found_delay,
                 $sformatf("scan_in[%0d]", found_port), found_invert ? "inverted" : "true", verdict);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN %0d of %0d chains failed", failures, CHAINS);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

  // ------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------

  initial begin
    #(10.0 * MAX_CYCLES + 1000.0);
    $display("SCAN watchdog expired");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule

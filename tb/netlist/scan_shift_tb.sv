// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_EDGES = 8192;
  localparam realtime PERIOD = 40.0;

  // Every chain is compared over at least MARGIN bits past its reported length, so a chain up to MARGIN
  // minus MIN_COMPARE registers longer than reported is still measured.
  localparam int MARGIN = 320;
  localparam int MIN_COMPARE = 64;

  // One clock skips a pulse every SKIP_SPACING cycles while the other pulses. A register of the other clock
  // inside a chain then shifts alone and breaks the sequence, so mixed chains fail as well.
  localparam int SKIP_SPACING = 200;

  // ports
  logic clk_core;
  logic rst_core_n;
  logic clk_host;
  logic rst_host_n;
  logic cir_valid;
  logic cir_ready;
  logic [3:0] cir_tag;
  logic [95:0] cir_data;
  logic rec_valid;
  logic rec_ready;
  logic [63:0] rec_data;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  pimento_pex dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_host   (clk_host),
    .rst_host_n (rst_host_n),
    .cir_valid  (cir_valid),
    .cir_ready  (cir_ready),
    .cir_tag    (cir_tag),
    .cir_data   (cir_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // chain report
  int reported [CHAINS];
  logic on_host [CHAINS];

  // shifted and observed bits, indexed by the chain's own clock edges
  logic pattern [CHAINS][MAX_EDGES];
  logic observed [CHAINS][MAX_EDGES];
  int edges [CHAINS];

  int failures;

  task automatic read_report(input string path);
    string line;
    string clock;
    string expected_clock;
    int fd;
    int chain;
    int length;
    int seen [CHAINS];

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "scan shift: cannot open chain report %s", path);
    end
    foreach (seen[k]) begin
      seen[k] = 0;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "chain %d %d %s", chain, length, clock) != 3
          || (line != $sformatf("chain %0d %0d %s\n", chain, length, clock)
              && line != $sformatf("chain %0d %0d %s", chain, length, clock))) begin
        $fatal(1, "scan shift: unparsed report line: %s", line);
      end
      if (chain < 0 || chain >= CHAINS || seen[chain] != 0) begin
        $fatal(1, "scan shift: chain %0d is out of range or listed twice", chain);
      end
      if (length < 1) begin
        $fatal(1, "scan shift: chain %0d has a reported length of %0d", chain, length);
      end
      expected_clock = "clk_core";
      if (chain == CHAINS - 1) begin
        expected_clock = "clk_host";
      end
      if (clock != expected_clock) begin
        $fatal(1, "scan shift: chain %0d is reported on %s", chain, clock);
      end
      seen[chain] = 1;
      reported[chain] = length;
      on_host[chain] = clock == "clk_host";
    end
    $fclose(fd);
    foreach (seen[k]) begin
      if (seen[k] == 0) begin
        $fatal(1, "scan shift: chain %0d is missing from the report", k);
      end
    end
  endtask

  // Find every delay at which the observed bits repeat the shifted ones, straight or inverted
  task automatic measure(input int chain, output int straight, output int straight_count,
                         output int inverted, output int inverted_count);
    int last;
    bit match;
    bit match_inverted;

    last = edges[chain];
    straight = -1;
    straight_count = 0;
    inverted = -1;
    inverted_count = 0;
    for (int delay = 0; delay <= last - MIN_COMPARE; delay++) begin
      match = 1;
      match_inverted = 1;
      for (int e = delay; e < last && (match || match_inverted); e++) begin
        if (observed[chain][e] !== pattern[chain][e - delay]) begin
          match = 0;
        end
        if (observed[chain][e] !== ~pattern[chain][e - delay]) begin
          match_inverted = 0;
        end
      end
      if (match) begin
        straight = delay;
        straight_count++;
      end
      if (match_inverted) begin
        inverted = delay;
        inverted_count++;
      end
    end
  endtask

  // Describe what a chain returned when no delay fits
  function automatic string describe(input int chain);
    int ones;
    int zeros;
    int unknown;

    ones = 0;
    zeros = 0;
    unknown = 0;
    for (int e = reported[chain]; e < edges[chain]; e++) begin
      case (observed[chain][e])
        1'b0: zeros++;
        1'b1: ones++;
        default: unknown++;
      endcase
    end
    if (zeros == 0 && unknown == 0) begin
      return "stuck at 1";
    end
    if (ones == 0 && unknown == 0) begin
      return "stuck at 0";
    end
    if (ones == 0 && zeros == 0) begin
      return "stuck at X";
    end
    return $sformatf("no delay fits (%0d zeros, %0d ones, %0d unknown)", zeros, ones, unknown);
  endfunction

  initial begin
    string report_path;
    int seed;
    int state;
    int longest;
    int cycles;
    bit core_pulse;
    bit host_pulse;
    int straight;
    int straight_count;
    int inverted;
    int inverted_count;

    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("report=%s", report_path)) begin
      $fatal(1, "scan shift: no +report= chain report given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_report(report_path);

    // Fill the patterns
    state = seed;
    void'($urandom(state));
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      for (int e = 0; e < MAX_EDGES; e++) begin
        pattern[k][e] = $urandom % 2;
      end
      edges[k] = 0;
      if (reported[k] > longest) begin
        longest = reported[k];
      end
    end
    cycles = longest + MARGIN + (longest + MARGIN) / SKIP_SPACING + 1;
    if (cycles > MAX_EDGES) begin
      $fatal(1, "scan shift: %0d cycles exceed the %0d stored bits", cycles, MAX_EDGES);
    end
    $display("scan shift: %0d cycles of %0.1f ns, seed %0d", cycles, PERIOD, seed);

    // Set shift mode with the reset pins released
    clk_core = 1'b0;
    clk_host = 1'b0;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    cir_valid = 1'b0;
    cir_tag = '0;
    cir_data = '0;
    rec_ready = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;

    // Shift, driving and sampling each chain only in cycles where its clock pulses
    for (int cycle = 0; cycle < cycles; cycle++) begin
      core_pulse = !(cycle > 0 && cycle % SKIP_SPACING == SKIP_SPACING / 2);
      host_pulse = !(cycle > 0 && cycle % SKIP_SPACING == 0);

      #(PERIOD / 4);
      for (int k = 0; k < CHAINS; k++) begin
        if (on_host[k] ? host_pulse : core_pulse) begin
          scan_in[k] = pattern[k][edges[k]];
        end
      end

      #(PERIOD / 8);
      for (int k = 0; k < CHAINS; k++) begin
        if (on_host[k] ? host_pulse : core_pulse) begin
          observed[k][edges[k]] = scan_out[k];
          edges[k]++;
        end
      end

      #(PERIOD / 8);
      clk_core = core_pulse;
      clk_host = host_pulse;

      #(PERIOD / 2);
      clk_core = 1'b0;
      clk_host = 1'b0;

      if ((cycle + 1) % 256 == 0) begin
        $display("scan shift: cycle %0d of %0d at %0t", cycle + 1, cycles, $time);
      end
    end

    // Compare every chain
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      measure(k, straight, straight_count, inverted, inverted_count);
      if (straight_count == 1 && inverted_count == 0 && straight == reported[k]) begin
        $display("chain %0d %s: reported %0d, measured %0d, PASS", k, on_host[k] ? "clk_host" : "clk_core",
                 reported[k], straight);
      end else if (straight_count == 1 && inverted_count == 0) begin
        $display("chain %0d %s: reported %0d, measured %0d, FAIL length", k,
                 on_host[k] ? "clk_host" : "clk_core", reported[k], straight);
        failures++;
      end else if (straight_count == 0 && inverted_count == 1) begin
        $display("chain %0d %s: reported %0d, measured %0d, FAIL inverted", k,
                 on_host[k] ? "clk_host" : "clk_core", reported[k], inverted);
        failures++;
      end else if (straight_count == 0 && inverted_count == 0) begin
        $display("chain %0d %s: reported %0d, measured -, FAIL broken, %s", k,
                 on_host[k] ? "clk_host" : "clk_core", reported[k], describe(k));
        failures++;
      end else begin
        $display("chain %0d %s: reported %0d, measured -, FAIL ambiguous, %0d straight and %0d inverted delays fit",
                 k, on_host[k] ? "clk_host" : "clk_core", reported[k], straight_count, inverted_count);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("scan shift: PASS, %0d chains", CHAINS);
      $finish;
    end
    $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    $fatal(1);
  end

endmodule

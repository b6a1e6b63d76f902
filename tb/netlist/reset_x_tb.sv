// Unknown outputs after reset

`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 8.0128;
  localparam realtime HOST_PERIOD = 20.0;
  localparam realtime HOST_PHASE = 7.3;

  // Both resets are asserted off every clock edge, held for eight host cycles and released together
  localparam realtime ASSERT_TIME = 61.1;
  localparam realtime RELEASE_TIME = ASSERT_TIME + 8 * HOST_PERIOD;

  // The specification clears every output side within two edges of its clock after the pin falls and
  // releases the last one (the FIFO core side) at the eighth clk_core edge after the pin rises. Checks begin
  // after a few more edges of each clock.
  localparam realtime RESET_SETTLE = 3 * HOST_PERIOD;
  localparam realtime RELEASE_SETTLE = 4 * HOST_PERIOD;
  localparam realtime END_TIME = RELEASE_TIME + 48 * HOST_PERIOD;

  localparam int OUTPUTS = 4;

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

  // per output: samples, unknown samples, first unknown time and value
  string names [OUTPUTS] = '{"cir_ready", "rec_valid", "rec_data", "scan_out"};
  int widths [OUTPUTS] = '{1, 1, 64, 8};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_time [OUTPUTS];
  logic [63:0] first_value [OUTPUTS];
  bit unknown_at_start;

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_host = 1'b0;
    #(HOST_PHASE);
    forever #(HOST_PERIOD / 2) clk_host = ~clk_host;
  end

  // functional mode, data at 0
  initial begin
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    cir_valid = 1'b0;
    cir_tag = '0;
    cir_data = '0;
    rec_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  function automatic bit is_known(input logic [63:0] value);
    return ^value !== 1'bx;
  endfunction

  function automatic string bits(input logic [63:0] value, input int width);
    string text;

    text = "";
    for (int i = width - 1; i >= 0; i--) begin
      case (value[i])
        1'b0: text = {text, "0"};
        1'b1: text = {text, "1"};
        1'bz: text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  task automatic record(input int index, input logic [63:0] value);
    samples[index]++;
    if (!is_known(value)) begin
      if (unknown[index] == 0) begin
        first_time[index] = $realtime;
        first_value[index] = value;
      end
      unknown[index]++;
    end
  endtask

  // Sample each output at the falling edge of its clock, away from the rising edge that changes it.
  // cir_ready and rec_valid are defined during reset as well, so they are also sampled before the release.
  always @(negedge clk_core) begin
    if ($realtime > ASSERT_TIME + RESET_SETTLE && $realtime < RELEASE_TIME) begin
      record(0, {63'd0, cir_ready});
    end
    if ($realtime > RELEASE_TIME + RELEASE_SETTLE) begin
      record(0, {63'd0, cir_ready});
      record(3, {57'd0, scan_out[6:0]});
    end
  end

  always @(negedge clk_host) begin
    if ($realtime > ASSERT_TIME + RESET_SETTLE && $realtime < RELEASE_TIME) begin
      record(1, {63'd0, rec_valid});
    end
    if ($realtime > RELEASE_TIME + RELEASE_SETTLE) begin
      record(1, {63'd0, rec_valid});
      record(2, rec_data);
      record(3, {56'd0, scan_out[7], 7'd0});
    end
  end

  initial begin
    int failures;

    foreach (samples[i]) begin
      samples[i] = 0;
      unknown[i] = 0;
    end

    $timeformat(-9, 1, " ns", 0);

    // Run unreset so that the registers start unknown
    #(ASSERT_TIME - 1.0);
    unknown_at_start = !is_known({63'd0, cir_ready}) || !is_known({63'd0, rec_valid}) || !is_known(rec_data)
                       || !is_known({56'd0, scan_out});
    $display("reset x: before reset cir_ready=%b rec_valid=%b rec_data=%h scan_out=%b", cir_ready, rec_valid,
             rec_data, scan_out);

    // Assert both resets
    #1.0;
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    $display("reset x: resets asserted at %0t", $time);

    // Release both resets
    #(RELEASE_TIME - ASSERT_TIME);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    $display("reset x: resets released at %0t", $time);

    #(END_TIME - RELEASE_TIME);
    $display("reset x: after reset cir_ready=%b rec_valid=%b rec_data=%h scan_out=%b", cir_ready, rec_valid,
             rec_data, scan_out);

    // Report every output
    failures = 0;
    if (!unknown_at_start) begin
      $display("reset x: every output was known before reset, so the simulation does not start unknown, FAIL");
      failures++;
    end
    foreach (names[i]) begin
      if (samples[i] == 0) begin
        $display("%-9s: no samples, FAIL", names[i]);
        failures++;
      end else if (unknown[i] == 0) begin
        $display("%-9s: %0d samples, none unknown, PASS", names[i], samples[i]);
      end else begin
        $display("%-9s: %0d of %0d samples unknown, first at %0t (%s), FAIL", names[i], unknown[i], samples[i],
                 first_time[i], bits(first_value[i], widths[i]));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("reset x: PASS, %0d outputs", OUTPUTS);
      $finish;
    end
    $display("reset x: FAIL, %0d checks", failures);
    $fatal(1);
  end

endmodule

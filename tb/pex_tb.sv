// Pimento-PEX top-level testbench

`timescale 1ns / 1ps

module pex_tb;
  import pex_pkg::*;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_RECORDS = 2048;
  localparam int MAX_CASES = 16;
  localparam int MAX_PACKETS = 512;
  localparam realtime HOST_PERIOD = 20.0;
  localparam realtime HOST_PHASE = 7.3;

  // Inputs change 1 ns after an edge and outputs are sampled 0.2 ns before the next one. An output that
  // follows an input within the cycle therefore changes between edges, where the checks below see it.
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime SAMPLE_LEAD = 0.2;
  localparam realtime SAFE_MARGIN = 1.5;
  localparam int STALL_LIMIT = 20000;
  localparam int MAX_FAILS = 5;
  localparam int MAX_LOST = 6;

  // path budget of the interface specification, section Timing
`ifdef PEX_SUBBIN
  localparam int REFINE_CYCLES = 16;
`else
  localparam int REFINE_CYCLES = 0;
`endif
  localparam int PATH_LIMIT = 4 * ((4096 + NUM_LANES - 1) / NUM_LANES) + 96 + REFINE_CYCLES;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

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

  // run settings
  string test_name;
  string cases_dir;
  int unsigned seed;
  longint max_cycles;
  realtime core_period;

  // clocks
  initial begin : core_clock
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0128;
    core_period = 2.0 * ($rtoi(period_ns * 500.0 + 0.5) / 1000.0);
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin : host_clock
    clk_host = 1'b0;
    #(HOST_PHASE);
    forever begin
      clk_host = 1'b1;
      #(HOST_PERIOD / 2.0);
      clk_host = 1'b0;
      #(HOST_PERIOD / 2.0);
    end
  end

  realtime core_edge_time = 0.0;
  realtime host_edge_time = 0.0;
  longint core_cycles = 0;

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    core_cycles = core_cycles + 1;
  end

  always @(posedge clk_host)
    host_edge_time = $realtime;

  // failure reporting
  int fail_count = 0;

  function automatic void fail(string message);
    fail_count++;
    $display("BENCH FAIL at %0.3f ns (test %s): %s", $realtime, test_name, message);
    if (fail_count >= MAX_FAILS) begin
      $display("BENCH FAIL: stopped after %0d failures", fail_count);
      $finish;
    end
  endfunction

  // Draw random numbers apart from $urandom, which gate-level runs reseed, so that a seed repeats a run.
  int unsigned core_random;
  int unsigned host_random;

  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // case store
  logic [99:0] beat_mem [MAX_BEATS];
  logic [63:0] expect_mem [MAX_RECORDS];
  int beats_loaded;
  int records_loaded;
  string case_name [MAX_CASES];
  int case_beat_start [MAX_CASES + 1];
  int case_record_start [MAX_CASES + 1];
  int case_count;

  // The final revision fills bits [15:0] of every path record, so the base revision's cases get their
  // expected records from files of their own. The subbin_ cases exist only for the final revision.
  function automatic string records_file(string name);
`ifdef PEX_SUBBIN
    if (name.substr(0, 6) != "subbin_")
      return {cases_dir, "/", name, ".final.records.hex"};
`endif
    return {cases_dir, "/", name, ".records.hex"};
  endfunction

  task automatic load_case(input string name, output int index);
    logic [31:0] size [2];
    string base;
    int beats;
    int records;
    base = {cases_dir, "/", name};
    size[0] = 0;
    size[1] = 0;
    $readmemh({base, ".size.hex"}, size);
    beats = int'(size[0]);
    records = int'(size[1]);
    index = case_count;
    if (beats <= 0 || records <= 0) begin
      fail($sformatf("case %s: no beats or no records in %s.size.hex", name, base));
      $finish;
      return;
    end
    if (case_count >= MAX_CASES || beats_loaded + beats > MAX_BEATS || records_loaded + records > MAX_RECORDS) begin
      fail($sformatf("case %s does not fit the bench's case store", name));
      $finish;
      return;
    end

    // mark the last entries so that a short file shows
    beat_mem[beats_loaded + beats - 1] = '1;
    expect_mem[records_loaded + records - 1] = '1;
    $readmemh({base, ".beats.hex"}, beat_mem, beats_loaded, beats_loaded + beats - 1);
    $readmemh(records_file(name), expect_mem, records_loaded, records_loaded + records - 1);
    if (beat_mem[beats_loaded + beats - 1] === '1 || expect_mem[records_loaded + records - 1] === '1) begin
      fail($sformatf("case %s: beat or record file shorter than its size file", name));
      $finish;
      return;
    end

    case_name[case_count] = name;
    case_beat_start[case_count] = beats_loaded;
    case_record_start[case_count] = records_loaded;
    case_count++;
    beats_loaded += beats;
    records_loaded += records;
    case_beat_start[case_count] = beats_loaded;
    case_record_start[case_count] = records_loaded;
    $display("[%0.1f us] loaded case %s: %0d beats, %0d records from %s", $realtime / 1000.0, name, beats, records,
             records_file(name));
  endtask

  function automatic string record_place(int index);
    for (int c = 0; c < case_count; c++)
      if (index >= case_record_start[c] && index < case_record_start[c + 1])
        return $sformatf("%s record %0d", case_name[c], index - case_record_start[c]);
    return $sformatf("record %0d", index);
  endfunction

  function automatic bit is_end_record(logic [63:0] record);
    return record[63:54] == END_DELAY;
  endfunction

  // stream state, shared by the core driver and the test sequences
  int beat_next;
  int beat_stop;
  int beats_taken;
  int core_gap_percent;
  bit core_transfer;
  int trailers_taken;
  realtime trailer_time [MAX_PACKETS];
  int stall_cycles;
  bit record_progress;

  // record checking state
  int expect_next;
  int expect_end;
  int records_received;
  bit lost_pending;
  int lost_minimum;

  // path timing
  bit measure_paths;
  int measured_packets;
  int measured_paths;
  int paths_in_packet;
  realtime last_end_offer;
  realtime last_path_offer;
  int worst_path_cycles;

  // reset tracking
  bit checks_armed = 1'b0;
  realtime core_reset_fall_time = -1.0;
  realtime host_reset_fall_time = -1.0;
  int core_release_edges;
  int host_release_edges;
  int core_fall_host_edges;
  int core_rise_host_edges;
  bit core_ready_seen;
  bit host_reset_since;

  // host side
  int host_mode;
  int host_ready_percent;
  int host_low_stretch;
  bit host_stretches;
  bit host_transfer;
  logic [63:0] host_record;
  realtime host_offer_time;
  bit host_prev_valid;
  bit host_prev_ready;
  logic [63:0] host_prev_data;

  // protocol checks between samples
  function automatic bit at_time(realtime t);
    return $realtime == t;
  endfunction

  always @(cir_ready)
    if (checks_armed && !at_time(core_edge_time) && !at_time(core_reset_fall_time))
      fail($sformatf("cir_ready changed to %b between clk_core edges (cir_valid %b)", cir_ready, cir_valid));

  // In functional mode a core reset reaches the host side of the FIFO only at a clk_host edge
  function automatic bit host_reset_moment();
    return at_time(host_reset_fall_time) || (test_mode === 1'b1 && at_time(core_reset_fall_time));
  endfunction

  always @(rec_valid)
    if (checks_armed && !at_time(host_edge_time) && !host_reset_moment())
      fail($sformatf("rec_valid changed to %b between clk_host edges", rec_valid));

  always @(rec_data)
    if (checks_armed && rec_valid === 1'b1 && !at_time(host_edge_time) && !host_reset_moment())
      fail("rec_data changed between clk_host edges while rec_valid is 1");

  // core side: one beat offered per cycle, held until taken
  task automatic core_sample();
    if (checks_armed) begin
      if ($isunknown(cir_ready))
        fail("cir_ready is unknown");
      if (rst_core_n !== 1'b1 && cir_ready === 1'b1)
        fail("cir_ready is 1 while rst_core_n is low");
      if (core_release_edges < 2 && test_mode === 1'b0 && cir_ready === 1'b1)
        fail($sformatf("cir_ready is 1 at clk_core edge %0d after rst_core_n rose, before the reset is released", core_release_edges + 1));
      if (cir_ready === 1'b1)
        core_ready_seen = 1'b1;
      if (core_release_edges == 3 && rst_core_n === 1'b1 && !core_ready_seen)
        fail("cir_ready did not rise in the first cycle after the core reset was released");
    end
    core_transfer = (cir_valid === 1'b1) && (cir_ready === 1'b1);
  endtask

  initial begin : core_driver
    bit transfer;
    cir_valid = 1'b0;
    cir_tag = '0;
    cir_data = '0;
    core_transfer = 1'b0;
    forever begin
      @(posedge clk_core);
      transfer = core_transfer;
      core_transfer = 1'b0;
      if (core_release_edges < 1000)
        core_release_edges++;

      // account for the beat taken at this edge
      if (transfer) begin
        if (beat_mem[beat_next][99:96] == TAG_TRAILER) begin
          if (trailers_taken < MAX_PACKETS)
            trailer_time[trailers_taken] = $realtime;
          trailers_taken++;
        end
        beat_next++;
        beats_taken++;
      end

      // watchdogs
      if (transfer || record_progress || (beat_next >= beat_stop && expect_next >= expect_end))
        stall_cycles = 0;
      else
        stall_cycles++;
      record_progress = 1'b0;
      if (stall_cycles > STALL_LIMIT) begin
        fail($sformatf("watchdog: no beat taken and no record received for %0d cycles (beat %0d of %0d, record %0d of %0d)",
                       STALL_LIMIT, beat_next, beat_stop, expect_next, expect_end));
        $finish;
      end
      if (core_cycles > max_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d clk_core cycles", max_cycles));
        $finish;
      end

      // offer the next beat after the edge
      #(DRIVE_DELAY);
      if (cir_valid === 1'b1 && !transfer) begin
        cir_tag = beat_mem[beat_next][99:96];
        cir_data = beat_mem[beat_next][95:0];
      end else if (beat_next < beat_stop && (next_random(core_random) % 100) >= core_gap_percent) begin
        cir_valid = 1'b1;
        cir_tag = beat_mem[beat_next][99:96];
        cir_data = beat_mem[beat_next][95:0];
      end else begin
        cir_valid = 1'b0;
        cir_tag = 4'(next_random(core_random));
        cir_data = {next_random(core_random), next_random(core_random), next_random(core_random)};
      end

      // sample just before the next edge
      #(core_period - DRIVE_DELAY - SAMPLE_LEAD);
      core_sample();
    end
  end

  // host side: records checked in order as they are taken
  function automatic void measure_record(logic [63:0] record, realtime offer);
    realtime start;
    int cycles;
    int limit;
    if (!measure_paths)
      return;
    if (is_end_record(record)) begin
      last_end_offer = offer;
      measured_packets++;
      paths_in_packet = 0;
      return;
    end
    if (paths_in_packet == 0) begin
      if (measured_packets >= trailers_taken) begin
        fail($sformatf("path record %016h arrived before the TRAILER of its packet", record));
        return;
      end
      start = trailer_time[measured_packets];
      if (measured_packets > 0 && last_end_offer > start)
        start = last_end_offer;
      limit = PATH_LIMIT + $rtoi($ceil(4.0 * HOST_PERIOD / core_period));
    end else begin
      start = last_path_offer;
      limit = PATH_LIMIT + $rtoi($ceil(HOST_PERIOD / core_period));
    end
    cycles = $rtoi((offer - start) / core_period + 0.5);
    if (cycles > worst_path_cycles)
      worst_path_cycles = cycles;
    measured_paths++;
    if (cycles > limit)
      fail($sformatf("packet %0d path %0d took %0d clk_core cycles, above %0d", measured_packets, paths_in_packet, cycles, limit));
    last_path_offer = offer;
    paths_in_packet++;
  endfunction

`ifdef PEX_SUBBIN
  // window start w0 of the packet that holds expected record index
  function automatic int record_window(int index);
    int c;
    int packet;
    int trailer;
    int first_tap;
    c = 0;
    while (c + 1 < case_count && index >= case_record_start[c + 1])
      c++;
    packet = 0;
    for (int i = case_record_start[c]; i < index; i++)
      if (is_end_record(expect_mem[i]))
        packet++;
    trailer = find_tag(case_beat_start[c], case_beat_start[c + 1], TAG_TRAILER);
    for (int k = 0; k < packet && trailer >= 0; k++)
      trailer = find_tag(trailer + 1, case_beat_start[c + 1], TAG_TRAILER);
    if (trailer < 0)
      return -1;
    first_tap = int'(beat_mem[trailer][8:0]);
    if (first_tap < 8)
      return 0;
    if (first_tap > 480)
      return 472;
    return first_tap - 8;
  endfunction

  // Hold the sub-bin fields of a path record to their definition, apart from the model's expected records
  function automatic string fine_fault(logic [63:0] record, int index);
    int window;
    int delay;
    int delay_fine;
    int az_fine;
    bit delay_end;
    bit az_end;
    window = record_window(index);
    delay = int'(record[63:54]) - 2 * window;
    delay_fine = int'($signed(record[15:12]));
    az_fine = int'($signed(record[11:8]));
    delay_end = delay == 0 || delay == 63;
    az_end = record[51:48] == 4'd0 || record[51:48] == 4'd15;
    if (window < 0)
      return "no TRAILER found for the record's packet";
    if (record[5:0] != 6'd0)
      return $sformatf("bits [5:0] are %06b, not 0", record[5:0]);
    if (record[7] != delay_end)
      return $sformatf("DELAY_END is %b at hypothesis delay %0d (w0 %0d)", record[7], delay, window);
    if (record[6] != az_end)
      return $sformatf("AZ_END is %b at azimuth %0d", record[6], record[51:48]);
    if ((record[7] && delay_fine != 0) || (record[6] && az_fine != 0))
      return $sformatf("DELAY_FINE %0d and AZ_FINE %0d with DELAY_END %b and AZ_END %b", delay_fine, az_fine,
                       record[7], record[6]);
    if (delay_fine < -4 || delay_fine > 4 || az_fine < -4 || az_fine > 4)
      return $sformatf("DELAY_FINE %0d or AZ_FINE %0d outside -4 to +4", delay_fine, az_fine);
    return "";
  endfunction
`endif

  function automatic void accept_record(logic [63:0] record, realtime offer);
    int first;
    int found;
    record_progress = 1'b1;
    records_received++;
    if (expect_next >= expect_end) begin
      fail($sformatf("extra record %016h", record));
      return;
    end

    // skip the records that a reset has emptied from the FIFO
    if (lost_pending) begin
      lost_pending = 1'b0;
      first = expect_next + lost_minimum;
      found = -1;
      for (int i = first; i < expect_end && i <= expect_next + MAX_LOST; i++)
        if (expect_mem[i] === record) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("first record after the reset %016h matches none of %s to %s", record,
                       record_place(first), record_place(expect_next + MAX_LOST)));
        expect_next++;
        return;
      end
      $display("[%0.1f us] %0d records lost at the reset, resuming at %s", $realtime / 1000.0, found - expect_next,
               record_place(found));
      expect_next = found;
    end

`ifdef PEX_SUBBIN
    if (!is_end_record(record) && fine_fault(record, expect_next) != "")
      fail($sformatf("%s: sub-bin fields of %016h: %s", record_place(expect_next), record,
                     fine_fault(record, expect_next)));
`endif
    if (record !== expect_mem[expect_next])
      fail($sformatf("%s: got %016h, expected %016h", record_place(expect_next), record, expect_mem[expect_next]));
    else if (is_end_record(record))
      $display("[%0.1f us] %s ok: end record, count %0d, flags %05b", $realtime / 1000.0, record_place(expect_next),
               record[53:48], record[36:32]);
    else
`ifdef PEX_SUBBIN
      $display("[%0.1f us] %s ok: delay %0d dir %0d amp %0d %0d fine %0d %0d end %b%b", $realtime / 1000.0,
               record_place(expect_next), record[63:54], record[53:48], $signed(record[47:32]), $signed(record[31:16]),
               $signed(record[15:12]), $signed(record[11:8]), record[7], record[6]);
`else
      $display("[%0.1f us] %s ok: delay %0d dir %0d amp %0d %0d", $realtime / 1000.0, record_place(expect_next),
               record[63:54], record[53:48], $signed(record[47:32]), $signed(record[31:16]));
`endif
    measure_record(record, offer);
    expect_next++;
  endfunction

  function automatic bit next_ready();
    case (host_mode)
      READY_LOW: return 1'b0;
      READY_HIGH: return 1'b1;
      default: begin
        if (host_low_stretch > 0) begin
          host_low_stretch--;
          return 1'b0;
        end
        if (host_stretches && (next_random(host_random) % 4096) == 0)
          host_low_stretch = int'(next_random(host_random) % 4096);
        return (next_random(host_random) % 100) < host_ready_percent;
      end
    endcase
  endfunction

  // The host side of the FIFO is cleared at the second clk_host edge after rst_core_n falls and released
  // at the fourth after it rises. In test mode the pins bypass the synchronisers, so the release is not checked.
  function automatic bit host_side_in_core_reset();
    if (core_fall_host_edges < 2)
      return 1'b0;
    if (rst_core_n !== 1'b1)
      return 1'b1;
    return test_mode === 1'b0 && core_rise_host_edges < 4;
  endfunction

  task automatic host_sample();
    bit waiting;
    waiting = host_prev_valid && !host_prev_ready && !host_reset_since;
    if (checks_armed) begin
      if ($isunknown(rec_valid))
        fail("rec_valid is unknown");
      if (rst_host_n !== 1'b1 && rec_valid === 1'b1)
        fail("rec_valid is 1 while rst_host_n is low");
      if (host_side_in_core_reset() && rec_valid === 1'b1)
        fail($sformatf("rec_valid is 1 after clk_host edge %0d since rst_core_n fell (%0d since it rose), while the host side of the FIFO is in reset",
                       core_fall_host_edges, rst_core_n === 1'b1 ? core_rise_host_edges : 0));
      if (host_release_edges < 2 && test_mode === 1'b0 && rec_valid === 1'b1)
        fail($sformatf("rec_valid is 1 at clk_host edge %0d after rst_host_n rose, before the reset is released", host_release_edges + 1));
      if (waiting && rec_valid !== 1'b1)
        fail($sformatf("rec_valid fell without a transfer, record %016h", host_prev_data));
      else if (waiting && rec_data !== host_prev_data)
        fail($sformatf("rec_data changed from %016h to %016h without a transfer", host_prev_data, rec_data));
    end
    if (rec_valid === 1'b1 && !waiting)
      host_offer_time = host_edge_time;
    host_transfer = (rec_valid === 1'b1) && (rec_ready === 1'b1);
    host_record = rec_data;
    host_prev_valid = (rec_valid === 1'b1);
    host_prev_ready = (rec_ready === 1'b1);
    host_prev_data = rec_data;
    host_reset_since = 1'b0;
  endtask

  initial begin : host_side
    bit transfer;
    rec_ready = 1'b0;
    host_transfer = 1'b0;
    forever begin
      @(posedge clk_host);
      transfer = host_transfer;
      host_transfer = 1'b0;
      if (host_release_edges < 1000)
        host_release_edges++;
      if (core_rise_host_edges < 1000)
        core_rise_host_edges++;
      if (core_fall_host_edges < 1000)
        core_fall_host_edges++;

      // let an offered record vanish where a core reset clears the host side
      if (core_fall_host_edges == 2)
        host_reset_since = 1'b1;
      if (transfer)
        accept_record(host_record, host_offer_time);

      #(DRIVE_DELAY);
      rec_ready = next_ready();

      #(HOST_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
      host_sample();
    end
  end

  // reset pins, moved only where both clocks are well away from an edge
  task automatic wait_safe();
    realtime core_phase;
    realtime host_phase;
    forever begin
      core_phase = $realtime - core_edge_time;
      host_phase = $realtime - host_edge_time;
      if (core_phase >= SAFE_MARGIN && core_phase <= core_period - SAFE_MARGIN &&
          host_phase >= SAFE_MARGIN && host_phase <= HOST_PERIOD - SAFE_MARGIN)
        break;
      #0.25;
    end
  endtask

  task automatic assert_core_reset();
    wait_safe();
    rst_core_n = 1'b0;
    core_reset_fall_time = $realtime;
    core_fall_host_edges = 0;
    if (test_mode === 1'b1)
      host_reset_since = 1'b1;
    $display("[%0.1f us] rst_core_n low", $realtime / 1000.0);
  endtask

  task automatic release_core_reset();
    wait_safe();
    rst_core_n = 1'b1;
    core_release_edges = 0;
    core_rise_host_edges = 0;
    core_ready_seen = 1'b0;
    $display("[%0.1f us] rst_core_n high", $realtime / 1000.0);
  endtask

  task automatic assert_host_reset(output bit offered);
    wait_safe();
    offered = (rec_valid === 1'b1);
    rst_host_n = 1'b0;
    host_reset_fall_time = $realtime;
    host_reset_since = 1'b1;
    $display("[%0.1f us] rst_host_n low", $realtime / 1000.0);
  endtask

  task automatic release_host_reset();
    wait_safe();
    rst_host_n = 1'b1;
    host_release_edges = 0;
    $display("[%0.1f us] rst_host_n high", $realtime / 1000.0);
  endtask

  // Wait for a point where a pulse of the given width on a reset pin meets no edge of either clock
  task automatic wait_between_edges(realtime width);
    forever begin
      wait_safe();
      if ($realtime - core_edge_time <= core_period - SAFE_MARGIN - width &&
          $realtime - host_edge_time <= HOST_PERIOD - SAFE_MARGIN - width)
        break;
      #0.25;
    end
  endtask

  task automatic core_cycles_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // release the stream up to beat stop and wait for the records up to expect stop
  task automatic run_until(int stop_beat, int stop_record);
    beat_stop = stop_beat;
    expect_end = stop_record;
    wait (beat_next >= beat_stop && expect_next >= expect_end);
  endtask

  // Take what the host side still offers until the core reset clears it, then expect the records of case post
  task automatic expect_after_core_reset(int post);
    int received;
    received = records_received;
    repeat (2) @(posedge clk_host);
    #(DRIVE_DELAY);
    $display("[%0.1f us] %0d records taken after rst_core_n fell, before the host side of the FIFO was cleared",
             $realtime / 1000.0, records_received - received);
    expect_next = case_record_start[post];
    expect_end = case_record_start[post + 1];
  endtask

  // no record may arrive while the expected list is exhausted
  task automatic stay_quiet(int cycles);
    int received;
    received = records_received;
    core_cycles_wait(cycles);
    if (records_received != received)
      fail($sformatf("%0d records arrived with none expected", records_received - received));
  endtask

  function automatic int find_tag(int from, int to, logic [3:0] tag);
    for (int i = from; i < to; i++)
      if (beat_mem[i][99:96] == tag)
        return i;
    return -1;
  endfunction

  // find the middle of the taps of packet number packet of a case
  function automatic int middle_of_packet(int index, int packet);
    int from;
    int trailer;
    int first_tap;
    from = case_beat_start[index];
    for (int k = 0; k < packet; k++)
      from = find_tag(from, case_beat_start[index + 1], TAG_TRAILER) + 1;
    trailer = find_tag(from, case_beat_start[index + 1], TAG_TRAILER);
    first_tap = find_tag(from, case_beat_start[index + 1], TAG_TAP_FIRST);
    if (from <= 0 || trailer < 0 || first_tap < 0 || first_tap > trailer) begin
      fail($sformatf("case %s has no packet %0d with taps", case_name[index], packet));
      return case_beat_start[index + 1];
    end
    return (first_tap + trailer) / 2;
  endfunction

  // Move the PATHS write of a case to its first beat. A first beat lost after a reset then leaves PATHS
  // at its reset value of eight paths, which shows in the records.
  function automatic void paths_write_first(int index);
    int trailer;
    logic [99:0] beat;
    int start;
    start = case_beat_start[index];
    trailer = find_tag(start, case_beat_start[index + 1], TAG_TRAILER);
    for (int i = start; i < trailer; i++)
      if (beat_mem[i][99:96] == TAG_CONFIG && beat_mem[i][95:88] == REG_PATHS) begin
        beat = beat_mem[i];
        for (int j = i; j > start; j--)
          beat_mem[j] = beat_mem[j - 1];
        beat_mem[start] = beat;
        $display("[%0.1f us] case %s: PATHS write (%0d) moved to the first beat", $realtime / 1000.0, case_name[index],
                 beat[2:0]);
        return;
      end
  endfunction

  // Insert a beat into the last case loaded. A CONFIG write to an unused address is dropped, so the
  // expected records stay as they are.
  function automatic void insert_beat(int position, logic [3:0] tag, logic [95:0] data);
    for (int i = beats_loaded; i > position; i--)
      beat_mem[i] = beat_mem[i - 1];
    beat_mem[position] = {tag, data};
    beats_loaded++;
    case_beat_start[case_count] = beats_loaded;
  endfunction

  // test sequences
  task automatic run_cases(string names[$]);
    int index;
    foreach (names[i])
      load_case(names[i], index);
    run_until(beats_loaded, records_loaded);
    stay_quiet(1000);
  endtask

  task automatic test_workload();
    int index;
    measure_paths = 1'b1;
    host_mode = READY_HIGH;
    load_case("workload", index);
    run_until(beats_loaded, records_loaded);
    stay_quiet(500);
    if (measured_paths == 0)
      fail("no path was measured");
    $display("[%0.1f us] %0d paths measured, worst %0d clk_core cycles, budget %0d", $realtime / 1000.0,
             measured_paths, worst_path_cycles, PATH_LIMIT);
    $display("FIGURE cycles_per_path %0d", worst_path_cycles);
    $display("FIGURE lanes %0d", NUM_LANES);
  endtask

  task automatic test_stalls();
    host_mode = READY_RANDOM;
    host_ready_percent = 50;
    host_stretches = 1'b1;
    core_gap_percent = 30;
    run_cases('{"paths8", "basic"});
  endtask

  task automatic test_config();
    int index;
    int ahead;
    int held;
    host_mode = READY_LOW;
    load_case("config_behind", index);
    load_case("gain_order", index);
    load_case("template_ahead", ahead);
    beat_stop = beats_loaded;
    expect_end = records_loaded;

    // find the GAIN write directly ahead of the second TRAILER of template_ahead
    held = find_tag(find_tag(case_beat_start[ahead], beats_loaded, TAG_TRAILER) + 1, beats_loaded, TAG_TRAILER) - 1;
    if (beat_mem[held][99:96] != TAG_CONFIG || beat_mem[held][95:88] != REG_GAIN)
      fail($sformatf("case template_ahead: beat %0d ahead of the TRAILER is not a GAIN write", held));

    // let records pile up until the search holds, so that they leave in one burst
    wait (host_prev_valid && !host_prev_ready);
    core_cycles_wait(14000);
    $display("[%0.1f us] rec_ready held at 1", $realtime / 1000.0);
    host_mode = READY_HIGH;

    // Check that the TEMPLATE, PHASE_SCALE and GAIN writes reach the port while the first packet's search
    // still has paths to run. The skid buffer then holds the first two, and the GAIN write waits at the port.
    wait (beat_next >= held - 2);
    $display("[%0.1f us] template_ahead: template writes offered with %0d of the first packet's 3 path records received",
             $realtime / 1000.0, expect_next - case_record_start[ahead]);
    if (expect_next >= case_record_start[ahead] + 3)
      fail("case template_ahead: the template writes were offered after the first packet's search had pushed its last path");
    wait (beat_next > held);
    $display("[%0.1f us] template_ahead: GAIN write taken", $realtime / 1000.0);
    run_until(beats_loaded, records_loaded);
    stay_quiet(1000);
  endtask

  task automatic test_reset_core();
    int first;
    int post;
    int again;
    int taken;
    int held;
    realtime last_edge;
    host_mode = READY_LOW;
    load_case("basic", first);
    held = middle_of_packet(first, 1);
    insert_beat(held, TAG_CONFIG, {8'h20, 88'h0});
    load_case("reset_post", post);
    paths_write_first(post);

    // hold a CONFIG beat halfway through the second packet while the first is searched
    beat_stop = case_beat_start[post];
    expect_end = case_record_start[post];
    wait (host_prev_valid && !host_prev_ready);
    core_cycles_wait(500);
    if (beat_next < held + 1 || beat_next > held + 2 || cir_ready !== 1'b0)
      fail($sformatf("stream at beat %0d with cir_ready %b, not held at the CONFIG beat %0d, at the reset", beat_next,
                     cir_ready, held));

    // reset with rec_ready at 1, and the first beat of reset_post offered before release
    assert_core_reset();
    beat_next = case_beat_start[post];
    beat_stop = case_beat_start[post + 1];
    host_mode = READY_HIGH;
    expect_after_core_reset(post);
    core_cycles_wait(3);
    taken = records_received;
    release_core_reset();
    wait (beat_next > case_beat_start[post]);
    $display("[%0.1f us] first beat after the core reset taken", $realtime / 1000.0);
    wait (records_received > taken);
    $display("[%0.1f us] first record after the core reset taken", $realtime / 1000.0);
    host_mode = READY_RANDOM;
    run_until(case_beat_start[post + 1], case_record_start[post + 1]);
    stay_quiet(2000);

    // repeat with the skid buffer full, in test mode and with a pulse between two clk_core edges, so that
    // no register is clocked during the reset and the buffer cannot drain before the release
    host_mode = READY_LOW;
    load_case("basic", again);
    held = middle_of_packet(again, 1);
    insert_beat(held, TAG_CONFIG, {8'h20, 88'h0});
    load_case("reset_post", post);
    paths_write_first(post);
    beat_stop = case_beat_start[post];
    expect_end = case_record_start[post];
    wait (host_prev_valid && !host_prev_ready);
    core_cycles_wait(700);
    if (beat_next != held + 2 || cir_ready !== 1'b0)
      fail($sformatf("stream at beat %0d with cir_ready %b, not with the CONFIG beat %0d and the next tap held, at the reset",
                     beat_next, cir_ready, held));
    wait_safe();
    test_mode = 1'b1;
    $display("[%0.1f us] test_mode high", $realtime / 1000.0);
    core_cycles_wait(3);
    wait_between_edges(1.0);
    last_edge = core_edge_time;
    assert_core_reset();
    beat_next = case_beat_start[post];
    beat_stop = case_beat_start[post + 1];
    host_mode = READY_HIGH;
    #(1.0);
    release_core_reset();
    if (core_edge_time != last_edge)
      fail("a clk_core edge fell inside the short core reset");
    expect_after_core_reset(post);
    taken = records_received;
    wait (beat_next > case_beat_start[post]);
    $display("[%0.1f us] first beat after the short core reset taken", $realtime / 1000.0);
    wait (records_received > taken);
    $display("[%0.1f us] first record after the short core reset taken", $realtime / 1000.0);
    run_until(case_beat_start[post + 1], case_record_start[post + 1]);
    stay_quiet(2000);
    wait_safe();
    test_mode = 1'b0;
    $display("[%0.1f us] test_mode low", $realtime / 1000.0);

    // resets during a table load
    test_steer_reset();
  endtask

  // Load the steering table and drop rst_core_n between two clk_core edges while the load runs, at three
  // phases. The words taken before the last edge ahead of each reset must be in the table afterwards, and the
  // one taken at that edge waits in the skid buffer and is sent again. A zero table written first makes a
  // lost word drop or move its path's record.
  task automatic test_steer_reset();
    int index;
    int start;
    int steer;
    longint taken_edge;
    int directions [3] = '{11, 30, 52};
    realtime phases [3] = '{0.3, 4.0, 7.6};
    host_mode = READY_HIGH;
    load_case("steer_reset", index);
    start = case_beat_start[index];
    for (int d = NUM_DIRS - 1; d >= 0; d--)
      insert_beat(start, TAG_CONFIG, {REG_STEER_BASE + 8'(d), 88'h0});

    foreach (directions[i]) begin
      steer = -1;
      for (int b = start + NUM_DIRS; b < case_beat_start[index + 1] && steer < 0; b++)
        if (beat_mem[b][99:96] == TAG_CONFIG && beat_mem[b][95:88] == REG_STEER_BASE + 8'(directions[i]))
          steer = b;
      if (steer < 0) begin
        fail($sformatf("case steer_reset has no STEER[%0d] write", directions[i]));
        return;
      end

      // stop the stream after STEER[dir + 1] and check that the two words were taken on consecutive edges
      beat_stop = steer + 2;
      wait (beat_next >= steer + 1);
      taken_edge = core_cycles;
      wait (beat_next >= steer + 2);
      if (core_cycles != taken_edge + 1)
        fail($sformatf("STEER[%0d] and the next word were not taken on consecutive clk_core edges", directions[i]));

      // reset at the given phase after the edge that took STEER[dir + 1]
      #(phases[i]);
      rst_core_n = 1'b0;
      core_reset_fall_time = $realtime;
      core_fall_host_edges = 0;
      $display("[%0.1f us] rst_core_n low %0.1f ns after the edge that took STEER[%0d]", $realtime / 1000.0,
               phases[i], directions[i] + 1);
      core_cycles_wait(4);
      release_core_reset();
      core_cycles_wait(4);
      beat_next = steer + 1;
    end
    run_until(beats_loaded, records_loaded);
    stay_quiet(1000);
  endtask

  task automatic test_reset_host();
    int first;
    int taken;
    bit offered;
    host_mode = READY_LOW;
    load_case("basic", first);

    // stop halfway through the second packet while the first is searched
    beat_stop = middle_of_packet(first, 1);
    expect_end = records_loaded;
    wait (host_prev_valid && !host_prev_ready);
    core_cycles_wait(1000);
    if (beat_next != beat_stop)
      fail($sformatf("stream at beat %0d, not %0d, at the reset", beat_next, beat_stop));

    // hold the reset past the end of the running path, then release with rec_ready at 1
    assert_host_reset(offered);
    lost_minimum = offered ? 1 : 0;
    lost_pending = 1'b1;
    core_cycles_wait(5000);
    host_mode = READY_HIGH;
    taken = records_received;
    release_host_reset();
    beat_stop = beats_loaded;
    wait (records_received > taken);
    $display("[%0.1f us] first record after the host reset taken", $realtime / 1000.0);
    host_mode = READY_RANDOM;
    run_until(beats_loaded, records_loaded);
    stay_quiet(1000);
  endtask

  task automatic test_pulse();
    int first;
    int post;
    int again;
    bit offered;
    host_mode = READY_HIGH;
    load_case("basic", first);
    load_case("reset_post", post);
    run_until(case_beat_start[post], case_record_start[post]);
    stay_quiet(300);

    // short core reset with the FIFO empty and its pointers away from 0
    assert_core_reset();
    #(2.0 * core_period);
    release_core_reset();
    stay_quiet(2000);
    run_until(case_beat_start[post + 1], case_record_start[post + 1]);
    stay_quiet(300);

    // short host reset with the FIFO empty
    assert_host_reset(offered);
    #(HOST_PERIOD);
    release_host_reset();
    stay_quiet(1000);

    // repeat both resets in test mode, where the pins bypass the synchronisers
    load_case("reset_post", again);
    wait_safe();
    test_mode = 1'b1;
    $display("[%0.1f us] test_mode high", $realtime / 1000.0);
    assert_core_reset();
    #(2.0 * core_period);
    release_core_reset();
    core_cycles_wait(2);
    if (!core_ready_seen)
      fail("cir_ready did not rise at the first clk_core edge after a core reset in test mode");
    assert_host_reset(offered);
    #(HOST_PERIOD);
    release_host_reset();
    run_until(case_beat_start[again + 1], case_record_start[again + 1]);
    stay_quiet(300);
    wait_safe();
    test_mode = 1'b0;
    $display("[%0.1f us] test_mode low", $realtime / 1000.0);
  endtask

  initial begin : main
    int index;
    string names[$];

    // settle every bench variable before the first edge
    fail_count = 0;
    core_cycles = 0;
    core_edge_time = 0.0;
    host_edge_time = 0.0;
    beats_loaded = 0;
    records_loaded = 0;
    case_count = 0;
    case_beat_start[0] = 0;
    case_record_start[0] = 0;
    beat_next = 0;
    beat_stop = 0;
    beats_taken = 0;
    core_gap_percent = 0;
    trailers_taken = 0;
    stall_cycles = 0;
    record_progress = 1'b0;
    expect_next = 0;
    expect_end = 0;
    records_received = 0;
    lost_pending = 1'b0;
    lost_minimum = 0;
    measure_paths = 1'b0;
    measured_packets = 0;
    measured_paths = 0;
    paths_in_packet = 0;
    last_end_offer = 0.0;
    last_path_offer = 0.0;
    worst_path_cycles = 0;
    checks_armed = 1'b0;
    core_reset_fall_time = -1.0;
    host_reset_fall_time = -1.0;
    core_release_edges = 1000;
    host_release_edges = 1000;
    core_fall_host_edges = 1000;
    core_rise_host_edges = 1000;
    core_ready_seen = 1'b0;
    host_reset_since = 1'b0;
    host_mode = READY_HIGH;
    host_ready_percent = 100;
    host_low_stretch = 0;
    host_stretches = 1'b0;
    host_offer_time = 0.0;
    host_prev_valid = 1'b0;
    host_prev_ready = 1'b0;
    host_prev_data = '0;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("cases_dir=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 2000000;
    core_random = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    host_random = 32'h7f4a7c15 ^ (seed * 32'hc2b2ae35);
    if (core_random == 0)
      core_random = 1;
    if (host_random == 0)
      host_random = 1;

    // power-up reset on both pins
    #2;
    $display("[%0.1f us] test %s, seed %0d, clk_core %0.4f ns, clk_host %0.1f ns, %0d lanes", $realtime / 1000.0,
             test_name, seed, core_period, HOST_PERIOD, NUM_LANES);
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    core_reset_fall_time = $realtime;
    core_fall_host_edges = 0;
    host_reset_fall_time = $realtime;
    core_cycles_wait(10);
    checks_armed = 1'b1;
    release_host_reset();
    core_cycles_wait(3);
    release_core_reset();
    core_cycles_wait(5);

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "config": test_config();
      "reset_core": test_reset_core();
      "steer_reset": test_steer_reset();
      "reset_host": test_reset_host();
      "pulse": test_pulse();
      "errors": begin
        measure_paths = 1'b1;
        run_cases('{"errors"});
      end
      "window": begin
        host_mode = READY_RANDOM;
        host_ready_percent = 75;
        core_gap_percent = 10;
        run_cases('{"seg16_tail", "halftap", "last_step", "flat_tile", "first_step"});
      end
      "search": begin
        measure_paths = 1'b1;
        run_cases('{"tap_near0", "paths1", "thresh_stop", "offbroadside", "saturation"});
      end
`ifdef PEX_SUBBIN
      "subbin": begin
        measure_paths = 1'b1;
        run_cases('{"subbin_midway", "subbin_window_ends", "subbin_azimuth_ends", "subbin_last_step", "subbin_flat",
                    "subbin_ones", "subbin_full_scale"});
      end
      "subbin_stalls": begin
        host_mode = READY_RANDOM;
        host_ready_percent = 50;
        host_stretches = 1'b1;
        core_gap_percent = 30;
        run_cases('{"subbin_first_lane", "subbin_midway"});
      end
`endif
      default: begin
        measure_paths = 1'b1;
        names.push_back(test_name);
        run_cases(names);
      end
    endcase

    $display("[%0.1f us] %0d beats taken, %0d records received", $realtime / 1000.0, beats_taken, records_received);
    $display("FIGURE cycles %0d", core_cycles);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", fail_count);
    $finish;
  end

endmodule

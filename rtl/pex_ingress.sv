// CIR ingress

module pex_ingress
  import pex_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cir_valid,
  output logic        cir_ready,
  input  logic [3:0]  cir_tag,
  input  logic [95:0] cir_data,

  output logic        fill_valid,
  output logic        fill_first,
  output logic [8:0]  fill_addr,
  output logic        bank_next,
  output logic [95:0] fill_data,

  output logic        steer_we,
  output logic [5:0]  steer_addr,
  output logic [63:0] steer_data,

  output logic [2:0]  cfg_paths,
  output logic [31:0] cfg_threshold,
  output logic [71:0] tmpl_p0,
  output logic [71:0] tmpl_p1,
  output logic [71:0] tmpl_s0,
  output logic [71:0] tmpl_s1,

  output logic        start,
  output logic        start_discard,
  output logic [4:0]  start_flags,
  output logic [8:0]  start_w0,
  input  logic        search_busy
);

  // skid buffer, entry 0 is the head
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        ready_q;
  logic        push;
  logic        pop;
  logic [3:0]  head_tag;
  logic [95:0] head_data;
  logic [3:0]  second_tag;
  logic [95:0] second_data;

  // head decode
  logic        head_valid;
  logic        head_is_tap;
  logic        head_is_trailer;
  logic        head_is_config;
  logic        pop_tap;
  logic        pop_trailer;
  logic        pop_config;
  logic        pop_reserved;
  logic        engine_busy;

  // packet counters and flags
  logic [8:0]  tap_count;
  logic [4:0]  segment_count;
  logic        tag_error;
  logic        count_error;
  logic        reserved_seen;
  logic        tag_mismatch;
  logic [4:0]  trailer_flags;
  logic [8:0]  first_tap;
  logic [8:0]  window_start;

  // fill requests
  logic        fill_valid_q;
  logic        fill_first_q;
  logic [8:0]  fill_addr_q;
  logic [95:0] fill_data_q;
  logic        fill_bank_q;
  logic        fill_bank_next;
  logic [1:0]  drain_count;
  logic        drained;

  // waiting trailer and start
  logic        pending;
  logic        pending_discard;
  logic [4:0]  pending_flags;
  logic [8:0]  pending_w0;
  logic        start_q;
  logic        start_discard_q;
  logic [4:0]  start_flags_q;
  logic [8:0]  start_w0_q;
  logic        can_start;

  // configuration
  logic [7:0]  config_addr;
  logic [63:0] config_value;
  logic [2:0]  paths_q;
  logic [31:0] threshold_q;
  logic [63:0] template_q;
  logic [7:0]  phase_scale_q;
  logic [7:0]  gain_q;
  logic        steer_we_q;
  logic [5:0]  steer_addr_q;
  logic [63:0] steer_data_q;
  logic        steer_load;
  logic [5:0]  steer_addr_next;
  logic [63:0] steer_data_next;
  logic        template_write;

  // derived templates
  logic              derive_busy;
  logic [1:0]        derive_target;
  logic [3:0]        derive_index;
  logic              derive_last;
  logic [9:0][7:0]   template_padded;
  logic [7:0]        tap_upper;
  logic [7:0]        tap_lower;
  logic [7:0]        p1_tap;
  logic [8:0]        upper_wide;
  logic [8:0]        lower_wide;
  logic [8:0]        p1_wide;
  logic signed [8:0] operand_a;
  logic signed [8:0] operand_b;
  logic              mult_valid;
  logic [1:0]        mult_target;
  logic [3:0]        mult_index;
  logic signed [8:0] mult_a;
  logic signed [8:0] mult_b;
  logic              store_valid;
  logic [1:0]        store_target;
  logic [3:0]        store_index;
  // the bits below the shift are dropped by design
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [10:0] product_shifted;
  logic              product_fits;
  logic [7:0]        product_sat;
  logic [8:0][7:0]   p1_q;
  logic [7:0][7:0]   s0_q;
  logic [8:0][7:0]   s1_q;
  logic              templates_ready;

  assign cir_ready = ready_q;
  assign push = cir_valid & ready_q;

  // decode the head beat
  assign head_valid = buffer_count != 2'd0;
  assign head_is_tap = (head_tag == TAG_TAP_FIRST) || (head_tag == TAG_TAP_ACC);
  assign head_is_trailer = head_tag == TAG_TRAILER;
  assign head_is_config = head_tag == TAG_CONFIG;

  // start_q covers the cycle before search_busy rises
  assign engine_busy = search_busy | start_q;

  // apply the hold rules
  assign pop_tap = head_valid & head_is_tap & ~pending;
  assign pop_trailer = head_valid & head_is_trailer & ~pending;
  assign pop_config = head_valid & head_is_config & ~pending & ~engine_busy;
  assign pop_reserved = head_valid & ~head_is_tap & ~head_is_trailer & ~head_is_config;
  assign pop = pop_tap | pop_trailer | pop_config | pop_reserved;

  // count buffer entries
  always_comb begin
    buffer_count_next = buffer_count;
    if (push && !pop) begin
      buffer_count_next = buffer_count + 2'd1;
    end else if (pop && !push) begin
      buffer_count_next = buffer_count - 2'd1;
    end
  end

  // register ready from the next occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      ready_q <= buffer_count_next != 2'd2;
    end
  end

  // move beats through the buffer
  always_ff @(posedge clk) begin
    if (push && (buffer_count == 2'd0 || (buffer_count == 2'd1 && pop))) begin
      head_tag <= cir_tag;
      head_data <= cir_data;
    end else if (pop) begin
      head_tag <= second_tag;
      head_data <= second_data;
    end
    if (push && buffer_count == 2'd1 && !pop) begin
      second_tag <= cir_tag;
      second_data <= cir_data;
    end
  end

  // check the tag against the segment
  assign tag_mismatch = (segment_count == 5'd0) ? (head_tag == TAG_TAP_ACC) : (head_tag == TAG_TAP_FIRST);

  // count taps and segments, collect flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_count <= 9'd0;
      segment_count <= 5'd0;
      tag_error <= 1'b0;
      count_error <= 1'b0;
      reserved_seen <= 1'b0;
    end else if (pop_trailer) begin
      tap_count <= 9'd0;
      segment_count <= 5'd0;
      tag_error <= 1'b0;
      count_error <= 1'b0;
      reserved_seen <= 1'b0;
    end else if (pop_tap) begin
      tap_count <= tap_count + 9'd1;
      if (tap_count == 9'd511 && !segment_count[4]) begin
        segment_count <= segment_count + 5'd1;
      end
      if (tag_mismatch) begin
        tag_error <= 1'b1;
      end
      if (segment_count[4]) begin
        count_error <= 1'b1;
      end
    end else if (pop_reserved) begin
      reserved_seen <= 1'b1;
    end
  end

  // issue fill requests below 8192 beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
      fill_first_q <= 1'b0;
      fill_addr_q <= 9'd0;
    end else begin
      fill_valid_q <= pop_tap & ~segment_count[4];
      if (pop_tap) begin
        fill_first_q <= segment_count == 5'd0;
        fill_addr_q <= tap_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_tap) begin
      fill_data_q <= head_data;
    end
  end

  assign fill_valid = fill_valid_q;
  assign fill_first = fill_first_q;
  assign fill_addr = fill_addr_q;
  assign fill_data = fill_data_q;

  // count cycles since the last fill request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 2'd3;
    end else if (fill_valid_q) begin
      drain_count <= 2'd0;
    end else if (drain_count != 2'd3) begin
      drain_count <= drain_count + 2'd1;
    end
  end

  // the bank has presented the last write by now
  assign drained = (drain_count == 2'd3) & ~fill_valid_q;

  // form the trailer flags and window start
  assign trailer_flags[FLAG_EMPTY] = (tap_count == 9'd0) && (segment_count == 5'd0);
  assign trailer_flags[FLAG_PARTIAL] = tap_count != 9'd0;
  assign trailer_flags[FLAG_TAG] = tag_error;
  assign trailer_flags[FLAG_COUNT] = count_error;
  assign trailer_flags[FLAG_RESERVED] = reserved_seen;
  assign first_tap = head_data[8:0];

  always_comb begin
    if (first_tap < 9'(WINDOW_BACKOFF)) begin
      window_start = 9'd0;
    end else if (first_tap > 9'(WINDOW_MAX + WINDOW_BACKOFF)) begin
      window_start = 9'(WINDOW_MAX);
    end else begin
      window_start = first_tap - 9'(WINDOW_BACKOFF);
    end
  end

  // start when the engine is idle, the fill has drained and the templates are ready
  assign can_start = pending & ~engine_busy & drained & templates_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_discard <= 1'b0;
      pending_flags <= 5'd0;
      pending_w0 <= 9'd0;
    end else if (pop_trailer) begin
      pending <= 1'b1;
      pending_discard <= trailer_flags[FLAG_EMPTY] | trailer_flags[FLAG_PARTIAL] | trailer_flags[FLAG_TAG] | trailer_flags[FLAG_COUNT];
      pending_flags <= trailer_flags;
      pending_w0 <= window_start;
    end else if (can_start) begin
      pending <= 1'b0;
    end
  end

  // Swap banks together with the start of a searched packet. Every bank
  // registers its own copy of the select from the next value, so that no
  // single register drives the muxes of all four banks.
  assign fill_bank_next = (can_start && !pending_discard) ? ~fill_bank_q : fill_bank_q;
  assign bank_next = fill_bank_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      start_discard_q <= 1'b0;
      start_flags_q <= 5'd0;
      start_w0_q <= 9'd0;
      fill_bank_q <= 1'b0;
    end else begin
      start_q <= can_start;
      if (can_start) begin
        start_discard_q <= pending_discard;
        start_flags_q <= pending_flags;
        start_w0_q <= pending_w0;
      end
      fill_bank_q <= fill_bank_next;
    end
  end

  assign start = start_q;
  assign start_discard = start_discard_q;
  assign start_flags = start_flags_q;
  assign start_w0 = start_w0_q;

  // write configuration registers
  assign config_addr = head_data[95:88];
  assign config_value = head_data[63:0];
  assign template_write = pop_config & ((config_addr == REG_TEMPLATE) | (config_addr == REG_PHASE_SCALE) | (config_addr == REG_GAIN));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paths_q <= PATHS_RESET;
      threshold_q <= 32'd0;
      template_q <= 64'd0;
      phase_scale_q <= PHASE_SCALE_RESET;
      gain_q <= 8'd0;
    end else if (pop_config) begin
      case (config_addr)
        REG_PATHS: paths_q <= config_value[2:0];
        REG_THRESHOLD: threshold_q <= config_value[31:0];
        REG_TEMPLATE: template_q <= config_value;
        REG_PHASE_SCALE: phase_scale_q <= config_value[7:0];
        REG_GAIN: gain_q <= config_value[7:0];
        default: ;
      endcase
    end
  end

  assign cfg_paths = paths_q;
  assign cfg_threshold = threshold_q;

  // Write the steering table. The table keeps its contents through a core
  // reset, so every input of its macro comes from a register without a
  // reset, which changes only at a clock edge. The address and data registers
  // load from the skid buffer's head whenever it holds a STEER beat; the head
  // has no reset, so their next values also change only at a clock edge. Only
  // the write enable follows pop_config, which the reset clears, so a reset
  // near an edge decides only whether the write in flight happens, never its
  // address or word. In reset pop_config is low, so the write enable clears
  // at the first edge.
  assign steer_load = head_is_config & (config_addr[7:6] == REG_STEER_BASE[7:6]);
  assign steer_addr_next = steer_load ? config_addr[5:0] : steer_addr_q;
  assign steer_data_next = steer_load ? config_value : steer_data_q;

  always_ff @(posedge clk) begin
    steer_we_q <= pop_config & (config_addr[7:6] == REG_STEER_BASE[7:6]);
    steer_addr_q <= steer_addr_next;
    steer_data_q <= steer_data_next;
  end

  assign steer_we = steer_we_q;
  assign steer_addr = steer_addr_q;
  assign steer_data = steer_data_q;

  // step through P1, then S0, then S1, restarting on every write
  assign derive_last = (derive_target == 2'd2) && (derive_index == 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derive_busy <= 1'b0;
      derive_target <= 2'd0;
      derive_index <= 4'd0;
    end else if (template_write) begin
      derive_busy <= 1'b1;
      derive_target <= 2'd0;
      derive_index <= 4'd0;
    end else if (derive_busy) begin
      if (derive_last) begin
        derive_busy <= 1'b0;
      end
      if ((derive_target == 2'd1 && derive_index == 4'd7) || derive_index == 4'd8) begin
        derive_target <= derive_target + 2'd1;
        derive_index <= 4'd0;
      end else begin
        derive_index <= derive_index + 4'd1;
      end
    end
  end

  // select multiplier operands
  assign template_padded = {8'd0, template_q, 8'd0};

  assign tap_upper = template_padded[derive_index + 4'd1];
  assign tap_lower = template_padded[derive_index];
  assign p1_tap = p1_q[derive_index];
  assign upper_wide = {tap_upper[7], tap_upper};
  assign lower_wide = {tap_lower[7], tap_lower};
  assign p1_wide = {p1_tap[7], p1_tap};

  always_comb begin
    case (derive_target)
      2'd0: operand_a = upper_wide + lower_wide;
      2'd1: operand_a = upper_wide;
      default: operand_a = p1_wide;
    endcase
    if (derive_target == 2'd0) begin
      operand_b = {1'b0, phase_scale_q};
    end else begin
      operand_b = {1'b0, gain_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_valid <= 1'b0;
      mult_target <= 2'd0;
      mult_index <= 4'd0;
    end else begin
      mult_valid <= derive_busy & ~template_write;
      mult_target <= derive_target;
      mult_index <= derive_index;
    end
  end

  always_ff @(posedge clk) begin
    mult_a <= operand_a;
    mult_b <= operand_b;
  end

  // Multiply in a stage of its own, then shift by 7, saturate to 8 bits and
  // store. The last P1 tap is stored long before S1 reads it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_target <= 2'd0;
      store_index <= 4'd0;
    end else begin
      store_valid <= mult_valid & ~template_write;
      store_target <= mult_target;
      store_index <= mult_index;
    end
  end

  always_ff @(posedge clk) begin
    product <= mult_a * mult_b;
  end

  assign product_shifted = product[17:7];

  assign product_fits = product_shifted[10:7] == {4{product_shifted[7]}};
  assign product_sat = product_fits ? product_shifted[7:0] : (product_shifted[10] ? 8'h80 : 8'h7f);

  // store the derived taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_q <= '0;
      s0_q <= '0;
      s1_q <= '0;
    end else if (store_valid) begin
      case (store_target)
        2'd0: p1_q[store_index] <= product_sat;
        2'd1: s0_q[store_index[2:0]] <= product_sat;
        default: s1_q[store_index] <= product_sat;
      endcase
    end
  end

  assign templates_ready = ~derive_busy & ~mult_valid & ~store_valid;

  assign tmpl_p0 = {8'd0, template_q};
  assign tmpl_p1 = p1_q;
  assign tmpl_s0 = {8'd0, s0_q};
  assign tmpl_s1 = s1_q;

endmodule

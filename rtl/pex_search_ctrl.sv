// Search control

module pex_search_ctrl
  import pex_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        start,
  input  logic                        start_discard,
  input  logic [4:0]                  start_flags,
  input  logic [8:0]                  start_w0,
  input  logic [2:0]                  cfg_paths,
  output logic                        search_busy,

  output logic [8:0]                  window_start,
  output logic                        path_start,
  output logic                        tile_start,
  output logic                        tile_buffer,
  output logic [6:0]                  tile_delay,
  output logic                        fetch,
  output logic [5:0]                  fetch_dir,
  output logic                        fetch_first,
  output logic                        fetch_second,
  output logic                        word_advance,
  output logic [NUM_LANES-1:0]        lane_next_valid,
  output logic [NUM_LANES-1:0][1:0]   lane_next_antenna,
  output logic [NUM_LANES-1:0]        lane_next_buffer,
  output logic [NUM_LANES-1:0][2:0]   lane_next_slot,

  input  logic                        decide,
  input  logic                        accept,
  input  logic [5:0]                  best_delay,
  input  logic [5:0]                  best_dir,
  input  logic [15:0]                 best_y_i,
  input  logic [15:0]                 best_y_q,
  input  logic                        sub_done,
`ifdef PEX_SUBBIN
  input  logic                        fine_ready,
`endif

  input  logic                        rec_room,
  output logic                        push,
  output logic                        push_end,
  output logic [9:0]                  push_delay,
  output logic [5:0]                  push_dir,
  output logic [15:0]                 push_amp_i,
  output logic [15:0]                 push_amp_q,
  output logic [3:0]                  push_count,
  output logic [4:0]                  push_flags
);

  // The last tile holds the REMAINDER delays that the full tiles leave. Its
  // hypothesis h is direction h / REMAINDER and delay 64 - REMAINDER +
  // h % REMAINDER, taken NUM_LANES per step so that no lane idles.
  localparam int NUM_TILES = (NUM_DELAYS + NUM_LANES - 1) / NUM_LANES;
  localparam int FULL_TILES = NUM_DELAYS / NUM_LANES;
  localparam int REMAINDER = NUM_DELAYS % NUM_LANES;
  localparam int MODULUS = (REMAINDER > 0) ? REMAINDER : 1;
  localparam int LAST_TILE_STEP = FULL_TILES * NUM_DIRS;
  localparam int NUM_STEPS = (NUM_DELAYS * NUM_DIRS + NUM_LANES - 1) / NUM_LANES;
  // the correlator takes five cycles from a read to its sum
  localparam int FILL_CYCLES = TMPL_TAPS * NUM_LANES + 1;
  localparam int SCAN_LAST = 4 * NUM_STEPS + 3;

  // lanes 0 to 3 load their words one per cycle, lanes 4 and 5 from a word of their own
  localparam int FIRST_GROUP = (NUM_LANES < 4) ? NUM_LANES : 4;
  localparam bit SECOND_GROUP = NUM_LANES > 4;
  localparam bit ROTATE_SLOTS = REMAINDER > 1;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ROOM,
    FILL,
    SCAN,
    DECIDE,
    SUBTRACT,
`ifdef PEX_SUBBIN
    FINISH,
    REFINE
`else
    FINISH
`endif
  } state_t;

  state_t state;

  logic [4:0]  flags;
  logic [3:0]  paths_done;
  logic [5:0]  fill_count;
  logic [12:0] scan_count;
  logic        scan_buffer;
  logic        scan_valid;
  logic        tile_edge;
  logic        fetch_step;
  logic        fetch_ahead;

  logic        fetch_last_tile;
  logic [8:0]  fetch_hyp;
  logic [1:0]  scan_rotation;
  logic [2:0]  word_change;
  logic [2:0]  next_change;

  logic [3:0]       sched_valid;
  logic [3:0][1:0]  sched_antenna;
  logic [3:0]       sched_buffer;
  logic [3:0][1:0]  sched_rotation;

  // Scan count x is cycle x - 6 of lane 0's scan. The schedule decoded from
  // it is registered and describes the next cycle, so it leads by two, and
  // step s holds counts 4s + 4 to 4s + 7. The buffer bit is that of step s.
  assign scan_buffer = scan_count[8] ^ (scan_count[7:2] == 6'd0);
  assign scan_valid = state == SCAN && scan_count >= 13'd4;

  // Start the next tile's fill once lane 3 has left the buffer it reuses,
  // counting the correlator's five cycles to the buffer write.
  assign tile_edge = scan_count[7:0] == 8'd8 && 6'(scan_count >> 8) < 6'(NUM_TILES - 1);

  // packet and path sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      search_busy <= 1'b0;
      flags <= '0;
      window_start <= '0;
      paths_done <= '0;
      fill_count <= '0;
      scan_count <= '0;
      path_start <= 1'b0;
      tile_start <= 1'b0;
      tile_buffer <= 1'b0;
      tile_delay <= '0;
      push <= 1'b0;
      push_end <= 1'b0;
      push_delay <= '0;
      push_dir <= '0;
      push_amp_i <= '0;
      push_amp_q <= '0;
      push_count <= '0;
      push_flags <= '0;
    end else begin
      path_start <= 1'b0;
      tile_start <= 1'b0;
      push <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            search_busy <= 1'b1;
            flags <= start_flags;
            window_start <= start_w0;
            paths_done <= '0;
            if (start_discard) begin
              state <= FINISH;
            end else begin
              state <= WAIT_ROOM;
            end
          end
        end

        // hold each path until the record FIFO has room
        WAIT_ROOM: begin
          if (rec_room) begin
            path_start <= 1'b1;
            tile_start <= 1'b1;
            tile_buffer <= 1'b0;
            tile_delay <= '0;
            fill_count <= '0;
            state <= FILL;
          end
        end

        // correlate the first tile
        FILL: begin
          fill_count <= fill_count + 6'd1;
          if (fill_count == 6'(FILL_CYCLES - 1)) begin
            scan_count <= '0;
            state <= SCAN;
          end
        end

        // scan every tile, filling the next one behind the lanes
        SCAN: begin
          scan_count <= scan_count + 13'd1;
          if (tile_edge) begin
            tile_start <= 1'b1;
            tile_buffer <= ~scan_count[8];
            tile_delay <= tile_delay + 7'(NUM_LANES);
          end
          if (scan_count == 13'(SCAN_LAST)) begin
            state <= DECIDE;
          end
        end

        // record an accepted path and subtract it
        DECIDE: begin
          if (decide) begin
            if (accept) begin
`ifndef PEX_SUBBIN
              push <= 1'b1;
`endif
              push_end <= 1'b0;
              push_delay <= {window_start, 1'b0} + 10'(best_delay);
              push_dir <= best_dir;
              push_amp_i <= best_y_i;
              push_amp_q <= best_y_q;
              paths_done <= paths_done + 4'd1;
              state <= SUBTRACT;
            end else begin
              state <= FINISH;
            end
          end
        end

        SUBTRACT: begin
          if (sub_done) begin
`ifdef PEX_SUBBIN
            state <= REFINE;
`else
            if (paths_done == 4'(cfg_paths) + 4'd1) begin
              state <= FINISH;
            end else begin
              state <= WAIT_ROOM;
            end
`endif
          end
        end

`ifdef PEX_SUBBIN
        // Push the record with its sub-bin fields, and move on only once the
        // push is presented, so that the next check for room counts it.
        REFINE: begin
          if (fine_ready) begin
            push <= 1'b1;
          end
          if (push) begin
            if (paths_done == 4'(cfg_paths) + 4'd1) begin
              state <= FINISH;
            end else begin
              state <= WAIT_ROOM;
            end
          end
        end
`endif

        // close the packet with its end record
        FINISH: begin
          if (rec_room) begin
            push <= 1'b1;
            push_end <= 1'b1;
            push_count <= paths_done;
            push_flags <= flags;
            search_busy <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Follow the last tile a step ahead of the lanes. Counts 4s to 4s + 3
  // fetch for step s, and its lanes take counts 4s + 4 to 4s + 7.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_last_tile <= 1'b0;
      fetch_hyp <= '0;
      scan_rotation <= '0;
    end else if (state != SCAN) begin
      fetch_last_tile <= 1'b0;
      fetch_hyp <= '0;
      scan_rotation <= '0;
    end else if (scan_count[1:0] == 2'd3) begin
      if (fetch_last_tile) begin
        scan_rotation <= 2'(fetch_hyp % 9'(MODULUS));
        fetch_hyp <= fetch_hyp + 9'(NUM_LANES);
      end else begin
        scan_rotation <= '0;
      end
      if (REMAINDER > 0 && scan_count == 13'(4 * LAST_TILE_STEP - 1)) begin
        fetch_last_tile <= 1'b1;
      end
    end
  end

  // mark the lanes of the first group that start a new direction
  always_comb begin
    for (int i = 1; i < 4; i++) begin
      next_change[i-1] = fetch_last_tile && i < FIRST_GROUP && (fetch_hyp + 9'(i)) % 9'(MODULUS) == 0;
    end
  end

  assign fetch_step = state == SCAN && scan_count[1:0] == 2'd1 && (scan_count >> 2) < 13'(NUM_STEPS);
  assign fetch_ahead = SECOND_GROUP && fetch_last_tile && state == SCAN && scan_count[1:0] == 2'd0
                     && (scan_count >> 2) < 13'(NUM_STEPS);

  // Fetch each step's word three cycles before lane 0 loads it. In the last
  // tile every lane of the first group that starts a new direction needs its
  // own word three cycles ahead as well. With five or six lanes that word is
  // the one fetched a cycle early for lanes 4 and 5, and it is copied rather
  // than read, because a read for lane 3 would meet the next early fetch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_first <= 1'b0;
      fetch_second <= 1'b0;
      word_advance <= 1'b0;
      word_change <= '0;
    end else begin
      fetch_first <= 1'b0;
      fetch_second <= 1'b0;
      word_advance <= 1'b0;
      word_change <= word_change >> 1;
      if (fetch_step) begin
        fetch_first <= 1'b1;
        fetch_second <= !fetch_last_tile;
        word_change <= next_change;
      end else if (word_change[0]) begin
        if (SECOND_GROUP) begin
          word_advance <= 1'b1;
        end else begin
          fetch_first <= 1'b1;
        end
      end
      if (fetch_ahead) begin
        fetch_second <= 1'b1;
      end
    end
  end

  // The steering macro keeps its contents through a core reset, so its
  // enable and address come from registers without a reset, which change
  // only at a clock edge. In reset the state is IDLE and word_change is
  // clear, so the enable clears at the first edge.
  always_ff @(posedge clk) begin
    fetch <= 1'b0;
    if (fetch_step) begin
      fetch <= 1'b1;
      if (fetch_last_tile) begin
        fetch_dir <= 6'(fetch_hyp / 9'(MODULUS));
      end else begin
        fetch_dir <= scan_count[7:2];
      end
    end else if (word_change[0] && !SECOND_GROUP) begin
      fetch <= 1'b1;
      fetch_dir <= fetch_dir + 6'd1;
    end
    if (fetch_ahead) begin
      fetch <= 1'b1;
      fetch_dir <= 6'((fetch_hyp + 9'd4) / 9'(MODULUS));
    end
  end

  // lane schedule, delayed by one cycle per lane up to lane 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_valid <= '0;
      sched_antenna <= '0;
      sched_buffer <= '0;
      sched_rotation <= '0;
    end else begin
      sched_valid <= {sched_valid[2:0], scan_valid};
      sched_antenna <= {sched_antenna[2:0], scan_count[1:0]};
      sched_buffer <= {sched_buffer[2:0], scan_buffer};
      sched_rotation <= {sched_rotation[2:0], scan_rotation};
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_next_valid[l] = sched_valid[l%4];
      lane_next_antenna[l] = sched_antenna[l%4];
      lane_next_buffer[l] = sched_buffer[l%4];
    end
  end

  // In the last tile slot i holds delay 64 - REMAINDER + i % REMAINDER, so
  // lane l reads slot l while the step starts on a whole direction.
  for (genvar l = 0; l < NUM_LANES; l++) begin : lane_slots
    if (ROTATE_SLOTS) begin : rotated
      logic [3:0] turned;

      assign turned = 4'(sched_rotation[l%4]) + 4'(l);
      assign lane_next_slot[l] = (sched_rotation[l%4] == 2'd0) ? 3'(l) : 3'(turned % 4'(MODULUS));
    end else begin : fixed
      assign lane_next_slot[l] = 3'(l);
    end
  end

endmodule

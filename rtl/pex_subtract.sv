// Replica subtraction

module pex_subtract
  import pex_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic                        best_ready,
  input  logic                        decide,
  input  logic                        accept,
  input  logic [5:0]                  best_delay,
  input  logic [8:0]                  window_start,
  input  logic [71:0]                 tmpl_s0,
  input  logic [71:0]                 tmpl_s1,
  input  logic [NUM_LANES-1:0][17:0]  lane_z_i,
  input  logic [NUM_LANES-1:0][17:0]  lane_z_q,

  output logic                        sub_rd_en,
  output logic [8:0]                  sub_rd_addr,
  input  logic [NUM_ANT-1:0][31:0]    rd_data,
  output logic                        wr_en,
  output logic [8:0]                  wr_addr,
  output logic [NUM_ANT-1:0][31:0]    wr_data,
  output logic                        sub_done
);

  // with three lanes antenna 3 takes its z from lane 0, a cycle after the others
  localparam int FIRST_GROUP = (NUM_LANES < 4) ? NUM_LANES : 4;

  logic gated_clk;
  logic clock_enable;

  logic       start;
  logic       start_1;
  logic       start_2;
  logic       reading;
  logic [3:0] read_tap;
  logic       phase;
  logic [8:0] read_addr;
  logic       replica_valid;
  logic       replica_last;
  logic [8:0] replica_addr;
  logic       diff_valid;
  logic       diff_last;
  logic [8:0] diff_addr;
  logic       write_last;
  logic [4:0] since_metric;

  logic signed [7:0]  coef_next;
  logic signed [7:0]  coef [NUM_ANT];
  logic signed [17:0] held_z_i [FIRST_GROUP];
  logic signed [17:0] held_z_q [FIRST_GROUP];
  logic signed [17:0] z_i [NUM_ANT];
  logic signed [17:0] z_q [NUM_ANT];
  logic signed [25:0] product_i [NUM_ANT];
  logic signed [25:0] product_q [NUM_ANT];

  function automatic logic [15:0] sub_sat16(input logic [15:0] residual, input logic signed [17:0] replica);
    logic signed [18:0] diff;
    diff = {{3{residual[15]}}, residual} - {replica[17], replica};
    if (diff > 19'sd32767) begin
      sub_sat16 = 16'h7fff;
    end else if (diff < -19'sd32768) begin
      sub_sat16 = 16'h8000;
    end else begin
      sub_sat16 = diff[15:0];
    end
  endfunction

  assign start = decide & accept;

  // stop the datapath clock outside the subtraction
  assign clock_enable = start | start_1 | start_2 | reading | replica_valid | diff_valid;

  pex_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // read the nine taps of the replica, one per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_1 <= 1'b0;
      start_2 <= 1'b0;
      reading <= 1'b0;
      read_tap <= '0;
      phase <= 1'b0;
      read_addr <= '0;
    end else begin
      start_1 <= start;
      start_2 <= start_1;
      if (start_1) begin
        reading <= 1'b1;
        read_tap <= '0;
        phase <= best_delay[0];
        read_addr <= window_start + 9'(best_delay[5:1]);
      end else if (reading) begin
        read_tap <= read_tap + 4'd1;
        read_addr <= read_addr + 9'd1;
        if (read_tap == 4'd8) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign sub_rd_en = reading;
  assign sub_rd_addr = read_addr;

  // Bring each antenna's z into its channel. Lane 0 keeps the z of
  // antenna 3 until the next path, so that channel reads it in place.
  always_ff @(posedge gated_clk) begin
    for (int a = 0; a < FIRST_GROUP; a++) begin
      if (start_2) begin
        held_z_i[a] <= lane_z_i[a];
        held_z_q[a] <= lane_z_q[a];
      end
    end
  end

  for (genvar a = 0; a < NUM_ANT; a++) begin : channel_z
    if (a < FIRST_GROUP) begin : held
      assign z_i[a] = held_z_i[a];
      assign z_q[a] = held_z_q[a];
    end else begin : late
      assign z_i[a] = lane_z_i[0];
      assign z_q[a] = lane_z_q[0];
    end
  end

  // select the scaled template tap
  always_comb begin
    if (phase) begin
      coef_next = tmpl_s1[8*read_tap+:8];
    end else begin
      coef_next = tmpl_s0[8*read_tap+:8];
    end
  end

  // Keep a copy of the tap for each channel, which synthesis must not merge,
  // because one register driving all four multipliers missed setup after the
  // clock tree.
  for (genvar a = 0; a < NUM_ANT; a++) begin : channel_coef
    (* keep *) logic signed [7:0] coef_copy;

    always_ff @(posedge gated_clk) begin
      coef_copy <= coef_next;
    end

    assign coef[a] = coef_copy;
  end

  // Multiply in full, so that the write stage, whose registers sit by the
  // banks, holds only the subtraction and the wires.
  always_ff @(posedge gated_clk) begin
    for (int a = 0; a < NUM_ANT; a++) begin
      product_i[a] <= 26'(z_i[a]) * 26'(coef[a]);
      product_q[a] <= 26'(z_q[a]) * 26'(coef[a]);
    end
  end

  // subtract the replica from the residual with saturation
  for (genvar a = 0; a < NUM_ANT; a++) begin : antenna_diff
    always_ff @(posedge gated_clk) begin
      wr_data[a][31:16] <= sub_sat16(rd_data[a][31:16], product_i[a][25:8]);
      wr_data[a][15:0] <= sub_sat16(rd_data[a][15:0], product_q[a][25:8]);
    end
  end

  // carry the tap address to the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_valid <= 1'b0;
      replica_last <= 1'b0;
      replica_addr <= '0;
      diff_valid <= 1'b0;
      diff_last <= 1'b0;
      diff_addr <= '0;
      wr_en <= 1'b0;
      write_last <= 1'b0;
      wr_addr <= '0;
      sub_done <= 1'b0;
    end else begin
      replica_valid <= reading;
      replica_last <= read_tap == 4'd8;
      replica_addr <= read_addr;
      diff_valid <= replica_valid;
      diff_last <= replica_last;
      diff_addr <= replica_addr;
      wr_en <= diff_valid;
      write_last <= diff_last;
      wr_addr <= diff_addr;
      sub_done <= diff_valid & diff_last;
    end
  end

  // Count cycles from the last registered metric, which lies two cycles
  // before best_ready, to check the bound on the last residual write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_metric <= '1;
    end else if (best_ready) begin
      since_metric <= 5'd3;
    end else if (since_metric != '1) begin
      since_metric <= since_metric + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en && write_last) begin
      assert (since_metric <= 5'd16);
    end
  end

endmodule

// Sub-bin refinement

module pex_refine
  import pex_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        best_closing,
  input  logic        best_ready,
  input  logic [5:0]  best_delay,
  input  logic [3:0]  best_azimuth,
  input  logic [31:0] best_metric,
  input  logic [31:0] delay_lower_metric,
  input  logic [31:0] delay_upper_metric,
  input  logic [31:0] az_lower_metric,
  input  logic [31:0] az_upper_metric,
  input  logic        delay_lower_recomputed,

  output logic        refine_next_valid,
  output logic [1:0]  refine_next_antenna,
  input  logic        refine_valid,
  input  logic [31:0] refine_metric,

  output logic        fine_ready,
  output logic [15:0] fine
);

  // The neighbour sources hold only for three lanes, so stop any other build.
  if (NUM_LANES != 3) begin : lane_count_check
    $error("PEX_SUBBIN needs NUM_LANES = 3, not %0d", NUM_LANES);
  end

  logic       azimuth_first;
  logic       numerator_valid;
  logic       numerator_delay;
  logic       sum_valid;
  logic       sum_delay;
  logic [4:0] since_metric;

  logic        delay_end;
  logic        az_end;
  logic        numerator_end;
  logic [31:0] delay_lower;
  logic [31:0] lower;
  logic [31:0] upper;

  logic [31:0]        partial_upper;
  logic signed [33:0] partial;
  logic signed [32:0] numerator;
  logic signed [33:0] denominator;
  logic [35:0]        sum;
  logic [35:0]        denominator_times6;

  logic [33:0] partial_next;
  logic [32:0] numerator_next;
  logic [33:0] denominator_next;
  logic [35:0] numerator_times8;
  logic [35:0] sum_next;

  logic [2:0] steps;
  logic [3:0] axis_fine;
  logic [3:0] az_fine;

  // Score the neighbour copy on lane 1 as one extra step, antennas 0 to 3 from T+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refine_next_valid <= 1'b0;
      refine_next_antenna <= 2'd0;
    end else if (best_closing) begin
      refine_next_valid <= 1'b1;
      refine_next_antenna <= 2'd0;
    end else if (refine_next_valid) begin
      refine_next_antenna <= refine_next_antenna + 2'd1;
      if (refine_next_antenna == 2'd3) begin
        refine_next_valid <= 1'b0;
      end
    end
  end

  // Subtract m+ from 2 m0 ahead, as m0 and m+ always come from the scan.
  // The azimuth's value is taken at the decision and used a cycle later,
  // when the delay's value replaces it.
  assign partial_upper = azimuth_first ? delay_upper_metric : az_upper_metric;

  pex_split_add #(.WIDTH(34)) u_partial (
    .a         ({1'b0, best_metric, 1'b0}),
    .b         (~{2'b00, partial_upper}),
    .carry_in  (1'b1),
    .sum       (partial_next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (best_ready | azimuth_first) begin
      partial <= partial_next;
    end
  end

  // One fit serves both axes: the azimuth right after the decision, since
  // its neighbours all come from the scan, and the delay once the recomputed
  // m(d - 1) is there.
  assign delay_lower = delay_lower_recomputed ? refine_metric : delay_lower_metric;
  assign lower = azimuth_first ? az_lower_metric : delay_lower;
  assign upper = azimuth_first ? az_upper_metric : delay_upper_metric;

  pex_split_add #(.WIDTH(33)) u_numerator (
    .a         ({1'b0, upper}),
    .b         (~{1'b0, lower}),
    .carry_in  (1'b1),
    .sum       (numerator_next),
    .carry_out ()
  );

  pex_split_add #(.WIDTH(34)) u_denominator (
    .a         (partial),
    .b         (~{2'b00, lower}),
    .carry_in  (1'b1),
    .sum       (denominator_next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (azimuth_first | refine_valid) begin
      numerator <= numerator_next;
      denominator <= denominator_next;
    end
  end

  // Form 8 abs(N) + D and 6D. N and D stay in place for the next stage.
  assign numerator_times8 = {numerator, 3'd0};

  pex_split_add #(.WIDTH(36)) u_sum (
    .a         (36'(denominator)),
    .b         (numerator[32] ? ~numerator_times8 : numerator_times8),
    .carry_in  (numerator[32]),
    .sum       (sum_next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (numerator_valid) begin
      sum <= sum_next;
      denominator_times6 <= {1'b0, denominator, 1'b0} + {denominator, 2'd0};
    end
  end

  // Count the multiples 2jD that 8 abs(N) + D reaches, which are as many as
  // the multiples (2j - 1)D that 8 abs(N) reaches, and give q the sign of N.
  // D is positive and below 2^33.
  assign steps = 3'(sum >= {2'b00, denominator[32:0], 1'b0}) + 3'(sum >= {1'b0, denominator[32:0], 2'd0})
               + 3'(sum >= denominator_times6) + 3'(sum >= {denominator[32:0], 3'd0});
  assign axis_fine = numerator[32] ? -{1'b0, steps} : {1'b0, steps};

  // an axis with a neighbour beyond the window or the fan reports its end
  assign delay_end = best_delay == 6'd0 || best_delay == 6'(NUM_DELAYS - 1);
  assign az_end = best_azimuth == 4'd0 || best_azimuth == 4'd15;

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_delay) begin
      az_fine <= az_end ? 4'd0 : axis_fine;
    end
    if (sum_valid && sum_delay) begin
      fine <= {delay_end ? 4'd0 : axis_fine, az_fine, delay_end, az_end, 6'd0};
    end
  end

  // follow each axis through the fit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      azimuth_first <= 1'b0;
      numerator_valid <= 1'b0;
      numerator_delay <= 1'b0;
      sum_valid <= 1'b0;
      sum_delay <= 1'b0;
      fine_ready <= 1'b0;
    end else begin
      azimuth_first <= best_ready;
      numerator_valid <= azimuth_first | refine_valid;
      numerator_delay <= refine_valid;
      sum_valid <= numerator_valid;
      sum_delay <= numerator_delay;
      fine_ready <= sum_valid & sum_delay;
    end
  end

  // Count cycles from the last registered metric, as pex_subtract does, to
  // check that m(d - 1) is registered at T+14.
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
    if (refine_valid) begin
      assert (since_metric == 5'd15);
    end
  end

  // The winner's tie rule gives D > 0 and abs(N) <= D on every axis away
  // from an end, so no select for a flat or inverted parabola is built.
  assign numerator_end = numerator_delay ? delay_end : az_end;

  always_ff @(posedge clk) begin
    if (numerator_valid && !numerator_end) begin
      assert (denominator > 0 && 34'(numerator) <= denominator && -34'(numerator) <= denominator);
    end
  end

endmodule

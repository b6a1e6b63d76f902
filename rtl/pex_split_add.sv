// Carry-select adder

module pex_split_add #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LOW_WIDTH = WIDTH / 2;
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  logic                  low_carry;
  logic [HIGH_WIDTH-1:0] high_sum_0;
  logic [HIGH_WIDTH-1:0] high_sum_1;
  logic                  high_carry_0;
  logic                  high_carry_1;

  // Add the high half for both carries in modules of their own, so that synthesis cannot share one adder
  // between them and ripple the carry through the whole width again
  pex_carry_add #(.WIDTH(LOW_WIDTH)) u_low (
    .a         (a[LOW_WIDTH-1:0]),
    .b         (b[LOW_WIDTH-1:0]),
    .carry_in  (carry_in),
    .sum       (sum[LOW_WIDTH-1:0]),
    .carry_out (low_carry)
  );

  pex_carry_add #(.WIDTH(HIGH_WIDTH)) u_high_0 (
    .a         (a[WIDTH-1:LOW_WIDTH]),
    .b         (b[WIDTH-1:LOW_WIDTH]),
    .carry_in  (1'b0),
    .sum       (high_sum_0),
    .carry_out (high_carry_0)
  );

  pex_carry_add #(.WIDTH(HIGH_WIDTH)) u_high_1 (
    .a         (a[WIDTH-1:LOW_WIDTH]),
    .b         (b[WIDTH-1:LOW_WIDTH]),
    .carry_in  (1'b1),
    .sum       (high_sum_1),
    .carry_out (high_carry_1)
  );

  // select by the low half's carry
  assign sum[WIDTH-1:LOW_WIDTH] = low_carry ? high_sum_1 : high_sum_0;
  assign carry_out = low_carry ? high_carry_1 : high_carry_0;

endmodule

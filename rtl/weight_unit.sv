// Weight datapath of one beam

module weight_unit (
  input  logic        clk,
  input  logic [15:0] x,
  input  logic [15:0] y,
  input  logic [15:0] u,
  input  logic [15:0] v,
  input  logic [7:0]  cal,
  input  logic [7:0]  taper,
  input  logic [7:0]  gain,
  input  logic        enable,
  output logic [6:0]  phase_sum,
  output logic [6:0]  level,
  output logic        enable_out
);

  // phase tree and taper * gain
  logic [24:0] tree_sum, tree_carry;
  logic [15:0] product;

  phase_tree u_tree (
    .x    (x),
    .y    (y),
    .u    (u),
    .v    (v),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  assign product = taper * gain;

  logic [24:0] sum_q, carry_q;
  logic [7:0]  cal_q;
  logic [6:0]  level_q;
  logic        enable_q;

  always_ff @(posedge clk) begin
    sum_q    <= tree_sum;
    carry_q  <= tree_carry;
    cal_q    <= cal;
    level_q  <= product[15:9];
    enable_q <= enable;
  end

  // final adder with calibration at 2^17
  logic [24:0] total;

  assign total = sum_q + carry_q + {cal_q, 17'd0};

  always_ff @(posedge clk) begin
    phase_sum  <= total[24:18];
    level      <= level_q;
    enable_out <= enable_q;
  end

endmodule

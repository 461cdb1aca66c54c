// Engine multiplier, signed 16 x 16, three stages

module engine_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic               operand_valid;
  logic               partial_valid;
  logic signed [15:0] a_q;
  logic signed [15:0] b_q;
  logic signed [19:0] partial [4];
  logic               operand_gclk;
  logic               partial_gclk;
  logic               product_gclk;

  // track the two inner stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      operand_valid <= load;
      partial_valid <= operand_valid;
    end
  end

  // register the operands
  clock_gate u_operand_gate (
    .clk    (clk),
    .enable (load),
    .scan_en(scan_en),
    .gclk   (operand_gclk)
  );

  always_ff @(posedge operand_gclk) begin
    a_q <= a;
    b_q <= b;
  end

  // multiply by each nibble of b
  clock_gate u_partial_gate (
    .clk    (clk),
    .enable (operand_valid),
    .scan_en(scan_en),
    .gclk   (partial_gclk)
  );

  always_ff @(posedge partial_gclk) begin
    partial[0] <= 20'(a_q) * 20'($signed({1'b0, b_q[3:0]}));
    partial[1] <= 20'(a_q) * 20'($signed({1'b0, b_q[7:4]}));
    partial[2] <= 20'(a_q) * 20'($signed({1'b0, b_q[11:8]}));
    partial[3] <= 20'(a_q) * 20'($signed(b_q[15:12]));
  end

  // add the four rows
  clock_gate u_product_gate (
    .clk    (clk),
    .enable (partial_valid),
    .scan_en(scan_en),
    .gclk   (product_gclk)
  );

  always_ff @(posedge product_gclk) begin
    product <= 32'(partial[0]) + (32'(partial[1]) <<< 4) + (32'(partial[2]) <<< 8) + (32'(partial[3]) <<< 12);
  end

endmodule

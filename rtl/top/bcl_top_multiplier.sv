// 24 x 25 unsigned multiplier in three register stages.
// No stage holds a carry longer than 25 bits, because a 24 x 13 partial product and a 36-bit
// final sum each missed the clk period at the slow corner in the routed top.
module bcl_top_multiplier (
  input  logic        clk,
  input  logic [23:0] multiplicand,
  input  logic [24:0] multiplier,
  output logic [48:0] product
);

  // Stage 1: three partial products, at weights 2**0, 2**9 and 2**17
  logic [32:0] part0_q;
  logic [31:0] part1_q;
  logic [31:0] part2_q;

  always_ff @(posedge clk) begin
    part0_q <= multiplicand * multiplier[8:0];
    part1_q <= multiplicand * multiplier[16:9];
    part2_q <= multiplicand * multiplier[24:17];
  end

  // Stage 2: product bits 24:0 with their carry into bit 25, and the partial products' upper bits
  logic [26:0] low_sum;
  logic [24:0] low_q;
  logic [1:0]  low_carry_q;
  logic [7:0]  upper0_q;
  logic [15:0] upper1_q;
  logic [23:0] upper2_q;

  assign low_sum = 27'(part0_q[24:0]) + 27'({part1_q[15:0], 9'd0}) + 27'({part2_q[7:0], 17'd0});

  always_ff @(posedge clk) begin
    low_q       <= low_sum[24:0];
    low_carry_q <= low_sum[26:25];
    upper0_q    <= part0_q[32:25];
    upper1_q    <= part1_q[31:16];
    upper2_q    <= part2_q[31:8];
  end

  // Stage 3: product bits 48:25
  logic [23:0] high_sum;
  logic [48:0] product_q;

  assign high_sum = 24'(upper0_q) + 24'(upper1_q) + upper2_q + 24'(low_carry_q);

  always_ff @(posedge clk) begin
    product_q <= {high_sum, low_q};
  end

  assign product = product_q;

endmodule

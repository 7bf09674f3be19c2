// One solver multiplier lane: 16-bit unsigned coefficient times 19-bit signed operand.
module tce_solver_lane (
  input  logic               clk,
  input  logic        [15:0] coefficient,
  input  logic signed [18:0] operand,
  output logic signed [34:0] product       // three cycles after the inputs
);

  logic        [15:0] coefficient_q;
  logic signed [18:0] operand_q;
  logic        [22:0] partial_low;      // coefficient x operand[6:0]
  logic        [21:0] partial_middle;   // coefficient x operand[12:7]
  logic signed [21:0] partial_high;     // coefficient x operand[18:13]

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    coefficient_q <= coefficient;
    operand_q <= operand;
  end

  // PARTIAL PRODUCTS
  // The operand is cut in three so that each partial product has at most seven rows.
  always_ff @(posedge clk) begin
    partial_low <= coefficient_q * operand_q[6:0];
    partial_middle <= coefficient_q * operand_q[12:7];
    partial_high <= 22'($signed({1'b0, coefficient_q}) * $signed(operand_q[18:13]));
  end

  // SHIFT AND ADD
  always_ff @(posedge clk)
    product <= (35'(partial_high) <<< 13) + 35'({partial_middle, 7'd0}) + 35'(partial_low);

endmodule

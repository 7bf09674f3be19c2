// Power scaler: block sum times floor(2^19 / L), shifted down by 24 and saturated to 16 bits.
module tce_power_scale (
  input  logic        clk,
  input  logic [7:0]  lines,       // 1 to 128, steady during a row
  input  logic        sum_valid,   // at most every second cycle
  input  logic [27:0] sum,
  output logic [15:0] power        // four cycles after sum_valid
);

  // RECIPROCAL TABLE
  logic [19:0] reciprocal_table [128];
  logic [19:0] reciprocal;

  for (genvar entry = 0; entry < 128; entry++) begin : g_reciprocal
    assign reciprocal_table[entry] = 20'(524288 / (entry + 1));
  end

  always_ff @(posedge clk)
    reciprocal <= reciprocal_table[7'(lines - 8'd1)];

  // PARTIAL PRODUCTS
  // Two 28 x 5 multipliers take reciprocal bits 9:0 in the first cycle after the sum and
  // bits 19:10 in the second, so a sum is held for two cycles.
  logic [27:0] sum_q;
  logic [4:0]  chunk_a;
  logic [4:0]  chunk_b;
  logic [32:0] product_a;     // sum x chunk_a
  logic [32:0] product_b;     // sum x chunk_b
  logic [37:0] low_total;     // sum x reciprocal[9:0]

  always_ff @(posedge clk) begin
    if (sum_valid)
      sum_q <= sum;
    chunk_a <= sum_valid ? reciprocal[4:0] : reciprocal[14:10];
    chunk_b <= sum_valid ? reciprocal[9:5] : reciprocal[19:15];
  end

  always_ff @(posedge clk) begin
    product_a <= sum_q * chunk_a;
    product_b <= sum_q * chunk_b;
    low_total <= 38'(product_a) + (38'(product_b) << 5);
  end

  // SUM, SHIFT AND SATURATE
  logic [23:0] total;

  assign total = 24'((48'(low_total) + (48'(product_a) << 10) + (48'(product_b) << 15)) >> 24);

  // A sum left over from a short first line can exceed what the row's lines allow, so P is saturated.
  always_ff @(posedge clk)
    power <= (total[23:16] != 8'd0) ? 16'hFFFF : total[15:0];

endmodule

// Pixel gain datapath from the gain select register to the output pins.
module tce_pixel_gain (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         s1_valid,
  input  logic         s1_frame,
  input  logic         s1_line,
  input  logic [119:0] s1_data,
  input  logic [191:0] gain_s2,
  output logic         po_valid,
  output logic         po_frame,
  output logic         po_line,
  output logic [119:0] po_data
);

  // MARKS
  logic valid2;
  logic valid3;
  logic valid4;
  logic frame2;
  logic frame3;
  logic frame4;
  logic line2;
  logic line3;
  logic line4;
  logic valid5;

  assign valid5 = valid4 & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      frame2 <= 1'b0;
      frame3 <= 1'b0;
      frame4 <= 1'b0;
      line2 <= 1'b0;
      line3 <= 1'b0;
      line4 <= 1'b0;
    end else begin
      valid2 <= s1_valid;
      valid3 <= valid2;
      valid4 <= valid3;
      frame2 <= s1_frame;
      frame3 <= frame2;
      frame4 <= frame3;
      line2 <= s1_line;
      line3 <= line2;
      line4 <= line3;
    end
  end

  always_ff @(posedge clk) begin
    po_valid <= valid5;
    po_frame <= frame4 & valid5;
    po_line <= line4 & valid5;
  end

  // CLOCK GATE
  // po_data is zero whenever po_valid is 0, so the gate may close once the
  // output has been cleared after the last beat.
  logic gated_clk;

  tce_clock_gate u_gate (
    .clk       (clk),
    .enable    (s1_valid | valid2 | valid3 | valid4 | po_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // STAGE 2 DATA
  logic [119:0] data2;

  always_ff @(posedge gated_clk) begin
    data2 <= s1_data;
  end

  // STAGE 3 PARTIAL PRODUCTS
  // Code times each four-bit slice of the gain, so that a product has only
  // four rows. The low four bits of the lowest product never carry into the
  // rounded result, so they are not kept.
  logic [13:0] slice_low [12];
  logic [13:0] product [12][1:3];
  logic [9:0]  product_low [12];

  always_comb begin
    for (int n = 0; n < 12; n++)
      slice_low[n] = data2[10*n +: 10] * gain_s2[16*n +: 4];
  end

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 12; n++) begin
      product_low[n] <= slice_low[n][13:4];
      for (int i = 1; i < 4; i++)
        product[n][i] <= data2[10*n +: 10] * gain_s2[16*n+4*i +: 4];
    end
  end

  // STAGE 4 ROUND AND CLAMP
  // The sum is the product plus 8192, divided by 16.
  logic [21:0] rounded [12];
  logic [119:0] data4;

  always_comb begin
    for (int n = 0; n < 12; n++)
      rounded[n] = {product[n][3], 8'd0} + {4'd0, product[n][2], 4'd0} + {8'd0, product[n][1]}
                 + {12'd0, product_low[n]} + 22'd512;
  end

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 12; n++)
      data4[10*n +: 10] <= (rounded[n][21:20] != 2'd0) ? 10'h3FF : rounded[n][19:10];
  end

  // STAGE 5 OUTPUT
  always_ff @(posedge gated_clk) begin
    po_data <= valid5 ? data4 : 120'd0;
  end

endmodule

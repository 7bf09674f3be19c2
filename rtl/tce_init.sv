// Initialization sweep counter, run once after every core reset.
module tce_init (
  input  logic       clk,
  input  logic       rst,
  output logic       init_busy,
  output logic [7:0] init_addr
);

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_addr <= 8'd0;
    end else if (init_busy) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'd255)
        init_busy <= 1'b0;
    end
  end

endmodule

// Reset synchronizer for one clock domain, active-high synchronous output.
module tce_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic sync_first;
  logic sync_second;

  // The kit scan flops have no asynchronous clear, so the reset input is
  // sampled like data and the clock must run while it is asserted.
  always_ff @(posedge clk) begin
    sync_first <= rst_n_async;
    sync_second <= sync_first;
    rst <= ~sync_second;
  end

endmodule

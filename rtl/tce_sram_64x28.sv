// Wrapper of the 64x28 kit SRAM macro.
module tce_sram_64x28 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  // The macro's clock pin draws its power on every edge, accessed or not,
  // so the clock runs only in cycles that read or write.
  logic macro_clk;

  tce_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_64x28 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

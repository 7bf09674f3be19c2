// Clock gate on the kit ICG cell, held open while its domain is in reset.
module tce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gated_clk
);

  // A synchronous reset needs clock edges, so the gate is forced open in reset.
  logic gate_open;

  assign gate_open = enable | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule

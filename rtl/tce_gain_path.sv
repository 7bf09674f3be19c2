// Gain path: converter, interpolator, node-gain row buffer and curve table.
module tce_gain_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         init_busy,
  input  logic [7:0]   init_addr,
  input  logic [12:0]  cfg_width_px,
  input  logic [12:0]  cfg_height,
  input  logic         cfg_curve_en,
  input  logic         cfg_curve_lock,
  input  logic         s1_valid,
  input  logic         s1_frame,
  input  logic         s1_line,
  input  logic         s1_active,
  input  logic [10:0]  s1_x,
  input  logic [12:0]  s1_y,
  input  logic [10:0]  cur_width_beats,   // not needed, the active mark covers the width
  input  logic [12:0]  cur_height,        // not needed, the active mark covers the height
  input  logic [6:0]   cur_cols,
  input  logic [5:0]   cur_rows,
  output logic [12:0]  next_width_px,
  output logic [12:0]  next_height,
  output logic         conv_state_req,
  output logic [10:0]  conv_state_index,
  input  logic         conv_state_gnt,
  input  logic         conv_state_rvalid,
  input  logic [15:0]  conv_state_rtemp,
  input  logic         axi_curve_req,
  input  logic         axi_curve_we,
  input  logic [6:0]   axi_curve_index,
  input  logic [63:0]  axi_curve_wdata,
  output logic         axi_curve_gnt,
  output logic         axi_curve_rvalid,
  output logic [63:0]  axi_curve_rdata,
  output logic         fetch_waiting,
  output logic [191:0] gain_s2
);

  logic        curve_ce;
  logic        curve_we;
  logic [6:0]  curve_addr;
  logic [63:0] curve_wdata;
  logic [63:0] curve_rdata;
  logic        node_wr_req;
  logic [7:0]  node_wr_addr;
  logic [47:0] node_wr_data;
  logic        node_wr_gnt;
  logic [1:0]  frame_row0_slot;
  logic [1:0]  next_row0_slot;
  logic        rb_ce;
  logic        rb_we;
  logic [7:0]  rb_addr;
  logic [63:0] rb_wdata;
  logic [47:0] rb_rdata;
  logic [15:0] unused_rb_rdata;       // node words keep bits 63:48 at zero

  tce_converter u_converter (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .init_busy         (init_busy),
    .cfg_width_px      (cfg_width_px),
    .cfg_height        (cfg_height),
    .cfg_curve_en      (cfg_curve_en),
    .cfg_curve_lock    (cfg_curve_lock),
    .s1_valid          (s1_valid),
    .s1_frame          (s1_frame),
    .s1_active         (s1_active),
    .s1_x              (s1_x),
    .s1_y              (s1_y),
    .cur_cols          (cur_cols),
    .cur_rows          (cur_rows),
    .next_width_px     (next_width_px),
    .next_height       (next_height),
    .fetch_waiting     (fetch_waiting),
    .conv_state_req    (conv_state_req),
    .conv_state_index  (conv_state_index),
    .conv_state_gnt    (conv_state_gnt),
    .conv_state_rvalid (conv_state_rvalid),
    .conv_state_rtemp  (conv_state_rtemp),
    .axi_curve_req     (axi_curve_req),
    .axi_curve_we      (axi_curve_we),
    .axi_curve_index   (axi_curve_index),
    .axi_curve_wdata   (axi_curve_wdata),
    .axi_curve_gnt     (axi_curve_gnt),
    .axi_curve_rvalid  (axi_curve_rvalid),
    .axi_curve_rdata   (axi_curve_rdata),
    .curve_ce          (curve_ce),
    .curve_we          (curve_we),
    .curve_addr        (curve_addr),
    .curve_wdata       (curve_wdata),
    .curve_rdata       (curve_rdata),
    .node_wr_req       (node_wr_req),
    .node_wr_addr      (node_wr_addr),
    .node_wr_data      (node_wr_data),
    .node_wr_gnt       (node_wr_gnt),
    .frame_row0_slot   (frame_row0_slot),
    .next_row0_slot    (next_row0_slot)
  );

  tce_interp u_interp (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .init_busy       (init_busy),
    .init_addr       (init_addr),
    .s1_valid        (s1_valid),
    .s1_frame        (s1_frame),
    .s1_line         (s1_line),
    .s1_active       (s1_active),
    .s1_x_low        (s1_x[4:0]),
    .s1_y            (s1_y),
    .cur_cols        (cur_cols),
    .cur_rows        (cur_rows),
    .frame_row0_slot (frame_row0_slot),
    .next_row0_slot  (next_row0_slot),
    .node_wr_req     (node_wr_req),
    .node_wr_addr    (node_wr_addr),
    .node_wr_data    (node_wr_data),
    .node_wr_gnt     (node_wr_gnt),
    .rb_ce           (rb_ce),
    .rb_we           (rb_we),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_rdata        (rb_rdata),
    .gain_s2         (gain_s2)
  );

  tce_sram_256x64 u_row_buffer (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (rb_ce),
    .we      (rb_we),
    .addr    (rb_addr),
    .wdata   (rb_wdata),
    .rdata   ({unused_rb_rdata, rb_rdata})
  );

  tce_sram_128x64 u_curve_table (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (curve_ce),
    .we      (curve_we),
    .addr    (curve_addr),
    .wdata   (curve_wdata),
    .rdata   (curve_rdata)
  );

endmodule

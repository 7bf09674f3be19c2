// Quimper-TCE thermal compensation engine, top level.
module tce #(
  parameter int SOLVER_LANES = 2
) (
  input  logic          clk_core,
  input  logic          clk_axi,
  input  logic          rst_core_n,
  input  logic          rst_axi_n,

  input  logic          pi_valid,
  input  logic          pi_frame,
  input  logic          pi_line,
  input  logic [119:0]  pi_data,
  output logic          po_valid,
  output logic          po_frame,
  output logic          po_line,
  output logic [119:0]  po_data,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [15:0]   s_axi_awaddr,
  input  logic [2:0]    s_axi_awprot,      // ignored
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [15:0]   s_axi_araddr,
  input  logic [2:0]    s_axi_arprot,      // ignored
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          irq,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,           // chains are stitched by the flow
  output logic [7:0]    scan_out
);

  assign scan_out = 8'd0;

  // RESETS AND INITIALIZATION

  logic          core_rst;
  logic          axi_rst;
  logic          init_busy;
  logic [7:0]    init_addr;

  tce_reset_sync u_rst_core (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .rst         (core_rst)
  );

  tce_reset_sync u_rst_axi (
    .clk         (clk_axi),
    .rst_n_async (rst_axi_n),
    .rst         (axi_rst)
  );

  tce_init u_init (
    .clk       (clk_core),
    .rst       (core_rst),
    .init_busy (init_busy),
    .init_addr (init_addr)
  );

  // AXI SLAVE AND SETTINGS

  logic          reg_curve_en;
  logic          reg_curve_lock;
  logic [12:0]   reg_width_px;
  logic [12:0]   reg_height;
  logic [23:0]   reg_weights;
  logic [31:0]   reg_pole0;
  logic [31:0]   reg_pole1;
  logic [31:0]   reg_pole2;
  logic [15:0]   reg_diffusion;
  logic [15:0]   reg_loop_gain;
  logic [15:0]   reg_ambient;
  logic [15:0]   reg_sensor_enable;
  logic [255:0]  reg_sensor_value;
  logic [191:0]  reg_sensor_position;
  logic          reg_write_toggle;

  logic          cfg_curve_en;
  logic          cfg_curve_lock;
  logic [12:0]   cfg_width_px;
  logic [12:0]   cfg_height;
  logic [23:0]   cfg_weights;
  logic [31:0]   cfg_pole0;
  logic [31:0]   cfg_pole1;
  logic [31:0]   cfg_pole2;
  logic [15:0]   cfg_diffusion;
  logic [15:0]   cfg_loop_gain;
  logic [15:0]   cfg_ambient;
  logic [15:0]   cfg_sensor_enable;
  logic [255:0]  cfg_sensor_value;
  logic [191:0]  cfg_sensor_position;

  logic          win_req_toggle;
  logic          win_write;
  logic          win_curve;
  logic          win_high;
  logic [10:0]   win_index;
  logic [63:0]   win_wdata;
  logic          win_ack_toggle;
  logic [31:0]   win_rdata;

  logic          frame_done;
  logic [15:0]   frame_count;
  logic          fetch_waiting;
  logic          frame_done_toggle;
  logic [15:0]   status_frame_count;
  logic          status_fetch_waiting;

  logic          axi_curve_req;
  logic          axi_curve_we;
  logic [6:0]    axi_curve_index;
  logic [63:0]   axi_curve_wdata;
  logic          axi_curve_gnt;
  logic          axi_curve_rvalid;
  logic [63:0]   axi_curve_rdata;
  logic          axi_state_req;
  logic [10:0]   axi_state_index;
  logic          axi_state_gnt;
  logic          axi_state_rvalid;
  logic [63:0]   axi_state_rdata;

  tce_axi_slave u_axi_slave (
    .clk                  (clk_axi),
    .rst                  (axi_rst),
    .scan_en              (scan_en),
    .core_rst             (core_rst),
    .init_busy            (init_busy),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .irq                  (irq),
    .reg_curve_en         (reg_curve_en),
    .reg_curve_lock       (reg_curve_lock),
    .reg_width_px         (reg_width_px),
    .reg_height           (reg_height),
    .reg_weights          (reg_weights),
    .reg_pole0            (reg_pole0),
    .reg_pole1            (reg_pole1),
    .reg_pole2            (reg_pole2),
    .reg_diffusion        (reg_diffusion),
    .reg_loop_gain        (reg_loop_gain),
    .reg_ambient          (reg_ambient),
    .reg_sensor_enable    (reg_sensor_enable),
    .reg_sensor_value     (reg_sensor_value),
    .reg_sensor_position  (reg_sensor_position),
    .reg_write_toggle     (reg_write_toggle),
    .win_req_toggle       (win_req_toggle),
    .win_write            (win_write),
    .win_curve            (win_curve),
    .win_high             (win_high),
    .win_index            (win_index),
    .win_wdata            (win_wdata),
    .win_ack_toggle       (win_ack_toggle),
    .win_rdata            (win_rdata),
    .frame_done_toggle    (frame_done_toggle),
    .status_frame_count   (status_frame_count),
    .status_fetch_waiting (status_fetch_waiting)
  );

  tce_core_config u_core_config (
    .clk                  (clk_core),
    .rst                  (core_rst),
    .axi_rst              (axi_rst),
    .scan_en              (scan_en),
    .reg_curve_en         (reg_curve_en),
    .reg_curve_lock       (reg_curve_lock),
    .reg_width_px         (reg_width_px),
    .reg_height           (reg_height),
    .reg_weights          (reg_weights),
    .reg_pole0            (reg_pole0),
    .reg_pole1            (reg_pole1),
    .reg_pole2            (reg_pole2),
    .reg_diffusion        (reg_diffusion),
    .reg_loop_gain        (reg_loop_gain),
    .reg_ambient          (reg_ambient),
    .reg_sensor_enable    (reg_sensor_enable),
    .reg_sensor_value     (reg_sensor_value),
    .reg_sensor_position  (reg_sensor_position),
    .reg_write_toggle     (reg_write_toggle),
    .cfg_curve_en         (cfg_curve_en),
    .cfg_curve_lock       (cfg_curve_lock),
    .cfg_width_px         (cfg_width_px),
    .cfg_height           (cfg_height),
    .cfg_weights          (cfg_weights),
    .cfg_pole0            (cfg_pole0),
    .cfg_pole1            (cfg_pole1),
    .cfg_pole2            (cfg_pole2),
    .cfg_diffusion        (cfg_diffusion),
    .cfg_loop_gain        (cfg_loop_gain),
    .cfg_ambient          (cfg_ambient),
    .cfg_sensor_enable    (cfg_sensor_enable),
    .cfg_sensor_value     (cfg_sensor_value),
    .cfg_sensor_position  (cfg_sensor_position),
    .win_req_toggle       (win_req_toggle),
    .win_write            (win_write),
    .win_curve            (win_curve),
    .win_high             (win_high),
    .win_index            (win_index),
    .win_wdata            (win_wdata),
    .win_ack_toggle       (win_ack_toggle),
    .win_rdata            (win_rdata),
    .axi_curve_req        (axi_curve_req),
    .axi_curve_we         (axi_curve_we),
    .axi_curve_index      (axi_curve_index),
    .axi_curve_wdata      (axi_curve_wdata),
    .axi_curve_gnt        (axi_curve_gnt),
    .axi_curve_rvalid     (axi_curve_rvalid),
    .axi_curve_rdata      (axi_curve_rdata),
    .axi_state_req        (axi_state_req),
    .axi_state_index      (axi_state_index),
    .axi_state_gnt        (axi_state_gnt),
    .axi_state_rvalid     (axi_state_rvalid),
    .axi_state_rdata      (axi_state_rdata),
    .frame_done           (frame_done),
    .frame_count          (frame_count),
    .fetch_waiting        (fetch_waiting),
    .frame_done_toggle    (frame_done_toggle),
    .status_frame_count   (status_frame_count),
    .status_fetch_waiting (status_fetch_waiting)
  );

  // PIXEL INPUT

  logic          s1_valid;
  logic          s1_frame;
  logic          s1_line;
  logic [119:0]  s1_data;
  logic          s1_active;
  logic [10:0]   s1_x;
  logic [12:0]   s1_y;
  logic [10:0]   cur_width_beats;
  logic [12:0]   cur_height;
  logic [6:0]    cur_cols;
  logic [5:0]    cur_rows;
  logic [12:0]   next_width_px;
  logic [12:0]   next_height;

  tce_pixel_in u_pixel_in (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .init_busy       (init_busy),
    .pi_valid        (pi_valid),
    .pi_frame        (pi_frame),
    .pi_line         (pi_line),
    .pi_data         (pi_data),
    .next_width_px   (next_width_px),
    .next_height     (next_height),
    .s1_valid        (s1_valid),
    .s1_frame        (s1_frame),
    .s1_line         (s1_line),
    .s1_data         (s1_data),
    .s1_active       (s1_active),
    .s1_x            (s1_x),
    .s1_y            (s1_y),
    .cur_width_beats (cur_width_beats),
    .cur_height      (cur_height),
    .cur_cols        (cur_cols),
    .cur_rows        (cur_rows)
  );

  // POWER ESTIMATOR

  logic          row_notice;
  logic          row_done;
  logic [5:0]    row_index;
  logic [6:0]    row_cols;
  logic [7:0]    row_lines;
  logic          row_last;
  logic          row_new_frame;
  logic          row_sums_high;
  logic          ps_req;
  logic [5:0]    ps_col;
  logic          ps_gnt;
  logic          ps_rvalid;
  logic [27:0]   ps_rdata;

  tce_power_est u_power_est (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .init_busy       (init_busy),
    .init_addr       (init_addr),
    .cfg_weights     (cfg_weights),
    .s1_valid        (s1_valid),
    .s1_frame        (s1_frame),
    .s1_active       (s1_active),
    .s1_x            (s1_x),
    .s1_y            (s1_y),
    .s1_data         (s1_data),
    .cur_width_beats (cur_width_beats),
    .cur_height      (cur_height),
    .cur_cols        (cur_cols),
    .row_notice      (row_notice),
    .row_done        (row_done),
    .row_index       (row_index),
    .row_cols        (row_cols),
    .row_lines       (row_lines),
    .row_last        (row_last),
    .row_new_frame   (row_new_frame),
    .row_sums_high   (row_sums_high),
    .ps_req          (ps_req),
    .ps_col          (ps_col),
    .ps_gnt          (ps_gnt),
    .ps_rvalid       (ps_rvalid),
    .ps_rdata        (ps_rdata)
  );

  // THERMAL SOLVER AND STATE STORE

  logic          conv_state_req;
  logic [10:0]   conv_state_index;
  logic          conv_state_gnt;
  logic          conv_state_rvalid;
  logic [15:0]   conv_state_rtemp;

  tce_solver #(
    .SOLVER_LANES (SOLVER_LANES)
  ) u_solver (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .init_busy           (init_busy),
    .init_addr           (init_addr),
    .row_notice          (row_notice),
    .row_done            (row_done),
    .row_index           (row_index),
    .row_cols            (row_cols),
    .row_lines           (row_lines),
    .row_last            (row_last),
    .row_new_frame       (row_new_frame),
    .row_sums_high       (row_sums_high),
    .ps_req              (ps_req),
    .ps_col              (ps_col),
    .ps_gnt              (ps_gnt),
    .ps_rvalid           (ps_rvalid),
    .ps_rdata            (ps_rdata),
    .cfg_pole0           (cfg_pole0),
    .cfg_pole1           (cfg_pole1),
    .cfg_pole2           (cfg_pole2),
    .cfg_diffusion       (cfg_diffusion),
    .cfg_loop_gain       (cfg_loop_gain),
    .cfg_ambient         (cfg_ambient),
    .cfg_sensor_enable   (cfg_sensor_enable),
    .cfg_sensor_value    (cfg_sensor_value),
    .cfg_sensor_position (cfg_sensor_position),
    .conv_state_req      (conv_state_req),
    .conv_state_index    (conv_state_index),
    .conv_state_gnt      (conv_state_gnt),
    .conv_state_rvalid   (conv_state_rvalid),
    .conv_state_rtemp    (conv_state_rtemp),
    .axi_state_req       (axi_state_req),
    .axi_state_index     (axi_state_index),
    .axi_state_gnt       (axi_state_gnt),
    .axi_state_rvalid    (axi_state_rvalid),
    .axi_state_rdata     (axi_state_rdata),
    .frame_done          (frame_done),
    .frame_count         (frame_count)
  );

  // CONVERTER AND INTERPOLATOR

  logic [191:0]  gain_s2;

  tce_gain_path u_gain_path (
    .clk               (clk_core),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .init_busy         (init_busy),
    .init_addr         (init_addr),
    .cfg_width_px      (cfg_width_px),
    .cfg_height        (cfg_height),
    .cfg_curve_en      (cfg_curve_en),
    .cfg_curve_lock    (cfg_curve_lock),
    .s1_valid          (s1_valid),
    .s1_frame          (s1_frame),
    .s1_line           (s1_line),
    .s1_active         (s1_active),
    .s1_x              (s1_x),
    .s1_y              (s1_y),
    .cur_width_beats   (cur_width_beats),
    .cur_height        (cur_height),
    .cur_cols          (cur_cols),
    .cur_rows          (cur_rows),
    .next_width_px     (next_width_px),
    .next_height       (next_height),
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
    .fetch_waiting     (fetch_waiting),
    .gain_s2           (gain_s2)
  );

  // PIXEL GAIN

  tce_pixel_gain u_pixel_gain (
    .clk      (clk_core),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .s1_valid (s1_valid),
    .s1_frame (s1_frame),
    .s1_line  (s1_line),
    .s1_data  (s1_data),
    .gain_s2  (gain_s2),
    .po_valid (po_valid),
    .po_frame (po_frame),
    .po_line  (po_line),
    .po_data  (po_data)
  );

endmodule

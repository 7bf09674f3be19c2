`timescale 1ns/1ps

module tce_axi_slave_tb;

  // CLOCKS AND RESETS

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;

  // clk_axi rises on every second clk_core rising edge, in the same step.
  initial begin
    forever begin
      #1;
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #1;
      clk_core = 1'b0;
    end
  end

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  // DESIGN

  logic          core_rst;
  logic          axi_rst;
  logic          init_busy;
  logic [7:0]    init_addr;

  logic          awvalid = 1'b0;
  logic          awready;
  logic [15:0]   awaddr = '0;
  logic          wvalid = 1'b0;
  logic          wready;
  logic [31:0]   wdata = '0;
  logic [3:0]    wstrb = '0;
  logic          bvalid;
  logic          bready = 1'b1;
  logic [1:0]    bresp;
  logic          arvalid = 1'b0;
  logic          arready;
  logic [15:0]   araddr = '0;
  logic          rvalid;
  logic          rready = 1'b1;
  logic [31:0]   rdata;
  logic [1:0]    rresp;
  logic          irq;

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

  logic          frame_done = 1'b0;
  logic [15:0]   frame_count = 16'h0000;
  logic          fetch_waiting = 1'b0;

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

  tce_axi_slave u_slave (
    .clk                  (clk_axi),
    .rst                  (axi_rst),
    .scan_en              (1'b0),
    .core_rst             (core_rst),
    .init_busy            (init_busy),
    .s_axi_awvalid        (awvalid),
    .s_axi_awready        (awready),
    .s_axi_awaddr         (awaddr),
    .s_axi_wvalid         (wvalid),
    .s_axi_wready         (wready),
    .s_axi_wdata          (wdata),
    .s_axi_wstrb          (wstrb),
    .s_axi_bvalid         (bvalid),
    .s_axi_bready         (bready),
    .s_axi_bresp          (bresp),
    .s_axi_arvalid        (arvalid),
    .s_axi_arready        (arready),
    .s_axi_araddr         (araddr),
    .s_axi_rvalid         (rvalid),
    .s_axi_rready         (rready),
    .s_axi_rdata          (rdata),
    .s_axi_rresp          (rresp),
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

  tce_core_config u_config (
    .clk                  (clk_core),
    .rst                  (core_rst),
    .axi_rst              (axi_rst),
    .scan_en              (1'b0),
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

  // CORE PORT STUB

  logic [63:0]   curve_mem [128];
  logic [63:0]   state_mem [2048];
  logic          grant_hold = 1'b0;
  int            grant_percent = 60;
  logic          grant_chance;
  logic          curve_read_1;
  logic          state_read_1;
  logic [63:0]   curve_data_1;
  logic [63:0]   state_data_1;
  int            curve_writes = 0;
  int            curve_grants = 0;

  always_ff @(posedge clk_core)
    grant_chance <= $urandom_range(99) < grant_percent;

  assign axi_curve_gnt = axi_curve_req & grant_chance & ~grant_hold;
  assign axi_state_gnt = axi_state_req & grant_chance & ~grant_hold;

  // Read data two cycles after the grant, as the converter and the state
  // store answer.
  always_ff @(posedge clk_core) begin
    curve_read_1 <= axi_curve_gnt & ~axi_curve_we;
    state_read_1 <= axi_state_gnt;
    curve_data_1 <= curve_mem[axi_curve_index];
    state_data_1 <= state_mem[axi_state_index];
    axi_curve_rvalid <= curve_read_1;
    axi_state_rvalid <= state_read_1;
    axi_curve_rdata <= curve_data_1;
    axi_state_rdata <= state_data_1;
    if (axi_curve_gnt) begin
      curve_grants <= curve_grants + 1;
      if (axi_curve_we) begin
        curve_mem[axi_curve_index] <= axi_curve_wdata;
        curve_writes <= curve_writes + 1;
      end
    end
  end

  // Protocol rule of the core ports: request and address held until grant.
  logic          curve_req_last = 1'b0;
  logic [6:0]    curve_index_last;
  logic          curve_gnt_last;
  logic          state_req_last = 1'b0;
  logic [10:0]   state_index_last;
  logic          state_gnt_last;

  always @(posedge clk_core) begin
    if (curve_req_last & ~curve_gnt_last & ~axi_rst & ~core_rst) begin
      if (!axi_curve_req || axi_curve_index != curve_index_last)
        fail("curve request changed before its grant");
    end
    if (state_req_last & ~state_gnt_last & ~axi_rst & ~core_rst) begin
      if (!axi_state_req || axi_state_index != state_index_last)
        fail("state request changed before its grant");
    end
    curve_req_last <= axi_curve_req;
    curve_index_last <= axi_curve_index;
    curve_gnt_last <= axi_curve_gnt;
    state_req_last <= axi_state_req;
    state_index_last <= axi_state_index;
    state_gnt_last <= axi_state_gnt;
  end

  // AXI MASTER

  logic [1:0]    b_queue [$];
  logic [33:0]   r_queue [$];

  always @(negedge clk_axi) begin
    if (bvalid && bready)
      b_queue.push_back(bresp);
    if (rvalid && rready)
      r_queue.push_back({rresp, rdata});
  end

  task automatic send_aw(input logic [15:0] addr, input int delay);
    repeat (delay) @(negedge clk_axi);
    @(negedge clk_axi);
    awvalid = 1'b1;
    awaddr = addr;
    while (!awready)
      @(negedge clk_axi);
    @(negedge clk_axi);
    awvalid = 1'b0;
    awaddr = $urandom;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strb, input int delay);
    repeat (delay) @(negedge clk_axi);
    @(negedge clk_axi);
    wvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    while (!wready)
      @(negedge clk_axi);
    @(negedge clk_axi);
    wvalid = 1'b0;
    wdata = $urandom;
  endtask

  task automatic send_ar(input logic [15:0] addr, input int delay);
    repeat (delay) @(negedge clk_axi);
    @(negedge clk_axi);
    arvalid = 1'b1;
    araddr = addr;
    while (!arready)
      @(negedge clk_axi);
    @(negedge clk_axi);
    arvalid = 1'b0;
    araddr = $urandom;
  endtask

  task automatic wait_b(output logic [1:0] resp);
    int cycles = 0;
    while (b_queue.size() == 0 && cycles < 2000) begin
      @(negedge clk_axi);
      cycles++;
    end
    if (b_queue.size() == 0) begin
      fail("no write response");
      resp = 2'bxx;
    end else begin
      resp = b_queue.pop_front();
    end
  endtask

  task automatic wait_r(output logic [1:0] resp, output logic [31:0] data);
    int cycles = 0;
    while (r_queue.size() == 0 && cycles < 2000) begin
      @(negedge clk_axi);
      cycles++;
    end
    if (r_queue.size() == 0) begin
      fail("no read response");
      resp = 2'bxx;
      data = 'x;
    end else begin
      {resp, data} = r_queue.pop_front();
    end
  endtask

  task automatic write_check(input logic [15:0] addr, input logic [31:0] data,
                             input logic [3:0] strb, input logic [1:0] expect_resp);
    logic [1:0] resp;
    fork
      send_aw(addr, 0);
      send_w(data, strb, 0);
    join
    wait_b(resp);
    if (resp !== expect_resp)
      fail($sformatf("write %h: resp %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expect_data,
                            input logic [1:0] expect_resp);
    logic [1:0] resp;
    logic [31:0] data;
    send_ar(addr, 0);
    wait_r(resp, data);
    if (resp !== expect_resp || data !== expect_data)
      fail($sformatf("read %h: %0d/%h, expected %0d/%h", addr, resp, data, expect_resp, expect_data));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    send_ar(addr, 0);
    wait_r(resp, data);
    if (resp !== 2'b00)
      fail($sformatf("read %h: resp %0d", addr, resp));
  endtask

  task automatic wait_ready();
    int cycles = 0;
    while (!(arready && awready && wready) && cycles < 1000) begin
      @(negedge clk_axi);
      cycles++;
    end
    if (!(arready && awready && wready))
      fail("AXI port never opened after reset");
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // SYNCHRONIZER AND SWEEP MONITORS

  int core_low_edges = 0;
  int core_high_edges = 0;
  int sweep_cycles = 0;
  logic core_rst_last = 1'b0;
  logic sweep_counting = 1'b0;
  int sweeps = 0;

  // rst follows the asynchronous input on the third clock edge.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
      if (core_low_edges >= 3 && core_rst !== 1'b1)
        fail("core reset not asserted three edges after rst_core_n fell");
    end else begin
      core_high_edges <= core_high_edges + 1;
      core_low_edges <= 0;
      if (core_high_edges < 3 && core_low_edges == 0 && core_high_edges > 0 && core_rst !== 1'b1)
        fail("core reset released early");
      if (core_high_edges >= 3 && core_rst !== 1'b0)
        fail("core reset not released three edges after rst_core_n rose");
    end
  end

  // init_busy runs exactly 256 cycles after rst falls, init_addr 0 to 255.
  always @(posedge clk_core) begin
    core_rst_last <= core_rst;
    if (core_rst) begin
      sweep_counting <= 1'b0;
    end else if (core_rst_last) begin
      sweep_counting <= 1'b1;
      sweep_cycles <= 1;
      if (init_busy !== 1'b1 || init_addr !== 8'd0)
        fail("sweep did not start at address 0");
    end else if (sweep_counting) begin
      if (init_busy) begin
        if (init_addr !== 8'(sweep_cycles))
          fail($sformatf("sweep address %0d in cycle %0d", init_addr, sweep_cycles));
        sweep_cycles <= sweep_cycles + 1;
      end else begin
        if (sweep_cycles != 256)
          fail($sformatf("sweep took %0d cycles", sweep_cycles));
        sweep_counting <= 1'b0;
        sweeps <= sweeps + 1;
      end
    end
  end

  // No channel is ready in an AXI cycle whose opening edge saw either reset
  // or the sweep. Core signals are sampled on the falling core edge, where
  // nothing changes, and the AXI outputs on the falling AXI edge.
  logic [1:0] blocked_history = 2'b00;
  logic       reset_seen = 1'b0;

  always @(negedge clk_core) begin
    blocked_history <= {blocked_history[0], core_rst | init_busy | axi_rst};
    if (core_rst && axi_rst)
      reset_seen <= 1'b1;
  end

  always @(negedge clk_axi) begin
    if ((awready || wready || arready) && blocked_history[1] && reset_seen)
      fail("transfer accepted during a reset or the sweep");
  end

  // REGISTER MAP

  typedef struct {
    logic [15:0] addr;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } reg_entry_t;

  reg_entry_t rw_regs [$];

  task automatic build_map();
    rw_regs.push_back('{16'h0004, 32'h0, 32'h3});
    rw_regs.push_back('{16'h0010, 32'h0, 32'h1});
    rw_regs.push_back('{16'h0028, 32'h00A06080, 32'hFFFFFF});
    rw_regs.push_back('{16'h0030, 32'h0, 32'hFFFFFFFF});
    rw_regs.push_back('{16'h0034, 32'h0, 32'hFFFFFFFF});
    rw_regs.push_back('{16'h0038, 32'h0, 32'hFFFFFFFF});
    rw_regs.push_back('{16'h003C, 32'h0, 32'hFFFF});
    rw_regs.push_back('{16'h0040, 32'h0, 32'hFFFF});
    rw_regs.push_back('{16'h0044, 32'h3200, 32'hFFFF});
    rw_regs.push_back('{16'h0048, 32'h0, 32'hFFFF});
    for (int s = 0; s < 16; s++) begin
      rw_regs.push_back('{16'h0080 + 16'(4 * s), 32'h0, 32'hFFFF});
      rw_regs.push_back('{16'h00C0 + 16'(4 * s), 32'h0, 32'h3F3F});
    end
  endtask

  task automatic check_reset_values();
    read_check(16'h0000, 32'h54434501, 2'b00);
    read_check(16'h0008, 32'h1, 2'b00);
    read_check(16'h000C, 32'h0, 2'b00);
    read_check(16'h0020, 32'd7680, 2'b00);
    read_check(16'h0024, 32'd4320, 2'b00);
    foreach (rw_regs[i])
      read_check(rw_regs[i].addr, rw_regs[i].reset_value, 2'b00);
  endtask

  // Checks every live copy against the register file and the expected value
  // of the settings that the bench tracks by address.
  task automatic check_live_copy(input string where);
    core_cycles(3);
    if (cfg_curve_en !== reg_curve_en || cfg_curve_lock !== reg_curve_lock ||
        cfg_width_px !== reg_width_px || cfg_height !== reg_height ||
        cfg_weights !== reg_weights || cfg_pole0 !== reg_pole0 ||
        cfg_pole1 !== reg_pole1 || cfg_pole2 !== reg_pole2 ||
        cfg_diffusion !== reg_diffusion || cfg_loop_gain !== reg_loop_gain ||
        cfg_ambient !== reg_ambient || cfg_sensor_enable !== reg_sensor_enable ||
        cfg_sensor_value !== reg_sensor_value || cfg_sensor_position !== reg_sensor_position)
      fail({"live copy differs from the register file ", where});
  endtask

  function automatic logic [31:0] field(input logic [15:0] addr);
    logic [31:0] value;
    value = 'x;
    case (addr)
      16'h0004: value = {30'd0, cfg_curve_lock, cfg_curve_en};
      16'h0028: value = {8'd0, cfg_weights};
      16'h0030: value = cfg_pole0;
      16'h0034: value = cfg_pole1;
      16'h0038: value = cfg_pole2;
      16'h003C: value = {16'd0, cfg_diffusion};
      16'h0040: value = {16'd0, cfg_loop_gain};
      16'h0044: value = {16'd0, cfg_ambient};
      16'h0048: value = {16'd0, cfg_sensor_enable};
      default: begin
        if (addr[15:6] == 10'h002)
          value = {16'd0, cfg_sensor_value[16 * addr[5:2] +: 16]};
        else if (addr[15:6] == 10'h003)
          value = {18'd0, cfg_sensor_position[12 * addr[5:2] + 6 +: 6], 2'd0,
                   cfg_sensor_position[12 * addr[5:2] +: 6]};
      end
    endcase
    return value;
  endfunction

  // TESTS

  task automatic test_reset_values();
    wait_ready();
    check_reset_values();
    if (cfg_width_px !== 13'd7680 || cfg_height !== 13'd4320 || cfg_weights !== 24'hA06080 ||
        cfg_ambient !== 16'h3200 || cfg_curve_en !== 1'b0 || cfg_pole0 !== 32'd0)
      fail("live copy reset values");
    if (irq !== 1'b0)
      fail("irq after reset");
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    foreach (rw_regs[i]) begin
      value = $urandom;
      write_check(rw_regs[i].addr, value, 4'hF, 2'b00);
      read_check(rw_regs[i].addr, value & rw_regs[i].mask, 2'b00);
      core_cycles(3);
      if (rw_regs[i].addr != 16'h0010 && field(rw_regs[i].addr) !== (value & rw_regs[i].mask))
        fail($sformatf("live copy of %h", rw_regs[i].addr));
    end
    check_live_copy("after writes");
    // address bits 1:0 are ignored
    read_check(16'h0003, 32'h54434501, 2'b00);
    write_check(16'h0032, 32'h12345678, 4'hF, 2'b00);
    read_check(16'h0031, 32'h12345678, 2'b00);
  endtask

  task automatic test_strobes();
    write_check(16'h0030, 32'hAABBCCDD, 4'hF, 2'b00);
    write_check(16'h0030, 32'h11223344, 4'h5, 2'b00);
    read_check(16'h0030, 32'hAA22CC44, 2'b00);
    write_check(16'h0030, 32'h55667788, 4'h0, 2'b00);
    read_check(16'h0030, 32'hAA22CC44, 2'b00);
    write_check(16'h0030, 32'h99000000, 4'h8, 2'b00);
    read_check(16'h0030, 32'h9922CC44, 2'b00);
    write_check(16'h0044, 32'h0, 4'hF, 2'b00);
    write_check(16'h0044, 32'hFFFF1234, 4'h2, 2'b00);
    read_check(16'h0044, 32'h00001200, 2'b00);
    write_check(16'h0044, 32'h00000056, 4'h1, 2'b00);
    read_check(16'h0044, 32'h00001256, 2'b00);
    write_check(16'h00C4, 32'h00002A15, 4'h1, 2'b00);
    write_check(16'h00C4, 32'h0000FF00, 4'h2, 2'b00);
    read_check(16'h00C4, 32'h00003F15, 2'b00);
    write_check(16'h0004, 32'h3, 4'hE, 2'b00);
    write_check(16'h0004, 32'h0, 4'hF, 2'b00);
    read_check(16'h0004, 32'h0, 2'b00);
    check_live_copy("after strobes");
  endtask

  task automatic test_ranges();
    write_check(16'h0020, 32'd1024, 4'hF, 2'b00);
    read_check(16'h0020, 32'd1024, 2'b00);
    write_check(16'h0020, 32'd0, 4'hF, 2'b00);
    write_check(16'h0020, 32'd100, 4'hF, 2'b00);
    write_check(16'h0020, 32'd1100, 4'hF, 2'b00);
    write_check(16'h0020, 32'd7808, 4'hF, 2'b00);
    write_check(16'h0020, 32'h1FFF, 4'hF, 2'b00);
    read_check(16'h0020, 32'd1024, 2'b00);
    write_check(16'h0020, 32'd128, 4'hF, 2'b00);
    read_check(16'h0020, 32'd128, 2'b00);
    write_check(16'h0020, 32'd7680, 4'hF, 2'b00);
    read_check(16'h0020, 32'd7680, 2'b00);
    // bits above the field take no write and play no part in the range
    write_check(16'h0020, 32'h0001_0100, 4'hF, 2'b00);
    read_check(16'h0020, 32'd256, 2'b00);
    // the rule applies to the merged value: 256 with byte 1 = 0x1F is 7936
    write_check(16'h0020, 32'h0000_1F00, 4'h2, 2'b00);
    read_check(16'h0020, 32'd256, 2'b00);
    write_check(16'h0020, 32'h0000_0A00, 4'h2, 2'b00);
    read_check(16'h0020, 32'd2560, 2'b00);
    // low byte alone makes 2560 + 0x40, not a multiple of 128
    write_check(16'h0020, 32'h0000_0040, 4'h1, 2'b00);
    read_check(16'h0020, 32'd2560, 2'b00);
    write_check(16'h0024, 32'd384, 4'hF, 2'b00);
    read_check(16'h0024, 32'd4320, 2'b00);
    write_check(16'h0024, 32'd385, 4'hF, 2'b00);
    read_check(16'h0024, 32'd385, 2'b00);
    write_check(16'h0024, 32'd4352, 4'hF, 2'b00);
    read_check(16'h0024, 32'd4352, 2'b00);
    write_check(16'h0024, 32'd4353, 4'hF, 2'b00);
    write_check(16'h0024, 32'd0, 4'hF, 2'b00);
    read_check(16'h0024, 32'd4352, 2'b00);
    // 4352 = 0x1100; byte 0 = 0x81 gives 0x1181 = 4481, out of range
    write_check(16'h0024, 32'h81, 4'h1, 2'b00);
    read_check(16'h0024, 32'd4352, 2'b00);
    write_check(16'h0024, 32'h0900, 4'h2, 2'b00);
    read_check(16'h0024, 32'h0900, 2'b00);
    check_live_copy("after ranges");
  endtask

  task automatic test_slverr();
    logic [31:0] pole_before;
    read_value(16'h0030, pole_before);
    write_check(16'h0000, 32'hFFFFFFFF, 4'hF, 2'b10);
    write_check(16'h0008, 32'hFFFFFFFF, 4'hF, 2'b10);
    write_check(16'h0014, 32'hFFFFFFFF, 4'hF, 2'b10);
    write_check(16'h4000, 32'hFFFFFFFF, 4'hF, 2'b10);
    write_check(16'h7FFC, 32'hFFFFFFFF, 4'hF, 2'b10);
    write_check(16'h0018, 32'hFFFFFFFF, 4'hF, 2'b10);
    write_check(16'h002C, 32'hFFFFFFFF, 4'hF, 2'b10);
    write_check(16'h004C, 32'hFFFFFFFF, 4'hF, 2'b10);
    write_check(16'h0100, 32'hFFFFFFFF, 4'hF, 2'b10);
    write_check(16'h1400, 32'hFFFFFFFF, 4'hF, 2'b10);
    write_check(16'h8000, 32'hFFFFFFFF, 4'hF, 2'b10);
    write_check(16'hFFFC, 32'hFFFFFFFF, 4'hF, 2'b10);
    read_check(16'h0000, 32'h54434501, 2'b00);
    read_check(16'h0030, pole_before, 2'b00);
    read_check(16'h0018, 32'h0, 2'b10);
    read_check(16'h001C, 32'h0, 2'b10);
    read_check(16'h002C, 32'h0, 2'b10);
    read_check(16'h004C, 32'h0, 2'b10);
    read_check(16'h007C, 32'h0, 2'b10);
    read_check(16'h0100, 32'h0, 2'b10);
    read_check(16'h0FFC, 32'h0, 2'b10);
    read_check(16'h1400, 32'h0, 2'b10);
    read_check(16'h3FFC, 32'h0, 2'b10);
    read_check(16'h8000, 32'h0, 2'b10);
    read_check(16'hFFFC, 32'h0, 2'b10);
  endtask

  task automatic pulse_frame_done();
    @(posedge clk_core);
    frame_done <= 1'b1;
    @(posedge clk_core);
    frame_done <= 1'b0;
    core_cycles(4);
  endtask

  task automatic test_irq();
    frame_count <= 16'hBEEF;
    fetch_waiting <= 1'b1;
    core_cycles(4);
    read_check(16'h0014, 32'hBEEF, 2'b00);
    read_check(16'h0008, 32'h3, 2'b00);
    fetch_waiting <= 1'b0;
    write_check(16'h0010, 32'h0, 4'hF, 2'b00);
    read_check(16'h000C, 32'h0, 2'b00);
    // a one-cycle pulse in either phase of clk_axi sets the bit once
    for (int phase = 0; phase < 2; phase++) begin
      @(posedge clk_axi);
      repeat (phase) @(posedge clk_core);
      frame_done <= 1'b1;
      @(posedge clk_core);
      frame_done <= 1'b0;
      core_cycles(4);
      read_check(16'h000C, 32'h1, 2'b00);
      if (irq !== 1'b0)
        fail("irq while IRQ_ENABLE is 0");
      write_check(16'h000C, 32'h0, 4'hF, 2'b00);
      read_check(16'h000C, 32'h1, 2'b00);
      write_check(16'h000C, 32'h1, 4'h2, 2'b00);
      read_check(16'h000C, 32'h1, 2'b00);
      write_check(16'h000C, 32'h1, 4'h1, 2'b00);
      read_check(16'h000C, 32'h0, 2'b00);
    end
    write_check(16'h0010, 32'h1, 4'hF, 2'b00);
    if (irq !== 1'b0)
      fail("irq without status");
    pulse_frame_done();
    @(negedge clk_axi);
    if (irq !== 1'b1)
      fail("irq not raised");
    write_check(16'h0010, 32'h0, 4'hF, 2'b00);
    @(negedge clk_axi);
    if (irq !== 1'b0)
      fail("irq with IRQ_ENABLE 0");
    write_check(16'h0010, 32'h1, 4'hF, 2'b00);
    @(negedge clk_axi);
    if (irq !== 1'b1)
      fail("irq not raised again");
    write_check(16'h000C, 32'hFFFFFFFF, 4'hF, 2'b00);
    @(negedge clk_axi);
    if (irq !== 1'b0)
      fail("irq after clear");
    write_check(16'h0010, 32'h0, 4'hF, 2'b00);
  endtask

  task automatic test_channel_order();
    logic [1:0] resp;
    // address first, then data three cycles later
    fork
      send_aw(16'h0034, 0);
      begin
        send_w(32'h01020304, 4'hF, 3);
      end
      begin
        repeat (3) @(negedge clk_axi);
        if (awready)
          fail("awready while an address is held");
        if (!wready)
          fail("wready low with no data held");
      end
    join
    wait_b(resp);
    read_check(16'h0034, 32'h01020304, 2'b00);
    // data first
    fork
      send_aw(16'h0034, 4);
      send_w(32'h0A0B0C0D, 4'hF, 0);
      begin
        repeat (3) @(negedge clk_axi);
        if (wready)
          fail("wready while data is held");
        if (!awready)
          fail("awready low with no address held");
      end
    join
    wait_b(resp);
    if (resp !== 2'b00)
      fail("data-first write response");
    read_check(16'h0034, 32'h0A0B0C0D, 2'b00);
    // a second write waits until the first response is taken
    bready = 1'b0;
    fork
      send_aw(16'h0038, 0);
      send_w(32'h11111111, 4'hF, 0);
    join
    fork
      send_aw(16'h0038, 0);
      send_w(32'h22222222, 4'hF, 0);
      begin
        repeat (6) @(negedge clk_axi);
        if (!bvalid)
          fail("bvalid dropped without bready");
        bready = 1'b1;
      end
    join
    wait_b(resp);
    wait_b(resp);
    read_check(16'h0038, 32'h22222222, 2'b00);
  endtask

  task automatic test_read_first();
    logic [1:0] resp;
    logic [31:0] data;
    write_check(16'h003C, 32'h1111, 4'hF, 2'b00);
    fork
      send_aw(16'h003C, 0);
      send_w(32'h2222, 4'hF, 0);
      send_ar(16'h003C, 0);
    join
    wait_b(resp);
    wait_r(resp, data);
    if (data !== 32'h1111)
      fail($sformatf("read with a write in the same cycle returned %h", data));
    read_check(16'h003C, 32'h2222, 2'b00);
    // the same on the curve table
    write_check(16'h1000 + 16'(8 * 5), 32'hAAAA0001, 4'hF, 2'b00);
    write_check(16'h1004 + 16'(8 * 5), 32'hBBBB0002, 4'hF, 2'b00);
    read_check(16'h1004 + 16'(8 * 5), 32'hBBBB0002, 2'b00);
    write_check(16'h1000 + 16'(8 * 5), 32'hCCCC0003, 4'hF, 2'b00);
    fork
      send_aw(16'h1004 + 16'(8 * 5), 0);
      send_w(32'hDDDD0004, 4'hF, 0);
      send_ar(16'h1004 + 16'(8 * 5), 0);
    join
    wait_b(resp);
    if (resp !== 2'b00)
      fail("curve write response");
    wait_r(resp, data);
    if (data !== 32'hBBBB0002)
      fail($sformatf("curve read with a write in the same cycle returned %h", data));
    read_check(16'h1004 + 16'(8 * 5), 32'hDDDD0004, 2'b00);
    read_check(16'h1000 + 16'(8 * 5), 32'hCCCC0003, 2'b00);
  endtask

  task automatic test_curve_staging();
    int writes_before;
    for (int j = 0; j < 128; j++)
      curve_mem[j] = {32'hF0F0F0F0, 32'h0F0F0F0F} ^ 64'(j);
    write_check(16'h1000 + 16'(8 * 9), 32'h33221100, 4'hF, 2'b00);
    write_check(16'h1004 + 16'(8 * 9), 32'h77665544, 4'hF, 2'b00);
    if (curve_mem[9] !== 64'h7766554433221100)
      fail($sformatf("curve entry 9 = %h", curve_mem[9]));
    // low word alone changes nothing in the table
    writes_before = curve_writes;
    write_check(16'h1000 + 16'(8 * 10), 32'hABABABAB, 4'hF, 2'b00);
    core_cycles(20);
    if (curve_writes != writes_before)
      fail("low-word write reached the table");
    read_check(16'h1000 + 16'(8 * 10), 32'h0F0F0F05, 2'b00);
    read_check(16'h1004 + 16'(8 * 10), 32'hF0F0F0F0, 2'b00);
    write_check(16'h1004 + 16'(8 * 10), 32'hCDCDCDCD, 4'hF, 2'b00);
    if (curve_mem[10] !== 64'hCDCDCDCDABABABAB)
      fail($sformatf("curve entry 10 = %h", curve_mem[10]));
    // partial strobes keep what the staging register held for entry 10
    write_check(16'h1000 + 16'(8 * 11), 32'h00110022, 4'h5, 2'b00);
    write_check(16'h1004 + 16'(8 * 11), 32'h33000044, 4'h9, 2'b00);
    if (curve_mem[11] !== 64'h33CDCD44AB11AB22)
      fail($sformatf("curve entry 11 = %h", curve_mem[11]));
    write_check(16'h1004 + 16'(8 * 12), 32'h0, 4'h0, 2'b00);
    if (curve_mem[12] !== 64'h33CDCD44AB11AB22)
      fail($sformatf("curve entry 12 = %h", curve_mem[12]));
    read_check(16'h1000 + 16'(8 * 12), 32'hAB11AB22, 2'b00);
    read_check(16'h13FC, 32'hF0F0F0F0 ^ 32'h0, 2'b00);
    read_check(16'h13F8, 32'h0F0F0F0F ^ 32'd127, 2'b00);
    write_check(16'h13FC, 32'h12345678, 4'hF, 2'b00);
    if (curve_mem[127][63:32] !== 32'h12345678)
      fail("curve entry 127");
  endtask

  task automatic test_state_window();
    for (int i = 0; i < 2048; i++)
      state_mem[i] = {16'(i), 16'(i + 2), 16'(i + 1), 16'(i)} ^ 64'h8000_4000_2000_1000;
    foreach (state_mem[i]) begin
      if (i < 3 || i > 2036 || i % 97 == 0) begin
        read_check(16'h4000 + 16'(8 * i), state_mem[i][31:0], 2'b00);
        read_check(16'h4004 + 16'(8 * i), state_mem[i][63:32], 2'b00);
      end
    end
  endtask

  // Back-to-back mixed traffic with random grant delays, against a model of
  // the register file kept by the bench.
  logic [31:0] expected_value [16];

  task automatic traffic_write_and_read(input int s, input logic [31:0] value);
    logic [1:0] resp;
    logic [31:0] data;
    fork
      send_aw(16'h0080 + 16'(4 * s), $urandom_range(2));
      send_w(value, 4'hF, $urandom_range(2));
      send_ar(16'h0080 + 16'(4 * s), $urandom_range(1));
    join
    wait_b(resp);
    wait_r(resp, data);
    if (data !== expected_value[s] && data !== {16'd0, value[15:0]})
      fail("random traffic read");
    expected_value[s] = {16'd0, value[15:0]};
  endtask

  task automatic traffic_state_and_write(input int s, input logic [31:0] value);
    fork
      read_check(16'h4004 + 16'(8 * (s + 100)), state_mem[s + 100][63:32], 2'b00);
      write_check(16'h0080 + 16'(4 * s), value, 4'h3, 2'b00);
    join
    expected_value[s] = {16'd0, value[15:0]};
  endtask

  task automatic test_random_traffic();
    int s;
    int choice;
    logic [31:0] value;
    for (int k = 0; k < 16; k++) begin
      expected_value[k] = 32'h0;
      write_check(16'h0080 + 16'(4 * k), 32'h0, 4'hF, 2'b00);
    end
    grant_percent = 25;
    for (int n = 0; n < 150; n++) begin
      s = $urandom_range(15);
      value = $urandom;
      choice = $urandom_range(3);
      if (choice == 0)
        traffic_write_and_read(s, value);
      else if (choice == 1)
        read_check(16'h0080 + 16'(4 * s), expected_value[s], 2'b00);
      else if (choice == 2)
        read_check(16'h4000 + 16'(8 * s), state_mem[s][31:0], 2'b00);
      else
        traffic_state_and_write(s, value);
    end
    grant_percent = 60;
    check_live_copy("after random traffic");
  endtask

  // A core reset with a window read waiting for its grant ends the read
  // with SLVERR and data 0, and the register file keeps its values.
  task automatic test_core_reset();
    logic [1:0] resp;
    logic [31:0] data;
    write_check(16'h0040, 32'h5A5A, 4'hF, 2'b00);
    read_check(16'h4004 + 16'(8 * 5), state_mem[5][63:32], 2'b00);
    grant_hold = 1'b1;
    send_ar(16'h4010, 0);
    core_cycles(10);
    if (r_queue.size() != 0)
      fail("read answered without a grant");
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    core_cycles(16);
    rst_core_n <= 1'b1;
    grant_hold = 1'b0;
    wait_r(resp, data);
    if (resp !== 2'b10 || data !== 32'h0)
      fail("window read across a core reset");
    // an access in the first cycle the port opens
    send_ar(16'h0040, 0);
    wait_r(resp, data);
    if (resp !== 2'b00 || data !== 32'h5A5A)
      fail("register lost by a core reset");
    if (cfg_loop_gain !== 16'h5A5A)
      fail("live copy not restored after a core reset");
    // the frame toggle cleared by the core reset is no event
    read_check(16'h000C, 32'h0, 2'b00);
    // a write waiting for its grant gets SLVERR as well
    grant_hold = 1'b1;
    fork
      send_aw(16'h1004, 0);
      send_w(32'h9999, 4'hF, 0);
    join
    core_cycles(6);
    rst_core_n <= 1'b0;
    core_cycles(16);
    rst_core_n <= 1'b1;
    grant_hold = 1'b0;
    wait_b(resp);
    if (resp !== 2'b10)
      fail("window write across a core reset");
    wait_ready();
    if (sweeps < 3)
      fail($sformatf("%0d sweeps seen", sweeps));
  endtask

  // An AXI reset drops the core request without a change, returns the
  // register file to reset values and holds the live copy meanwhile.
  task automatic test_axi_reset();
    int writes_before;
    logic [31:0] held_pole;
    write_check(16'h0030, 32'hCAFE0001, 4'hF, 2'b00);
    write_check(16'h0020, 32'd512, 4'hF, 2'b00);
    core_cycles(4);
    held_pole = cfg_pole0;
    writes_before = curve_writes;
    grant_hold = 1'b1;
    fork
      send_aw(16'h1004 + 16'(8 * 20), 0);
      send_w(32'h4444, 4'hF, 0);
    join
    core_cycles(8);
    if (!axi_curve_req)
      fail("no curve request before the AXI reset");
    @(posedge clk_axi);
    rst_axi_n <= 1'b0;
    // grants return in the very step the synchronized reset rises
    @(posedge axi_rst);
    grant_hold = 1'b0;
    repeat (5) @(posedge clk_axi);
    if (axi_curve_req)
      fail("curve request kept through the AXI reset");
    if (cfg_pole0 !== held_pole || cfg_width_px !== 13'd512)
      fail("live copy not held during the AXI reset");
    rst_axi_n <= 1'b1;
    core_cycles(40);
    if (curve_writes != writes_before)
      fail("dropped curve write reached the table");
    if (b_queue.size() != 0)
      fail("response after the AXI reset");
    wait_ready();
    check_reset_values();
    check_live_copy("after the AXI reset");
    if (cfg_pole0 !== 32'h0 || cfg_width_px !== 13'd7680)
      fail("live copy did not take the reset values");
    // the port works in the first cycle after the reset
    write_check(16'h1000, 32'h1, 4'hF, 2'b00);
    write_check(16'h1004, 32'h2, 4'hF, 2'b00);
    if (curve_mem[0] !== 64'h0000000200000001)
      fail("curve write after the AXI reset");
    if (curve_writes != writes_before + 1)
      fail("write count after the AXI reset");
  endtask

  task automatic test_both_resets();
    write_check(16'h0034, 32'h77, 4'hF, 2'b00);
    send_ar(16'h4008, 0);
    @(posedge clk_axi);
    rst_axi_n <= 1'b0;
    rst_core_n <= 1'b0;
    repeat (8) @(posedge clk_axi);
    rst_axi_n <= 1'b1;
    rst_core_n <= 1'b1;
    r_queue.delete();
    core_cycles(20);
    r_queue.delete();
    wait_ready();
    check_reset_values();
    check_live_copy("after both resets");
    read_check(16'h4008, state_mem[1][31:0], 2'b00);
  endtask

  // Either reset at its least length, started in each core cycle of a
  // window read or write. A write dropped or aborted by the reset may land
  // only before the reset is seen, and every later access gets its own
  // answer.
  task automatic reset_during_access(input int kind, input int offset, input bit is_write,
                                     input int percent);
    int writes_at_release;
    grant_percent = percent;
    for (int j = 0; j < 4; j++)
      state_mem[300 + j] = {$urandom, $urandom};
    fork
      begin
        if (is_write) begin
          fork
            send_aw(16'h1004 + 16'(8 * 40), 0);
            send_w(32'h0BAD0000 + 32'(offset), 4'hF, 0);
          join
        end else begin
          send_ar(16'h4000 + 16'(8 * 300), 0);
        end
      end
      begin
        core_cycles(offset);
        if (kind != 1)
          rst_core_n <= 1'b0;
        if (kind != 0)
          rst_axi_n <= 1'b0;
        if (kind == 1)
          repeat (8) @(posedge clk_axi);
        else
          core_cycles(16);
        rst_core_n <= 1'b1;
        rst_axi_n <= 1'b1;
      end
    join
    // a frame event inside an AXI reset is lost with the register file
    if (kind == 1 && !axi_rst)
      fail("AXI reset not seen");
    if (kind == 1) begin
      frame_done <= 1'b1;
      @(posedge clk_core);
      frame_done <= 1'b0;
    end
    if (kind == 1)
      wait (axi_rst == 1'b0);
    else
      wait (core_rst == 1'b0);
    writes_at_release = curve_writes;
    grant_percent = 60;
    b_queue.delete();
    r_queue.delete();
    wait_ready();
    core_cycles(8);
    if (r_queue.size() != 0 || b_queue.size() != 0)
      fail("stale response after a reset");
    if (curve_writes != writes_at_release)
      fail("curve write after the reset ended");
    if (kind != 0)
      read_check(16'h000C, 32'h0, 2'b00);
    read_check(16'h4004 + 16'(8 * 301), state_mem[301][63:32], 2'b00);
    read_check(16'h4000 + 16'(8 * 302), state_mem[302][31:0], 2'b00);
    write_check(16'h1000 + 16'(8 * 41), 32'h600D0000 + 32'(offset), 4'hF, 2'b00);
    write_check(16'h1004 + 16'(8 * 41), 32'h0000600D, 4'hF, 2'b00);
    read_check(16'h1000 + 16'(8 * 41), 32'h600D0000 + 32'(offset), 2'b00);
    read_check(16'h1004 + 16'(8 * 41), 32'h0000600D, 2'b00);
    read_check(16'h0000, 32'h54434501, 2'b00);
  endtask

  task automatic test_reset_sweep();
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 16; offset++)
        for (int is_write = 0; is_write < 2; is_write++)
          for (int percent = 50; percent <= 100; percent += 50)
            reset_during_access(kind, offset, is_write[0], percent);
  endtask

  initial begin
    build_map();
    for (int j = 0; j < 128; j++)
      curve_mem[j] = 64'h0;
    for (int i = 0; i < 2048; i++)
      state_mem[i] = 64'h0;
    core_cycles(16);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;

    test_reset_values();
    test_read_write();
    test_strobes();
    test_ranges();
    test_slverr();
    test_irq();
    test_channel_order();
    test_read_first();
    test_curve_staging();
    test_state_window();
    test_random_traffic();
    test_core_reset();
    test_axi_reset();
    test_both_resets();
    test_reset_sweep();

    if (errors == 0)
      $display("UNIT PASS tce_axi_slave_tb");
    else
      $display("UNIT FAIL tce_axi_slave_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL tce_axi_slave_tb: watchdog");
    $finish;
  end

endmodule

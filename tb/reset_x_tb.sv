// Four-state reset bench of tce that flags any unknown control output once the resets have acted.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 0.952;
  localparam int CORE_RESET_CYCLES = 16;   // least lengths of the specification
  localparam int AXI_RESET_CYCLES = 8;
  localparam int SYNC_CYCLES = 3;          // two synchronizer flops and the reset flop
  localparam int RUN_CYCLES = 700;         // past the initialization sweep
  localparam int AXI_START_CYCLE = 320;

  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0010;

  logic          clk_core = 1'b0;
  logic          clk_axi = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_axi_n = 1'b0;

  logic          pi_valid = 1'b0;
  logic          pi_frame = 1'b0;
  logic          pi_line = 1'b0;
  logic [119:0]  pi_data = '0;
  logic          po_valid;
  logic          po_frame;
  logic          po_line;
  logic [119:0]  po_data;

  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [15:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b1;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [15:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b1;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          irq;

  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  tce dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .pi_valid      (pi_valid),
    .pi_frame      (pi_frame),
    .pi_line       (pi_line),
    .pi_data       (pi_data),
    .po_valid      (po_valid),
    .po_frame      (po_frame),
    .po_line       (po_line),
    .po_data       (po_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Both clocks change in one process, so clk_axi never rises a delta after clk_core.
  initial
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end

  int core_cycle = 0;                      // clk_core rising edges so far
  int axi_cycle = 0;                       // clk_axi rising edges so far

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_axi)
    axi_cycle <= axi_cycle + 1;

  // RESETS
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (AXI_RESET_CYCLES) @(posedge clk_axi);
    @(negedge clk_core);
    rst_axi_n = 1'b1;
  end

  // PIXEL STREAM
  // Beats run from the first cycle, through the resets, with known marks and data.
  int beat = 0;

  always @(negedge clk_core) begin
    pi_valid <= 1'b1;
    pi_frame <= beat % 256 == 0;
    pi_line <= beat % 32 == 0;
    pi_data <= {4{beat[9:0], ~beat[9:0], beat[9:0] ^ 10'h2A5}};
    beat <= beat + 1;
  end

  // AXI ACCESSES
  bit write_done = 1'b0;
  bit read_done = 1'b0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk_core);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    fork
      begin
        do @(posedge clk_axi); while (s_axi_awready !== 1'b1);
        @(negedge clk_core);
        s_axi_awvalid = 1'b0;
      end
      begin
        do @(posedge clk_axi); while (s_axi_wready !== 1'b1);
        @(negedge clk_core);
        s_axi_wvalid = 1'b0;
      end
    join
    do @(posedge clk_axi); while (s_axi_bvalid !== 1'b1);
    write_done = 1'b1;
  endtask

  task automatic axi_read(input logic [15:0] address);
    @(negedge clk_core);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge clk_axi); while (s_axi_arready !== 1'b1);
    @(negedge clk_core);
    s_axi_arvalid = 1'b0;
    do @(posedge clk_axi); while (s_axi_rvalid !== 1'b1);
    read_done = 1'b1;
  endtask

  initial begin
    wait (core_cycle == AXI_START_CYCLE);
    axi_write(ADDR_IRQ_ENABLE, 32'd1);
    axi_read(ADDR_STATUS);
  end

  // UNKNOWN OUTPUTS
  // Outputs are sampled in the middle of each core cycle, from the cycle after
  // the reset flop of their own domain has been set.
  int unknown = 0;
  int checked = 0;
  string first_unknown = "";

  task automatic sample(input string name, input logic [7:0] value, input int cycle, input string domain);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (first_unknown == "")
        first_unknown = $sformatf("%s in %s cycle %0d", name, domain, cycle);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_cycle > SYNC_CYCLES) begin
      sample("po_valid", po_valid, core_cycle, "clk_core");
      sample("po_frame", po_frame, core_cycle, "clk_core");
      sample("po_line", po_line, core_cycle, "clk_core");
      sample("scan_out", scan_out, core_cycle, "clk_core");
    end
    if (axi_cycle > SYNC_CYCLES) begin
      sample("s_axi_awready", s_axi_awready, axi_cycle, "clk_axi");
      sample("s_axi_wready", s_axi_wready, axi_cycle, "clk_axi");
      sample("s_axi_arready", s_axi_arready, axi_cycle, "clk_axi");
      sample("s_axi_bvalid", s_axi_bvalid, axi_cycle, "clk_axi");
      sample("s_axi_rvalid", s_axi_rvalid, axi_cycle, "clk_axi");
      sample("irq", irq, axi_cycle, "clk_axi");
    end
  end

  // VERDICT
  initial begin
    wait (core_cycle == RUN_CYCLES);
    @(negedge clk_core);
    if (unknown != 0)
      $display("reset_x_tb: FAIL, %0d of %0d samples unknown in %0d core cycles, first %s",
               unknown, checked, RUN_CYCLES, first_unknown);
    else if (!write_done || !read_done)
      $display("reset_x_tb: FAIL, the AXI %s got no response by core cycle %0d",
               write_done ? "read" : "write", RUN_CYCLES);
    else
      $display("reset_x_tb: PASS, 0 of %0d samples unknown in %0d core cycles", checked, RUN_CYCLES);
    $finish;
  end

endmodule

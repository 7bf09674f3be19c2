// Shift bench of the stitched tce netlist that pushes patterns through every scan chain.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 16;              // bits beyond the chain length in each pattern segment
  localparam real PERIOD_NS = 10.0;        // clk_core in shift mode
  localparam int CYCLE_LIMIT = 40000;

  logic          clk_core = 1'b0;
  logic          clk_axi = 1'b0;
  logic          scan_en = 1'b1;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  logic          po_valid;
  logic          po_frame;
  logic          po_line;
  logic [119:0]  po_data;
  logic          s_axi_awready;
  logic          s_axi_wready;
  logic          s_axi_bvalid;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arready;
  logic          s_axi_rvalid;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          irq;

  // Resets stay released and the ports idle, so the clock gates are closed
  // unless their test enable opens them.
  tce dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .rst_core_n    (1'b1),
    .rst_axi_n     (1'b1),
    .pi_valid      (1'b0),
    .pi_frame      (1'b0),
    .pi_line       (1'b0),
    .pi_data       (120'd0),
    .po_valid      (po_valid),
    .po_frame      (po_frame),
    .po_line       (po_line),
    .po_data       (po_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // clk_axi is clk_core divided by two with rising edges together, so a
  // chain that picked up a flop of the other clock would slip against its
  // own count.
  initial
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end

  int core_edges = 0;
  int axi_edges = 0;

  always @(posedge clk_core)
    core_edges <= core_edges + 1;

  always @(posedge clk_axi)
    axi_edges <= axi_edges + 1;

  // CHAINS FROM THE DATABASE
  string clock_name [CHAINS];
  int    length [CHAINS];
  bit    inverted [CHAINS];
  bit    on_axi [CHAINS];

  initial begin
    string path;
    int file;
    int index;
    int flops;
    int inversions;
    string clock;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift_tb: FAIL, no +chains file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift_tb: FAIL, %s cannot be read", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %s %d %d", index, clock, flops, inversions) != 4 || index != chain) begin
        $display("scan_shift_tb: FAIL, %s has no line for chain %0d", path, chain);
        $finish;
      end
      clock_name[chain] = clock;
      length[chain] = flops;
      inverted[chain] = inversions[0];
      on_axi[chain] = clock == "clk_axi";
    end
    $fclose(file);
  end

  // PATTERNS
  // A span is the chain length plus MARGIN. Each chain gets two spans of
  // zeros, a walking one, a span of zeros, an alternating span and a span of
  // bits hashed from the chain index.
  function automatic bit pattern(int chain, int shift);
    int span;
    logic [31:0] mix;

    span = length[chain] + MARGIN;
    if (shift < 2 * span)
      return 1'b0;
    if (shift == 2 * span)
      return 1'b1;
    if (shift <= 3 * span)
      return 1'b0;
    if (shift <= 4 * span)
      return shift[0];
    mix = shift * 32'h9E37_79B1 + chain * 32'h85EB_CA6B + 1;
    mix ^= mix << 13;
    mix ^= mix >> 17;
    mix ^= mix << 5;
    return mix[16];
  endfunction

  function automatic int last_shift(int chain);
    return 5 * (length[chain] + MARGIN) + length[chain];
  endfunction

  // SHIFT AND COMPARE
  // A chain is served at the clk_core falling edge after each rising edge of
  // its own clock. It samples scan_out after that many shifts and drives the
  // bit for the next one.
  int  served [CHAINS];
  int  checked [CHAINS];
  int  wrong [CHAINS];
  int  first_wrong [CHAINS];
  int  arrival [CHAINS];
  bit  finished [CHAINS];

  task automatic serve(int chain, int shifts);
    bit sample;

    if (finished[chain])
      return;
    sample = scan_out[chain] ^ inverted[chain];
    if (shifts >= length[chain]) begin
      checked[chain]++;
      if (sample != pattern(chain, shifts - length[chain])) begin
        if (wrong[chain] == 0)
          first_wrong[chain] = shifts;
        wrong[chain]++;
      end
    end
    if (arrival[chain] < 0 && shifts > 2 * (length[chain] + MARGIN) && sample)
      arrival[chain] = shifts - 2 * (length[chain] + MARGIN);
    if (shifts >= last_shift(chain))
      finished[chain] = 1'b1;
    scan_in[chain] = pattern(chain, shifts);
    served[chain] = shifts;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      served[chain] = -1;
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      arrival[chain] = -1;
      finished[chain] = 1'b0;
    end
    #(PERIOD_NS / 4.0);
    for (int chain = 0; chain < CHAINS; chain++)
      serve(chain, 0);
  end

  always @(negedge clk_core) begin
    bit all_finished;

    all_finished = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int shifts;
      shifts = on_axi[chain] ? axi_edges : core_edges;
      if (shifts != served[chain])
        serve(chain, shifts);
      all_finished &= finished[chain];
    end
    if (all_finished || core_edges >= CYCLE_LIMIT)
      report();
  end

  // VERDICT
  task automatic report();
    int failures;
    string sense;
    string arrived;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = finished[chain] && wrong[chain] == 0 && arrival[chain] == length[chain];
      failures += pass ? 0 : 1;
      sense = inverted[chain] ? "inverted" : "not inverted";
      if (arrival[chain] < 0)
        arrived = "walking one never out";
      else
        arrived = $sformatf("walking one out after %0d shifts", arrival[chain]);
      $display("chain %0d %s: %0d flops, %s, %s, %0d of %0d bits wrong%s, %s",
               chain, clock_name[chain], length[chain],
               sense, arrived,
               wrong[chain], checked[chain],
               wrong[chain] == 0 ? "" : $sformatf(" from shift %0d", first_wrong[chain]),
               pass ? "pass" : "fail");
    end
    if (failures == 0)
      $display("scan_shift_tb: PASS, %0d of %0d chains pass in %0d clk_core cycles", CHAINS, CHAINS, core_edges);
    else
      $display("scan_shift_tb: FAIL, %0d of %0d chains wrong in %0d clk_core cycles",
               failures, CHAINS, core_edges);
    $finish;
  endtask

endmodule

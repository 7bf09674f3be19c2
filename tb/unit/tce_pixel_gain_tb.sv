// Unit testbench of the pixel path from pi_* to po_*, with random gains in place of the interpolator.
module tce_pixel_gain_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         init_busy = 1'b0;
  logic         pi_valid = 1'b0;
  logic         pi_frame = 1'b0;
  logic         pi_line = 1'b0;
  logic [119:0] pi_data = '0;
  logic [12:0]  next_width_px = 13'd7680;
  logic [12:0]  next_height = 13'd4320;
  logic         s1_valid;
  logic         s1_frame;
  logic         s1_line;
  logic [119:0] s1_data;
  logic         s1_active;
  logic [10:0]  s1_x;
  logic [12:0]  s1_y;
  logic [10:0]  cur_width_beats;
  logic [12:0]  cur_height;
  logic [6:0]   cur_cols;
  logic [5:0]   cur_rows;
  logic [191:0] gain_s2;
  logic [191:0] gain_pick;
  logic         po_valid;
  logic         po_frame;
  logic         po_line;
  logic [119:0] po_data;

  always #5 clk = ~clk;

  tce_pixel_in u_pixel_in (.*);

  tce_pixel_gain dut (.*);

  // Gain register of the beat moving from stage 1 to stage 2
  always_ff @(posedge clk)
    gain_s2 <= gain_pick;

  // HISTORY BY INPUT CYCLE
  localparam int LATENCY = 5;
  localparam int DEPTH = 16;

  bit           hist_valid [DEPTH];
  bit           hist_frame [DEPTH];
  bit           hist_line [DEPTH];
  logic [119:0] hist_data [DEPTH];
  logic [191:0] hist_gain [DEPTH];
  bit           hist_rst [DEPTH];

  int errors = 0;
  int cycle = 0;
  int beats_in = 0;
  int beats_out = 0;
  int beats_lost = 0;
  int clamped = 0;
  int first_in = -1;
  int first_out = -1;
  int gated_edges = 0;
  int clock_edges = 0;

  always @(posedge clk)
    clock_edges++;

  always @(posedge dut.gated_clk)
    gated_edges++;

  function automatic logic [9:0] corrected(input logic [9:0] code, input logic [15:0] gain);
    longint unsigned value;
    value = (longint'(code) * longint'(gain) + 8192) >> 14;
    if (value > 1023)
      value = 1023;
    return 10'(value);
  endfunction

  // CHECK
  // The beat that was on pi_* LATENCY cycles ago leaves now, unless a reset
  // came while it was in the pipe.
  task automatic check_outputs();
    int n;
    bit expect_valid;
    logic [119:0] expect_data;
    n = (cycle - LATENCY) % DEPTH;
    expect_valid = 1'b0;
    if (cycle > LATENCY) begin
      expect_valid = hist_valid[n];
      for (int back = 0; back < LATENCY; back++)
        if (hist_rst[(cycle - LATENCY + back) % DEPTH])
          expect_valid = 1'b0;
      if (hist_valid[n] && !expect_valid)
        beats_lost++;
    end
    expect_data = '0;
    if (expect_valid) begin
      for (int m = 0; m < 12; m++) begin
        expect_data[10*m +: 10] = corrected(hist_data[n][10*m +: 10], hist_gain[n][16*m +: 16]);
        if (longint'(hist_data[n][10*m +: 10]) * longint'(hist_gain[n][16*m +: 16]) + 8192 >= 1024 * 16384)
          clamped++;
      end
      beats_out++;
      if (first_out < 0)
        first_out = cycle;
    end
    if (po_valid !== expect_valid || po_frame !== (expect_valid && hist_frame[n])
        || po_line !== (expect_valid && hist_line[n]) || po_data !== expect_data) begin
      errors++;
      $display("ERROR cycle %0d: po %b %b %b %h, expected %b %b %b %h", cycle, po_valid, po_frame, po_line,
               po_data, expect_valid, expect_valid && hist_frame[n], expect_valid && hist_line[n], expect_data);
    end
  endtask

  function automatic logic [15:0] random_gain();
    case ($urandom_range(9))
      0: return 16'h4000;
      1: return 16'h0000;
      2: return 16'hFFFF;
      3, 4, 5: return 16'($urandom_range(16'h5000, 16'h3000));
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [9:0] random_code();
    case ($urandom_range(7))
      0: return 10'h3FF;
      1: return 10'h000;
      default: return 10'($urandom);
    endcase
  endfunction

  // ONE CYCLE
  bit rst_next = 1'b1;

  task automatic step(input bit valid, input bit frame, input bit line);
    int n;
    @(negedge clk);
    cycle++;
    check_outputs();
    n = cycle % DEPTH;
    rst = rst_next;
    pi_valid = valid;
    pi_frame = valid ? frame : ($urandom_range(3) == 0);
    pi_line = valid ? line : ($urandom_range(3) == 0);
    for (int m = 0; m < 12; m++)
      pi_data[10*m +: 10] = random_code();
    hist_valid[n] = valid;
    hist_frame[n] = frame;
    hist_line[n] = line;
    hist_data[n] = pi_data;
    hist_rst[n] = rst;
    if (valid)
      beats_in++;
    if (valid && !rst && first_in < 0)
      first_in = cycle;
    // Gains for the beat now in stage 1, which enters stage 2 at the next edge
    for (int m = 0; m < 12; m++)
      gain_pick[16*m +: 16] = random_gain();
    hist_gain[(cycle - 1) % DEPTH] = gain_pick;
  endtask

  task automatic burst(input int beats, input int gap_percent);
    for (int beat = 0; beat < beats; beat++) begin
      while ($urandom_range(99) < gap_percent)
        step(1'b0, 1'b0, 1'b0);
      step(1'b1, $urandom_range(15) == 0, $urandom_range(3) == 0);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    repeat (16) step($urandom_range(1) == 1, 1'b0, 1'b0);
    rst_next = 1'b0;
    step(1'b0, 1'b0, 1'b0);
    repeat (20) step(1'b0, 1'b0, 1'b0);

    // Single beats after long idle stretches, so the gate closes between them
    for (int i = 0; i < 20; i++) begin
      step(1'b1, i == 0, 1'b1);
      repeat ($urandom_range(12, 1)) step(1'b0, 1'b0, 1'b0);
    end

    // Bursts with and without gaps
    for (int i = 0; i < 200; i++) begin
      burst($urandom_range(300, 1), (i % 3) * 15);
      repeat ($urandom_range(10)) step(1'b0, 1'b0, 1'b0);
    end

    // Resets of one cycle and of 16 cycles in mid-burst, beats right after
    for (int i = 0; i < 40; i++) begin
      burst($urandom_range(20, 1), 0);
      rst_next = 1'b1;
      repeat ((i % 2 == 0) ? 1 : 16) step($urandom_range(1) == 1, 1'b0, 1'b1);
      rst_next = 1'b0;
      burst($urandom_range(20, 1), 10);
    end
    repeat (LATENCY + 2) step(1'b0, 1'b0, 1'b0);

    if (first_out - first_in != LATENCY) begin
      errors++;
      $display("ERROR latency %0d cycles", first_out - first_in);
    end
    if (beats_out + beats_lost != beats_in || clamped == 0 || gated_edges >= clock_edges || beats_out < 20000) begin
      errors++;
      $display("ERROR coverage: %0d in, %0d out, %0d lost, %0d clamped, %0d of %0d edges through the gate",
               beats_in, beats_out, beats_lost, clamped, gated_edges, clock_edges);
    end
    $display("tce_pixel_gain_tb: %0d beats in, %0d out, %0d lost in resets, latency %0d cycles",
             beats_in, beats_out, beats_lost, first_out - first_in);
    $display("tce_pixel_gain_tb: %0d subpixels clamped, %0d of %0d clock edges passed the gate",
             clamped, gated_edges, clock_edges);
    if (errors != 0)
      $fatal(1, "tce_pixel_gain_tb: FAIL with %0d errors", errors);
    $display("tce_pixel_gain_tb: PASS");
    $finish;
  end

  initial begin
    #10_000_000;
    $fatal(1, "tce_pixel_gain_tb: FAIL, watchdog");
  end

endmodule

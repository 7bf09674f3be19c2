// Unit testbench of the pixel input: position, active rule and frame geometry.
module tce_pixel_in_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rst_next = 1'b1;
  logic         scan_en = 1'b0;
  logic         init_busy = 1'b1;
  logic         pi_valid = 1'b0;
  logic         pi_frame = 1'b0;
  logic         pi_line = 1'b0;
  logic [119:0] pi_data = '0;
  logic [12:0]  next_width_px = 13'd256;
  logic [12:0]  next_height = 13'd385;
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

  always #5 clk = ~clk;

  tce_pixel_in dut (.*);

  // REFERENCE STATE
  int  ref_x;
  int  ref_y;
  bit  ref_in_frame;
  bit  pos_known;
  bit  geom_known;
  int  ref_width_beats;
  int  ref_height;
  int  ref_cols;
  int  ref_rows;
  int  busy_count;
  int  plan_width = 256;
  int  plan_height = 385;
  bit  last_frame;

  // Expected stage-1 content for the next check
  bit           exp_valid;
  bit           exp_frame;
  bit           exp_line;
  logic [119:0] exp_data;
  bit           exp_active;
  int           exp_x;
  int           exp_y;

  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int active_beats = 0;
  int frames_in_sweep = 0;
  int saturated_x = 0;
  int saturated_y = 0;

  // CHECK
  task automatic check_outputs();
    checks++;
    if (s1_valid !== exp_valid) begin
      errors++;
      $display("ERROR cycle %0d: s1_valid %b, expected %b", cycle, s1_valid, exp_valid);
    end
    if (exp_valid) begin
      if (s1_frame !== exp_frame || s1_line !== exp_line || s1_data !== exp_data) begin
        errors++;
        $display("ERROR cycle %0d: marks or data differ (frame %b/%b line %b/%b)", cycle, s1_frame, exp_frame, s1_line, exp_line);
      end
      if (s1_active !== exp_active) begin
        errors++;
        $display("ERROR cycle %0d: s1_active %b, expected %b at x %0d y %0d", cycle, s1_active, exp_active, exp_x, exp_y);
      end
      if (pos_known && (int'(s1_x) != exp_x || int'(s1_y) != exp_y)) begin
        errors++;
        $display("ERROR cycle %0d: position %0d,%0d, expected %0d,%0d", cycle, s1_x, s1_y, exp_x, exp_y);
      end
    end else if (s1_frame !== 1'b0 || s1_line !== 1'b0 || s1_active !== 1'b0) begin
      errors++;
      $display("ERROR cycle %0d: marks or active without a beat", cycle);
    end
    if (geom_known && (int'(cur_width_beats) != ref_width_beats || int'(cur_height) != ref_height
                       || int'(cur_cols) != ref_cols || int'(cur_rows) != ref_rows)) begin
      errors++;
      $display("ERROR cycle %0d: geometry %0d %0d %0d %0d, expected %0d %0d %0d %0d", cycle,
               cur_width_beats, cur_height, cur_cols, cur_rows,
               ref_width_beats, ref_height, ref_cols, ref_rows);
    end
  endtask

  // PREDICTION
  // The beat now on pi_* is in stage 1 after the next edge.
  task automatic predict();
    exp_valid = 1'b0;
    if (rst) begin
      ref_in_frame = 1'b0;
      pos_known = 1'b0;
      geom_known = 1'b0;
      return;
    end
    if (!pi_valid)
      return;
    exp_valid = 1'b1;
    exp_frame = pi_frame;
    exp_line = pi_line;
    exp_data = pi_data;
    if (pi_frame) begin
      ref_x = 0;
      ref_y = 0;
      ref_in_frame = !init_busy;
      if (init_busy)
        frames_in_sweep++;
      pos_known = 1'b1;
      geom_known = 1'b1;
      ref_width_beats = int'(next_width_px) / 4;
      ref_height = int'(next_height);
      ref_cols = int'(next_width_px) / 128;
      ref_rows = (int'(next_height) + 127) / 128;
    end else if (pi_line) begin
      ref_x = 0;
      ref_y = (ref_y == 8191) ? 8191 : ref_y + 1;
      if (ref_y == 8191)
        saturated_y++;
    end else begin
      ref_x = (ref_x == 2047) ? 2047 : ref_x + 1;
      if (ref_x == 2047)
        saturated_x++;
    end
    exp_x = ref_x;
    exp_y = ref_y;
    exp_active = ref_in_frame && ref_x < ref_width_beats && ref_y < ref_height;
    if (exp_active)
      active_beats++;
  endtask

  // ONE CYCLE
  task automatic step(input bit valid, input bit frame, input bit line);
    @(negedge clk);
    cycle++;
    check_outputs();
    rst = rst_next;
    pi_valid = valid;
    // Marks without pi_valid must be ignored.
    pi_frame = valid ? frame : ($urandom_range(7) == 0);
    pi_line = valid ? line : ($urandom_range(7) == 0);
    pi_data = 120'({$urandom, $urandom, $urandom, $urandom});
    if (rst)
      busy_count = 256;
    else if (busy_count > 0)
      busy_count--;
    init_busy = busy_count > 0;
    // The geometry input may change at any time, but only its value in the
    // cycle of the frame beat counts.
    if (valid && frame) begin
      next_width_px = 13'(plan_width);
      next_height = 13'(plan_height);
    end else if ($urandom_range(299) == 0 || (last_frame && $urandom_range(1) == 0)) begin
      random_geometry();
    end
    last_frame = valid && frame;
    predict();
  endtask

  task automatic random_geometry();
    next_width_px = 13'(128 * $urandom_range(60, 1));
    next_height = 13'($urandom_range(4352, 385));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(1'b0, 1'b0, 1'b0);
  endtask

  // A line of beats with a chance of a gap before each beat
  task automatic send_line(input bit frame, input int beats, input int gap_percent);
    for (int beat = 0; beat < beats; beat++) begin
      while ($urandom_range(99) < gap_percent)
        step(1'b0, 1'b0, 1'b0);
      step(1'b1, frame && beat == 0, beat == 0);
    end
  endtask

  // A frame in which lines may be short, long or missing
  task automatic send_frame(input int lines, input int gap_percent, input int blank);
    int beats;
    int width_beats;
    width_beats = plan_width / 4;
    for (int line = 0; line < lines; line++) begin
      case ($urandom_range(9))
        0: beats = $urandom_range(width_beats - 1, 1);
        1: beats = width_beats + $urandom_range(40, 1);
        default: beats = width_beats;
      endcase
      send_line(line == 0, beats, gap_percent);
      idle($urandom_range(blank));
    end
  endtask

  task automatic do_reset(input int cycles);
    rst_next = 1'b1;
    for (int i = 0; i < cycles; i++)
      step($urandom_range(1) == 1, $urandom_range(3) == 0, $urandom_range(3) == 0);
    rst_next = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Reset with traffic, then frames during the sweep
    do_reset(20);
    while (init_busy) begin
      send_line(1'b1, $urandom_range(40, 1), 20);
      send_line(1'b0, $urandom_range(40, 1), 20);
    end

    // Small frames with gaps, short and long lines, frames cut short
    for (int frame = 0; frame < 6; frame++) begin
      case (frame % 3)
        0: send_frame(plan_height + $urandom_range(3), 10, 4);
        1: send_frame($urandom_range(200, 20), 30, 2);
        default: send_frame(plan_height, 0, 0);
      endcase
      if (frame == 2) begin
        plan_width = 128;
        plan_height = 400;
      end
    end

    // Widest frame, and a line long enough to saturate x
    plan_width = 7680;
    plan_height = 4320;
    send_line(1'b1, 1920, 0);
    send_line(1'b0, 2100, 5);
    send_line(1'b0, 1919, 0);
    send_line(1'b0, 1921, 0);

    // Lines of one beat until y saturates, with the geometry changing under them
    plan_height = 4352;
    send_line(1'b1, 1, 0);
    for (int line = 0; line < 8200; line++)
      send_line(1'b0, 1, 0);

    // Reset in mid-frame, and a frame beat in the first cycle after it
    plan_width = 256;
    plan_height = 385;
    send_line(1'b1, 64, 0);
    send_line(1'b0, 30, 0);
    do_reset(16);
    send_line(1'b1, 64, 0);
    send_frame(3, 0, 0);
    while (init_busy)
      idle(1);
    send_frame(plan_height + 2, 10, 3);
    do_reset(1);
    step(1'b1, 1'b0, 1'b0);
    while (init_busy)
      idle(1);
    send_frame(20, 0, 0);
    idle(4);

    if (frames_in_sweep < 4 || saturated_x == 0 || saturated_y == 0 || active_beats < 1000) begin
      errors++;
      $display("ERROR coverage: %0d frames in sweep, %0d x and %0d y saturations, %0d active beats",
               frames_in_sweep, saturated_x, saturated_y, active_beats);
    end
    $display("tce_pixel_in_tb: %0d cycles checked, %0d active beats, %0d frames during the sweep",
             checks, active_beats, frames_in_sweep);
    if (errors != 0)
      $fatal(1, "tce_pixel_in_tb: FAIL with %0d errors", errors);
    $display("tce_pixel_in_tb: PASS");
    $finish;
  end

  initial begin
    #10_000_000;
    $fatal(1, "tce_pixel_in_tb: FAIL, watchdog");
  end

endmodule

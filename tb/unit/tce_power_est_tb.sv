// Unit testbench of the power estimator behind the pixel input, with a solver stand-in on the read port.
module tce_power_est_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         init_busy;
  logic [7:0]   init_addr;
  logic         pi_valid = 1'b0;
  logic         pi_frame = 1'b0;
  logic         pi_line = 1'b0;
  logic [119:0] pi_data = '0;
  logic [12:0]  next_width_px = 13'd256;
  logic [12:0]  next_height = 13'd385;
  logic [23:0]  cfg_weights = 24'hA06080;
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
  logic         row_notice;
  logic         row_done;
  logic [5:0]   row_index;
  logic [6:0]   row_cols;
  logic [7:0]   row_lines;
  logic         row_last;
  logic         row_new_frame;
  logic         row_sums_high;
  logic         ps_req = 1'b0;
  logic [5:0]   ps_col = '0;
  logic         ps_gnt;
  logic         ps_rvalid;
  logic [27:0]  ps_rdata;

  always #5 clk = ~clk;

  tce_init u_init (
    .clk       (clk),
    .rst       (rst),
    .init_busy (init_busy),
    .init_addr (init_addr)
  );

  tce_pixel_in u_pixel_in (.*);

  tce_power_est dut (.*);

  // BOUNDS
  // Latest row_done after the completing beat is on pi_*, and the cycle
  // after that beat from which a read of its entry must see the new sum.
  localparam int DONE_LATENCY_MAX = 10;
  localparam int WRITE_LATENCY = 9;
  localparam int NOTICE_LATENCY = 2;
  localparam int SUM_LIMIT = 28'hFFFFFFF;

  // REFERENCE STATE
  int          cycle = 0;
  int          ref_x;
  int          ref_y;
  bit          ref_in_frame;
  int          ref_width_beats;
  int          ref_height;
  int          ref_cols;
  bit [23:0]   ref_weights;
  int unsigned ref_segment;
  int unsigned ref_sum [64];        // by entry
  int unsigned ref_previous [64];
  int          ref_updated [64];
  bit          ref_frame_since_row;
  bit          ref_set;             // sum-entry set of the current block row
  bit          ref_row_protected;   // row started within the window of a narrow completion
  int          ref_protect_end;     // last cycle of a row start in that window
  bit          ref_protect_set;     // set of that completion

  // Expected row completions
  typedef struct {
    int          pi_cycle;
    int          index;
    int          cols;
    int          lines;
    bit          last;
    bit          new_frame;
    bit          high;
    bit          noticed;
    int unsigned sums [64];
  } row_t;

  row_t rows_expected [$];

  // Solver stand-in: reads queued by completions, then random ones
  typedef struct {
    int          col;
    bit          from_row;
    int unsigned value;
  } read_t;

  typedef struct {
    int          due;
    int          col;
    bit          strict;
    int unsigned value;
    int unsigned previous;
  } flight_t;

  read_t   reads_queued [$];
  flight_t reads_flying [$];
  bit      request_open = 1'b0;
  read_t   request;
  bit      random_reads = 1'b1;

  int errors = 0;
  int rows_seen = 0;
  int row_reads = 0;
  int random_read_count = 0;
  int requests = 0;
  int grants = 0;
  int wait_cycles = 0;
  int done_latency = -1;
  int segments_written = 0;
  int rows_pushed = 0;
  int gated_edges = 0;
  int clock_edges = 0;
  int rows_cancelled = 0;
  int saturated_reads = 0;
  int new_frame_rows = 0;
  int narrow_rows [2];              // by set
  int wide_rows = 0;
  int set_changes_at_frame = 0;     // narrow row 0 in the other set from the row before
  int set_repeats_at_frame = 0;     // narrow row 0 in the same set, after a row start without completion
  int window_kept_set = 0;          // narrow row starts that the window kept off the completed row's set
  int window_wide_high = 0;         // wide row starts that the window moved to entries 60 to 63
  int window_wide_low = 0;          // wide row starts in the window that keep entries c
  bit hold_next_row_reads = 1'b0;   // the stand-in holds a row's reads, as a solver that waits
  int reads_held_until = 0;
  bit last_row_high;
  int last_row_pushed = -1;

  always @(posedge clk)
    clock_edges++;

  always @(posedge dut.gated_clk)
    gated_edges++;

  // SPECIFICATION FORMULAS
  function automatic int unsigned beat_power(input logic [119:0] data, input bit [23:0] weights);
    int unsigned sum;
    sum = 0;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 3; j++) begin
        longint unsigned code;
        longint unsigned weight;
        code = longint'(data[30*k + 10*j +: 10]);
        weight = longint'(weights[8*(2-j) +: 8]);
        sum += int'((weight * code * code) >> 16);
      end
    end
    return sum;
  endfunction

  // PREDICTION
  task automatic predict();
    bit active;
    if (rst) begin
      ref_in_frame = 1'b0;
      ref_frame_since_row = 1'b1;
      ref_set = 1'b0;
      ref_row_protected = 1'b0;
      ref_protect_end = -1000;
      for (int c = 0; c < 64; c++) begin
        ref_sum[c] = 0;
        ref_previous[c] = 0;
        ref_updated[c] = -1000;
      end
      rows_cancelled += rows_expected.size();
      rows_expected.delete();
      reads_queued.delete();
      reads_flying.delete();
      return;
    end
    if (!pi_valid)
      return;
    if (pi_frame)
      ref_frame_since_row = 1'b1;
    if (pi_frame) begin
      ref_x = 0;
      ref_y = 0;
      ref_in_frame = !init_busy;
      ref_width_beats = int'(next_width_px) / 4;
      ref_height = int'(next_height);
      ref_cols = int'(next_width_px) / 128;
      ref_weights = cfg_weights;
    end else if (pi_line) begin
      ref_x = 0;
      ref_y = (ref_y == 8191) ? 8191 : ref_y + 1;
    end else begin
      ref_x = (ref_x == 2047) ? 2047 : ref_x + 1;
    end
    active = ref_in_frame && ref_x < ref_width_beats && ref_y < ref_height;
    if (!active)
      return;
    if (ref_x == 0 && ref_y % 128 == 0) begin
      ref_row_protected = cycle <= ref_protect_end;
      if (ref_row_protected && ref_cols <= 4 && ref_set != ref_protect_set)
        window_kept_set++;
      if (ref_row_protected && ref_cols > 4) begin
        if (!ref_protect_set)
          window_wide_high++;
        else
          window_wide_low++;
      end
      ref_set = ref_row_protected ? !ref_protect_set : !ref_set;
    end
    if (ref_x % 32 == 0)
      ref_segment = 0;
    ref_segment += beat_power(pi_data, ref_weights);
    if (ref_x % 32 == 31) begin
      int entry;
      entry = ref_x / 32 + ((ref_set && (ref_cols <= 4 || ref_row_protected) && ref_x < 128) ? 60 : 0);
      ref_previous[entry] = ref_sum[entry];
      if (ref_y % 128 == 0)
        ref_sum[entry] = ref_segment;
      else if (longint'(ref_sum[entry]) + longint'(ref_segment) > longint'(SUM_LIMIT))
        ref_sum[entry] = SUM_LIMIT;
      else
        ref_sum[entry] = ref_sum[entry] + ref_segment;
      ref_updated[entry] = cycle;
      segments_written++;
    end
    if (ref_x == ref_width_beats - 1 && (ref_y % 128 == 127 || ref_y == ref_height - 1)) begin
      row_t row;
      row.pi_cycle = cycle;
      row.index = ref_y / 128;
      row.cols = ref_cols;
      row.lines = ref_y % 128 + 1;
      row.last = ref_y == ref_height - 1;
      row.new_frame = ref_frame_since_row;
      row.high = ref_set && (ref_cols <= 4 || ref_row_protected);
      row.noticed = 1'b0;
      row.sums = ref_sum;
      ref_frame_since_row = 1'b0;
      if (ref_cols <= 4) begin
        ref_protect_end = cycle + 127;
        ref_protect_set = ref_set;
      end
      rows_expected.push_back(row);
      rows_pushed++;
    end
  endtask

  // CHECKS OF REGISTERED OUTPUTS
  task automatic check_outputs();
    // The notice comes with the row's outputs already in place, before row_done.
    if (row_notice === 1'b1) begin
      if (rows_expected.size() == 0 || rows_expected[rows_expected.size()-1].noticed
          || cycle - rows_expected[rows_expected.size()-1].pi_cycle != NOTICE_LATENCY) begin
        errors++;
        $display("ERROR cycle %0d: row_notice not %0d cycles after a completing beat", cycle, NOTICE_LATENCY);
      end else begin
        row_t row;
        row = rows_expected[rows_expected.size()-1];
        rows_expected[rows_expected.size()-1].noticed = 1'b1;
        if (int'(row_index) != row.index || int'(row_cols) != row.cols || row_new_frame !== row.new_frame) begin
          errors++;
          $display("ERROR cycle %0d: notice of row %0d cols %0d new frame %b, expected %0d %0d %b", cycle,
                   row_index, row_cols, row_new_frame, row.index, row.cols, row.new_frame);
        end
      end
    end else if (row_notice !== 1'b0) begin
      errors++;
      $display("ERROR cycle %0d: row_notice unknown", cycle);
    end

    if (row_done === 1'b1) begin
      if (rows_expected.size() == 0) begin
        errors++;
        $display("ERROR cycle %0d: row_done without a completed row", cycle);
      end else begin
        row_t row;
        row = rows_expected.pop_front();
        rows_seen++;
        done_latency = cycle - row.pi_cycle;
        if (int'(row_index) != row.index || int'(row_cols) != row.cols || int'(row_lines) != row.lines
            || row_last !== row.last || row_new_frame !== row.new_frame || row_sums_high !== row.high
            || !row.noticed) begin
          errors++;
          $display("ERROR cycle %0d: row %0d cols %0d lines %0d last %b new frame %b high %b, expected %0d %0d %0d %b %b %b%s",
                   cycle, row_index, row_cols, row_lines, row_last, row_new_frame, row_sums_high, row.index,
                   row.cols, row.lines, row.last, row.new_frame, row.high, row.noticed ? "" : ", no notice");
        end
        if (row.new_frame)
          new_frame_rows++;
        if (row.cols > 4)
          wide_rows++;
        else
          narrow_rows[row.high]++;
        // Narrow rows alternate sets. Row 0 of a frame takes the other set from the row
        // completed before it unless a row started in between without completing.
        if (row.cols <= 4 && row.index == 0 && last_row_pushed >= 0) begin
          if (row.high != last_row_high)
            set_changes_at_frame++;
          else
            set_repeats_at_frame++;
        end
        last_row_high = row.high;
        last_row_pushed = row.index;
        for (int c = 0; c < row.cols; c++) begin
          int entry;
          entry = c + ((row.high && c < 4) ? 60 : 0);
          reads_queued.push_back('{col: entry, from_row: 1'b1, value: row.sums[entry]});
        end
        if (hold_next_row_reads) begin
          reads_held_until = cycle + 110;
          hold_next_row_reads = 1'b0;
        end
      end
    end else if (row_done !== 1'b0) begin
      errors++;
      $display("ERROR cycle %0d: row_done unknown", cycle);
    end
    if (rows_expected.size() != 0 && cycle - rows_expected[0].pi_cycle > DONE_LATENCY_MAX) begin
      errors++;
      $display("ERROR cycle %0d: no row_done for row %0d", cycle, rows_expected[0].index);
      void'(rows_expected.pop_front());
    end

    if (reads_flying.size() != 0 && reads_flying[0].due == cycle) begin
      flight_t read;
      read = reads_flying.pop_front();
      if (ps_rvalid !== 1'b1) begin
        errors++;
        $display("ERROR cycle %0d: ps_rvalid missing for column %0d", cycle, read.col);
      end else if (ps_rdata !== 28'(read.value) && (read.strict || ps_rdata !== 28'(read.previous))) begin
        errors++;
        $display("ERROR cycle %0d: column %0d read %0d, expected %0d", cycle, read.col, ps_rdata, read.value);
      end else if (read.strict && ps_rdata === 28'(SUM_LIMIT)) begin
        saturated_reads++;
      end
    end else if (ps_rvalid !== 1'b0) begin
      errors++;
      $display("ERROR cycle %0d: ps_rvalid without a grant two cycles before", cycle);
    end
  endtask

  // SOLVER STAND-IN
  task automatic drive_request();
    if (rst) begin
      request_open = 1'b0;
    end else if (!request_open) begin
      if (reads_queued.size() != 0 && cycle >= reads_held_until && $urandom_range(3) != 0) begin
        request = reads_queued.pop_front();
        request_open = 1'b1;
      end else if (random_reads && $urandom_range(3) == 0) begin
        request = '{col: $urandom_range(63), from_row: 1'b0, value: 0};
        request_open = 1'b1;
      end
      if (request_open)
        requests++;
    end
    ps_req = request_open;
    ps_col = request_open ? 6'(request.col) : 6'($urandom);
  endtask

  task automatic check_grant();
    if (ps_gnt === 1'b1) begin
      flight_t read;
      if (!ps_req || rst || init_busy) begin
        errors++;
        $display("ERROR cycle %0d: grant without request, in reset or during the sweep", cycle);
      end
      grants++;
      read.due = cycle + 2;
      read.col = request.col;
      if (request.from_row) begin
        read.strict = 1'b1;
        read.value = request.value;
        row_reads++;
      end else begin
        read.strict = cycle >= ref_updated[request.col] + WRITE_LATENCY;
        read.value = ref_sum[request.col];
        read.previous = ref_previous[request.col];
        random_read_count++;
      end
      reads_flying.push_back(read);
      request_open = 1'b0;
    end else if (ps_gnt !== 1'b0) begin
      errors++;
      $display("ERROR cycle %0d: ps_gnt unknown", cycle);
    end else if (ps_req) begin
      wait_cycles++;
    end
  endtask

  // ONE CYCLE
  // Registered outputs are checked at the falling edge, inputs change
  // there, and the grant is read once the request has settled.
  bit rst_next = 1'b1;

  task automatic step(input bit valid, input bit frame, input bit line, input logic [119:0] data);
    @(negedge clk);
    cycle++;
    check_outputs();
    rst = rst_next;
    pi_valid = valid;
    pi_frame = valid ? frame : ($urandom_range(7) == 0);
    pi_line = valid ? line : ($urandom_range(7) == 0);
    pi_data = data;
    predict();
    drive_request();
    #1;
    check_grant();
  endtask

  // STIMULUS
  int          plan_width = 256;
  int          plan_height = 385;
  int          gap_percent = 0;
  int          blank_max = 0;
  int          bright_percent = 0;
  int          frame_gap = 3;
  bit [23:0]   plan_weights = 24'hA06080;

  function automatic logic [119:0] random_beat();
    logic [119:0] data;
    data = 120'({$urandom, $urandom, $urandom, $urandom});
    if ($urandom_range(99) < bright_percent)
      data = {12{10'h3FF}};
    return data;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) step(1'b0, 1'b0, 1'b0, random_beat());
  endtask

  // Weights are set a few cycles ahead of the frame beat, as the register
  // writes of the system are kept away from frame points. With frame_gap 0
  // the frame beat follows the last beat of the frame before directly, and
  // the settings must then stay as they are.
  task automatic send_line(input bit frame, input int beats);
    if (frame) begin
      cfg_weights = plan_weights;
      next_width_px = 13'(plan_width);
      next_height = 13'(plan_height);
      idle(frame_gap);
    end
    for (int beat = 0; beat < beats; beat++) begin
      while ($urandom_range(99) < gap_percent)
        step(1'b0, 1'b0, 1'b0, random_beat());
      step(1'b1, frame && beat == 0, beat == 0, random_beat());
      if (frame && beat == 20)
        cfg_weights = 24'($urandom);
    end
    idle($urandom_range(blank_max));
  endtask

  task automatic send_frame(input int lines, input int short_line, input int long_line);
    int width_beats;
    width_beats = plan_width / 4;
    for (int line = 0; line < lines; line++) begin
      if (line == short_line)
        send_line(line == 0, $urandom_range(width_beats - 2, 1));
      else if (line == long_line)
        send_line(line == 0, width_beats + $urandom_range(70, 1));
      else
        send_line(line == 0, width_beats);
    end
  endtask

  task automatic do_reset(input int cycles);
    rst_next = 1'b1;
    idle(cycles);
    rst_next = 1'b0;
    idle(1);
    while (init_busy)
      idle(1);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Reads of the cleared memory before any frame
    do_reset(16);
    idle(200);

    // Full frame at zero blanking with the largest weights and codes
    plan_weights = 24'hFFFFFF;
    bright_percent = 50;
    send_frame(plan_height, -1, -1);

    // Gaps, blanking, a short line in two rows and a long line
    plan_weights = 24'($urandom);
    bright_percent = 5;
    gap_percent = 20;
    blank_max = 6;
    send_frame(plan_height, 140, 300);
    send_frame(plan_height, 200, -1);

    // A frame cut short in row 1, then one with a short last line
    gap_percent = 5;
    send_frame(200, -1, -1);
    send_frame(plan_height, plan_height - 1, 10);

    // One block column, 16 lines in the last row, lines beyond the height
    plan_width = 128;
    plan_height = 400;
    gap_percent = 0;
    blank_max = 0;
    send_frame(plan_height + 3, -1, -1);

    // Line 256 too short to replace the entry of column 1, which row 2
    // shares with row 0 in a grid of two columns, so that entry adds 255
    // full lines and saturates. Then frames that follow each other with no cycle between
    // the last completing beat and the frame beat.
    plan_width = 256;
    plan_height = 385;
    plan_weights = 24'hFFFFFF;
    bright_percent = 100;
    send_frame(plan_height, 256, -1);
    bright_percent = 5;
    plan_weights = 24'($urandom);
    send_frame(plan_height, -1, -1);
    frame_gap = 0;
    send_frame(plan_height, -1, -1);
    send_frame(plan_height, -1, -1);
    frame_gap = 3;

    // Five block columns use entries c only, while the set still flips at every block
    // row. The narrow frame after it takes the set that follows from those row starts.
    plan_width = 640;
    send_frame(plan_height, -1, -1);
    plan_width = 512;
    send_frame(plan_height, -1, -1);

    // Row 0 of one block column, whose reads are held as by a solver that is still busy,
    // followed within 128 cycles by one or two block-row starts of the next row or frame,
    // narrow or wide. None of them may write the held entries.
    plan_height = 385;
    frame_gap = 2;
    for (int variant = 0; variant < 6; variant++) begin
      plan_width = 128;
      hold_next_row_reads = 1'b1;
      send_frame(128 + variant % 2, -1, -1);
      plan_width = (variant >= 2) ? 640 : 128;
      send_frame(2, -1, -1);
    end
    frame_gap = 3;

    // Reset in mid-frame, then a full frame again
    plan_width = 256;
    plan_height = 385;
    send_frame(150, -1, -1);
    do_reset(16);
    plan_weights = 24'($urandom);
    gap_percent = 10;
    blank_max = 3;
    send_frame(plan_height, -1, -1);
    idle(100);
    random_reads = 1'b0;
    idle(4);

    // 55 rows complete in the frames above, none of them near the reset.
    // The first row of each of the 20 frames that complete one is marked.
    if (rows_pushed != 55 || rows_seen != rows_pushed || rows_cancelled != 0 || reads_flying.size() != 0
        || row_reads < 40 || gated_edges >= clock_edges || saturated_reads == 0 || new_frame_rows != 20) begin
      errors++;
      $display("ERROR coverage: %0d rows completed, %0d seen, %0d cancelled, %0d reads in flight, %0d row reads",
               rows_pushed, rows_seen, rows_cancelled, reads_flying.size(), row_reads);
      $display("ERROR coverage: %0d saturated sums read, %0d rows marked with a new frame",
               saturated_reads, new_frame_rows);
    end
    if (narrow_rows[0] < 10 || narrow_rows[1] < 10 || wide_rows != 4 || set_changes_at_frame < 3
        || set_repeats_at_frame < 1 || window_kept_set < 1 || window_wide_high < 1 || window_wide_low < 1) begin
      errors++;
      $display("ERROR coverage: narrow rows %0d in entries c and %0d in entries 60 + c, %0d wide rows",
               narrow_rows[0], narrow_rows[1], wide_rows);
      $display("ERROR coverage: row 0 in the other set %0d times, in the same set %0d times",
               set_changes_at_frame, set_repeats_at_frame);
      $display("ERROR coverage: window kept %0d narrow rows off a set, moved %0d wide rows, kept %0d",
               window_kept_set, window_wide_high, window_wide_low);
    end
    $display("tce_power_est_tb: %0d cycles, %0d segments, %0d rows, row_done %0d cycles after the beat",
             cycle, segments_written, rows_seen, done_latency);
    $display("tce_power_est_tb: %0d of %0d clock edges passed the gate", gated_edges, clock_edges);
    $display("tce_power_est_tb: %0d saturated sums read, %0d rows marked with a new frame",
             saturated_reads, new_frame_rows);
    $display("tce_power_est_tb: narrow rows %0d in entries c, %0d in entries 60 + c, %0d wide rows; row 0 changed set %0d times, kept it %0d times",
             narrow_rows[0], narrow_rows[1], wide_rows, set_changes_at_frame, set_repeats_at_frame);
    $display("tce_power_est_tb: window kept %0d narrow rows off a set, moved %0d wide rows, kept %0d",
             window_kept_set, window_wide_high, window_wide_low);
    $display("tce_power_est_tb: %0d requests, %0d grants (%0d for rows, %0d random), %0d cycles waited",
             requests, grants, row_reads, random_read_count, wait_cycles);
    if (errors != 0)
      $fatal(1, "tce_power_est_tb: FAIL with %0d errors", errors);
    $display("tce_power_est_tb: PASS");
    $finish;
  end

  initial begin
    #10_000_000;
    $fatal(1, "tce_power_est_tb: FAIL, watchdog");
  end

endmodule

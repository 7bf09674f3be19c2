// Unit bench of the thermal solver and state store against the specification formulas.
module tce_solver_tb #(
  parameter int SOLVER_LANES = 4
);

  logic clk = 1'b0;
  always #1 clk = ~clk;

  // DUT PORTS
  logic         rst;
  logic         init_busy;
  logic [7:0]   init_addr;
  logic         row_notice;
  logic         row_done;
  logic [5:0]   row_index;
  logic [6:0]   row_cols;
  logic [7:0]   row_lines;
  logic         row_last;
  logic         row_new_frame;
  logic         row_sums_high;
  logic         ps_req;
  logic [5:0]   ps_col;
  logic         ps_gnt;
  logic         ps_rvalid;
  logic [27:0]  ps_rdata;
  logic [31:0]  cfg_pole0;
  logic [31:0]  cfg_pole1;
  logic [31:0]  cfg_pole2;
  logic [15:0]  cfg_diffusion;
  logic [15:0]  cfg_loop_gain;
  logic [15:0]  cfg_ambient;
  logic [15:0]  cfg_sensor_enable;
  logic [255:0] cfg_sensor_value;
  logic [191:0] cfg_sensor_position;
  logic         conv_state_req = 1'b0;
  logic [10:0]  conv_state_index = 11'd0;
  logic         conv_state_gnt;
  logic         conv_state_rvalid;
  logic [15:0]  conv_state_rtemp;
  logic         axi_state_req = 1'b0;
  logic [10:0]  axi_state_index = 11'd0;
  logic         axi_state_gnt;
  logic         axi_state_rvalid;
  logic [63:0]  axi_state_rdata;
  logic         frame_done;
  logic [15:0]  frame_count;

  tce_solver #(.SOLVER_LANES(SOLVER_LANES)) dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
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

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // POWER-SUM MEMORY AND ESTIMATOR
  // The estimator takes the port on random cycles and rewrites entry c at 32c + 30 and
  // 32c + 31 cycles after row_done, as it does at zero blanking. A late read gets junk.
  // The rewrite goes to the row's own set of entries, which is stricter than the estimator.
  logic [27:0] power_sum [64];
  longint      row_done_cycle = -1000000;
  int          row_done_cols = 0;
  int          row_done_base = 0;
  int          refuse_percent = 3;
  logic        estimator_busy;
  logic [27:0] ps_pipe;
  logic        ps_pipe_valid;

  function automatic bit deadline_cycle(input longint now, output int column);
    longint since;
    since = now - row_done_cycle;
    column = int'(since / 32);
    return since >= 0 && column < row_done_cols && (since % 32 == 30 || since % 32 == 31);
  endfunction

  always @(negedge clk) begin
    int column;
    estimator_busy <= deadline_cycle(cycle, column) || ($urandom_range(99) < refuse_percent);
  end

  assign ps_gnt = ps_req & ~estimator_busy;

  always @(posedge clk) begin
    int column;
    ps_pipe_valid <= ps_req & ps_gnt;
    ps_pipe <= power_sum[ps_col];
    ps_rvalid <= ps_pipe_valid;
    ps_rdata <= ps_pipe_valid ? ps_pipe : 28'hBADBAD;
    if (deadline_cycle(cycle, column) && (cycle - row_done_cycle) % 32 == 31)
      power_sum[row_done_base + column] = 28'h0F0F0F0 ^ 28'(column);
  end

  // The request must hold its column until granted.
  logic       ps_req_held;
  logic [5:0] ps_col_held;

  always @(posedge clk) begin
    if (ps_req_held && !rst && (!ps_req || ps_col != ps_col_held))
      fail("ps_req dropped or changed before its grant");
    ps_req_held <= ps_req & ~ps_gnt;
    ps_col_held <= ps_col;
  end

  // REFERENCE MODEL
  logic [63:0] ref_state [2048];
  logic [63:0] ref_prior [2048];
  logic [15:0] ref_frame_old [34][64];   // T before this frame's update
  bit          ref_updated [34];
  logic [15:0] ref_pole_a [3];
  logic [15:0] ref_pole_b [3];
  logic [15:0] ref_kd;
  logic [15:0] ref_ks;
  logic [15:0] ref_ambient;
  logic [15:0] ref_enable;
  logic [15:0] ref_value [16];
  logic [11:0] ref_position [16];
  int          ref_record [16];
  int          ref_in_use [16];
  logic [15:0] ref_frames;
  logic [15:0] ref_dither;
  bit          ref_new_frame;          // frame start since the last completion

  function automatic logic [15:0] bit_reverse(input logic [15:0] value);
    for (int bit_index = 0; bit_index < 16; bit_index++)
      bit_reverse[bit_index] = value[15 - bit_index];
  endfunction

  function automatic longint pole_clamp(input longint acc);
    longint shifted;
    shifted = acc >>> 16;
    if (shifted < 0)
      return 0;
    if (shifted > 65535)
      return 65535;
    return shifted;
  endfunction

  task automatic ref_reset();
    for (int index = 0; index < 2048; index++) begin
      ref_state[index] = 64'd0;
      ref_prior[index] = 64'd0;
    end
    for (int r = 0; r < 34; r++)
      ref_updated[r] = 0;
    for (int pole = 0; pole < 3; pole++) begin
      ref_pole_a[pole] = 16'd0;
      ref_pole_b[pole] = 16'd0;
    end
    ref_kd = 16'd0;
    ref_ks = 16'd0;
    ref_ambient = 16'h3200;
    ref_enable = 16'd0;
    for (int sensor = 0; sensor < 16; sensor++) begin
      ref_value[sensor] = 16'd0;
      ref_position[sensor] = 12'd0;
      ref_record[sensor] = 0;
      ref_in_use[sensor] = 0;
    end
    ref_frames = 16'd0;
    ref_dither = 16'd0;
    ref_new_frame = 1;
  endtask

  task automatic ref_frame_start();
    for (int r = 0; r < 34; r++)
      ref_updated[r] = 0;
    ref_new_frame = 1;
  endtask

  task automatic ref_solve(input int r, input int cols, input int lines, input bit last, input bit high);
    longint old_temp [64];
    longint power;
    longint north;
    longint south;
    longint east;
    longint west;
    longint centre;
    longint diffusion;
    longint residual;
    longint acc [3];
    longint poles [3];
    longint new_poles [3];
    longint temp;
    int     index;
    int     region;

    if (r == 0) begin
      ref_pole_a[0] = cfg_pole0[15:0];
      ref_pole_b[0] = cfg_pole0[31:16];
      ref_pole_a[1] = cfg_pole1[15:0];
      ref_pole_b[1] = cfg_pole1[31:16];
      ref_pole_a[2] = cfg_pole2[15:0];
      ref_pole_b[2] = cfg_pole2[31:16];
      ref_kd = cfg_diffusion;
      ref_ks = cfg_loop_gain;
      ref_ambient = cfg_ambient;
      ref_enable = cfg_sensor_enable;
      for (int sensor = 0; sensor < 16; sensor++) begin
        ref_value[sensor] = cfg_sensor_value[16*sensor +: 16];
        ref_position[sensor] = cfg_sensor_position[12*sensor +: 12];
        ref_in_use[sensor] = ref_record[sensor];
        ref_record[sensor] = 0;
      end
      ref_dither = bit_reverse(ref_frames);
      ref_frames = ref_frames + 16'd1;
    end

    for (int i = 0; i < 2048; i++)
      ref_prior[i] = ref_state[i];
    for (int c = 0; c < cols; c++)
      old_temp[c] = longint'(ref_state[60*r + c][63:48]);

    for (int c = 0; c < cols; c++) begin
      index = 60*r + c;
      centre = old_temp[c];
      power = (longint'(power_sum[(high ? 60 : 0) + c]) * longint'(524288 / lines)) >> 24;
      if (power > 65535)
        power = 65535;
      if (r == 0)
        north = centre;
      else if (ref_updated[r-1])
        north = longint'(ref_frame_old[r-1][c]);
      else
        north = longint'(ref_state[index - 60][63:48]);
      south = last ? centre : longint'(ref_state[index + 60][63:48]);
      west = (c == 0) ? centre : old_temp[c-1];
      east = (c == cols - 1) ? centre : old_temp[c+1];
      diffusion = north + south + east + west - 4*centre;
      region = 4*((r >> 3) > 3 ? 3 : (r >> 3)) + ((c >> 4) > 3 ? 3 : (c >> 4));
      residual = longint'(ref_in_use[region]);
      for (int pole = 0; pole < 3; pole++)
        poles[pole] = longint'(ref_state[index][16*pole +: 16]);
      acc[0] = ref_pole_a[0]*poles[0] + ref_pole_b[0]*power + longint'(ref_kd)*diffusion + ref_dither;
      acc[1] = ref_pole_a[1]*poles[1] + ref_pole_b[1]*power + ref_dither;
      acc[2] = ref_pole_a[2]*poles[2] + ref_pole_b[2]*power + longint'(ref_ks)*residual + ref_dither;
      for (int pole = 0; pole < 3; pole++)
        new_poles[pole] = pole_clamp(acc[pole]);
      temp = longint'(ref_ambient) + new_poles[0] + new_poles[1] + new_poles[2];
      if (temp > 65535)
        temp = 65535;
      ref_state[index] = {16'(temp), 16'(new_poles[2]), 16'(new_poles[1]), 16'(new_poles[0])};
      for (int sensor = 0; sensor < 16; sensor++)
        if (ref_enable[sensor] && ref_position[sensor] == {6'(r), 6'(c)})
          ref_record[sensor] = int'(ref_value[sensor]) - int'(temp);
    end

    for (int c = 0; c < cols; c++)
      ref_frame_old[r][c] = 16'(old_temp[c]);
    ref_updated[r] = 1;
  endtask

  // MEMORY CHECK
  function automatic logic [63:0] peek_state(input int index);
    int address;
    address = index >> 3;
    case (index & 7)
      0: return dut.u_state_store.g_bank[0].u_bank.u_macro.mem[address];
      1: return dut.u_state_store.g_bank[1].u_bank.u_macro.mem[address];
      2: return dut.u_state_store.g_bank[2].u_bank.u_macro.mem[address];
      3: return dut.u_state_store.g_bank[3].u_bank.u_macro.mem[address];
      4: return dut.u_state_store.g_bank[4].u_bank.u_macro.mem[address];
      5: return dut.u_state_store.g_bank[5].u_bank.u_macro.mem[address];
      6: return dut.u_state_store.g_bank[6].u_bank.u_macro.mem[address];
      default: return dut.u_state_store.g_bank[7].u_bank.u_macro.mem[address];
    endcase
  endfunction

  int blocks_checked = 0;

  task automatic check_memory(input string where);
    logic [63:0] word;
    int          mismatches;
    mismatches = 0;
    for (int index = 0; index < 2048; index++) begin
      word = peek_state(index);
      if (word !== ref_state[index]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: block %0d (row %0d col %0d) is %h, expected %h",
                         where, index, index / 60, index % 60, word, ref_state[index]));
      end
    end
    blocks_checked += 2048;
    if (frame_count !== ref_frames)
      fail($sformatf("%s: frame_count %0d, expected %0d", where, frame_count, ref_frames));
  endtask

  // CONVERTER AND AXI TRAFFIC
  // Random reads while rows are solved. An AXI read of a block of the row being solved may
  // return its value before or after the update, every other read exactly the reference.
  // A converter read of a block of a row granted after the cycle of that row's notice must
  // return the updated value, so the solver must hold it until the block is written.
  int          notice_cycle = -1;
  int          notice_base = 0;
  int          notice_cols = 0;
  logic [15:0] notice_temp [64];
  int          fetch_next = 0;
  int          fetch_end = 0;
  int          strict_reads = 0;
  int          held_cycles = 0;

  function automatic bit noticed_block(input int index);
    return notice_cycle >= 0 && cycle > longint'(notice_cycle) && index >= notice_base
           && index < notice_base + notice_cols;
  endfunction

  bit traffic_on = 0;
  bit sweep_on = 0;
  int sweep_next = 0;
  int sweep_checked = 0;
  int conv_reads = 0;
  int axi_reads = 0;

  task automatic check_read(input string port, input int index, input logic [63:0] data, input logic [63:0] mask);
    if ((data & mask) !== (ref_state[index] & mask) && (data & mask) !== (ref_prior[index] & mask))
      fail($sformatf("%s read of block %0d returned %h, expected %h or %h",
                     port, index, data & mask, ref_state[index] & mask, ref_prior[index] & mask));
  endtask

  logic [1:0] conv_granted;
  int         conv_granted_index [2];
  bit         conv_granted_strict [2];
  logic [15:0] conv_granted_temp [2];
  logic [1:0] axi_granted;
  int         axi_granted_index [2];

  always @(posedge clk) begin
    if ((conv_state_gnt || axi_state_gnt) && (rst || init_busy))
      fail("state port granted during reset or initialization");
    conv_granted <= {conv_granted[0], conv_state_req & conv_state_gnt};
    conv_granted_index[0] <= int'(conv_state_index);
    conv_granted_index[1] <= conv_granted_index[0];
    conv_granted_strict[0] <= noticed_block(int'(conv_state_index));
    conv_granted_strict[1] <= conv_granted_strict[0];
    conv_granted_temp[0] <= notice_temp[6'(int'(conv_state_index) - notice_base)];
    conv_granted_temp[1] <= conv_granted_temp[0];
    if (conv_state_req && !conv_state_gnt && noticed_block(int'(conv_state_index)) && !rst)
      held_cycles++;
    axi_granted <= {axi_granted[0], axi_state_req & axi_state_gnt};
    axi_granted_index[0] <= int'(axi_state_index);
    axi_granted_index[1] <= axi_granted_index[0];
    if (!rst && conv_state_rvalid != conv_granted[1])
      fail("conv_state_rvalid not exactly two cycles after its grant");
    if (!rst && axi_state_rvalid != axi_granted[1])
      fail("axi_state_rvalid not exactly two cycles after its grant");
    if (conv_state_rvalid && traffic_on && conv_granted_strict[1]) begin
      if (conv_state_rtemp !== conv_granted_temp[1])
        fail($sformatf("converter read of block %0d after its row's notice returned %h, expected %h",
                       conv_granted_index[1], conv_state_rtemp, conv_granted_temp[1]));
      strict_reads++;
      conv_reads++;
    end else if (conv_state_rvalid && traffic_on) begin
      check_read("converter", conv_granted_index[1], {conv_state_rtemp, 48'd0}, 64'hFFFF_0000_0000_0000);
      conv_reads++;
    end
    if (axi_state_rvalid && sweep_on) begin
      if (axi_state_rdata !== ref_state[axi_granted_index[1]])
        fail($sformatf("AXI sweep: block %0d is %h, expected %h", axi_granted_index[1],
                       axi_state_rdata, ref_state[axi_granted_index[1]]));
      sweep_checked++;
    end else if (axi_state_rvalid && traffic_on) begin
      check_read("AXI", axi_granted_index[1], axi_state_rdata, '1);
      axi_reads++;
    end
  end

  // A request held through a reset is granted in the first cycle after the sweep.
  logic init_busy_last = 1'b0;
  int   first_cycle_grants = 0;

  always @(posedge clk) begin
    init_busy_last <= init_busy;
    if (init_busy_last && !init_busy && !rst) begin
      if (conv_state_req && !conv_state_gnt)
        fail("converter request not granted in the first cycle after the sweep");
      if (axi_state_req && !axi_state_gnt && !(conv_state_req && conv_state_index[2:0] == axi_state_index[2:0]))
        fail("AXI request not granted in the first cycle after the sweep");
      first_cycle_grants += int'(conv_state_req) + int'(axi_state_req);
    end
  end

  // Requests change only after their grant. A row fetch reads the noticed row in column
  // order, as the converter does, and random reads favour that row.
  always @(posedge clk) begin
    if (!conv_state_req || conv_state_gnt) begin
      if (traffic_on && fetch_next < fetch_end) begin
        conv_state_req <= 1'b1;
        conv_state_index <= 11'(fetch_next);
        fetch_next <= fetch_next + 1;
      end else if (notice_cycle >= 0 && $urandom_range(1) == 0) begin
        conv_state_req <= traffic_on && $urandom_range(99) < 40;
        conv_state_index <= 11'(notice_base + $urandom_range(notice_cols - 1));
      end else begin
        conv_state_req <= traffic_on && $urandom_range(99) < 40;
        conv_state_index <= 11'($urandom_range(2047));
      end
    end
    if (!axi_state_req || axi_state_gnt) begin
      if (sweep_on) begin
        axi_state_req <= sweep_next < 2048;
        axi_state_index <= 11'(sweep_next);
        sweep_next <= sweep_next + 1;
      end else begin
        axi_state_req <= traffic_on && $urandom_range(99) < 30;
        axi_state_index <= 11'($urandom_range(2047));
      end
    end
  end

  // Whole state read back through the AXI port with no other traffic.
  task automatic axi_sweep();
    @(negedge clk);
    sweep_next = 0;
    sweep_checked = 0;
    sweep_on = 1;
    while (sweep_checked < 2048)
      @(negedge clk);
    sweep_on = 0;
  endtask

  // FRAME DONE AND ROW TIMING
  int     frame_done_expected = 0;
  int     frame_done_seen = 0;
  longint last_write_cycle;
  int     writes_in_row;
  int     longest_row [61];        // rows with the north from the previous-row memory
  int     longest_slow_row [61];   // rows with the north from the banks
  int     longest_from_beat [61];  // completing beat on pi_* to the last write, any row

  always @(posedge clk) begin
    if (dut.write_now) begin
      last_write_cycle <= cycle;
      writes_in_row <= writes_in_row + 1;
    end
    if (frame_done && !rst) begin
      frame_done_seen++;
      if (cycle != last_write_cycle + 1)
        fail("frame_done not in the cycle after the last write");
    end
  end

  // SETTINGS
  task automatic random_settings(input int mode);
    logic [15:0] value;
    for (int pole = 0; pole < 3; pole++) begin
      case (mode)
        0: value = 16'($urandom);
        1: value = 16'(65536 - 1 - $urandom_range(600));
        default: value = 16'($urandom_range(40000, 65535));
      endcase
      case (pole)
        0: cfg_pole0 <= {16'($urandom), value};
        1: cfg_pole1 <= {16'($urandom_range(4000)), value};
        default: cfg_pole2 <= {16'($urandom), value};
      endcase
    end
    cfg_diffusion <= (mode == 0) ? 16'($urandom) : 16'($urandom_range(3000));
    cfg_loop_gain <= 16'($urandom);
    cfg_ambient <= (mode == 0) ? 16'($urandom) : 16'($urandom_range(16'h3200, 16'h5000));
    cfg_sensor_enable <= 16'($urandom);
    for (int sensor = 0; sensor < 16; sensor++) begin
      cfg_sensor_value[16*sensor +: 16] <= 16'($urandom);
      // rows and columns up to 63, so that some sensors lie outside the grid
      cfg_sensor_position[12*sensor +: 12] <= {6'($urandom_range(37)), 6'($urandom_range(63))};
    end
  endtask

  // ROWS
  int hot_row = -1;
  int hot_col = -1;

  // Sums of a row in its own entries only, c or 60 + c.
  task automatic place_power(input int cols, input int lines, input int kind, input bit high);
    longint limit;
    limit = longint'(lines) * 1572480;
    for (int c = 0; c < cols; c++) begin
      case (kind)
        0: power_sum[(high ? 60 : 0) + c] = 28'($urandom_range(int'(limit)));
        1: power_sum[(high ? 60 : 0) + c] = 28'($urandom_range(int'(limit / 16)));
        default: power_sum[(high ? 60 : 0) + c] = 28'($urandom);   // beyond the row's limit, for saturation
      endcase
    end
  endtask

  // Every other entry holds junk, so that a read of the wrong set shows.
  task automatic fill_power(input int cols, input int lines, input int kind, input bit high);
    for (int c = 0; c < 64; c++)
      power_sum[c] = 28'hABCDEF0;
    place_power(cols, lines, kind, high);
  endtask

  // The notice comes with the row's outputs in the cycle after the completing beat's first
  // stage, two cycles after the beat is on pi_*, and row_done seven cycles after the notice.
  localparam int NOTICE_AFTER_BEAT = 2;
  localparam int DONE_AFTER_NOTICE = 7;

  // After row_done the row outputs hold junk, so that the solver must keep what it needs.
  task automatic scramble_row_outputs();
    row_index <= 6'($urandom);
    row_cols <= 7'($urandom);
    row_lines <= 8'($urandom);
    row_last <= 1'($urandom);
    row_new_frame <= 1'($urandom);
    row_sums_high <= 1'($urandom);
  endtask

  task automatic notify_row(input int r, input int cols, input int lines, input bit last, input bit high);
    @(negedge clk);
    row_notice <= 1'b1;
    row_index <= 6'(r);
    row_cols <= 7'(cols);
    row_lines <= 8'(lines);
    row_last <= last;
    row_new_frame <= ref_new_frame;
    row_sums_high <= high;
    ref_new_frame = 0;
    notice_cycle = int'(cycle);
    notice_base = 60 * r;
    notice_cols = cols;
    for (int c = 0; c < 64; c++)
      notice_temp[c] = (c < cols) ? ref_state[60*r + c][63:48] : 16'hXXXX;
    if (traffic_on && $urandom_range(1) == 0) begin
      fetch_next = 60 * r;
      fetch_end = 60 * r + cols;
    end
    @(negedge clk);
    row_notice <= 1'b0;
    repeat (DONE_AFTER_NOTICE - 1) @(negedge clk);
  endtask

  task automatic send_row(input int r, input int cols, input int lines, input bit last,
                          input int kind, input int spacing);
    longint start;
    longint beat;
    bit     high;
    if (dut.active || dut.owed)
      fail("solver still busy at the next row");
    check_memory($sformatf("before row %0d", r));
    // The previous row's reads are done. Its late rewrites of the last entries would
    // otherwise land on the new sums, which are in place from the notice on.
    row_done_cols = 0;
    high = cols <= 4 && $urandom_range(1) == 1;
    fill_power(cols, lines, kind, high);
    if (r == hot_row && hot_col < cols)
      power_sum[(high ? 60 : 0) + hot_col] = 28'(longint'(lines) * 1572480);
    ref_solve(r, cols, lines, last, high);
    if (last)
      frame_done_expected++;
    writes_in_row = 0;
    notify_row(r, cols, lines, last, high);
    beat = longint'(notice_cycle - NOTICE_AFTER_BEAT);
    row_done <= 1'b1;
    row_done_cycle = cycle;
    row_done_cols = cols;
    row_done_base = high ? 60 : 0;
    start = cycle;
    @(negedge clk);
    row_done <= 1'b0;
    scramble_row_outputs();
    if ($urandom_range(3) == 0)
      random_settings($urandom_range(2));
    // Notices are spaced as the row_done pulses, spacing cycles apart.
    repeat (spacing - 1 - DONE_AFTER_NOTICE) @(negedge clk);
    if (writes_in_row != cols)
      fail($sformatf("row %0d: %0d writes for %0d blocks", r, writes_in_row, cols));
    // Row times count only under the estimator's own refusals.
    if (refuse_percent <= 3 && !dut.slow && int'(last_write_cycle - start) > longest_row[cols])
      longest_row[cols] = int'(last_write_cycle - start);
    if (dut.slow && int'(last_write_cycle - start) > longest_slow_row[cols])
      longest_slow_row[cols] = int'(last_write_cycle - start);
    if (refuse_percent <= 3 && int'(last_write_cycle - beat) > longest_from_beat[cols])
      longest_from_beat[cols] = int'(last_write_cycle - beat);
  endtask

  task automatic send_frame_from(input int first, input int rows, input int cols, input int last_lines,
                                 input int stop, input int skip, input int kind, input bit tight);
    ref_frame_start();
    for (int r = first; r <= stop && r < rows; r++) begin
      int lines;
      int spacing;
      lines = (r == rows - 1) ? last_lines : 128;
      spacing = tight ? 32 * cols : 32 * cols + $urandom_range(200);
      if (r != skip)
        send_row(r, cols, lines, r == rows - 1, kind, spacing);
    end
  endtask

  task automatic send_frame(input int rows, input int cols, input int last_lines, input int stop,
                            input int skip, input int kind, input bit tight);
    send_frame_from(0, rows, cols, last_lines, stop, skip, kind, tight);
  endtask

  // WAITING ROW
  // Row 3 of 60 blocks ends a frame, and row 0 of a frame of up to four columns completes
  // while row 3 is being solved. Row 0 waits and starts in the cycle after the last write
  // of row 3. Converter reads of a block of either row, made after the second notice, must
  // wait for the block's write, and row 0 must take the settings at its start.
  longint block_write_cycle [2048];
  longint start_cycle = 0;
  longint frame_start_cycle = 0;
  bit     directed_on = 0;
  int     directed_grants = 0;
  int     directed_checked = 0;
  longint waiting_notice_cycle = 0;
  int     directed_index [$];
  longint directed_granted [$];
  int     waited_rows = 0;
  int     waited_at_last_write = 0;
  int     started_after_last_write = 0;
  int     waiting_start_gap = -1;            // waiting start after the last write of the row before
  int     waiting_row_cycles [5];            // start to last write, by column count
  int     waiting_settings_after_beat = -1;  // completing beat to the row-0 start that loads settings
  int     direct_settings_after_beat = -1;
  int     long_row_cycles = 0;               // row_done to the last write of row 3

  always @(posedge clk) begin
    if (dut.write_now)
      block_write_cycle[dut.write_index] <= cycle;
    if (dut.row_start)
      start_cycle <= cycle;
    if (dut.frame_start)
      frame_start_cycle <= cycle;
  end

  always @(posedge clk)
    if (directed_on && !rst) begin
      if (conv_state_req && conv_state_gnt) begin
        directed_index.push_back(int'(conv_state_index));
        directed_granted.push_back(cycle);
        directed_grants++;
      end
      if (conv_state_rvalid) begin
        int     index;
        longint granted;
        index = directed_index.pop_front();
        granted = directed_granted.pop_front();
        if (block_write_cycle[index] <= waiting_notice_cycle || granted <= block_write_cycle[index])
          fail($sformatf("converter read of block %0d granted in cycle %0d, its write in cycle %0d",
                         index, granted, block_write_cycle[index]));
        if (conv_state_rtemp !== ref_state[index][63:48])
          fail($sformatf("converter read of block %0d returned %h, expected %h", index,
                         conv_state_rtemp, ref_state[index][63:48]));
        directed_checked++;
      end
    end

  task automatic directed_read(input int index);
    int grants;
    grants = directed_grants;
    @(negedge clk);
    conv_state_req <= 1'b1;
    conv_state_index <= 11'(index);
    while (directed_grants == grants)
      @(negedge clk);
  endtask

  // With waiting_first the read of the row-0 block goes first, while row 3 is still being
  // solved, otherwise after the read of the last block of row 3.
  task automatic send_waiting_pair(input int cols, input bit high, input bit slow_north, input int delay,
                                   input bit waiting_first);
    longint old_done;
    longint beat;
    longint done;
    bit     waited;
    int     block;
    int     row_cycles;

    send_frame(4, 60, 128, 2, slow_north ? 2 : -1, 0, 1'b1);
    check_memory("before the long row");

    // Row 3, the last row of the frame
    row_done_cols = 0;
    fill_power(60, 128, 0, 1'b0);
    ref_solve(3, 60, 128, 1'b1, 1'b0);
    frame_done_expected++;
    notify_row(3, 60, 128, 1'b1, 1'b0);
    row_done <= 1'b1;
    row_done_cycle = cycle;
    row_done_cols = 60;
    row_done_base = 0;
    old_done = cycle;
    @(negedge clk);
    row_done <= 1'b0;
    scramble_row_outputs();
    while (cycle < old_done + longint'(delay))
      @(negedge clk);
    if (dut.slow != slow_north)
      fail("setup: long row not solved with the intended north");

    // Row 0 of the next frame
    ref_frame_start();
    place_power(cols, 128, 0, high);
    row_notice <= 1'b1;
    row_index <= 6'd0;
    row_cols <= 7'(cols);
    row_lines <= 8'd128;
    row_last <= 1'b0;
    row_new_frame <= 1'b1;
    row_sums_high <= high;
    ref_new_frame = 0;
    waiting_notice_cycle = cycle;
    beat = cycle - longint'(NOTICE_AFTER_BEAT);
    directed_on = 1;
    block = $urandom_range(cols - 1);
    @(negedge clk);
    row_notice <= 1'b0;
    conv_state_req <= 1'b1;
    conv_state_index <= 11'(waiting_first ? block : 60 * 3 + 59);
    repeat (DONE_AFTER_NOTICE - 1) @(negedge clk);
    row_done <= 1'b1;
    done = cycle;
    @(negedge clk);
    row_done <= 1'b0;
    scramble_row_outputs();
    waited = dut.waiting;
    if (waited)
      random_settings(1);
    @(negedge clk);
    ref_solve(0, cols, 128, 1'b0, high);

    // The other read
    while (directed_grants == 0)
      @(negedge clk);
    directed_read(waiting_first ? 60 * 3 + 59 : block);
    while (dut.active || dut.owed || directed_checked < 2)
      @(negedge clk);
    repeat (4) @(negedge clk);
    directed_on = 0;
    directed_grants = 0;
    directed_checked = 0;

    // Start and timing
    long_row_cycles = int'(block_write_cycle[60 * 3 + 59] - old_done);
    if (waited != (done <= block_write_cycle[60 * 3 + 59]))
      fail($sformatf("row 0 with row_done in cycle %0d, last write of row 3 in cycle %0d, waited %0d",
                     done, block_write_cycle[60 * 3 + 59], waited));
    if (waited) begin
      waited_rows++;
      waiting_start_gap = int'(start_cycle - block_write_cycle[60 * 3 + 59]);
      if (waiting_start_gap != 1)
        fail($sformatf("waiting row started %0d cycles after the last write of row 3", waiting_start_gap));
      if (done == block_write_cycle[60 * 3 + 59])
        waited_at_last_write++;
      if (int'(frame_start_cycle - beat) > waiting_settings_after_beat)
        waiting_settings_after_beat = int'(frame_start_cycle - beat);
    end else begin
      if (done == block_write_cycle[60 * 3 + 59] + 1)
        started_after_last_write++;
      if (start_cycle != done)
        fail("row 0 did not start at its row_done");
      direct_settings_after_beat = int'(frame_start_cycle - beat);
    end
    if (frame_start_cycle != start_cycle)
      fail("settings not loaded at the start of row 0");
    row_cycles = int'(block_write_cycle[cols - 1] - start_cycle);
    if (waited && row_cycles > waiting_row_cycles[cols])
      waiting_row_cycles[cols] = row_cycles;
    check_memory($sformatf("after the waiting row of %0d blocks", cols));

    // The rest of the narrow frame
    for (int r = 1; r < 4; r++)
      send_row(r, cols, 128, r == 3, 0, 32 * cols);
  endtask

  // RESET AND SWEEP
  task automatic reset_and_sweep(input int cycles);
    repeat (4) @(negedge clk);
    rst <= 1'b1;
    notice_cycle = -1;
    repeat (cycles) @(negedge clk);
    rst <= 1'b0;
    init_busy <= 1'b1;
    for (int address = 0; address < 256; address++) begin
      init_addr <= 8'(address);
      @(negedge clk);
    end
    init_busy <= 1'b0;
    ref_reset();
    repeat (4) @(negedge clk);
  endtask

  // TEST SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int c = 0; c <= 60; c++) begin
      longest_row[c] = 0;
      longest_slow_row[c] = 0;
      longest_from_beat[c] = 0;
    end

    rst = 1'b1;
    init_busy = 1'b0;
    init_addr = 8'd0;
    row_notice = 1'b0;
    row_done = 1'b0;
    row_new_frame = 1'b0;
    row_sums_high = 1'b0;
    row_index = 6'd0;
    row_cols = 7'd0;
    row_lines = 8'd0;
    row_last = 1'b0;
    for (int c = 0; c < 64; c++)
      power_sum[c] = 28'd0;
    random_settings(1);
    reset_and_sweep(16);
    check_memory("after the sweep");

    // Full-size frames of 60 x 34 blocks, the last row of 96 lines, rows one line apart.
    traffic_on = 1;
    hot_row = 17;
    hot_col = 31;
    random_settings(1);
    for (int frame = 0; frame < 3; frame++)
      send_frame(34, 60, 96, 33, -1, 0, 1'b1);
    repeat (40) @(negedge clk);
    traffic_on = 0;
    repeat (10) @(negedge clk);
    check_memory("after the full frames");
    axi_sweep();

    // Hot blocks at corners and edges on a small grid.
    traffic_on = 1;
    random_settings(2);
    for (int corner = 0; corner < 4; corner++) begin
      hot_row = (corner & 1) ? 4 : 0;
      hot_col = (corner & 2) ? 6 : 0;
      send_frame(5, 7, 128, 4, -1, 1, 1'b1);
    end
    hot_row = 2;
    hot_col = 3;
    send_frame(5, 7, 1, 4, -1, 1, 1'b0);

    // One column, two columns, and random geometry with a short last row.
    send_frame(4, 1, 128, 3, -1, 0, 1'b1);
    send_frame(4, 2, 17, 3, -1, 0, 1'b1);
    refuse_percent = 30;
    for (int frame = 0; frame < 6; frame++)
      send_frame($urandom_range(4, 34), $urandom_range(1, 60), $urandom_range(1, 128),
                 33, -1, $urandom_range(1), 1'b0);
    refuse_percent = 3;

    // Extreme coefficients: clamps at zero and at 65535, saturated temperature.
    random_settings(0);
    for (int frame = 0; frame < 3; frame++)
      send_frame(6, 60, $urandom_range(1, 128), 5, -1, 0, 1'b1);

    // A skipped row, so the north comes from the banks, then a frame cut short.
    random_settings(1);
    send_frame(8, 60, 128, 7, 3, 0, 1'b1);
    send_frame(8, 13, 50, 7, 5, 0, 1'b0);
    send_frame(8, 60, 128, 4, -1, 0, 1'b1);
    send_frame(8, 60, 128, 7, 0, 0, 1'b1);
    send_frame(8, 60, 64, 7, -1, 0, 1'b1);

    // Rows 0 to 2, then a frame whose first solved row is 3. Its north must come from the
    // banks, which hold row 2 after its update, not from the copy of row 2 before it.
    traffic_on = 1;
    send_frame(8, 60, 128, 2, -1, 0, 1'b1);
    send_frame_from(3, 8, 60, 128, 7, -1, 0, 1'b1);
    send_frame(8, 60, 128, 2, -1, 0, 1'b0);
    send_frame_from(3, 8, 60, 128, 7, 5, 0, 1'b0);
    traffic_on = 0;

    // A completion that waits behind a row of 60 blocks, with the north of that row from
    // the banks and from the copy. Row time is measured first, then row_done is placed one
    // cycle before, in and one cycle after the last write of the long row.
    begin
      int slow_time;
      int fast_time;
      refuse_percent = 0;
      for (int c = 0; c <= 4; c++)
        waiting_row_cycles[c] = 0;
      send_waiting_pair(1, 1'b1, 1'b1, 40, 1'b0);
      slow_time = long_row_cycles;
      send_waiting_pair(2, 1'b0, 1'b1, slow_time - DONE_AFTER_NOTICE - 1, 1'b1);
      send_waiting_pair(3, 1'b1, 1'b1, slow_time - DONE_AFTER_NOTICE, 1'b0);
      send_waiting_pair(4, 1'b0, 1'b1, slow_time - DONE_AFTER_NOTICE + 1, 1'b1);
      send_waiting_pair(4, 1'b1, 1'b1, 150, 1'b1);
      send_waiting_pair(4, 1'b1, 1'b0, 40, 1'b0);
      fast_time = long_row_cycles;
      send_waiting_pair(1, 1'b0, 1'b0, fast_time - DONE_AFTER_NOTICE, 1'b1);
      send_waiting_pair(2, 1'b1, 1'b0, fast_time - DONE_AFTER_NOTICE - 3, 1'b0);
      send_waiting_pair(3, 1'b0, 1'b0, fast_time - DONE_AFTER_NOTICE - 1, 1'b1);
      send_waiting_pair(2, 1'b1, 1'b0, 60, 1'b1);
      refuse_percent = 3;
      if (waited_rows < 7 || waited_at_last_write < 2 || started_after_last_write < 1)
        fail($sformatf("waiting rows: %0d waited, %0d with row_done at the last write, %0d started after it",
                       waited_rows, waited_at_last_write, started_after_last_write));
      $display("tce_solver_tb: long row %0d cycles from row_done to its last write (%0d with the north from the banks)",
               fast_time, slow_time);
    end

    // A power sum beyond its row's limit saturates P.
    send_frame(4, 9, 3, 3, -1, 2, 1'b1);

    // Reset in the middle of a row with port traffic, then more frames.
    traffic_on = 1;
    send_row(0, 60, 128, 1'b0, 0, 32 * 60);
    check_memory("before the aborted row");
    fill_power(60, 128, 0, 1'b0);
    ref_solve(1, 60, 128, 1'b0, 1'b0);
    notify_row(1, 60, 128, 1'b0, 1'b0);
    row_done_cycle = cycle;
    row_done_cols = 60;
    row_done_base = 0;
    row_done <= 1'b1;
    @(negedge clk);
    row_done <= 1'b0;
    repeat (40) @(negedge clk);
    reset_and_sweep(16);
    check_memory("after the reset");
    random_settings(1);
    for (int frame = 0; frame < 2; frame++)
      send_frame(5, 60, 128, 4, -1, 0, 1'b1);
    repeat (40) @(negedge clk);
    traffic_on = 0;
    repeat (10) @(negedge clk);
    check_memory("at the end");
    axi_sweep();

    if (frame_done_seen != frame_done_expected)
      fail($sformatf("%0d frame_done pulses, expected %0d", frame_done_seen, frame_done_expected));
    if (first_cycle_grants == 0)
      fail("no request was waiting at the end of a sweep");
    if (conv_reads < 1000 || axi_reads < 1000)
      fail($sformatf("too little port traffic: %0d converter and %0d AXI reads", conv_reads, axi_reads));
    if (strict_reads < 1000 || held_cycles < 1000)
      fail($sformatf("too few reads after a notice: %0d reads, %0d cycles held", strict_reads, held_cycles));
    // The solver writes the last block of a row within 4C + 80 cycles of its completing beat.
    for (int c = 1; c <= 60; c++)
      if (longest_from_beat[c] > 4 * c + 80)
        fail($sformatf("a row of %0d blocks was written %0d cycles after its completing beat",
                       c, longest_from_beat[c]));
    // A row must finish within one line of 32 beats per block, before the next can complete.
    for (int c = 1; c <= 60; c++)
      if (longest_row[c] >= 32 * c || longest_slow_row[c] >= 32 * c)
        fail($sformatf("a row of %0d blocks took %0d cycles", c, longest_row[c]));

    $display("tce_solver_tb: lanes %0d, %0d block words checked, %0d converter and %0d AXI reads",
             SOLVER_LANES, blocks_checked, conv_reads, axi_reads);
    $display("tce_solver_tb: longest row of 60 blocks %0d cycles (%0d with the north from the banks), of 1 block %0d cycles",
             longest_row[60], longest_slow_row[60], longest_row[1]);
    $display("tce_solver_tb: last write after the completing beat at most %0d cycles for 60 blocks, %0d for 2, %0d for 1",
             longest_from_beat[60], longest_from_beat[2], longest_from_beat[1]);
    $display("tce_solver_tb: %0d converter reads after a notice, %0d cycles held", strict_reads, held_cycles);
    $display("tce_solver_tb: waiting row started %0d cycle after the last write before it, took %0d to %0d cycles for 1 to 4 blocks",
             waiting_start_gap, waiting_row_cycles[1], waiting_row_cycles[4]);
    $display("tce_solver_tb: row 0 settings taken %0d cycles after the completing beat, %0d when it waits at most",
             direct_settings_after_beat, waiting_settings_after_beat);
    if (errors == 0)
      $display("tce_solver_tb: PASS");
    else
      $display("tce_solver_tb: FAIL with %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (3000000) @(posedge clk);
    $display("tce_solver_tb: FAIL by watchdog");
    $finish;
  end

endmodule

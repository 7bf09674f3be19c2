// Thermal solver: updates the poles and temperature of every block of a completed block row.
module tce_solver #(
  parameter int SOLVER_LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         init_busy,
  input  logic [7:0]   init_addr,

  input  logic         row_notice,
  input  logic         row_done,
  input  logic [5:0]   row_index,
  input  logic [6:0]   row_cols,
  input  logic [7:0]   row_lines,
  input  logic         row_last,
  input  logic         row_new_frame,        // frame beat since the previous completion
  input  logic         row_sums_high,        // columns 0 to 3 in entries 60 + c

  output logic         ps_req,
  output logic [5:0]   ps_col,
  input  logic         ps_gnt,
  input  logic         ps_rvalid,
  input  logic [27:0]  ps_rdata,

  input  logic [31:0]  cfg_pole0,            // {B, A}
  input  logic [31:0]  cfg_pole1,
  input  logic [31:0]  cfg_pole2,
  input  logic [15:0]  cfg_diffusion,
  input  logic [15:0]  cfg_loop_gain,
  input  logic [15:0]  cfg_ambient,
  input  logic [15:0]  cfg_sensor_enable,
  input  logic [255:0] cfg_sensor_value,
  input  logic [191:0] cfg_sensor_position,  // {row, col} per sensor

  input  logic         conv_state_req,
  input  logic [10:0]  conv_state_index,
  output logic         conv_state_gnt,
  output logic         conv_state_rvalid,
  output logic [15:0]  conv_state_rtemp,

  input  logic         axi_state_req,
  input  logic [10:0]  axi_state_index,
  output logic         axi_state_gnt,
  output logic         axi_state_rvalid,
  output logic [63:0]  axi_state_rdata,

  output logic         frame_done,
  output logic [15:0]  frame_count
);

  // A block row is worked through in steps. Step k reads block k with its south and north
  // neighbours and starts the products of block k-1, whose east neighbour is block k.
  // Every event of a step sits at a fixed age, in cycles after its launch: bank and
  // previous-row reads at 1, shift into the block registers at 3, previous-row write at 4,
  // lane loads from 4, products from 7, result at RESULT_AGE and bank write at WRITE_AGE.
  // A row whose north comes from the banks reads it at 3 and takes it at 5.
  localparam int BLOCK_CYCLES = 8 / SOLVER_LANES;
  localparam int RESULT_AGE = 7 + BLOCK_CYCLES;
  localparam int WRITE_AGE = 8 + BLOCK_CYCLES;
  localparam int POWER_DEPTH = 4;

  logic gated_clk;

  // ROW CONTROL
  logic        row_start;
  logic        active;
  logic [5:0]  row;
  logic [6:0]  cols;
  logic [7:0]  lines;
  logic        last_row;
  logic        first_row;
  logic        slow;          // north from the banks, four-cycle slots
  logic        sums_high;
  logic [1:0]  row_region;
  logic [5:0]  solved_row;
  logic [10:0] row_base;
  logic [1:0]  slot_phase;
  logic        slot_open;
  logic [6:0]  step;
  logic        launch;
  logic        launch_read;
  logic        launch_compute;
  logic [5:1]  read_age;
  logic [WRITE_AGE:1] compute_age;
  logic        shift;
  logic [6:0]  request_count;
  logic [6:0]  power_count;
  logic [2:0]  credits_used;
  logic        write_now;
  logic [5:0]  write_col;
  logic        write_last_col;
  logic        last_write;

  // WAITING COMPLETION
  // A completion that arrives while a row is being solved waits, and starts in the cycle
  // after the last write of that row. Only a first row of a frame of up to four columns can
  // arrive that early, and it is written long before the next completion, so one is enough.
  logic        waiting;
  logic [5:0]  waiting_row;
  logic [6:0]  waiting_cols;
  logic [7:0]  waiting_lines;
  logic        waiting_last;
  logic        waiting_new_frame;
  logic        waiting_sums_high;

  always_ff @(posedge clk)
    if (rst)
      waiting <= 1'b0;
    else if (row_done & active)
      waiting <= 1'b1;
    else if (row_start)
      waiting <= 1'b0;

  always_ff @(posedge gated_clk)
    if (row_done & active) begin
      waiting_row <= row_index;
      waiting_cols <= row_cols;
      waiting_lines <= row_lines;
      waiting_last <= row_last;
      waiting_new_frame <= row_new_frame;
      waiting_sums_high <= row_sums_high;
    end

  // ROW START
  logic [5:0]  start_row;
  logic [6:0]  start_cols;
  logic [7:0]  start_lines;
  logic        start_last;
  logic        start_new_frame;
  logic        start_sums_high;

  assign row_start = ~active & (row_done | waiting);
  assign row_base = 11'({row_index, 6'b0} - {row_index, 2'b0});

  always_comb begin
    if (waiting) begin
      start_row = waiting_row;
      start_cols = waiting_cols;
      start_lines = waiting_lines;
      start_last = waiting_last;
      start_new_frame = waiting_new_frame;
      start_sums_high = waiting_sums_high;
    end else begin
      start_row = row_index;
      start_cols = row_cols;
      start_lines = row_lines;
      start_last = row_last;
      start_new_frame = row_new_frame;
      start_sums_high = row_sums_high;
    end
  end

  // The copy of row r-1 serves as the north of row r only if no frame beat came between
  // the two completions. The mark is set for the first completion after a reset.
  always_ff @(posedge clk)
    if (rst) begin
      active <= 1'b0;
      solved_row <= 6'd0;
      slow <= 1'b0;
      sums_high <= 1'b0;
    end else if (row_start) begin
      active <= 1'b1;
      solved_row <= start_row;
      slow <= (start_row != 6'd0) & ~(~start_new_frame & (solved_row + 6'd1 == start_row));
      sums_high <= start_sums_high;
    end else if (last_write) begin
      active <= 1'b0;
    end

  always_ff @(posedge clk)
    if (row_start) begin
      row <= start_row;
      cols <= start_cols;
      lines <= start_lines;
      last_row <= start_last;
      first_row <= start_row == 6'd0;
      row_region <= (start_row[5:3] > 3'd3) ? 2'd3 : start_row[4:3];
    end

  // STEP LAUNCH
  // Steps launch at the start of a slot only, so that reads, writes and the north read of
  // different blocks never meet on a bank whatever the gaps between steps.
  assign slot_open = ~slot_phase[0] & (~slot_phase[1] | (~slow & (BLOCK_CYCLES == 2)));
  assign launch = active & slot_open & (step <= cols) & (power_count >= step);
  assign launch_read = launch & (step < cols);
  assign launch_compute = launch & (step != 7'd0);
  assign shift = read_age[3] | compute_age[3];

  always_ff @(posedge clk)
    if (rst) begin
      read_age <= '0;
      compute_age <= '0;
    end else begin
      read_age <= {read_age[4:1], launch_read};
      compute_age <= {compute_age[WRITE_AGE-1:1], launch_compute};
    end

  always_ff @(posedge clk)
    if (rst | row_start) begin
      slot_phase <= 2'd0;
      step <= 7'd0;
    end else if (active) begin
      slot_phase <= slot_phase + 2'd1;
      if (launch)
        step <= step + 7'd1;
    end

  // POWER SUMS
  logic [3:0]  rvalid_age;
  logic        request_granted;
  logic        granted_last;
  logic [15:0] scaled_power;
  logic [15:0] power_fifo [POWER_DEPTH];

  // The scaler takes a sum every second cycle, so no request follows a grant directly.
  assign ps_req = active & ~granted_last & (request_count < cols) & (credits_used != 3'(POWER_DEPTH));
  assign ps_col = {request_count[5:2] | {4{sums_high & (request_count[5:2] == 4'd0)}}, request_count[1:0]};
  assign request_granted = ps_req & ps_gnt;

  // The credit comes back when the step launches, three cycles before its entry is read at the
  // shift. This is safe because a new sum needs seven cycles from grant to the FIFO.
  always_ff @(posedge clk)
    if (rst | row_start) begin
      request_count <= 7'd0;
      power_count <= 7'd0;
      credits_used <= 3'd0;
      rvalid_age <= 4'd0;
      granted_last <= 1'b0;
    end else begin
      if (request_granted)
        request_count <= request_count + 7'd1;
      if (rvalid_age[3])
        power_count <= power_count + 7'd1;
      credits_used <= credits_used + 3'(request_granted) - 3'(launch_compute);
      rvalid_age <= {rvalid_age[2:0], ps_rvalid};
      granted_last <= request_granted;
    end

  tce_power_scale u_power_scale (
    .clk       (gated_clk),
    .lines     (lines),
    .sum_valid (ps_rvalid),
    .sum       (ps_rdata),
    .power     (scaled_power)
  );

  always_ff @(posedge gated_clk)
    if (rvalid_age[3])
      power_fifo[power_count[1:0]] <= scaled_power;

  // CLOCK GATE
  tce_clock_gate u_gate (
    .clk       (clk),
    .enable    (row_notice | row_start | active),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // OWED ROWS
  // From the notice at the completing beat until its last write, the row's blocks from
  // write_index on still owe their update, and the state store holds converter reads of
  // them. The completions of a frame are at least 32C cycles apart and a row is written
  // within 4C + 24 cycles of its notice. A notice that comes while a row is still owed is
  // a waiting row, whose whole range is held until it takes over at that row's last write.
  logic        owed;
  logic [10:0] owed_end;
  logic        waiting_owed;
  logic [10:0] waiting_base;
  logic [10:0] waiting_end;
  logic [10:0] notice_end;
  logic        notice_waits;

  assign notice_end = row_base + {4'd0, row_cols};
  assign notice_waits = row_notice & owed & ~last_write;

  always_ff @(posedge clk)
    if (rst) begin
      owed <= 1'b0;
      waiting_owed <= 1'b0;
    end else begin
      if (row_notice)
        owed <= 1'b1;
      else if (last_write)
        owed <= waiting_owed;

      if (notice_waits)
        waiting_owed <= 1'b1;
      else if (last_write)
        waiting_owed <= 1'b0;
    end

  always_ff @(posedge gated_clk) begin
    if (notice_waits) begin
      waiting_base <= row_base;
      waiting_end <= notice_end;
    end

    if (row_notice & ~notice_waits)
      owed_end <= notice_end;
    else if (last_write & waiting_owed)
      owed_end <= waiting_end;
  end

  // STATE ACCESS
  logic [10:0] read_index;
  logic [10:0] own_index;
  logic [10:0] side_index;
  logic [5:0]  read_col;
  logic        own_read;
  logic        side_read;
  logic [63:0] own_word;
  logic [15:0] side_temp;
  logic [10:0] write_index;
  logic [63:0] result_word;

  assign own_read = read_age[1];
  assign write_now = compute_age[WRITE_AGE];
  assign write_last_col = write_col == 6'(cols - 7'd1);
  assign last_write = write_now & write_last_col;

  // The side read is a register of its own, since it selects bank addresses.
  always_ff @(posedge clk)
    if (rst)
      side_read <= 1'b0;
    else
      side_read <= (launch_read & ~last_row) | (read_age[2] & slow);

  // At a row start the write index already holds the row's first block, loaded at its
  // notice or at the last write of the row before, so it serves as the base.
  always_ff @(posedge gated_clk) begin
    if (row_start)
      read_index <= write_index;
    else if (launch_read)
      read_index <= read_index + 11'd1;

    if (launch_read) begin
      own_index <= read_index;
      side_index <= read_index + 11'd60;
      read_col <= step[5:0];
    end else if (read_age[2] & slow) begin
      side_index <= own_index - 11'd60;
    end

    // The write index is loaded at the notice, because it is also the first owed block.
    // A waiting row's notice leaves it to the running row until that row's last write.
    if (row_notice & ~notice_waits)
      write_index <= row_base;
    else if (last_write & waiting_owed)
      write_index <= waiting_base;
    else if (write_now)
      write_index <= write_index + 11'd1;

    if (row_start)
      write_col <= 6'd0;
    else if (write_now)
      write_col <= write_col + 6'd1;
  end

  tce_state_store u_state_store (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .init_addr          (init_addr),
    .solver_read        (own_read),
    .solver_read_index  (own_index),
    .solver_side_read   (side_read),
    .solver_side_index  (side_index),
    .solver_write       (write_now),
    .solver_write_index (write_index),
    .solver_write_data  (result_word),
    .owed               (owed),
    .owed_end           (owed_end),
    .waiting_owed       (waiting_owed),
    .waiting_base       (waiting_base),
    .waiting_end        (waiting_end),
    .solver_read_word   (own_word),
    .solver_side_temp   (side_temp),
    .conv_state_req     (conv_state_req),
    .conv_state_index   (conv_state_index),
    .conv_state_gnt     (conv_state_gnt),
    .conv_state_rvalid  (conv_state_rvalid),
    .conv_state_rtemp   (conv_state_rtemp),
    .axi_state_req      (axi_state_req),
    .axi_state_index    (axi_state_index),
    .axi_state_gnt      (axi_state_gnt),
    .axi_state_rvalid   (axi_state_rvalid),
    .axi_state_rdata    (axi_state_rdata)
  );

  // PREVIOUS-ROW MEMORY
  logic        north_read;
  logic        north_write;
  logic        north_ce;
  logic        north_we;
  logic [5:0]  north_addr;
  logic [20:0] north_wdata;
  logic [20:0] north_rdata;
  logic [15:0] north_capture;
  logic [6:0]  col_next;     // column of the block in the next registers
  logic [15:0] next_temp;

  assign north_read = read_age[1] & ~slow & ~first_row;
  assign north_write = read_age[4];
  assign north_ce = init_busy | north_read | north_write;
  assign north_we = init_busy | north_write;
  assign north_wdata = init_busy ? 21'd0 : {5'd0, next_temp};

  always_comb begin
    if (init_busy)
      north_addr = init_addr[5:0];
    else if (north_write)
      north_addr = col_next[5:0];
    else
      north_addr = read_col;
  end

  tce_sram_64x21 u_previous_row (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (north_ce),
    .we      (north_we),
    .addr    (north_addr),
    .wdata   (north_wdata),
    .rdata   (north_rdata)
  );

  always_ff @(posedge gated_clk)
    north_capture <= north_rdata[15:0];

  // BLOCK REGISTERS
  logic        block_clk;
  logic [47:0] next_poles;
  logic [15:0] next_south;
  logic [15:0] next_north;
  logic [15:0] cur_temp;
  logic [15:0] cur_pole0;
  logic [15:0] cur_pole1;
  logic [15:0] cur_pole2;
  logic [15:0] cur_south;
  logic [15:0] cur_north;
  logic [15:0] cur_power;
  logic [15:0] west_temp;
  logic        cur_first_col;
  logic        cur_last_col;
  logic [3:0]  cur_region;

  always_ff @(posedge gated_clk) begin
    if (row_start)
      col_next <= 7'h7F;
    else if (shift)
      col_next <= col_next + 7'd1;

    if (shift & ~slow)
      next_north <= north_capture;
    else if (read_age[5] & slow)
      next_north <= side_temp;
  end

  // These registers load only at a shift, so their own gate replaces the load enable.
  tce_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (shift),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    west_temp <= cur_temp;
    cur_temp <= next_temp;
    {cur_pole2, cur_pole1, cur_pole0} <= next_poles;
    cur_south <= next_south;
    cur_north <= next_north;
    cur_power <= power_fifo[col_next[1:0]];
    cur_first_col <= col_next == 7'd0;
    cur_last_col <= col_next == cols - 7'd1;
    cur_region <= {row_region, col_next[5:4]};
    {next_temp, next_poles} <= own_word;
    next_south <= side_temp;
  end

  // SETTINGS AND RESIDUALS
  logic               settings_clk;
  logic [15:0]        pole0_a;
  logic [15:0]        pole0_b;
  logic [15:0]        pole1_a;
  logic [15:0]        pole1_b;
  logic [15:0]        pole2_a;
  logic [15:0]        pole2_b;
  logic [15:0]        diffusion_gain;
  logic [15:0]        loop_gain;
  logic [15:0]        ambient;
  logic [15:0]        sensor_enable;
  logic [15:0]        sensor_value [16];
  logic [11:0]        sensor_position [16];
  logic signed [16:0] residual_record [16];
  logic signed [16:0] residual_in_use [16];
  logic [15:0]        dither;
  logic [15:0]        frame_count_reversed;
  logic               frame_start;
  logic [15:0]        new_temp;

  assign frame_start = row_start & (start_row == 6'd0);

  always_comb
    for (int bit_index = 0; bit_index < 16; bit_index++)
      frame_count_reversed[bit_index] = frame_count[15 - bit_index];

  // The copies load only at the start of row 0, so their gate replaces the load enable.
  tce_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (frame_start),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  // The copies come out of reset with the register reset values. Sensor values and
  // positions are not reset, because they are used only where their enable bit is set.
  always_ff @(posedge settings_clk)
    if (rst) begin
      {pole0_b, pole0_a} <= 32'd0;
      {pole1_b, pole1_a} <= 32'd0;
      {pole2_b, pole2_a} <= 32'd0;
      diffusion_gain <= 16'd0;
      loop_gain <= 16'd0;
      ambient <= 16'h3200;
      sensor_enable <= 16'd0;
      dither <= 16'd0;
      frame_count <= 16'd0;
      for (int sensor = 0; sensor < 16; sensor++)
        residual_in_use[sensor] <= 17'sd0;
    end else begin
      {pole0_b, pole0_a} <= cfg_pole0;
      {pole1_b, pole1_a} <= cfg_pole1;
      {pole2_b, pole2_a} <= cfg_pole2;
      diffusion_gain <= cfg_diffusion;
      loop_gain <= cfg_loop_gain;
      ambient <= cfg_ambient;
      sensor_enable <= cfg_sensor_enable;
      dither <= frame_count_reversed;
      frame_count <= frame_count + 16'd1;
      for (int sensor = 0; sensor < 16; sensor++)
        residual_in_use[sensor] <= residual_record[sensor];
    end

  always_ff @(posedge settings_clk)
    for (int sensor = 0; sensor < 16; sensor++) begin
      sensor_value[sensor] <= cfg_sensor_value[16*sensor +: 16];
      sensor_position[sensor] <= cfg_sensor_position[12*sensor +: 12];
    end

  // Each record has a gate that opens at the start of row 0, to clear it, and when the
  // solver writes the temperature of the sensor's own block.
  for (genvar sensor = 0; sensor < 16; sensor++) begin : g_record
    logic               record_clk;
    logic               own_block;
    logic signed [16:0] record;

    assign own_block = sensor_enable[sensor] & (sensor_position[sensor] == {row, write_col});

    tce_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (frame_start | (write_now & own_block)),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk)
      if (rst | frame_start)
        record <= 17'sd0;
      else
        record <= $signed({1'b0, sensor_value[sensor]}) - $signed({1'b0, new_temp});

    assign residual_record[sensor] = record;
  end

  // OPERANDS
  logic [15:0]        north_temp;
  logic [15:0]        south_temp;
  logic [15:0]        east_temp;
  logic [15:0]        west_edge_temp;
  logic signed [18:0] diffusion;
  logic signed [18:0] residual;
  logic signed [18:0] pole0_operand;
  logic signed [18:0] pole1_operand;
  logic signed [18:0] pole2_operand;
  logic signed [18:0] power_operand;

  // Neighbours outside the grid take the block's own temperature.
  assign north_temp = first_row ? cur_temp : cur_north;
  assign south_temp = last_row ? cur_temp : cur_south;
  assign west_edge_temp = cur_first_col ? cur_temp : west_temp;
  assign east_temp = cur_last_col ? cur_temp : next_temp;
  assign diffusion = 19'(19'(north_temp) + 19'(south_temp) + 19'(east_temp) + 19'(west_edge_temp)
                         - {1'b0, cur_temp, 2'b00});
  assign residual = 19'(residual_in_use[cur_region]);
  assign pole0_operand = {3'b0, cur_pole0};
  assign pole1_operand = {3'b0, cur_pole1};
  assign pole2_operand = {3'b0, cur_pole2};
  assign power_operand = {3'b0, cur_power};

  // LANES
  logic        [15:0] lane_coefficient [SOLVER_LANES];
  logic signed [18:0] lane_operand [SOLVER_LANES];
  logic signed [34:0] lane_product [SOLVER_LANES];

  for (genvar lane = 0; lane < SOLVER_LANES; lane++) begin : g_lane
    tce_solver_lane u_lane (
      .clk         (gated_clk),
      .coefficient (lane_coefficient[lane]),
      .operand     (lane_operand[lane]),
      .product     (lane_product[lane])
    );
  end

  // ACCUMULATORS
  // Each accumulator has a separate register for its first part, so that no adder has a
  // select in front of it.
  logic signed [36:0] acc0;
  logic signed [36:0] acc1;
  logic signed [36:0] acc2;
  logic signed [36:0] dither_term;
  logic signed [36:0] wide_product [SOLVER_LANES];

  assign dither_term = {21'd0, dither};

  for (genvar lane = 0; lane < SOLVER_LANES; lane++) begin : g_wide
    assign wide_product[lane] = 37'(lane_product[lane]);
  end

  if (SOLVER_LANES == 4) begin : g_four_lanes
    // Phase 0: A0 p0, B0 P, Kd D, A1 p1. Phase 1: B1 P, A2 p2, B2 P, Ks e.
    always_comb begin
      if (compute_age[4]) begin
        lane_coefficient[0] = pole0_a;
        lane_operand[0] = pole0_operand;
        lane_coefficient[1] = pole0_b;
        lane_operand[1] = power_operand;
        lane_coefficient[2] = diffusion_gain;
        lane_operand[2] = diffusion;
        lane_coefficient[3] = pole1_a;
        lane_operand[3] = pole1_operand;
      end else begin
        lane_coefficient[0] = pole1_b;
        lane_operand[0] = power_operand;
        lane_coefficient[1] = pole2_a;
        lane_operand[1] = pole2_operand;
        lane_coefficient[2] = pole2_b;
        lane_operand[2] = power_operand;
        lane_coefficient[3] = loop_gain;
        lane_operand[3] = residual;
      end
    end

    logic signed [36:0] acc1_first;

    always_ff @(posedge gated_clk) begin
      if (compute_age[7]) begin
        acc0 <= dither_term + wide_product[0] + wide_product[1] + wide_product[2];
        acc1_first <= dither_term + wide_product[3];
      end
      if (compute_age[8]) begin
        acc1 <= acc1_first + wide_product[0];
        acc2 <= dither_term + wide_product[1] + wide_product[2] + wide_product[3];
      end
    end
  end else begin : g_two_lanes
    // Phases 0 to 3: A0 p0, B0 P | Kd D, A1 p1 | B1 P, A2 p2 | B2 P, Ks e.
    always_comb begin
      if (compute_age[4]) begin
        lane_coefficient[0] = pole0_a;
        lane_operand[0] = pole0_operand;
        lane_coefficient[1] = pole0_b;
        lane_operand[1] = power_operand;
      end else if (compute_age[5]) begin
        lane_coefficient[0] = diffusion_gain;
        lane_operand[0] = diffusion;
        lane_coefficient[1] = pole1_a;
        lane_operand[1] = pole1_operand;
      end else if (compute_age[6]) begin
        lane_coefficient[0] = pole1_b;
        lane_operand[0] = power_operand;
        lane_coefficient[1] = pole2_a;
        lane_operand[1] = pole2_operand;
      end else begin
        lane_coefficient[0] = pole2_b;
        lane_operand[0] = power_operand;
        lane_coefficient[1] = loop_gain;
        lane_operand[1] = residual;
      end
    end

    logic signed [36:0] acc0_first;
    logic signed [36:0] acc1_first;
    logic signed [36:0] acc2_first;

    always_ff @(posedge gated_clk) begin
      if (compute_age[7])
        acc0_first <= dither_term + wide_product[0] + wide_product[1];
      if (compute_age[8]) begin
        acc0 <= acc0_first + wide_product[0];
        acc1_first <= dither_term + wide_product[1];
      end
      if (compute_age[9]) begin
        acc1 <= acc1_first + wide_product[0];
        acc2_first <= dither_term + wide_product[1];
      end
      if (compute_age[10])
        acc2 <= acc2_first + wide_product[0] + wide_product[1];
    end
  end

  // RESULT
  logic [15:0] pole0_new;
  logic [15:0] pole1_new;
  logic [15:0] pole2_new;
  logic [17:0] temp_sum;

  function automatic logic [15:0] pole_clamp(input logic signed [20:0] shifted);
    if (shifted[20])
      return 16'd0;
    else if (shifted[19:16] != 4'd0)
      return 16'hFFFF;
    else
      return shifted[15:0];
  endfunction

  assign pole0_new = pole_clamp(acc0[36:16]);
  assign pole1_new = pole_clamp(acc1[36:16]);
  assign pole2_new = pole_clamp(acc2[36:16]);
  assign temp_sum = 18'(ambient) + 18'(pole0_new) + 18'(pole1_new) + 18'(pole2_new);

  always_ff @(posedge gated_clk)
    if (compute_age[RESULT_AGE])
      result_word <= {(temp_sum[17:16] != 2'd0) ? 16'hFFFF : temp_sum[15:0], pole2_new, pole1_new, pole0_new};

  assign new_temp = result_word[63:48];

  // FRAME DONE
  always_ff @(posedge clk)
    if (rst)
      frame_done <= 1'b0;
    else
      frame_done <= last_write & last_row;

  // CHECKS

  // From a random start the synchronized reset can read low before the
  // reset has reached it, so the checks wait until it has been seen high.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      checking <= 1'b1;

  // Row time from the start to the last write, which bounds the rows that
  // can wait for the solver to four columns.
  logic [9:0] row_age;

  always_ff @(posedge clk)
    if (rst | row_start)
      row_age <= 10'd0;
    else if (row_age != 10'h3FF)
      row_age <= row_age + 10'd1;

  always_ff @(posedge clk)
    if (checking && !rst) begin
      assert (!(write_now && write_last_col && active && row_age > 10'({cols, 2'b00}) + 10'd32));
      assert (!(row_done && waiting));
      assert (!(waiting && waiting_cols > 7'd4));
      assert (!(row_notice && waiting_owed));
      assert (!(waiting_owed && !owed));
      assert (!(row_done && active && !waiting_owed));
      assert (!(row_start && write_index != 11'({start_row, 6'b0} - {start_row, 2'b0})));
      assert (!(row_done && !owed));
      assert (!(row_done && init_busy));
      assert (!row_done || (row_cols >= 7'd1 && row_cols <= 7'd60));
      assert (!row_done || (row_lines >= 8'd1 && row_lines <= 8'd128));
      assert (credits_used <= 3'(POWER_DEPTH));
    end

endmodule

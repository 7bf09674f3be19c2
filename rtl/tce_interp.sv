// Interpolator: node-column values ahead of the beat stream and per-pixel gain steps.
module tce_interp (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         init_busy,
  input  logic [7:0]   init_addr,
  input  logic         s1_valid,
  input  logic         s1_frame,
  input  logic         s1_line,
  input  logic         s1_active,
  input  logic [4:0]   s1_x_low,
  input  logic [12:0]  s1_y,
  input  logic [6:0]   cur_cols,
  input  logic [5:0]   cur_rows,
  input  logic [1:0]   frame_row0_slot,
  input  logic [1:0]   next_row0_slot,
  input  logic         node_wr_req,
  input  logic [7:0]   node_wr_addr,
  input  logic [47:0]  node_wr_data,
  output logic         node_wr_gnt,
  output logic         rb_ce,
  output logic         rb_we,
  output logic [7:0]   rb_addr,
  output logic [63:0]  rb_wdata,
  input  logic [47:0]  rb_rdata,
  output logic [191:0] gain_s2
);

  localparam logic [15:0] UNITY = 16'h4000;

  // Node row n0 and vertical fraction fv of a line, as the two low bits of
  // n0 (a slot offset) and fv.
  function automatic logic [8:0] vertical_position(input logic [13:0] line, input logic [5:0] rows);
    logic [13:0] offset;
    logic [6:0]  row;
    logic [6:0]  frac;
    offset = line - 14'd64;
    row = offset[13:7];
    frac = offset[6:0];
    if (line < 14'd64) begin
      row = 7'd0;
      frac = 7'd0;
    end else if (row >= {1'b0, rows} - 7'd1) begin
      row = {1'b0, rows} - 7'd1;
      frac = 7'd0;
    end
    return {row[1:0], frac};
  endfunction

  // LINE EVENTS

  logic       line_event;
  logic       segment_load;
  logic       segment_next;
  logic [1:0] event_slot;
  logic [8:0] this_position;
  logic [8:0] after_position;

  assign line_event = s1_valid & (s1_frame | s1_line);
  assign segment_load = s1_valid & ~s1_frame & ~s1_line & segment_next;
  assign event_slot = s1_frame ? next_row0_slot : frame_row0_slot;
  assign this_position = vertical_position({1'b0, s1_y}, cur_rows);
  assign after_position = vertical_position({1'b0, s1_y} + 14'd2, cur_rows);

  // The beat after x = 32s + 15 opens a node interval. A continuing beat is
  // one x further than the valid beat before it, so this is known a beat
  // ahead, which keeps the x compare off the late stage-1 marks.
  always_ff @(posedge clk) begin
    if (rst)
      segment_next <= 1'b0;
    else if (s1_valid)
      segment_next <= (s1_x_low == 5'd14);
  end

  logic [1:0] line_slot;              // slot of node row n0 of this line
  logic [6:0] line_frac;

  always_ff @(posedge clk) begin
    if (line_event) begin
      line_slot <= event_slot + this_position[8:7];
      line_frac <= this_position[6:0];
    end
  end

  // JOB SEQUENCER

  // A job reads rows n0 and n0+1 of one node column two cycles apart and
  // leaves a free cycle after each read. The converter writes in the free
  // cycles, so it never waits more than one cycle for the port.
  logic       column_pending;
  logic [6:0] column_next;
  logic [1:0] phase;
  logic       pick;
  logic       job_valid;
  logic [1:0] job_slot;
  logic [5:0] job_column;
  logic       multiply_valid;
  logic [1:0] multiply_color;
  logic       sum_valid;
  logic [1:0] sum_color;
  logic [5:0] column_clamped;
  logic       read_now;
  logic [7:0] read_addr;

  assign column_clamped = (column_next >= cur_cols) ? 6'(cur_cols - 7'd1) : column_next[5:0];
  assign pick = column_pending & (phase == 2'd0) & ~init_busy;
  assign read_now = pick | ((phase == 2'd2) & job_valid);
  assign read_addr = pick ? {line_slot, column_clamped} : {job_slot + 2'd1, job_column};

  // A new line drops a column job still under way, because its result
  // belongs to the line before. The phase count runs on all the same, to
  // keep the reads two cycles apart for the converter.
  always_ff @(posedge clk) begin
    if (rst) begin
      column_pending <= 1'b0;
      column_next <= 7'd0;
      phase <= 2'd0;
      job_valid <= 1'b0;
      multiply_valid <= 1'b0;
      multiply_color <= 2'd0;
      sum_valid <= 1'b0;
    end else if (init_busy) begin
      column_pending <= 1'b0;
      phase <= 2'd0;
      job_valid <= 1'b0;
      multiply_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      if (pick)
        phase <= 2'd1;
      else if (phase != 2'd0)
        phase <= phase + 2'd1;

      if (phase == 2'd0)
        job_valid <= pick;

      // The three colors pass the multiplier one after the other.
      if ((phase == 2'd0) & job_valid) begin
        multiply_valid <= 1'b1;
        multiply_color <= 2'd0;
      end else if (multiply_color == 2'd2) begin
        multiply_valid <= 1'b0;
      end else begin
        multiply_color <= multiply_color + 2'd1;
      end
      sum_valid <= multiply_valid;
      sum_color <= multiply_color;

      if (pick) begin
        column_pending <= 1'b0;
        column_next <= column_next + 7'd1;
      end
      if (segment_load & (column_next <= cur_cols))
        column_pending <= 1'b1;

      if (line_event) begin
        column_pending <= 1'b1;
        column_next <= 7'd1;
        job_valid <= 1'b0;
        multiply_valid <= 1'b0;
        sum_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      job_slot <= read_addr[7:6];
      job_column <= read_addr[5:0];
    end
  end

  // ROW BUFFER PORT

  assign node_wr_gnt = node_wr_req & ~read_now & ~init_busy;
  assign rb_ce = init_busy | read_now | node_wr_req;
  assign rb_we = init_busy | ~read_now;
  assign rb_addr = init_busy ? init_addr : (read_now ? read_addr : node_wr_addr);
  assign rb_wdata = init_busy ? {16'd0, UNITY, UNITY, UNITY} : {16'd0, node_wr_data};

  // VERTICAL STAGE

  logic        vertical_clk;
  logic        vertical_enable;
  logic [47:0] read_q;
  logic [47:0] upper_gain;            // node row n0
  logic [50:0] diff_v;                // three 17-bit signed differences
  logic [47:0] base_v;
  logic [6:0]  frac_v;
  logic [15:0] product_high;          // signed product, modulo 2^16
  logic [6:0]  product_low;
  logic [15:0] vertical_gain;
  logic [47:0] column_gain;           // gv of the latest column job
  logic [47:0] column_base;           // gv of the column before it
  logic [47:0] line_gain;             // gv(0) of the next line
  logic [47:0] frame_gain;            // node (0,0) of the next frame

  assign vertical_enable = init_busy | line_event | job_valid | multiply_valid | sum_valid
                           | (node_wr_req & (node_wr_addr[5:0] == 6'd0));

  tce_clock_gate u_gate (
    .clk       (clk),
    .enable    (vertical_enable),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (vertical_clk)
  );

  // gv = g0 + floor((g1 - g0) * fv / 128), with the difference split at
  // bit 7 into a 10-bit and a 7-bit part. gv lies between g0 and g1, so
  // the sum is formed modulo 2^16. The difference and base registers
  // shift down by one color per cycle, so the datapath needs no color
  // select.
  logic [15:0] high_part;
  logic [6:0]  low_part;
  logic [6:0]  unused_low;

  assign high_part = 16'($signed(diff_v[16:7]) * $signed({1'b0, frac_v}));
  assign {low_part, unused_low} = diff_v[6:0] * frac_v;
  assign vertical_gain = base_v[15:0] + product_high + {9'd0, product_low};

  always_ff @(posedge vertical_clk) begin
    read_q <= rb_rdata;

    if (phase == 2'd2)
      upper_gain <= read_q;

    if ((phase == 2'd0) & job_valid) begin
      for (int color = 0; color < 3; color++)
        diff_v[17*color +: 17] <= {1'b0, read_q[16*color +: 16]} - {1'b0, upper_gain[16*color +: 16]};
      frac_v <= line_frac;
    end else if (multiply_valid) begin
      diff_v <= {17'd0, diff_v[50:17]};
    end

    if ((phase == 2'd0) & job_valid)
      base_v <= upper_gain;
    else if (sum_valid)
      base_v <= {16'd0, base_v[47:16]};

    product_high <= high_part;
    product_low <= low_part;

    // Colors are selected by comparison, not by a variable part-select on
    // the left-hand side, which Yosys's front end does not read as written.
    for (int color = 0; color < 3; color++) begin
      if (line_event) begin
        column_gain[16*color +: 16] <= s1_frame ? frame_gain[16*color +: 16] : line_gain[16*color +: 16];
      end else if (sum_valid && (sum_color == 2'(color))) begin
        column_base[16*color +: 16] <= column_gain[16*color +: 16];
        column_gain[16*color +: 16] <= vertical_gain;
      end
    end
  end

  // LINE START GAINS

  // Every node write to column 0 is copied into left_node, so the gains
  // that start a line or a frame need no row-buffer read and are ready
  // for lines of any length. From one line to the next, 128 x gv(0) grows
  // by g(n0 + 1, 0) - g(n0, 0), and a line with fv = 0 takes it from the
  // node itself. Both choices are made for the line after the next, so
  // the marks only load the result.
  logic [47:0] left_node [4];         // node column 0 of each slot, as in the row buffer
  logic [68:0] line_acc;              // 128 x gv(0) of the next line, three 23-bit values
  logic [50:0] row_step;              // its change per line, three 17-bit signed values
  logic        after_reload;          // the line after the next has fv = 0
  logic [1:0]  after_slot;            // and the slot of its node row n0
  logic [1:0]  after_lower;
  logic [68:0] line_acc_next;
  logic [50:0] row_step_next;

  assign after_lower = after_slot + 2'd1;
  assign frame_gain = left_node[next_row0_slot];

  always_comb begin
    for (int color = 0; color < 3; color++) begin
      logic [15:0] upper;
      logic [15:0] lower;
      upper = left_node[after_slot][16*color +: 16];
      lower = left_node[after_lower][16*color +: 16];
      row_step_next[17*color +: 17] = {1'b0, lower} - {1'b0, upper};
      line_acc_next[23*color +: 23] = line_acc[23*color +: 23] + {{6{row_step[17*color+16]}}, row_step[17*color +: 17]};
      if (after_reload)
        line_acc_next[23*color +: 23] = {upper, 7'd0};
      line_gain[16*color +: 16] = line_acc[23*color+7 +: 16];
    end
  end

  always_ff @(posedge vertical_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (init_busy)
        left_node[slot] <= {UNITY, UNITY, UNITY};
      else if (node_wr_gnt & (node_wr_addr == {2'(slot), 6'd0}))
        left_node[slot] <= node_wr_data;
    end

    if (init_busy) begin
      line_acc <= {3{UNITY, 7'd0}};
      after_reload <= 1'b1;
      after_slot <= 2'd0;
    end else if (line_event) begin
      for (int color = 0; color < 3; color++)
        line_acc[23*color +: 23] <= s1_frame ? {frame_gain[16*color +: 16], 7'd0} : line_acc_next[23*color +: 23];
      if (after_reload)
        row_step <= row_step_next;
      after_reload <= (after_position[6:0] == 7'd0);
      after_slot <= event_slot + after_position[8:7];
    end
  end

  // HORIZONTAL STAGE

  // Each color keeps 128 x gain (seven fraction bits) of pixel 0 of the
  // next beat that continues the line, and its per-pixel step. A segment of
  // 32 beats spans exactly one node interval, so the sum runs onto
  // 128 x gv of the next node. The adders work from these registers alone
  // and the stage-1 marks only choose among finished gains, because the
  // marks arrive late and drive several hundred loads.
  logic [68:0]  step_acc;             // three 23-bit accumulators
  logic [50:0]  step_delta;           // three 17-bit signed steps
  logic [191:0] continue_gain;
  logic [191:0] start_gain;
  logic [68:0]  next_acc;
  logic [50:0]  load_delta;

  always_comb begin
    for (int color = 0; color < 3; color++) begin
      logic [22:0] acc;
      logic [22:0] delta;
      acc = step_acc[23*color +: 23];
      delta = {{6{step_delta[17*color+16]}}, step_delta[17*color +: 17]};
      for (int pixel = 0; pixel < 4; pixel++) begin
        logic [6:0] unused_fraction;
        {continue_gain[16*(3*pixel+color) +: 16], unused_fraction} = acc + delta * 23'(pixel);
        start_gain[16*(3*pixel+color) +: 16] = s1_frame ? frame_gain[16*color +: 16] : line_gain[16*color +: 16];
      end
      next_acc[23*color +: 23] = acc + {delta[20:0], 2'b00};
      load_delta[17*color +: 17] = {1'b0, column_gain[16*color +: 16]} - {1'b0, column_base[16*color +: 16]};
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      for (int color = 0; color < 3; color++) begin
        if (line_event) begin
          step_acc[23*color +: 23] <= {start_gain[16*color +: 16], 7'd0};
          step_delta[17*color +: 17] <= 17'd0;
        end else if (segment_load) begin
          step_acc[23*color +: 23] <= {column_base[16*color +: 16], 7'd0};
          step_delta[17*color +: 17] <= load_delta[17*color +: 17];
        end else begin
          step_acc[23*color +: 23] <= next_acc[23*color +: 23];
        end
      end
    end

    if (~(s1_valid & s1_active))
      gain_s2 <= {12{UNITY}};
    else if (line_event)
      gain_s2 <= start_gain;
    else
      gain_s2 <= continue_gain;
  end

endmodule

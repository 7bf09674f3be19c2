// Pixel input registers, beat position and geometry of the current frame.
module tce_pixel_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         init_busy,
  input  logic         pi_valid,
  input  logic         pi_frame,
  input  logic         pi_line,
  input  logic [119:0] pi_data,
  input  logic [12:0]  next_width_px,
  input  logic [12:0]  next_height,
  output logic         s1_valid,
  output logic         s1_frame,
  output logic         s1_line,
  output logic [119:0] s1_data,
  output logic         s1_active,
  output logic [10:0]  s1_x,
  output logic [12:0]  s1_y,
  output logic [10:0]  cur_width_beats,
  output logic [12:0]  cur_height,
  output logic [6:0]   cur_cols,
  output logic [5:0]   cur_rows
);

  // INPUT REGISTERS

  // The pins land on plain flops. Reset and every decision act after them,
  // because the input delay leaves no room for logic in front.
  logic valid_q;
  logic frame_q;
  logic line_q;

  always_ff @(posedge clk) begin
    valid_q <= pi_valid;
    frame_q <= pi_frame;
    line_q <= pi_line;
    s1_data <= pi_data;
  end

  // A beat captured while rst was high is lost, so stage 1 stays empty in
  // the first cycle after reset.
  logic running;

  always_ff @(posedge clk) begin
    running <= ~rst;
  end

  assign s1_valid = valid_q & running;
  assign s1_frame = frame_q & s1_valid;
  assign s1_line = line_q & s1_valid;

  // GEOMETRY

  logic [10:0] next_width_beats;
  logic [12:0] next_height_q;
  logic [6:0]  next_cols;
  logic [5:0]  next_rows;

  always_ff @(posedge clk) begin
    next_width_beats <= next_width_px[12:2];
    next_height_q <= next_height;
    next_cols <= {1'b0, next_width_px[12:7]};
    next_rows <= next_height[12:7] + {5'd0, next_height[6:0] != 7'd0};
  end

  logic [10:0] width_beats_q;
  logic [12:0] height_q;
  logic [6:0]  cols_q;
  logic [5:0]  rows_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      width_beats_q <= next_width_beats;
      height_q <= next_height_q;
      cols_q <= next_cols;
      rows_q <= next_rows;
    end else begin
      width_beats_q <= cur_width_beats;
      height_q <= cur_height;
      cols_q <= cur_cols;
      rows_q <= cur_rows;
    end
  end

  always_comb begin
    if (s1_frame) begin
      cur_width_beats = next_width_beats;
      cur_height = next_height_q;
      cur_cols = next_cols;
      cur_rows = next_rows;
    end else begin
      cur_width_beats = width_beats_q;
      cur_height = height_q;
      cur_cols = cols_q;
      cur_rows = rows_q;
    end
  end

  // POSITION

  // x_next is the x of a beat that continues the line, y_next the y of a
  // beat that starts the next one. The _lt flags hold the comparisons with
  // the geometry for those cases, so that stage 1 needs only a few gates.
  logic [10:0] x_next;
  logic [12:0] y_q;
  logic [12:0] y_next;
  logic        x_next_lt;
  logic        y_lt;
  logic        y_next_lt;
  logic        in_frame;
  logic        busy_q;

  assign s1_x = (frame_q | line_q) ? 11'd0 : x_next;
  assign s1_y = frame_q ? 13'd0 : (line_q ? y_next : y_q);

  always_comb begin
    if (frame_q)
      s1_active = s1_valid & ~busy_q;
    else if (line_q)
      s1_active = s1_valid & in_frame & y_next_lt;
    else
      s1_active = s1_valid & in_frame & y_lt & x_next_lt;
  end

  // Next position, one case for each kind of beat
  logic [11:0] x_step;
  logic [13:0] y_step;
  logic [10:0] x_next_d;
  logic [12:0] y_d;
  logic [12:0] y_next_d;
  logic        x_next_lt_d;
  logic        y_lt_d;
  logic        y_next_lt_d;

  always_comb begin
    x_step = {1'b0, x_next} + 12'd1;
    y_step = {1'b0, y_next} + 14'd1;
    if (frame_q) begin
      x_next_d = 11'd1;
      y_d = 13'd0;
      y_next_d = 13'd1;
      x_next_lt_d = next_width_beats > 11'd1;
      y_lt_d = next_height_q != 13'd0;
      y_next_lt_d = next_height_q > 13'd1;
    end else if (line_q) begin
      x_next_d = 11'd1;
      y_d = y_next;
      y_next_d = y_step[13] ? 13'h1FFF : y_step[12:0];
      x_next_lt_d = width_beats_q > 11'd1;
      y_lt_d = y_next_lt;
      y_next_lt_d = y_step < {1'b0, height_q};
    end else begin
      x_next_d = x_step[11] ? 11'h7FF : x_step[10:0];
      y_d = y_q;
      y_next_d = y_next;
      x_next_lt_d = x_step < {1'b0, width_beats_q};
      y_lt_d = y_lt;
      y_next_lt_d = y_next_lt;
    end
  end

  always_ff @(posedge clk) begin
    busy_q <= rst | init_busy;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      x_next <= 11'd0;
      y_q <= 13'd0;
      y_next <= 13'd0;
      x_next_lt <= 1'b0;
      y_lt <= 1'b0;
      y_next_lt <= 1'b0;
    end else if (s1_valid) begin
      if (frame_q)
        in_frame <= ~busy_q;
      x_next <= x_next_d;
      y_q <= y_d;
      y_next <= y_next_d;
      x_next_lt <= x_next_lt_d;
      y_lt <= y_lt_d;
      y_next_lt <= y_next_lt_d;
    end
  end

endmodule

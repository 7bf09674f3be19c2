// Drive-power estimator with the power-sum memory of the current block row.
module tce_power_est (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         init_busy,
  input  logic [7:0]   init_addr,
  input  logic [23:0]  cfg_weights,
  input  logic         s1_valid,
  input  logic         s1_frame,
  input  logic         s1_active,
  input  logic [10:0]  s1_x,
  input  logic [12:0]  s1_y,
  input  logic [119:0] s1_data,
  input  logic [10:0]  cur_width_beats,
  input  logic [12:0]  cur_height,
  input  logic [6:0]   cur_cols,
  output logic         row_notice,
  output logic         row_done,
  output logic [5:0]   row_index,
  output logic [6:0]   row_cols,
  output logic [7:0]   row_lines,
  output logic         row_last,
  output logic         row_new_frame,
  output logic         row_sums_high,     // columns 0 to 3 in entries 60 + c
  input  logic         ps_req,
  input  logic [5:0]   ps_col,
  output logic         ps_gnt,
  output logic         ps_rvalid,
  output logic [27:0]  ps_rdata
);

  // Stage 1 is the pixel input register, E1 to E4 are the estimator stages
  // behind it, and E5 to E7 the cycles of the power-sum update that follow
  // the last beat of a segment.

  // CLOCK GATE
  logic act1;
  logic act2;
  logic act3;
  logic act4;
  logic update5;
  logic update6;
  logic read_d1;
  logic protect_open;
  logic gated_clk;

  tce_clock_gate u_gate (
    .clk       (clk),
    .enable    (s1_active | act1 | act2 | act3 | act4 | update5 | update6 | read_d1 | protect_open),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // STAGE 1 DECODE
  logic [10:0] last_x;
  logic [12:0] last_y;

  // These lag the geometry by a cycle. A frame beat is at x = 0 and never
  // completes a row, so it may compare with the old frame's values.
  always_ff @(posedge gated_clk) begin
    last_x <= cur_width_beats - 11'd1;
    last_y <= cur_height - 13'd1;
  end

  logic first1_d;
  logic last1_d;
  logic bottom1_d;
  logic complete1_d;

  assign first1_d = s1_x[4:0] == 5'd0;
  assign last1_d = s1_x[4:0] == 5'd31;
  assign bottom1_d = s1_y == last_y;
  assign complete1_d = s1_active & (s1_x == last_x) & ((s1_y[6:0] == 7'd127) | bottom1_d);

  // SUM-ENTRY SET
  // Rows of a grid of up to four columns take entries c and 60 + c in turn, and a wider
  // row takes entries c. A narrow row can wait for the solver, so for 128 cycles after its
  // completion every row that starts takes the other set: a narrow row as its own, a wider
  // one for columns 0 to 3 only. The window covers the latest start of a waiting row.
  logic       sum_set;
  logic       narrow;
  logic       entry_high;
  logic       row_start1;
  logic [6:0] protect_count;
  logic       protect_set;
  logic       row_protected;

  assign narrow = cur_cols <= 7'd4;
  assign entry_high = sum_set & (narrow | row_protected);
  assign row_start1 = s1_active & (s1_x == 11'd0) & (s1_y[6:0] == 7'd0);
  assign protect_open = protect_count != 7'd0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sum_set <= 1'b0;
      row_protected <= 1'b0;
    end else if (row_start1) begin
      sum_set <= protect_open ? ~protect_set : ~sum_set;
      row_protected <= protect_open;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      protect_count <= 7'd0;
    else if (complete1_d & narrow)
      protect_count <= 7'd127;
    else if (protect_open)
      protect_count <= protect_count - 7'd1;
  end

  always_ff @(posedge gated_clk) begin
    if (complete1_d & narrow)
      protect_set <= sum_set;
  end

  // Segment and row of the update in flight. A new segment ends 32 beats
  // later at the earliest, after the update has finished with them.
  logic [5:0] segment_col;
  logic       segment_high;
  logic       replace_entry;
  logic       frame_since_row;   // frame beat since the last completion

  always_ff @(posedge gated_clk) begin
    if (s1_active & last1_d) begin
      segment_col <= s1_x[10:5];
      segment_high <= entry_high & (s1_x[10:7] == 4'd0);
      replace_entry <= s1_y[6:0] == 7'd0;
    end
    if (complete1_d) begin
      row_index <= s1_y[12:7];
      row_cols <= cur_cols;
      row_lines <= {1'b0, s1_y[6:0]} + 8'd1;
      row_last <= bottom1_d;
      row_new_frame <= frame_since_row;
      row_sums_high <= entry_high;
    end
  end

  // The mark is taken at the completing beat itself, not at row_done, so
  // that a frame beat in the next cycle counts for the next row.
  always_ff @(posedge clk) begin
    if (rst | s1_frame)
      frame_since_row <= 1'b1;
    else if (complete1_d)
      frame_since_row <= 1'b0;
  end

  // Weights change with the frame beat, which is active and opens the gate
  // whenever its frame counts.
  logic [23:0] weights;

  always_ff @(posedge gated_clk) begin
    if (rst | s1_frame)
      weights <= cfg_weights;
  end

  // CONTROL PIPE
  logic first1;
  logic first2;
  logic first3;
  logic first4;
  logic last1;
  logic last2;
  logic last3;
  logic last4;
  logic complete1;
  logic complete2;
  logic complete3;
  logic complete4;
  logic complete5;
  logic complete6;
  logic complete7;
  logic write7;

  always_ff @(posedge clk) begin
    if (rst) begin
      act1 <= 1'b0;
      act2 <= 1'b0;
      act3 <= 1'b0;
      act4 <= 1'b0;
      update5 <= 1'b0;
      update6 <= 1'b0;
      write7 <= 1'b0;
      row_done <= 1'b0;
    end else begin
      act1 <= s1_active;
      act2 <= act1;
      act3 <= act2;
      act4 <= act3;
      update5 <= act4 & last4;
      update6 <= update5;
      write7 <= update6;
      row_done <= write7 & complete7;
    end
  end

  // The solver holds converter reads of the row from this notice on.
  assign row_notice = complete1;

  always_ff @(posedge clk) begin
    first1 <= first1_d;
    first2 <= first1;
    first3 <= first2;
    first4 <= first3;
    last1 <= last1_d;
    last2 <= last1;
    last3 <= last2;
    last4 <= last3;
    complete1 <= complete1_d;
    complete2 <= complete1;
    complete3 <= complete2;
    complete4 <= complete3;
    complete5 <= complete4;
    complete6 <= complete5;
    complete7 <= complete6;
  end

  // E1 SQUARES
  // Each cross product of two code bits is added once at double weight,
  // which takes about a third fewer cells than a general multiplier.
  function automatic logic [19:0] code_squared(input logic [9:0] code);
    logic [19:0] sum;
    logic [19:0] row;
    sum = '0;
    for (int i = 0; i < 10; i++) begin
      row = '0;
      row[2*i] = code[i];
      for (int j = i + 1; j < 10; j++)
        row[i+j+1] = code[i] & code[j];
      sum = sum + row;
    end
    return sum;
  endfunction

  logic [19:0] square [12];

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 12; n++)
      square[n] <= code_squared(s1_data[10*n +: 10]);
  end

  // E2 WEIGHTED PARTIAL PRODUCTS
  // Subpixel n = 3k + j has color j, and color j takes weight byte 2 - j.
  // Only bits 17:10 of the low product carry into the kept 12 bits.
  logic [7:0]  weight [12];
  logic [17:0] low_product [12];
  logic [17:0] product_high [12];
  logic [7:0]  product_low [12];

  always_comb begin
    for (int n = 0; n < 12; n++) begin
      weight[n] = weights[8*(2-n%3) +: 8];
      low_product[n] = weight[n] * square[n][9:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 12; n++) begin
      product_high[n] <= weight[n] * square[n][19:10];
      product_low[n] <= low_product[n][17:10];
    end
  end

  // E3 PIXEL SUMS
  logic [17:0] weighted [12];
  logic [13:0] pixel_sum [4];

  always_comb begin
    for (int n = 0; n < 12; n++)
      weighted[n] = product_high[n] + {10'd0, product_low[n]};
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++)
      pixel_sum[k] <= {2'd0, weighted[3*k][17:6]} + {2'd0, weighted[3*k+1][17:6]} + {2'd0, weighted[3*k+2][17:6]};
  end

  // E4 BEAT SUM
  logic [15:0] beat_sum;

  always_ff @(posedge gated_clk) begin
    beat_sum <= {2'd0, pixel_sum[0]} + {2'd0, pixel_sum[1]} + {2'd0, pixel_sum[2]} + {2'd0, pixel_sum[3]};
  end

  // SEGMENT SUM
  logic [20:0] segment;
  logic [20:0] segment_sum;

  assign segment_sum = segment + {5'd0, beat_sum};

  always_ff @(posedge gated_clk) begin
    if (act4)
      segment <= first4 ? {5'd0, beat_sum} : segment_sum;
  end

  // POWER-SUM UPDATE
  // The entry is read while the segment's last beat is in E3 and captured
  // in E4. E5 and E6 add it in two halves, so that no carry chain is longer
  // than 15 bits, and E7 writes the sum. The first line of a block row
  // replaces the entry, so it skips the read and the adds. An entry whose
  // first line was cut short keeps adding past 128 lines, so a carry out of
  // bit 27 saturates the sum instead of wrapping it.
  logic        entry_read;
  logic [27:0] update_sum;
  logic [27:0] stored;
  logic [13:0] stored_high;
  logic [14:0] low_sum;
  logic [14:0] high_sum;
  logic        carry;

  assign entry_read = act3 & last3 & ~replace_entry;
  assign low_sum = {1'b0, update_sum[13:0]} + {1'b0, stored[13:0]};
  assign high_sum = {1'b0, update_sum[27:14]} + {1'b0, stored_high} + {14'd0, carry};

  always_ff @(posedge gated_clk) begin
    if (act4 & last4) begin
      update_sum <= {7'd0, segment_sum};
    end else if (update5 & ~replace_entry) begin
      update_sum[13:0] <= low_sum[13:0];
      carry <= low_sum[14];
      stored_high <= stored[27:14];
    end else if (update6 & ~replace_entry) begin
      if (high_sum[14])
        update_sum <= '1;
      else
        update_sum[27:14] <= high_sum[13:0];
    end
  end

  // MEMORY PORT
  // The initialization sweep owns the memory, then the estimator, and the
  // solver takes the cycles left over.
  logic        mem_ce;
  logic        mem_we;
  logic [5:0]  mem_addr;
  logic [27:0] mem_wdata;
  logic [27:0] mem_rdata;

  assign ps_gnt = ps_req & ~rst & ~init_busy & ~entry_read & ~write7;
  assign mem_ce = init_busy | entry_read | write7 | ps_gnt;
  assign mem_we = init_busy | write7;
  assign mem_wdata = init_busy ? 28'd0 : update_sum;

  // Entry 60 + c of columns 0 to 3 is c with the top four bits set.
  always_comb begin
    if (init_busy)
      mem_addr = init_addr[5:0];
    else if (entry_read | write7)
      mem_addr = {segment_col[5:2] | {4{segment_high}}, segment_col[1:0]};
    else
      mem_addr = ps_col;
  end

  tce_sram_64x28 u_sums (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (mem_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .rdata   (mem_rdata)
  );

  always_ff @(posedge gated_clk) begin
    stored <= mem_rdata;
  end

  assign ps_rdata = stored;

  logic gnt_d1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_d1 <= 1'b0;
      gnt_d1 <= 1'b0;
      ps_rvalid <= 1'b0;
    end else begin
      read_d1 <= entry_read | ps_gnt;
      gnt_d1 <= ps_gnt;
      ps_rvalid <= gnt_d1;
    end
  end

  // CHECKS

  // From a random start the synchronized reset can read low before the
  // reset has reached it, so the checks wait until it has been seen high.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      checking <= 1'b1;

  // Entries of a completed row that the solver has not read yet. No
  // segment of a later row may write one of them. The memory holds the
  // row's last sum from the cycle of row_done, so a read then counts.
  logic [63:0] unread;

  always_ff @(posedge clk)
    if (rst) begin
      unread <= '0;
    end else begin
      if (row_done)
        for (int c = 0; c < 60; c++)
          if (c < int'(row_cols))
            unread[(row_sums_high && c < 4) ? 60 + c : c] <= 1'b1;
      if (ps_gnt)
        unread[mem_addr] <= 1'b0;
    end

  always_ff @(posedge clk)
    if (checking && !rst) begin
      assert (!(write7 && unread[mem_addr]));
    end

endmodule

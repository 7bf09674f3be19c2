// Gain converter: node-row fetch schedule, slot pointer and curve lookup of node gains.
module tce_converter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        init_busy,
  input  logic [12:0] cfg_width_px,
  input  logic [12:0] cfg_height,
  input  logic        cfg_curve_en,
  input  logic        cfg_curve_lock,
  input  logic        s1_valid,
  input  logic        s1_frame,
  input  logic        s1_active,
  input  logic [10:0] s1_x,
  input  logic [12:0] s1_y,
  input  logic [6:0]  cur_cols,
  input  logic [5:0]  cur_rows,
  output logic [12:0] next_width_px,
  output logic [12:0] next_height,
  output logic        fetch_waiting,
  output logic        conv_state_req,
  output logic [10:0] conv_state_index,
  input  logic        conv_state_gnt,
  input  logic        conv_state_rvalid,
  input  logic [15:0] conv_state_rtemp,
  input  logic        axi_curve_req,
  input  logic        axi_curve_we,
  input  logic [6:0]  axi_curve_index,
  input  logic [63:0] axi_curve_wdata,
  output logic        axi_curve_gnt,
  output logic        axi_curve_rvalid,
  output logic [63:0] axi_curve_rdata,
  output logic        curve_ce,
  output logic        curve_we,
  output logic [6:0]  curve_addr,
  output logic [63:0] curve_wdata,
  input  logic [63:0] curve_rdata,
  output logic        node_wr_req,
  output logic [7:0]  node_wr_addr,
  output logic [47:0] node_wr_data,
  input  logic        node_wr_gnt,
  output logic [1:0]  frame_row0_slot,
  output logic [1:0]  next_row0_slot
);

  localparam logic [15:0] UNITY = 16'h4000;

  // FETCH SCHEDULE

  logic       line_start;
  logic       frame_start;
  logic [5:0] block_row;
  logic       mid_due;
  logic       fetch_due;
  logic [5:0] due_row;

  assign line_start = s1_valid & s1_active & (s1_x == 11'd0);
  assign frame_start = line_start & s1_frame;
  assign block_row = s1_y[12:7];
  assign mid_due = line_start & (s1_y[6:0] == 7'd64) & ({1'b0, block_row} + 7'd2 <= {1'b0, cur_rows});
  assign fetch_due = mid_due | (line_start & (s1_y == 13'd0));

  // Line 128m+64 fetches row m+3, which is row 0 or 1 of the next frame
  // once it passes the last row of this one. Rows 0 and 1 of the current
  // frame are never fetched, so those two row numbers mark the next frame.
  always_comb begin
    due_row = 6'd2;
    if (mid_due) begin
      due_row = block_row + 6'd3;
      if (block_row + 6'd3 == cur_rows)
        due_row = 6'd0;
      if (block_row + 6'd2 == cur_rows)
        due_row = 6'd1;
    end
  end

  // SLOT POINTER AND SETTINGS COPY

  logic        row0_written;          // its last node written, no frame start since it started
  logic        row0_counts;
  logic        row0_fetched;          // row0_counts of the cycle before
  logic [1:0]  row0_slot;
  logic [1:0]  slot_pointer;
  logic [1:0]  frame_slot;
  logic [1:0]  pointer_base;
  logic [12:0] width_copy;
  logic [12:0] height_copy;
  logic        curve_en_copy;
  logic        curve_en_frame;
  logic        curve_en_delayed;      // cfg_curve_en as pixel input saw it with the frame beat

  // A frame has its row-0 fetch only if the last node write of that fetch
  // came before the cycle of its pi_frame beat. The pixel input takes the
  // geometry in that cycle and the frame start is seen here a cycle later,
  // so both decide on row0_counts of the beat cycle. A stage-1 frame beat in
  // that cycle belongs to the frame before, which used the fetch or started
  // while it ran. s1_frame differs from frame_start only while row0_written
  // is low, and it is the shorter path.
  assign row0_counts = row0_written & ~s1_frame;
  assign frame_row0_slot = frame_slot;
  assign next_width_px = row0_counts ? width_copy : cfg_width_px;
  assign next_height = row0_counts ? height_copy : cfg_height;

  // A frame that starts puts its rows 0 and 1 in the two slots from its
  // row-0 slot, so the row-2 fetch of the frame beat goes two slots on.
  assign pointer_base = frame_start ? next_row0_slot + 2'd2 : slot_pointer;

  // WAITING FETCHES

  logic [2:0][5:0] wait_row;          // oldest in entry 0
  logic [2:0][5:0] wait_row_next;
  logic [1:0]      wait_count;
  logic [1:0]      wait_count_next;
  logic [1:0]      wait_slot;         // slot of the oldest
  logic            keep_waiting;
  logic            fetch_start;

  // Every waiting fetch took the pointer in turn, and only the oldest ever
  // leaves, so the slots of the waiting fetches run up to the pointer.
  assign wait_slot = slot_pointer - wait_count;
  assign fetch_waiting = (wait_count != 2'd0) & cfg_curve_lock;

  // A frame start drops every waiting fetch but a row-1 fetch of a frame
  // that has its row-0 fetch. That one is the newest, due last in the frame.
  assign keep_waiting = row0_fetched & (wait_count > 2'(fetch_start)) & (wait_row[wait_count - 2'd1] == 6'd1);

  always_comb begin
    logic [1:0] remaining;
    wait_row_next = wait_row;
    remaining = wait_count;

    if (fetch_start) begin
      wait_row_next[0] = wait_row[1];
      wait_row_next[1] = wait_row[2];
      remaining = wait_count - 2'd1;
    end

    if (frame_start) begin
      wait_row_next[0] = 6'd1;
      remaining = {1'b0, keep_waiting};
    end

    // With three waiting, a new fetch drops the oldest, whose slot keeps
    // its contents.
    wait_count_next = remaining;
    if (fetch_due) begin
      if (remaining == 2'd3) begin
        wait_row_next[0] = wait_row_next[1];
        wait_row_next[1] = wait_row_next[2];
      end
      for (int entry = 0; entry < 3; entry++) begin
        if ((remaining == 2'(entry)) | ((remaining == 2'd3) & (entry == 2)))
          wait_row_next[entry] = due_row;
      end
      if (remaining != 2'd3)
        wait_count_next = remaining + 2'd1;
    end
  end

  // RUNNING FETCHES

  logic        fetch_active;          // newest fetch in flight
  logic [6:0]  start_cols;
  logic        start_curve_en;
  logic [10:0] start_index;
  logic [1:0]  run_slot;
  logic        run_row0;              // a row-0 fetch that can still count
  logic        run_row1;
  logic [6:0]  run_cols;
  logic        run_curve_en;
  logic [10:0] run_index;
  logic [6:0]  request_count;
  logic        grant_last;
  logic        fetch_stopped;         // no more reads, granted ones not written
  logic        requests_done;
  logic        keep_running;
  logic        older_valid;           // fetch before it, still writing
  logic        older_stopped;
  logic [1:0]  older_slot;
  logic        older_row0;
  logic        older_curve_en;
  logic [5:0]  older_count;
  logic [1:0]  write_slot;
  logic        write_row0;
  logic        write_curve_en;
  logic [5:0]  write_total;
  logic        write_final;
  logic        write_discard;
  logic        write_take;
  logic        node_ready;            // node formed, not yet written or discarded
  logic [5:0]  write_count;
  logic        fetch_end;

  // A fetch starts once the one before has made its last request and no
  // older fetch still writes, so its first request comes two cycles after
  // that last request and at most two fetches are in flight. Back-to-back
  // fetches keep the curve table busy in every cycle, so a fetch does not
  // follow on while an AXI access to the table waits. That access then
  // waits for one fetch at most.
  assign requests_done = (request_count == run_cols) | fetch_stopped;
  assign fetch_start = (wait_count != 2'd0) & ~cfg_curve_lock & ~init_busy
                       & (~fetch_active | (requests_done & ~older_valid & ~axi_curve_req));

  // A stopped fetch writes no node, so the slots from the pointer never
  // change under a frame that has no row-0 fetch.
  assign next_row0_slot = row0_fetched ? row0_slot : slot_pointer;

  always_comb begin
    case (wait_row[0])
      6'd0: begin
        start_cols = {1'b0, cfg_width_px[12:7]};
        start_curve_en = cfg_curve_en;
      end
      6'd1: begin
        start_cols = {1'b0, width_copy[12:7]};
        start_curve_en = curve_en_copy;
      end
      default: begin
        start_cols = cur_cols;
        start_curve_en = curve_en_frame;
      end
    endcase
  end

  // 60 x row, taken modulo 2048 since it stays below 1,980
  assign start_index = 11'({wait_row[0], 6'd0}) - {3'd0, wait_row[0], 2'd0};

  // Requests are spaced by a cycle, so temperatures arrive at most every
  // second cycle and each node gets two free curve-table cycles.
  assign conv_state_req = fetch_active & (request_count != run_cols) & ~grant_last & ~fetch_stopped;
  assign conv_state_index = run_index;

  // Nodes are written in column order, those of the older fetch first.
  assign write_slot = older_valid ? older_slot : run_slot;
  assign write_row0 = older_valid ? older_row0 : run_row0;
  assign write_curve_en = older_valid ? older_curve_en : run_curve_en;
  assign write_total = older_valid ? older_count : request_count[5:0];
  assign write_final = older_valid | requests_done;
  assign node_wr_addr = {write_slot, write_count};

  // Nodes of a stopped fetch pass the pipeline and are counted, but never
  // reach the row buffer.
  assign write_discard = older_valid ? older_stopped : fetch_stopped;
  assign node_wr_req = node_ready & ~write_discard;
  assign write_take = node_ready & (write_discard | node_wr_gnt);

  // A fetch ends with its last granted node. One stopped before its first
  // grant ends as soon as it is the oldest.
  assign fetch_end = fetch_active & write_final
                     & ((write_count == write_total) | (write_take & (write_count + 6'd1 == write_total)));

  // A frame start stops every fetch except the row-1 fetch of a frame that
  // has its row-0 fetch, so that the row-2 fetch of the new frame is not
  // held behind a fetch of the frame that ended. A fetch that starts in the
  // frame-start cycle counts as running. A request still held is dropped,
  // and no further node of a stopped fetch is written, so that no slot
  // changes under the new frame. The stop is registered to keep the frame
  // mark off the request and write paths.
  assign keep_running = row0_fetched & (fetch_start ? (wait_row[0] == 6'd1) : run_row1);

  always_ff @(posedge clk) begin
    if (rst) begin
      row0_written <= 1'b0;
      row0_fetched <= 1'b0;
      row0_slot <= 2'd0;
      slot_pointer <= 2'd0;
      frame_slot <= 2'd0;
      width_copy <= 13'd0;
      height_copy <= 13'd0;
      curve_en_copy <= 1'b0;
      curve_en_frame <= 1'b0;
      curve_en_delayed <= 1'b0;
      wait_count <= 2'd0;
      fetch_active <= 1'b0;
      fetch_stopped <= 1'b0;
      run_row0 <= 1'b0;
      older_valid <= 1'b0;
      older_stopped <= 1'b0;
      older_row0 <= 1'b0;
      request_count <= 7'd0;
      write_count <= 6'd0;
      grant_last <= 1'b0;
    end else begin
      curve_en_delayed <= cfg_curve_en;
      row0_fetched <= row0_counts;
      wait_count <= wait_count_next;

      if (frame_start) begin
        frame_slot <= next_row0_slot;
        curve_en_frame <= row0_fetched ? curve_en_copy : curve_en_delayed;
      end

      if (fetch_due)
        slot_pointer <= pointer_base + 2'd1;

      grant_last <= conv_state_req & conv_state_gnt;
      if (fetch_start)
        request_count <= 7'd0;
      else if (conv_state_req & conv_state_gnt)
        request_count <= request_count + 7'd1;

      if (fetch_end)
        write_count <= 6'd0;
      else if (write_take)
        write_count <= write_count + 6'd1;

      // The fetch before moves to the older place unless it ends now.
      if (fetch_start) begin
        fetch_active <= 1'b1;
        older_valid <= fetch_active & ~fetch_end;
        older_row0 <= run_row0;
        if (wait_row[0] == 6'd0) begin
          row0_slot <= wait_slot;
          width_copy <= cfg_width_px;
          height_copy <= cfg_height;
          curve_en_copy <= cfg_curve_en;
        end
      end else if (fetch_end) begin
        if (older_valid)
          older_valid <= 1'b0;
        else
          fetch_active <= 1'b0;
      end

      if (frame_start & (fetch_active | fetch_start) & ~keep_running)
        fetch_stopped <= 1'b1;
      else if (fetch_start)
        fetch_stopped <= 1'b0;

      // The fetch before is never the kept row-1 fetch, except when it
      // moves to the older place in the frame-start cycle itself.
      if (fetch_start)
        older_stopped <= fetch_stopped | (frame_start & ~(row0_fetched & run_row1));
      else if (frame_start)
        older_stopped <= 1'b1;

      // Every frame start clears the row-0 state. A row-0 fetch that has not
      // counted for that frame is stopped and counts for no later frame.
      if (frame_start) begin
        row0_written <= 1'b0;
        run_row0 <= 1'b0;
        older_row0 <= 1'b0;
      end else begin
        if (fetch_start)
          run_row0 <= (wait_row[0] == 6'd0);
        if (fetch_end & write_row0)
          row0_written <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    wait_row <= wait_row_next;

    if (fetch_start) begin
      older_slot <= run_slot;
      older_curve_en <= run_curve_en;
      older_count <= request_count[5:0];
      run_slot <= wait_slot;
      run_row1 <= (wait_row[0] == 6'd1);
      run_cols <= start_cols;
      run_curve_en <= start_curve_en;
      run_index <= start_index;
    end else if (conv_state_req & conv_state_gnt) begin
      run_index <= run_index + 11'd1;
    end
  end

  // CURVE PIPELINE CONTROL

  logic temp_valid;                   // temperature held, read entry j
  logic upper_read;                   // read entry j+1
  logic low_ready;                    // entry j in the capture register
  logic diff_stage;                   // entry j+1 in the capture register
  logic product_stage;
  logic merge_stage;
  logic sum_stage;
  logic axi_read_1;
  logic axi_read_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      temp_valid <= 1'b0;
      upper_read <= 1'b0;
      low_ready <= 1'b0;
      diff_stage <= 1'b0;
      product_stage <= 1'b0;
      merge_stage <= 1'b0;
      sum_stage <= 1'b0;
      node_ready <= 1'b0;
      axi_read_1 <= 1'b0;
      axi_read_2 <= 1'b0;
    end else begin
      temp_valid <= conv_state_rvalid;
      upper_read <= temp_valid;
      low_ready <= upper_read;
      diff_stage <= low_ready;
      product_stage <= diff_stage;
      merge_stage <= product_stage;
      sum_stage <= merge_stage;
      if (sum_stage)
        node_ready <= 1'b1;
      else if (write_take)
        node_ready <= 1'b0;
      axi_read_1 <= axi_curve_gnt & ~axi_curve_we;
      axi_read_2 <= axi_read_1;
    end
  end

  // CURVE TABLE PORT

  // The fetch reads entries j and j+1 in the two cycles after a temperature
  // arrives. AXI reads take the cycles left over, AXI writes wait for the
  // whole fetch so that a node row never mixes two table versions.
  logic [15:0] temp;
  logic [6:0]  entry_low;
  logic [6:0]  entry_high;
  logic        fetch_reads;

  assign entry_low = temp[15:9];
  assign entry_high = (entry_low == 7'd127) ? 7'd127 : entry_low + 7'd1;
  assign fetch_reads = temp_valid | upper_read;

  always_comb begin
    axi_curve_gnt = 1'b0;
    if (axi_curve_req & ~rst & ~init_busy) begin
      if (axi_curve_we)
        axi_curve_gnt = ~fetch_active;
      else
        axi_curve_gnt = ~fetch_reads;
    end
  end

  assign curve_ce = fetch_reads | axi_curve_gnt;
  assign curve_we = axi_curve_gnt & axi_curve_we;
  assign curve_addr = temp_valid ? entry_low : (upper_read ? entry_high : axi_curve_index);
  assign curve_wdata = axi_curve_wdata;
  assign axi_curve_rvalid = axi_read_2;

  // CURVE INTERPOLATION

  logic        data_clk;
  logic        data_enable;
  logic [63:0] curve_q;
  logic [8:0]  frac_c;
  logic [47:0] low_gain;
  logic [8:0]  frac_d;
  logic [50:0] diff_e;                // three 17-bit signed differences
  logic [8:0]  frac_e;
  logic [41:0] part_ll;               // three 14-bit products
  logic [38:0] part_lh;               // three 13-bit products
  logic [38:0] part_hl;               // three 13-bit signed products
  logic [32:0] part_hh;               // three signed products, modulo 2^11
  logic [47:0] base_f;
  logic [26:0] merge_low;             // three 9-bit quotients
  logic [47:0] merge_high;
  logic [47:0] node_gain;
  logic [47:0] node_value;

  assign data_enable = conv_state_rvalid | upper_read | low_ready | diff_stage | product_stage | merge_stage
                       | sum_stage | axi_read_1;

  tce_clock_gate u_gate (
    .clk       (clk),
    .enable    (data_enable),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  assign axi_curve_rdata = curve_q;

  // The difference d = g(j+1) - g(j) is split at bit 9 and the fraction f
  // at bit 5, which leaves four products of at most 9 x 5 bits. Then
  // floor(d * f / 512) = d_high * f + floor(d_low * f / 512). The gain lies
  // between g(j) and g(j+1), so the high part is summed modulo 2^16.
  logic [41:0] ll_next;
  logic [38:0] lh_next;
  logic [38:0] hl_next;
  logic [32:0] hh_next;
  logic [26:0] low_next;
  logic [47:0] high_next;

  always_comb begin
    for (int color = 0; color < 3; color++) begin
      logic [8:0]  diff_low;
      logic [7:0]  diff_high;
      logic [17:0] low_sum;
      logic [8:0]  unused_low;
      logic [15:0] hl_wide;
      diff_low = diff_e[17*color +: 9];
      diff_high = diff_e[17*color+9 +: 8];
      ll_next[14*color +: 14] = diff_low * frac_e[4:0];
      lh_next[13*color +: 13] = diff_low * frac_e[8:5];
      hl_next[13*color +: 13] = 13'($signed(diff_high) * $signed({1'b0, frac_e[4:0]}));
      hh_next[11*color +: 11] = 11'($signed(diff_high) * $signed({1'b0, frac_e[8:5]}));

      low_sum = {4'd0, part_ll[14*color +: 14]} + {part_lh[13*color +: 13], 5'd0};
      {low_next[9*color +: 9], unused_low} = low_sum;
      hl_wide = {{3{part_hl[13*color+12]}}, part_hl[13*color +: 13]};
      high_next[16*color +: 16] = base_f[16*color +: 16] + hl_wide + {part_hh[11*color +: 11], 5'd0};

      node_gain[16*color +: 16] = merge_high[16*color +: 16] + {7'd0, merge_low[9*color +: 9]};
    end
  end

  // CURVE_EN is applied at the write, where the fetch of the node is known.
  always_comb begin
    for (int color = 0; color < 3; color++) begin
      node_wr_data[16*color +: 16] = write_curve_en ? node_value[16*color +: 16] : UNITY;
    end
  end

  always_ff @(posedge data_clk) begin
    if (conv_state_rvalid)
      temp <= conv_state_rtemp;

    curve_q <= curve_rdata;
    frac_c <= temp[8:0];

    if (low_ready)
      low_gain <= curve_q[47:0];
    frac_d <= frac_c;

    for (int color = 0; color < 3; color++)
      diff_e[17*color +: 17] <= {1'b0, curve_q[16*color +: 16]} - {1'b0, low_gain[16*color +: 16]};
    frac_e <= frac_d;

    part_ll <= ll_next;
    part_lh <= lh_next;
    part_hl <= hl_next;
    part_hh <= hh_next;
    base_f <= low_gain;

    merge_low <= low_next;
    merge_high <= high_next;

    if (sum_stage)
      node_value <= node_gain;
  end

endmodule

// Unit bench of the gain path, checking every stage-2 gain against the specification formulas.
module tce_gain_path_tb;

  localparam logic [15:0]  UNITY = 16'h4000;
  localparam logic [47:0]  UNITY_NODE = {UNITY, UNITY, UNITY};
  localparam logic [191:0] UNITY_BEAT = {12{UNITY}};
  localparam int ROW_CURRENT = 0;
  localparam int ROW_NEXT0 = 1;
  localparam int ROW_NEXT1 = 2;

  // CLOCK AND UNIT

  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic         rst;
  logic         scan_en;
  logic         init_busy;
  logic [7:0]   init_addr;
  logic [12:0]  cfg_width_px;
  logic [12:0]  cfg_height;
  logic         cfg_curve_en;
  logic         cfg_curve_lock;
  logic         s1_valid;
  logic         s1_frame;
  logic         s1_line;
  logic         s1_active;
  logic [10:0]  s1_x;
  logic [12:0]  s1_y;
  logic [10:0]  cur_width_beats;
  logic [12:0]  cur_height;
  logic [6:0]   cur_cols;
  logic [5:0]   cur_rows;
  logic [12:0]  next_width_px;
  logic [12:0]  next_height;
  logic         conv_state_req;
  logic [10:0]  conv_state_index;
  logic         conv_state_gnt;
  logic         conv_state_rvalid;
  logic [15:0]  conv_state_rtemp;
  logic         axi_curve_req;
  logic         axi_curve_we;
  logic [6:0]   axi_curve_index;
  logic [63:0]  axi_curve_wdata;
  logic         axi_curve_gnt;
  logic         axi_curve_rvalid;
  logic [63:0]  axi_curve_rdata;
  logic         fetch_waiting;
  logic [191:0] gain_s2;

  tce_gain_path u_dut (.*);

  int errors = 0;
  int cycle = 0;

  task automatic report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // INITIALIZATION SWEEP

  always @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_addr <= 8'd0;
    end else if (init_busy) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'd255)
        init_busy <= 1'b0;
    end
  end

  // STAGE 1 MODEL

  // Beat position and frame geometry as the pixel input unit gives them.
  logic pi_valid = 1'b0;
  logic pi_frame = 1'b0;
  logic pi_line = 1'b0;
  int   x_position = 0;
  int   y_position = 0;
  bit   in_frame = 1'b0;
  int   frame_width = 0;
  int   frame_height = 0;
  int   epoch = 0;                    // temperature set, advanced with each frame beat

  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_frame <= 1'b0;
      s1_line <= 1'b0;
      s1_active <= 1'b0;
      in_frame = 1'b0;
    end else begin
      if (init_busy)
        in_frame = 1'b0;
      if (pi_valid) begin
        if (pi_frame) begin
          x_position = 0;
          y_position = 0;
          if (!init_busy)
            in_frame = 1'b1;
          frame_width = int'(next_width_px);
          frame_height = int'(next_height);
          cur_width_beats <= 11'(frame_width / 4);
          cur_height <= 13'(frame_height);
          cur_cols <= 7'(frame_width / 128);
          cur_rows <= 6'((frame_height + 127) / 128);
          epoch <= epoch + 1;
        end else if (pi_line) begin
          x_position = 0;
          y_position = (y_position < 8191) ? y_position + 1 : 8191;
        end else begin
          x_position = (x_position < 2047) ? x_position + 1 : 2047;
        end
      end
      s1_valid <= pi_valid;
      s1_frame <= pi_valid & pi_frame;
      s1_line <= pi_valid & pi_line;
      s1_active <= pi_valid & in_frame & (x_position < frame_width / 4) & (y_position < frame_height);
      // Position is meaningless between beats, so it is scrambled there.
      s1_x <= pi_valid ? 11'(x_position) : 11'($urandom);
      s1_y <= pi_valid ? 13'(y_position) : 13'($urandom);
    end
  end

  // STATE STORE MODEL

  function automatic logic [15:0] temperature(int set, int index);
    logic [31:0] hash;
    hash = 32'(index) * 32'h9E3779B1 + 32'(set) * 32'h85EBCA77 + 32'h01234567;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    if (index % 7 == 3)
      return 16'hFFFF - 16'(hash[1:0]);
    return hash[15:0];
  endfunction

  // Grants come in random cycles with long stalls, as when the solver
  // holds the banks. Read data is valid only with rvalid. Each row reads
  // the temperature set of the frame in which its fetch started, as a row
  // that runs on into the next frame still reads what the solver wrote
  // before. The directed frames from frame 13 on are never refused, so
  // that their fetch timing can be checked to the cycle.
  int          row_epoch [34];
  bit          store_free = 1'b0;
  logic        store_ready = 1'b0;
  int          stall_left = 0;
  logic        grant_1 = 1'b0;
  logic        grant_2 = 1'b0;
  logic [15:0] temp_1;
  logic [15:0] temp_2;
  int          state_reads = 0;

  assign conv_state_gnt = conv_state_req & store_ready;
  assign conv_state_rvalid = grant_2;
  assign conv_state_rtemp = grant_2 ? temp_2 : 16'($urandom);

  always @(posedge clk) begin
    if (conv_state_req & conv_state_gnt) begin
      if (conv_state_index >= 11'd2040)
        report($sformatf("state read of block %0d", conv_state_index));
      temp_1 <= temperature(row_epoch[int'(conv_state_index) / 60], int'(conv_state_index));
      state_reads++;
    end
    grant_1 <= conv_state_req & conv_state_gnt & ~rst;
    grant_2 <= grant_1 & ~rst;
    temp_2 <= temp_1;
    if (store_free) begin
      store_ready <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      store_ready <= 1'b0;
    end else if ($urandom_range(0, 999) < 5) begin
      stall_left = $urandom_range(20, 180);
      store_ready <= 1'b0;
    end else begin
      store_ready <= ($urandom_range(0, 9) < 7);
    end
  end

  // REFERENCE

  typedef struct packed {
    int kind;
    int row;
    int slot;
    int columns;
    bit row0;                         // a row-0 fetch that can still count
    bit stopped;
    bit discard;                      // nodes no longer written after a frame start
    int grants;
    int refused;
    int writes;
    int due;                          // cycle of the first beat of its fetch line
    int due_frame;
    int start;
    int first_request;
    int last_request;
    int first_write;
    int last_write;
    int stop_beat;
  } fetch_t;

  logic [47:0]  row_buffer [4][64];
  logic [47:0]  fetched_row [4][64];  // latest fetch of each slot, entered at its node writes
  logic [63:0]  curve_table [128];
  int           pointer;
  int           row0_slot;
  int           frame_slot;
  bit           row0_written;
  int           row0_write_cycle;
  int           width_copy;
  int           height_copy;
  bit           curve_en_copy;
  bit           curve_en_frame;
  bit           curve_en_last;
  fetch_t       waiting [$];          // oldest first
  fetch_t       flight [$];           // fetches in flight, oldest first
  bit           granted_before;
  int           fetches = 0;
  int           fetched_nodes = 0;
  int           node_writes = 0;
  int           dropped = 0;
  int           discarded_nodes = 0;
  int           overlaps = 0;         // fetches started while the one before still wrote
  int           follow_ons = 0;       // directed fetches that start right after the one before
  int           previous_last_request = -1000;
  int           row0_cuts = 0;          // frame starts during their row-0 fetch
  bit           stop_open;
  bit           stop_row1;
  int           stop_deadline;
  logic [191:0] expected_gain;
  int           expected_x;
  int           expected_y;
  bit           check_enable = 1'b0;
  int           read_cycle [$];
  logic [63:0]  read_data [$];

  function automatic logic [47:0] node_from_curve(int row, int column, bit enable);
    logic [15:0] temp;
    int          entry;
    int          frac;
    logic [47:0] node;
    if (!enable)
      return UNITY_NODE;
    temp = temperature(row_epoch[row], 60 * row + column);
    entry = int'(temp) >> 9;
    frac = int'(temp) % 512;
    for (int color = 0; color < 3; color++) begin
      int low;
      int high;
      low = int'(curve_table[entry][16*color +: 16]);
      high = int'(curve_table[(entry < 127) ? entry + 1 : 127][16*color +: 16]);
      node[16*color +: 16] = 16'(low + (((high - low) * frac) >>> 9));
    end
    return node;
  endfunction

  function automatic int node_gain(int row, int column, int color);
    logic [47:0] node;
    node = row_buffer[(frame_slot + row) % 4][column];
    return int'(node[16*color +: 16]);
  endfunction

  function automatic int vertical_gain(int line, int column, int color);
    int row;
    int frac;
    int upper;
    int lower;
    if (line < 64) begin
      row = 0;
      frac = 0;
    end else begin
      row = (line - 64) / 128;
      frac = (line - 64) % 128;
    end
    if (row >= int'(cur_rows) - 1) begin
      row = int'(cur_rows) - 1;
      frac = 0;
    end
    upper = node_gain(row, column, color);
    lower = (frac == 0) ? upper : node_gain(row + 1, column, color);
    return (128 * upper + (lower - upper) * frac) >>> 7;
  endfunction

  function automatic logic [191:0] beat_reference(int x, int line);
    logic [191:0] gains;
    for (int pixel = 0; pixel < 4; pixel++) begin
      int px;
      int column;
      int frac;
      px = 4 * x + pixel;
      if (px < 64) begin
        column = 0;
        frac = 0;
      end else begin
        column = (px - 64) / 128;
        frac = (px - 64) % 128;
      end
      if (column >= int'(cur_cols) - 1) begin
        column = int'(cur_cols) - 1;
        frac = 0;
      end
      for (int color = 0; color < 3; color++) begin
        int left;
        int right;
        left = vertical_gain(line, column, color);
        right = (frac == 0) ? left : vertical_gain(line, column + 1, color);
        gains[16*(3*pixel+color) +: 16] = 16'((128 * left + (right - left) * frac) >>> 7);
      end
    end
    return gains;
  endfunction

  // The oldest waiting fetch starts: settings of its kind are taken now.
  task automatic model_fetch(bit frame_start);
    fetch_t fetch;
    bit     enable;
    fetch = waiting.pop_front();
    case (fetch.kind)
      ROW_NEXT0: begin
        fetch.row = 0;
        fetch.columns = int'(cfg_width_px) / 128;
        enable = cfg_curve_en;
        width_copy = int'(cfg_width_px);
        height_copy = int'(cfg_height);
        curve_en_copy = cfg_curve_en;
        fetch.row0 = ~frame_start;
        row0_slot = fetch.slot;
      end
      ROW_NEXT1: begin
        fetch.row = 1;
        fetch.columns = width_copy / 128;
        enable = curve_en_copy;
      end
      default: begin
        fetch.columns = int'(cur_cols);
        enable = curve_en_frame;
      end
    endcase
    row_epoch[fetch.row] = epoch;
    for (int column = 0; column < fetch.columns; column++)
      fetched_row[fetch.slot][column] = node_from_curve(fetch.row, column, enable);
    fetch.start = cycle;
    fetch.first_request = -1;
    fetch.first_write = -1;
    if (flight.size() != 0)
      overlaps++;
    flight.push_back(fetch);
    fetches++;
    fetched_nodes += fetch.columns;
  endtask

  function automatic bit requests_done(fetch_t fetch);
    return fetch.stopped || (fetch.grants == fetch.columns);
  endfunction

  always @(posedge clk) begin
    bit line_start;
    bit frame_start;
    bit has_row0;
    bit due;
    bit may_start;
    bit request_expected;
    bit keep;
    int due_kind;
    int due_row;
    int write_slot;
    int write_column;
    int newest;
    if (rst) begin
      pointer = 0;
      row0_slot = 0;
      frame_slot = 0;
      row0_written = 1'b0;
      row0_write_cycle = 0;
      stop_open = 1'b0;
      stop_deadline = -1;
      width_copy = 0;
      height_copy = 0;
      curve_en_copy = 1'b0;
      curve_en_frame = 1'b0;
      curve_en_last = 1'b0;
      waiting.delete();
      flight.delete();
      granted_before = 1'b0;
      for (int row = 0; row < 34; row++)
        row_epoch[row] = 0;
      expected_gain <= UNITY_BEAT;
    end else begin
      // Table port first, so that a fetch starting in this cycle sees the write.
      if (axi_curve_req & axi_curve_gnt) begin
        if (axi_curve_we) begin
          curve_table[axi_curve_index] = axi_curve_wdata;
          if (flight.size() != 0)
            report("curve table write with a fetch in flight");
        end else begin
          read_cycle.push_back(cycle + 2);
          read_data.push_back(curve_table[axi_curve_index]);
        end
      end

      if (init_busy)
        row_buffer[init_addr / 64][init_addr % 64] = UNITY_NODE;

      line_start = s1_valid & s1_active & (s1_x == 11'd0);
      frame_start = line_start & s1_frame;
      due = 1'b0;
      due_kind = ROW_CURRENT;
      due_row = 2;

      // The oldest waiting fetch starts once the one before has made its
      // last request and no older fetch still writes, and it does not follow
      // on while a curve access waits. The state is that of the start of
      // this cycle.
      may_start = (waiting.size() != 0) && !cfg_curve_lock && !init_busy
                  && ((flight.size() == 0) || ((flight.size() == 1) && requests_done(flight[0]) && !axi_curve_req));

      // From the cycle after a frame start, the fetch that ran at the beat
      // makes no more reads, unless it fetches row 1 of a frame that has its
      // row-0 fetch. The window closes with the first read of node row 2.
      if (stop_open && conv_state_req && conv_state_gnt) begin
        if ((conv_state_index >= 11'd120) && (conv_state_index < 11'd180))
          stop_open = 1'b0;
        else if (!(stop_row1 && (conv_state_index >= 11'd60) && (conv_state_index < 11'd120)))
          report($sformatf("state read of block %0d after the frame start", conv_state_index));
      end

      // The stopped fetch ends within 16 cycles of the beat and the row-2
      // fetch starts two cycles later, unless the lock holds it.
      if (stop_deadline >= 0) begin
        if (cfg_curve_lock || (conv_state_req && (conv_state_index == 11'd120)))
          stop_deadline = -1;
        else if (cycle >= stop_deadline) begin
          report("no row-2 request within 18 cycles of the frame start");
          stop_deadline = -1;
        end
      end

      // A frame has its row-0 fetch only if the last node write of that
      // fetch came in a cycle before the one of its pi_frame beat, which is
      // the cycle before frame_start. Without it, rows 0 and 1 go to the two
      // slots from the pointer.
      if (frame_start) begin
        bit row0_running;
        has_row0 = row0_written && (row0_write_cycle <= cycle - 2);
        row0_running = 1'b0;
        foreach (flight[index])
          row0_running |= flight[index].row0;
        if (row0_running || (row0_written && !has_row0))
          row0_cuts++;
        if (has_row0)
          frame_slot = row0_slot;
        else
          frame_slot = pointer;
        curve_en_frame = has_row0 ? curve_en_copy : curve_en_last;
        foreach (flight[index])
          flight[index].row0 = 1'b0;
        row0_written = 1'b0;
        pointer = (frame_slot + 2) % 4;
        stop_open = 1'b1;
        stop_row1 = has_row0;
        stop_deadline = has_row0 ? -1 : cycle + 18;
      end

      // Requests go one every second cycle, for the newest fetch only, and
      // read its row in column order.
      request_expected = 1'b0;
      newest = flight.size() - 1;
      if (flight.size() != 0)
        request_expected = !flight[newest].stopped && (flight[newest].grants < flight[newest].columns)
                           && !granted_before;
      if (conv_state_req !== request_expected) begin
        report($sformatf("state request %b, expected %b", conv_state_req, request_expected));
      end else if (request_expected) begin
        if (conv_state_index !== 11'(60 * flight[newest].row + flight[newest].grants))
          report($sformatf("state request of block %0d, expected %0d", conv_state_index,
                           60 * flight[newest].row + flight[newest].grants));
        if (flight[newest].first_request < 0)
          flight[newest].first_request = cycle;
        if (conv_state_gnt) begin
          flight[newest].grants++;
          flight[newest].last_request = cycle;
        end else begin
          flight[newest].refused++;
        end
      end
      granted_before = conv_state_req & conv_state_gnt;

      // Every node write goes to the slot of the oldest fetch in flight, in
      // column order, with the gains of that fetch. Fetched values enter the
      // row buffer with their node writes, so a stopped fetch leaves the rest
      // of its slot as it was.
      // From the cycle after frame_start, nodes of a fetch that the new
      // frame does not use are counted but never written.
      if (u_dut.u_converter.write_take && !u_dut.node_wr_gnt) begin
        if ((flight.size() == 0) || !flight[0].discard)
          report("node dropped for a fetch that should write it");
        else
          flight[0].writes++;
        discarded_nodes++;
      end
      if (u_dut.node_wr_gnt && (flight.size() != 0) && flight[0].discard)
        report($sformatf("node write to slot %0d after a frame start stopped its fetch", flight[0].slot));
      if (u_dut.node_wr_gnt) begin
        write_slot = int'(u_dut.node_wr_addr[7:6]);
        write_column = int'(u_dut.node_wr_addr[5:0]);
        if (flight.size() == 0) begin
          report($sformatf("node write to slot %0d column %0d with no fetch in flight", write_slot, write_column));
        end else begin
          if ((write_slot != flight[0].slot) || (write_column != flight[0].writes))
            report($sformatf("node write to slot %0d column %0d, expected slot %0d column %0d", write_slot,
                             write_column, flight[0].slot, flight[0].writes));
          else if (u_dut.node_wr_data !== fetched_row[write_slot][write_column])
            report($sformatf("node write to slot %0d column %0d: %h, expected %h", write_slot, write_column,
                             u_dut.node_wr_data, fetched_row[write_slot][write_column]));
          if (flight[0].first_write < 0)
            flight[0].first_write = cycle;
          flight[0].last_write = cycle;
          flight[0].writes++;
        end
        row_buffer[write_slot][write_column] = fetched_row[write_slot][write_column];
        node_writes++;
      end

      // A fetch ends with its last granted node. A row-0 fetch that ends
      // with no frame start since it started counts for the next frame.
      while ((flight.size() != 0) && requests_done(flight[0]) && (flight[0].writes == flight[0].grants)) begin
        fetch_t fetch;
        fetch = flight.pop_front();
        if (fetch.row0) begin
          row0_written = 1'b1;
          row0_write_cycle = cycle;
        end
        // In frame 13 nothing refuses or holds a fetch, so each one makes
        // its first request 3 cycles after its fetch line begins or 2 cycles
        // after the last request of the one before, whichever is later.
        if (fetch.due_frame == 13) begin
          int expected_first;
          expected_first = (fetch.due + 3 > previous_last_request + 2) ? fetch.due + 3 : previous_last_request + 2;
          if (fetch.first_request != expected_first)
            report($sformatf("row %0d fetch: first request in cycle %0d, expected %0d", fetch.row, fetch.first_request,
                             expected_first));
          if (fetch.last_request != fetch.first_request + 2 * fetch.columns - 2)
            report($sformatf("row %0d fetch: last request %0d cycles after the first", fetch.row,
                             fetch.last_request - fetch.first_request));
          if (fetch.first_request == previous_last_request + 2)
            follow_ons++;
        end
        previous_last_request = fetch.last_request;
        $display("FETCH row %0d slot %0d columns %0d due %0d start %0d requests %0d..%0d refused %0d writes %0d..%0d stopped %0d beat %0d",
                 fetch.row, fetch.slot, fetch.columns, fetch.due, fetch.start, fetch.first_request, fetch.last_request,
                 fetch.refused, fetch.first_write, fetch.last_write, fetch.stopped, fetch.stop_beat);
      end

      if (may_start)
        model_fetch(frame_start);

      // A frame start stops the requesting fetch and drops every waiting
      // one, except a row-1 fetch of a frame that has its row-0 fetch.
      if (frame_start) begin
        newest = flight.size() - 1;
        if ((flight.size() != 0) && !(has_row0 && (flight[newest].kind == ROW_NEXT1)) && !requests_done(flight[newest])) begin
          flight[newest].stopped = 1'b1;
          flight[newest].stop_beat = cycle - 1;
        end
        foreach (flight[index])
          if (!(has_row0 && (flight[index].kind == ROW_NEXT1)))
            flight[index].discard = 1'b1;
        keep = has_row0 && (waiting.size() != 0) && (waiting[waiting.size() - 1].kind == ROW_NEXT1);
        while (waiting.size() > (keep ? 1 : 0)) begin
          void'(waiting.pop_front());
          dropped++;
        end
      end

      if (line_start) begin
        if (s1_y == 13'd0) begin
          due = 1'b1;
        end else if ((s1_y % 128 == 64) && (int'(s1_y) / 128 + 2 <= int'(cur_rows))) begin
          due = 1'b1;
          due_row = int'(s1_y) / 128 + 3;
          if (due_row == int'(cur_rows))
            due_kind = ROW_NEXT0;
          else if (due_row == int'(cur_rows) + 1)
            due_kind = ROW_NEXT1;
        end
      end

      // A fetch that falls due waits behind the others. With three waiting,
      // the oldest is dropped and its slot keeps its contents.
      if (due) begin
        fetch_t fetch;
        if (!frame_start)
          stop_open = 1'b0;
        if (waiting.size() == 3) begin
          void'(waiting.pop_front());
          dropped++;
        end
        fetch = '0;
        fetch.kind = due_kind;
        fetch.row = due_row;
        fetch.slot = pointer;
        fetch.due = cycle - 1;
        fetch.due_frame = frame_number;
        fetch.stop_beat = -1;
        waiting.push_back(fetch);
        pointer = (pointer + 1) % 4;
      end

      expected_gain <= (s1_valid & s1_active) ? beat_reference(int'(s1_x), int'(s1_y)) : UNITY_BEAT;
      expected_x <= int'(s1_x);
      expected_y <= int'(s1_y);
      curve_en_last = cfg_curve_en;
    end
    cycle++;
  end

  // CHECKS

  int beats_checked = 0;
  int active_beats = 0;
  int waiting_cycles = 0;
  int reads_checked = 0;

  always @(negedge clk) begin
    if (check_enable) begin
      if (gain_s2 !== expected_gain) begin
        for (int index = 0; index < 12; index++) begin
          if (gain_s2[16*index +: 16] !== expected_gain[16*index +: 16]) begin
            report($sformatf("frame %0d x %0d y %0d subpixel %0d: gain %h, expected %h", epoch - 1, expected_x,
                             expected_y, index, gain_s2[16*index +: 16], expected_gain[16*index +: 16]));
            break;
          end
        end
      end
      beats_checked++;
      if (expected_gain !== UNITY_BEAT)
        active_beats++;

      if (fetch_waiting !== ((waiting.size() != 0) & cfg_curve_lock))
        report($sformatf("fetch_waiting %b, expected %b", fetch_waiting, (waiting.size() != 0) & cfg_curve_lock));
      if (fetch_waiting)
        waiting_cycles++;

      if (next_width_px !== 13'((row0_written && !s1_frame) ? width_copy : int'(cfg_width_px)))
        report($sformatf("next_width_px %0d", next_width_px));
      if (next_height !== 13'((row0_written && !s1_frame) ? height_copy : int'(cfg_height)))
        report($sformatf("next_height %0d", next_height));

      if (axi_curve_rvalid) begin
        if (read_cycle.size() == 0 || read_cycle[0] != cycle) begin
          report("curve read data without a read");
        end else begin
          if (axi_curve_rdata !== read_data[0])
            report($sformatf("curve read %h, expected %h", axi_curve_rdata, read_data[0]));
          void'(read_cycle.pop_front());
          void'(read_data.pop_front());
          reads_checked++;
        end
      end else if (read_cycle.size() != 0 && read_cycle[0] <= cycle) begin
        report("curve read data missing");
        void'(read_cycle.pop_front());
        void'(read_data.pop_front());
      end
    end
  end

  // PIXEL THREAD

  int  frame_number = -1;
  int  line_number = 0;
  bit  table_loaded = 1'b0;
  bit  pixels_done = 1'b0;

  // Lines short_line to short_line + short_count - 1 have short_beats,
  // short_beats + 1 and so on.
  task automatic send_frame(int beats, int lines, int hblank, int vblank, int gap, int short_line, int short_beats,
                            int short_count);
    frame_number++;
    for (int line = 0; line < lines; line++) begin
      int count;
      line_number = line;
      count = beats;
      if ((line >= short_line) && (line < short_line + short_count))
        count = short_beats + line - short_line;
      for (int x = 0; x < count; x++) begin
        pi_valid = 1'b1;
        pi_frame = (line == 0) && (x == 0);
        pi_line = (x == 0);
        @(negedge clk);
        if ((gap > 0) && (x % gap == gap - 1)) begin
          pi_valid = 1'b0;
          pi_frame = 1'b0;
          pi_line = 1'b0;
          @(negedge clk);
        end
      end
      pi_valid = 1'b0;
      pi_frame = 1'b0;
      pi_line = 1'b0;
      repeat (hblank) @(negedge clk);
    end
    repeat (vblank) @(negedge clk);
  endtask

  task automatic pixel_thread();
    // Beats during the sweep and before the first frame pass with unity.
    while (rst)
      @(negedge clk);
    repeat (30) @(negedge clk);
    send_frame(20, 2, 3, 5, 0, -1, 0, 0);
    while (!table_loaded) begin
      pi_valid = ($urandom_range(0, 3) == 0);
      @(negedge clk);
    end
    pi_valid = 1'b0;
    frame_number = -1;

    send_frame(64, 385, 0, 0, 0, -1, 0, 0);
    send_frame(128, 448, 5, 0, 13, -1, 0, 0);
    send_frame(64, 385, 0, 0, 0, 30, 16, 8);
    send_frame(64, 151, 0, 0, 0, -1, 0, 0);
    send_frame(128, 448, 0, 30, 0, -1, 0, 0);
    send_frame(70, 387, 3, 0, 0, 10, 40, 1);
    send_frame(64, 500, 0, 0, 7, 20, 18, 1);
    send_frame(64, 250, 0, 0, 0, -1, 0, 0);
    send_frame(128, 448, 0, 0, 0, -1, 0, 0);
    send_frame(32, 250, 0, 0, 0, -1, 0, 0);
    send_frame(1920, 385, 0, 0, 0, -1, 0, 0);
    send_frame(64, 193, 0, 0, 0, 192, 4, 1);
    send_frame(128, 448, 0, 0, 0, -1, 0, 0);
    store_free = 1'b1;
    send_frame(1, 420, 0, 0, 0, -1, 0, 0);
    send_frame(1, 500, 0, 0, 0, 330, 1920, 1);
    send_frame(1, 385, 0, 0, 0, 100, 1920, 1);
    send_frame(1, 321, 0, 0, 0, 320, 20, 1);
    send_frame(1, 600, 0, 0, 0, 200, 1920, 1);
    repeat (50) @(negedge clk);
    pixels_done = 1'b1;
  endtask

  // Frame 4 starts without its row-0 fetch, so it takes CURVE_EN as it was
  // with pi_frame. The value flips for two cycles while that beat is in
  // stage 1.
  bit flipped = 1'b0;

  always @(negedge clk) begin
    if (s1_valid & s1_frame & (frame_number == 4) & ~flipped) begin
      flipped = 1'b1;
      cfg_curve_en = ~cfg_curve_en;
      repeat (2) @(negedge clk);
      cfg_curve_en = ~cfg_curve_en;
    end
  end

  // Frame 9 ends between its row-0 and row-1 fetch lines with the row-0
  // fetch held by the lock. Clearing the lock while the frame-10 beat is in
  // stage 1 starts that fetch in the frame-beat cycle, too late for frame 10.
  // The lock changes after the checks of that edge.
  always @(negedge clk) begin
    if (s1_valid & s1_frame & (frame_number == 10) & cfg_curve_lock) begin
      #0.2;
      cfg_curve_lock = 1'b0;
    end
  end

  // Frame 11 ends four beats into its row-0 fetch line, two cycles after
  // that fetch has started, so frame 12 starts without its row-0 fetch.

  // Frames 13 to 15 are 7680 x 385 with lines of one beat. In frame 13 the
  // fetches of rows 2 and 3 fall due 64 cycles apart and the row-0 fetch
  // 128 cycles after that, so each waits for the one before. Frame 13 ends
  // while its row-1 fetch runs, and in frame 14 rows 2 and 3 wait behind
  // it. Line 330 of frame 14 and line 100 of frame 15 cover the whole width.
  // CURVE_LOCK is held from line 30 of frame 15 into line 320 of frame 16.
  // Frame 16 starts with three fetches waiting and drops them, and its own
  // row-1 fetch drops its waiting row-2 fetch. Frame 16 ends 20 beats into
  // line 320, so frame 17 starts while the row-3 fetch makes its requests,
  // and it drops the two fetches behind that one. No frame uses a row that
  // lands late, because the interpolator takes line-start gains ahead.

  // AXI THREAD

  int longest_wait = 0;

  task automatic curve_access(bit write, int index, logic [63:0] data);
    int waited;
    axi_curve_req = 1'b1;
    axi_curve_we = write;
    axi_curve_index = 7'(index);
    axi_curve_wdata = data;
    waited = 0;
    #0.1;
    while (!axi_curve_gnt) begin
      @(negedge clk);
      #0.1;
      waited++;
    end
    if (waited > longest_wait)
      longest_wait = waited;
    if (waited > 256)
      report($sformatf("curve access waited %0d cycles", waited));
    @(negedge clk);
    axi_curve_req = 1'b0;
    axi_curve_we = 1'($urandom);
    axi_curve_index = 7'($urandom);
    axi_curve_wdata = {$urandom, $urandom};
  endtask

  function automatic bit reached(int frame, int line);
    return (frame_number > frame) || ((frame_number == frame) && (line_number >= line));
  endfunction

  task automatic reads_until(int frame, int line);
    while (!reached(frame, line) && !pixels_done) begin
      curve_access(1'b0, $urandom_range(0, 127), 64'd0);
      repeat ($urandom_range(0, 40)) @(negedge clk);
    end
  endtask

  task automatic axi_thread();
    while (rst || init_busy)
      @(negedge clk);
    @(negedge clk);

    // Table load, then reads of it
    for (int entry = 0; entry < 128; entry++)
      curve_access(1'b1, entry, {$urandom, $urandom});
    for (int count = 0; count < 20; count++)
      curve_access(1'b0, $urandom_range(0, 127), 64'd0);
    cfg_curve_en = 1'b1;
    table_loaded = 1'b1;
    while (frame_number < 0)
      @(negedge clk);

    // Frame 1 takes 512 x 448, copied at the row-0 fetch on line 192
    reads_until(0, 150);
    cfg_width_px = 13'd512;
    cfg_height = 13'd448;

    // Locked table update across the row-3 fetch of frame 1
    reads_until(1, 30);
    cfg_curve_lock = 1'b1;
    for (int entry = 0; entry < 128; entry++)
      curve_access(1'b1, entry, {$urandom, $urandom});
    reads_until(1, 100);
    cfg_curve_lock = 1'b0;
    reads_until(1, 150);
    cfg_width_px = 13'd256;
    cfg_height = 13'd385;

    // Settings written after the copy must not reach frame 2
    reads_until(1, 250);
    cfg_width_px = 13'd1024;
    cfg_height = 13'd600;
    reads_until(2, 20);
    cfg_width_px = 13'd256;
    cfg_height = 13'd385;

    // Writes to the entries that the row-3 fetch of frame 2 reads, from its
    // fetch line on, must wait for the fetch
    reads_until(2, 60);
    while (!reached(2, 64))
      @(negedge clk);
    for (int count = 0; count < 3; count++) begin
      for (int column = 0; column < 2; column++) begin
        int entry;
        entry = int'(temperature(epoch, 180 + column)) >> 9;
        curve_access(1'b1, entry, {$urandom, $urandom});
        curve_access(1'b1, (entry < 127) ? entry + 1 : 127, {$urandom, $urandom});
      end
    end

    // Frame 3 ends early, so frame 4 takes the live settings
    reads_until(3, 120);
    cfg_width_px = 13'd512;
    cfg_height = 13'd448;

    // Curve enable off for frame 5, which is 256 x 385
    reads_until(4, 100);
    cfg_curve_en = 1'b0;
    reads_until(4, 150);
    cfg_width_px = 13'd256;
    cfg_height = 13'd385;

    // On again for frame 6, 256 x 500, and off before that frame starts,
    // which must keep the copy
    reads_until(5, 100);
    cfg_curve_en = 1'b1;
    cfg_height = 13'd500;
    reads_until(5, 250);
    cfg_curve_en = 1'b0;
    reads_until(6, 100);
    cfg_curve_en = 1'b1;

    // Frame 7 ends between its row-0 and row-1 fetches for frame 8
    reads_until(7, 100);
    cfg_width_px = 13'd512;
    cfg_height = 13'd448;

    // A lock held past two fetch lines of frame 8: the row-0 fetch for
    // frame 9 replaces the waiting row-3 fetch, whose slot keeps its contents
    reads_until(8, 50);
    cfg_curve_lock = 1'b1;

    // One column, then the full width
    reads_until(8, 100);
    cfg_width_px = 13'd128;
    cfg_height = 13'd385;
    reads_until(8, 200);
    cfg_curve_lock = 1'b0;
    reads_until(9, 100);
    cfg_width_px = 13'd7680;
    reads_until(9, 180);
    cfg_curve_lock = 1'b1;

    // Frame 10 started without its row-0 fetch, so the live width shows
    reads_until(10, 100);
    cfg_width_px = 13'd512;
    cfg_height = 13'd448;

    // Frames 13 on, copied at the row-0 fetch on line 192 of frame 12
    reads_until(12, 100);
    cfg_width_px = 13'd7680;
    cfg_height = 13'd385;

    // No curve access during frame 13, whose fetch timing is checked
    reads_until(12, 440);
    while (!reached(14, 0))
      @(negedge clk);

    // Lock across three fetch lines and a frame start
    reads_until(14, 400);
    while (!reached(15, 30))
      @(negedge clk);
    cfg_curve_lock = 1'b1;
    reads_until(16, 300);
    while (!reached(16, 320))
      @(negedge clk);
    repeat (6) @(negedge clk);
    cfg_curve_lock = 1'b0;
    reads_until(99, 0);
  endtask

  // RUN

  initial begin
    rst = 1'b1;
    scan_en = 1'b0;
    cfg_width_px = 13'd256;
    cfg_height = 13'd385;
    cfg_curve_en = 1'b0;
    cfg_curve_lock = 1'b0;
    axi_curve_req = 1'b0;
    axi_curve_we = 1'b0;
    axi_curve_index = 7'd0;
    axi_curve_wdata = 64'd0;
    cur_width_beats = 11'd0;
    cur_height = 13'd0;
    cur_cols = 7'd1;
    cur_rows = 6'd4;
    s1_x = 11'd0;
    s1_y = 13'd0;
    repeat (20) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check_enable = 1'b1;

    fork
      pixel_thread();
      axi_thread();
    join

    $display("beats %0d, active %0d, fetches %0d, nodes %0d, node writes %0d, state reads %0d, curve reads %0d",
             beats_checked, active_beats, fetches, fetched_nodes, node_writes, state_reads, reads_checked);
    $display("fetch waiting for %0d cycles, longest curve access wait %0d cycles", waiting_cycles, longest_wait);
    $display("dropped %0d, nodes dropped %0d, started while the one before wrote %0d, directed follow-ons %0d",
             dropped, discarded_nodes, overlaps, follow_ons);
    if (fetches != 61)
      report($sformatf("%0d fetches, expected 61", fetches));
    if (dropped != 6)
      report($sformatf("%0d waiting fetches dropped, expected 6", dropped));
    if (follow_ons != 3)
      report($sformatf("%0d fetches of frame 13 follow on, expected 3", follow_ons));
    if (row0_cuts != 1)
      report($sformatf("%0d frame starts during a row-0 fetch, expected 1", row0_cuts));
    if (state_reads != node_writes + discarded_nodes)
      report($sformatf("%0d state reads for %0d node writes and %0d dropped nodes", state_reads, node_writes,
                       discarded_nodes));
    if (discarded_nodes == 0)
      report("no node of a stopped fetch was dropped");
    if (waiting_cycles == 0)
      report("no fetch waited for the lock");
    if (errors == 0)
      $display("tce_gain_path_tb: PASS");
    else
      $display("tce_gain_path_tb: FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #8000000;
    $display("tce_gain_path_tb: FAIL on the watchdog");
    $finish;
  end

endmodule

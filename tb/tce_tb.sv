// Top-level testbench of tce that plays one bench run and checks every output beat and AXI response.
`timescale 1ns/1ps

module tce_tb;

  localparam int LATENCY = 5;
  localparam int MAX_ERRORS = 10;
  localparam int RESET_DELAY = 4;          // edges from the first sampled reset level to its effect at the ports
  localparam int SWEEP_CYCLES = 256;
  localparam int SETTLE_CYCLES = 8;        // core cycles after a core reset before beats are checked again
  localparam int FRAME_AFTER_RESET = 272;  // core cycles after a core reset before a frame start counts
  localparam int WINDOW_LIMIT = 256;       // clk_core cycles from acceptance to a window response
  localparam int HANDSHAKE_LIMIT = 4096;   // clk_axi cycles
  localparam int READY_POLLS = 64;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_axi = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_axi_n = 1'b0;
  logic         pi_valid = 1'b0;
  logic         pi_frame = 1'b0;
  logic         pi_line = 1'b0;
  logic [119:0] pi_data = '0;
  wire          po_valid;
  wire          po_frame;
  wire          po_line;
  wire  [119:0] po_data;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [15:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [15:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          irq;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  tce dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .pi_valid      (pi_valid),
    .pi_frame      (pi_frame),
    .pi_line       (pi_line),
    .pi_data       (pi_data),
    .po_valid      (po_valid),
    .po_frame      (po_frame),
    .po_line       (po_line),
    .po_data       (po_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS

  // Both clocks change in one process and one time step, so that clk_axi never rises a delta after clk_core.
  real period_ns = 0.952;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // VERDICT
  int errors = 0;
  bit finished = 1'b0;
  longint core_cycle = 0;                  // clk_core edges so far
  longint axi_cycle = 0;                   // clk_axi edges so far

  int     sustained_frame = -1;            // frame of the open window
  longint sustained_first = 0;
  longint sustained_last = 0;
  longint sustained_base = 0;
  longint sustained_end = 0;
  longint sustained_beats = 0;             // closed windows
  longint sustained_cycles = 0;
  longint output_beats = 0;
  longint first_input_cycle = -1;
  longint first_output_cycle = -1;

  // Each frame without blanking gives a window from its first to its last output beat.
  function automatic void close_window();
    if (sustained_frame < 0)
      return;
    sustained_beats += sustained_end - sustained_base;
    sustained_cycles += sustained_last - sustained_first + 1;
    sustained_frame = -1;
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (first_input_cycle >= 0 && first_output_cycle >= 0)
      $display("FIGURE latency_cycles %0d", first_output_cycle - first_input_cycle);
    close_window();
    if (sustained_cycles > 0)
      $display("FIGURE pixels_per_cycle %.4f", 4.0 * real'(sustained_beats) / real'(sustained_cycles));
    $display("%0d core cycles, %0d output beats, %0d errors", core_cycle, output_beats, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report_error(input string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at core cycle %0d: %s", core_cycle, text);
    if (errors == MAX_ERRORS) begin
      $display("stopping after %0d errors", MAX_ERRORS);
      finish_bench();
    end
  endfunction

  // COMMANDS
  typedef struct packed {
    bit idle;
    int width;
    int height;
    int hblank;
    int vblank;
    int gap;
    int pattern;
    int seed;
    int short_line;                        // sent one beat short, -1 for none
    int first_range;                       // line counts in range_first[] and the queues beside it
    int range_count;
    int cycles;
  } pixel_command_t;

  typedef enum int {WRITE, READ, READ_WRITE, RESET_CORE, RESET_AXI, RESET_READ, RESET_WRITE} axi_kind_t;

  typedef struct packed {
    axi_kind_t   kind;
    int          frame;
    int          line;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;                     // MASK of a read, STRB of a write
    logic [1:0]  response;
    logic [15:0] write_address;            // write half of a readwrite
    logic [31:0] write_data;
    logic [3:0]  write_strobes;
    logic [1:0]  write_expected;
    int          cycles;
    int          delay;                    // core cycles from a window access to its core reset
    int          source_line;
  } axi_command_t;

  pixel_command_t pixel_commands[$];
  int             range_first[$];
  int             range_last[$];
  int             range_beats[$];
  axi_command_t   axi_commands[$];
  bit             frame_sustained[$];      // no blanking and no gaps
  longint         cycle_limit = 200000;

  string test_name;
  string case_folder;

  // A line in several ranges takes the count of the last one given.
  function automatic int line_beats(input pixel_command_t command, input int y);
    int beats = command.width / 4 - int'(y == command.short_line);
    for (int r = command.first_range; r < command.first_range + command.range_count; r++)
      if (y >= range_first[r] && y <= range_last[r])
        beats = range_beats[r];
    return beats;
  endfunction

  function automatic int parse_response(input string word);
    int value;
    if (word == "OKAY")
      return 0;
    if (word == "SLVERR")
      return 2;
    if ($sscanf(word, "%d", value) != 1)
      return -1;
    return value;
  endfunction

  task automatic load_commands(input string path);
    int file;
    int number = 0;
    int count;
    string text, word, response, write_text;
    pixel_command_t pixel;
    axi_command_t access;
    int frame, line, cycles, delay, short_line;
    int first, last, beats;
    int pending_ranges = 0;
    logic [31:0] address, data, mask, write_address, write_data, write_strobes;
    longint pixel_cycles = 0;
    longint other_cycles = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error({"cannot open ", path});
      return;
    end
    while ($fgets(text, file) != 0) begin
      number++;
      if ($sscanf(text, "%s", word) != 1 || word.getc(0) == 8'h23)
        continue;
      pixel = '0;
      access = '0;
      access.source_line = number;
      if (pending_ranges > 0 && word != "frame" && word != "beats") begin
        report_error($sformatf("%s line %0d: beats commands must be followed by their frame", path, number));
        pending_ranges = 0;
      end
      // Line counts of the next frame: lines FIRST to LAST have COUNT beats.
      if (word == "beats") begin
        if ($sscanf(text, "%s %d %d %d", word, first, last, beats) != 4 || first < 0 || last < first || beats < 1) begin
          report_error($sformatf("%s line %0d: bad beats command", path, number));
          continue;
        end
        range_first.push_back(first);
        range_last.push_back(last);
        range_beats.push_back(beats);
        pending_ranges++;
      end else if (word == "frame") begin
        count = $sscanf(text, "%s %d %d %d %d %d %d %d", word, pixel.width, pixel.height, pixel.hblank,
                        pixel.vblank, pixel.gap, pixel.pattern, pixel.seed);
        pixel.short_line = -1;
        if ($sscanf(text, "%s %d %d %d %d %d %d %d %d", word, pixel.width, pixel.height, pixel.hblank,
                    pixel.vblank, pixel.gap, pixel.pattern, pixel.seed, short_line) == 9)
          pixel.short_line = short_line;
        pixel.first_range = range_first.size() - pending_ranges;
        pixel.range_count = pending_ranges;
        pending_ranges = 0;
        if (count != 8 || pixel.width < 4 || pixel.width % 4 != 0 || pixel.height < 1
            || pixel.hblank < 0 || pixel.vblank < 0 || pixel.gap < 0) begin
          report_error($sformatf("%s line %0d: bad frame command", path, number));
          continue;
        end
        pixel_commands.push_back(pixel);
        frame_sustained.push_back(pixel.hblank == 0 && pixel.vblank == 0 && pixel.gap == 0);
        for (int y = 0; y < pixel.height; y++) begin
          beats = line_beats(pixel, y);
          pixel_cycles += beats + pixel.hblank + (pixel.gap > 0 ? beats / pixel.gap : 0);
        end
        pixel_cycles += pixel.vblank;
      end else if (word == "idle") begin
        pixel.idle = 1'b1;
        if ($sscanf(text, "%s %d", word, pixel.cycles) != 2 || pixel.cycles < 0) begin
          report_error($sformatf("%s line %0d: bad idle command", path, number));
          continue;
        end
        pixel_commands.push_back(pixel);
        pixel_cycles += pixel.cycles;
      end else if (word == "write" || word == "read") begin
        access.kind = (word == "write") ? WRITE : READ;
        count = $sscanf(text, "%s %d %d %h %h %h %s", word, frame, line, address, data, mask, response);
        access.frame = frame;
        access.line = line;
        access.address = address[15:0];
        access.data = data;
        access.mask = mask;
        access.response = 2'(parse_response(response));
        if (count != 7 || parse_response(response) != 0 && parse_response(response) != 2) begin
          report_error($sformatf("%s line %0d: bad %s command", path, number, word));
          continue;
        end
        axi_commands.push_back(access);
        other_cycles += 600;
      end else if (word == "readwrite") begin
        access.kind = READ_WRITE;
        count = $sscanf(text, "%s %d %d %h %h %h %s %h %h %h %s", word, frame, line, address, data, mask, response,
                        write_address, write_data, write_strobes, write_text);
        access.frame = frame;
        access.line = line;
        access.address = address[15:0];
        access.data = data;
        access.mask = mask;
        access.response = 2'(parse_response(response));
        access.write_address = write_address[15:0];
        access.write_data = write_data;
        access.write_strobes = write_strobes[3:0];
        access.write_expected = 2'(parse_response(write_text));
        if (count != 11 || parse_response(response) != 0 && parse_response(response) != 2
            || parse_response(write_text) != 0 && parse_response(write_text) != 2) begin
          report_error($sformatf("%s line %0d: bad readwrite command", path, number));
          continue;
        end
        axi_commands.push_back(access);
        other_cycles += 1200;
      end else if (word == "reset_core" || word == "reset_axi") begin
        access.kind = (word == "reset_core") ? RESET_CORE : RESET_AXI;
        count = $sscanf(text, "%s %d %d %d", word, frame, line, cycles);
        access.frame = frame;
        access.line = line;
        access.cycles = cycles;
        if (count != 4 || cycles < 1) begin
          report_error($sformatf("%s line %0d: bad %s command", path, number, word));
          continue;
        end
        axi_commands.push_back(access);
        other_cycles += access.cycles + 2 * SWEEP_CYCLES;
      end else if (word == "reset_core_read" || word == "reset_core_write") begin
        access.kind = (word == "reset_core_read") ? RESET_READ : RESET_WRITE;
        if (access.kind == RESET_READ)
          count = $sscanf(text, "%s %d %d %d %d %h", word, frame, line, cycles, delay, address);
        else
          count = $sscanf(text, "%s %d %d %d %d %h %h %h", word, frame, line, cycles, delay, address, data, mask);
        access.frame = frame;
        access.line = line;
        access.cycles = cycles;
        access.delay = delay;
        access.address = address[15:0];
        access.data = data;
        access.mask = mask;
        if (count != ((access.kind == RESET_READ) ? 6 : 8) || cycles < 1 || delay < 0) begin
          report_error($sformatf("%s line %0d: bad %s command", path, number, word));
          continue;
        end
        axi_commands.push_back(access);
        other_cycles += 600 + access.cycles + 2 * SWEEP_CYCLES;
      end else begin
        report_error($sformatf("%s line %0d: unknown command %s", path, number, word));
      end
    end
    $fclose(file);
    if (pending_ranges > 0)
      report_error($sformatf("%s: the last beats command has no frame", path));
    cycle_limit = core_cycle + 20000 + pixel_cycles + pixel_cycles / 10 + other_cycles;
  endtask

  // EXPECTED GEOMETRY AND NODE GAINS
  int          expect_width[$];
  int          expect_height[$];
  bit          expect_check[$];
  int          expect_offset[$];
  logic [47:0] node_gains[$];

  task automatic load_expected(input string path);
    int file;
    int number = 0;
    int index, width, height, check, rows, columns;
    string text, word;
    logic [47:0] gain;
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error({"cannot open ", path});
      return;
    end
    while ($fgets(text, file) != 0) begin
      number++;
      if ($sscanf(text, "%s", word) != 1 || word.getc(0) == 8'h23)
        continue;
      if (word != "frame" || $sscanf(text, "%s %d %d %d %d", word, index, width, height, check) != 5
          || index != expect_width.size() || width < 128 || width % 128 != 0 || height < 1) begin
        report_error($sformatf("%s line %0d: expected 'frame %0d W H CHECK'", path, number, expect_width.size()));
        break;
      end
      expect_width.push_back(width);
      expect_height.push_back(height);
      expect_check.push_back(check != 0);
      expect_offset.push_back(node_gains.size());
      if (check == 0)
        continue;
      rows = (height + 127) / 128;
      columns = width / 128;
      for (int n = 0; n < rows * columns; n++) begin
        number++;
        if ($fgets(text, file) == 0 || $sscanf(text, "%h", gain) != 1) begin
          report_error($sformatf("%s line %0d: frame %0d needs %0d node gains", path, number, index, rows * columns));
          break;
        end
        node_gains.push_back(gain);
      end
    end
    $fclose(file);
    if (expect_width.size() != frame_sustained.size())
      report_error($sformatf("%s lists %0d frames, the commands send %0d", path, expect_width.size(), frame_sustained.size()));
  endtask

  // TEST IMAGES
  function automatic logic [9:0] pixel_code(input int pattern, input int seed, input int px, input int y, input int j);
    int unsigned h;
    case (pattern)
      0: return 10'(seed);
      1: begin
        h = int'(px) * 32'h9E3779B1 + int'(y) * 32'h85EBCA77 + int'(j) * 32'hC2B2AE3D + int'(seed) * 32'h27D4EB2F;
        h ^= h >> 15;
        h *= 32'h2C1B3C6D;
        h ^= h >> 12;
        return 10'(h);
      end
      2: return ((y >> 7) == ((seed >> 6) & 63) && (px >> 7) == (seed & 63)) ? 10'd1023 : 10'd64;
      4: return 10'(150 + 131 * (y >> 7) + 17 * (px >> 7) + 389 * seed);
      default: return 10'(px + 2 * y + 341 * j);
    endcase
  endfunction

  function automatic logic [119:0] pattern_beat(input int pattern, input int seed, input int x, input int y);
    logic [119:0] beat;
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 3; j++)
        beat[30 * k + 10 * j +: 10] = pixel_code(pattern, seed, 4 * x + k, y, j);
    return beat;
  endfunction

  // PIXEL THREAD
  longint       progress = 0;              // (frame + 1) << 16 | line of the latest line begun
  bit           pixel_done = 1'b0;
  bit           axi_done = 1'b0;
  logic [31:0]  noise = 32'h1234_5678;

  // Idle cycles carry changing data and marks, so that an output that leaks them is caught.
  task automatic idle_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      noise = noise * 32'd1664525 + 32'd1013904223;
      pi_valid = 1'b0;
      pi_frame = noise[31];
      pi_line = noise[30];
      pi_data = {noise[23:0], noise ^ 32'h5A5A_A5A5, ~noise, noise * 32'd3};
    end
  endtask

  task automatic send_frame(input int index, input pixel_command_t command);
    int beats;
    for (int y = 0; y < command.height; y++) begin
      beats = line_beats(command, y);
      for (int x = 0; x < beats; x++) begin
        @(negedge clk_core);
        pi_valid = 1'b1;
        pi_frame = (x == 0 && y == 0);
        pi_line = (x == 0);
        pi_data = pattern_beat(command.pattern, command.seed, x, y);
        if (x == 0)
          progress = (longint'(index + 1) << 16) | longint'(y);
        if (command.gap > 0 && (x + 1) % command.gap == 0 && x + 1 < beats)
          idle_cycles(1);
      end
      idle_cycles(command.hblank);
    end
    idle_cycles(command.vblank);
  endtask

  task automatic pixel_thread();
    int index = 0;
    foreach (pixel_commands[i]) begin
      if (pixel_commands[i].idle) begin
        idle_cycles(pixel_commands[i].cycles);
      end else begin
        send_frame(index, pixel_commands[i]);
        index++;
      end
    end
    idle_cycles(1);
    pixel_done = 1'b1;
  endtask

  // RESETS
  int core_reset_left = 24;                // clk_core cycles of reset still to apply
  int axi_reset_left = 24;
  bit ready_confirmed = 1'b0;              // STATUS.READY read as 1 since the last core reset

  // Requests are made at a rising edge and applied at the falling edges that follow.
  always @(negedge clk_core) begin
    rst_core_n = (core_reset_left == 0);
    rst_axi_n = (axi_reset_left == 0);
    if (core_reset_left > 0)
      core_reset_left--;
    if (axi_reset_left > 0)
      axi_reset_left--;
  end

  // REGISTER MODEL
  localparam logic [31:0] ID_VALUE = 32'h5443_4501;

  logic [31:0] register_value [64];
  bit          register_known [64];
  logic [63:0] curve_entry [128];
  bit          curve_known [128];
  logic [63:0] curve_staging = '0;
  longint      irq_enable_since = 0;       // clk_axi edge from which IRQ_ENABLE holds its model value

  function automatic logic [31:0] named_bits(input logic [15:0] address);
    if (address[15:8] != 0)
      return 32'h0;
    case (address[7:2])
      6'd0: return 32'hFFFF_FFFF;
      6'd1, 6'd2: return 32'h3;
      6'd3, 6'd4: return 32'h1;
      6'd5: return 32'hFFFF;
      6'd8, 6'd9: return 32'h1FFF;
      6'd10: return 32'hFF_FFFF;
      6'd12, 6'd13, 6'd14: return 32'hFFFF_FFFF;
      6'd15, 6'd16, 6'd17, 6'd18: return 32'hFFFF;
      default: begin
        if (address[7:2] >= 6'd32 && address[7:2] < 6'd48)
          return 32'hFFFF;
        if (address[7:2] >= 6'd48)
          return 32'h3F3F;
        return 32'h0;
      end
    endcase
  endfunction

  function automatic bit is_curve(input logic [15:0] address);
    return address >= 16'h1000 && address <= 16'h13FF;
  endfunction

  function automatic bit is_state(input logic [15:0] address);
    return address >= 16'h4000 && address <= 16'h7FFF;
  endfunction

  function automatic bit is_read_only(input logic [15:0] address);
    return address[15:8] == 0 && (address[7:2] == 6'd0 || address[7:2] == 6'd2 || address[7:2] == 6'd5);
  endfunction

  function automatic logic [1:0] read_response(input logic [15:0] address);
    return (named_bits(address) != 0 || is_curve(address) || is_state(address)) ? OKAY : SLVERR;
  endfunction

  function automatic logic [1:0] write_response(input logic [15:0] address);
    if (is_curve(address))
      return OKAY;
    return (named_bits(address) != 0 && !is_read_only(address)) ? OKAY : SLVERR;
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strobes);
    return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
  endfunction

  function automatic void register_reset();
    for (int i = 0; i < 64; i++) begin
      register_value[i] = 32'h0;
      register_known[i] = 1'b1;
    end
    register_value[0] = ID_VALUE;
    register_value[8] = 32'd7680;
    register_value[9] = 32'd4320;
    register_value[10] = 32'h00A0_6080;
    register_value[17] = 32'h3200;
    register_known[2] = 1'b0;              // STATUS
    register_known[3] = 1'b0;              // IRQ_STATUS
    register_known[5] = 1'b0;              // FRAME_COUNT
    curve_staging = '0;
    irq_enable_since = axi_cycle + 2 * RESET_DELAY;
  endfunction

  // Unnamed bits written as 1 inside a geometry write leave the outcome open, so the model forgets the value.
  function automatic void register_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes);
    int index = address[7:2];
    int j = address[9:3];
    logic [31:0] bytes = byte_mask(strobes);
    logic [31:0] named = named_bits(address);
    logic [31:0] merged;
    bit whole = ((bytes & named) == named);
    bit in_range;
    if (is_curve(address)) begin
      if (address[2] == 1'b0) begin
        curve_staging[31:0] = (curve_staging[31:0] & ~bytes) | (data & bytes);
      end else begin
        curve_staging[63:32] = (curve_staging[63:32] & ~bytes) | (data & bytes);
        curve_entry[j] = curve_staging;
        curve_known[j] = 1'b1;
      end
      return;
    end
    if (named == 0 || is_read_only(address) || index == 3)
      return;
    merged = ((register_value[index] & ~bytes) | (data & bytes)) & named;
    if (!register_known[index] && !whole)
      return;
    if (index == 8 || index == 9) begin
      in_range = (index == 8) ? (merged % 128 == 0 && merged >= 128 && merged <= 7680) : (merged >= 385 && merged <= 4352);
      if ((data & bytes & ~named) != 0) begin
        register_known[index] = 1'b0;
      end else if (in_range) begin
        register_value[index] = merged;
        register_known[index] = 1'b1;
      end
      return;
    end
    register_value[index] = merged;
    register_known[index] = 1'b1;
  endfunction

  // Returns whether the model knows the whole word, and the word in expected.
  function automatic bit register_read(input logic [15:0] address, output logic [31:0] expected);
    int j = address[9:3];
    expected = 32'h0;
    if (is_curve(address)) begin
      expected = address[2] ? curve_entry[j][63:32] : curve_entry[j][31:0];
      return curve_known[j];
    end
    if (named_bits(address) == 0 || is_state(address))
      return 1'b0;
    expected = register_value[address[7:2]];
    return register_known[address[7:2]];
  endfunction

  initial begin
    for (int j = 0; j < 128; j++)
      curve_known[j] = 1'b0;
    register_reset();
  end

  // AXI HANDSHAKES

  // Sampled at each clk_axi edge for the master, which reads them at the following clk_core falling edge.
  bit          aw_taken, w_taken, b_taken, ar_taken, r_taken;
  bit          b_seen, r_seen;
  logic [1:0]  b_response, r_response;
  logic [31:0] r_data;
  bit          irq_check_due = 1'b0;

  int          axi_low_edges = 0;
  int          axi_high_edges = 0;
  int          core_low_axi_edges = 0;
  int          core_high_axi_edges = 0;
  bit          core_reset_took = 1'b0;
  int          writes_outstanding = 0;
  int          reads_outstanding = 0;
  bit          aw_held = 1'b0;
  bit          w_held = 1'b0;
  bit          b_waiting = 1'b0;
  bit          r_waiting = 1'b0;
  logic [1:0]  b_waiting_response;
  logic [1:0]  r_waiting_response;
  logic [31:0] r_waiting_data;

  always @(posedge clk_axi) begin
    axi_cycle++;

    if (rst_axi_n) begin
      axi_high_edges++;
      axi_low_edges = 0;
    end else begin
      axi_low_edges++;
      axi_high_edges = 0;
    end
    if (rst_core_n) begin
      if (core_low_axi_edges > 0)
        core_reset_took = core_low_axi_edges > RESET_DELAY;
      core_high_axi_edges++;
      core_low_axi_edges = 0;
    end else begin
      core_low_axi_edges++;
      core_high_axi_edges = 0;
    end

    aw_taken = s_axi_awvalid && s_axi_awready;
    w_taken = s_axi_wvalid && s_axi_wready;
    ar_taken = s_axi_arvalid && s_axi_arready;
    b_seen = s_axi_bvalid;
    r_seen = s_axi_rvalid;
    b_taken = s_axi_bvalid && s_axi_bready;
    r_taken = s_axi_rvalid && s_axi_rready;
    b_response = s_axi_bresp;
    r_response = s_axi_rresp;
    r_data = s_axi_rdata;

    // no transfer while a reset is asserted or the sweep runs
    if (axi_low_edges > RESET_DELAY || core_low_axi_edges > RESET_DELAY
        || (rst_core_n && core_reset_took && core_high_axi_edges <= SWEEP_CYCLES / 2)) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        report_error($sformatf("AXI ready %b%b%b (aw, w, ar) while a reset or the sweep runs: %0d edges of clk_axi since rst_axi_n %s, %0d since rst_core_n %s",
                               s_axi_awready, s_axi_wready, s_axi_arready,
                               rst_axi_n ? axi_high_edges : axi_low_edges, rst_axi_n ? "rose" : "fell",
                               rst_core_n ? core_high_axi_edges : core_low_axi_edges, rst_core_n ? "rose" : "fell"));
    end

    if (axi_low_edges > 0) begin
      if (axi_low_edges > RESET_DELAY && (s_axi_bvalid || s_axi_rvalid || irq))
        report_error($sformatf("AXI reset does not clear bvalid %b rvalid %b irq %b", s_axi_bvalid, s_axi_rvalid, irq));
      writes_outstanding = 0;
      reads_outstanding = 0;
      aw_held = 1'b0;
      w_held = 1'b0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      irq_check_due = 1'b0;
    end else if (axi_high_edges > RESET_DELAY) begin
      // responses only to requests, held until taken
      if (s_axi_bvalid && writes_outstanding == 0)
        report_error("B response with no write outstanding");
      if (s_axi_rvalid && reads_outstanding == 0)
        report_error("R response with no read outstanding");
      if (b_waiting && (!s_axi_bvalid || s_axi_bresp != b_waiting_response))
        report_error("B response changed before it was taken");
      if (r_waiting && (!s_axi_rvalid || s_axi_rresp != r_waiting_response || s_axi_rdata != r_waiting_data))
        report_error("R response changed before it was taken");
      b_waiting = s_axi_bvalid && !s_axi_bready;
      b_waiting_response = s_axi_bresp;
      r_waiting = s_axi_rvalid && !s_axi_rready;
      r_waiting_response = s_axi_rresp;
      r_waiting_data = s_axi_rdata;
      if (b_taken)
        writes_outstanding--;
      if (r_taken)
        reads_outstanding--;
      aw_held |= aw_taken;
      w_held |= w_taken;
      if (aw_held && w_held) begin
        writes_outstanding++;
        aw_held = 1'b0;
        w_held = 1'b0;
      end
      if (ar_taken)
        reads_outstanding++;

      // irq against IRQ_STATUS and IRQ_ENABLE
      if (axi_cycle > irq_enable_since && register_known[4] && register_value[4][0] == 1'b0 && irq)
        report_error("irq high while IRQ_ENABLE.FRAME_DONE is 0");
      if (irq_check_due && register_value[4][0] == 1'b1 && !irq)
        report_error("irq low while IRQ_STATUS and IRQ_ENABLE both read FRAME_DONE 1");
      irq_check_due = 1'b0;
    end
  end

  // AXI MASTER
  task automatic axi_tick();
    @(posedge clk_axi);
    @(negedge clk_core);
  endtask

  // Inputs change only at a clk_core falling edge, which is never a clk_axi edge.
  task automatic axi_align();
    if (clk_core)
      @(negedge clk_core);
  endtask

  // style 0 sends address and data together, 1 the address first, 2 the data first; style 3 also holds bready back
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           input int style, output logic [1:0] response, output longint wait_cycles);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int ticks = 0;
    longint accepted;
    longint answered = -1;
    axi_align();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_awvalid = (style != 2);
    s_axi_wvalid = (style != 1);
    s_axi_bready = (style != 3);
    response = 2'bxx;
    wait_cycles = 0;
    while (!(address_done && data_done)) begin
      axi_tick();
      if (aw_taken) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (address_done && !data_done)
        s_axi_wvalid = 1'b1;
      if (data_done && !address_done)
        s_axi_awvalid = 1'b1;
      if (++ticks > HANDSHAKE_LIMIT) begin
        report_error($sformatf("write to 0x%04h not accepted in %0d clk_axi cycles", address, HANDSHAKE_LIMIT));
        finish_bench();
      end
    end
    accepted = axi_cycle;
    ticks = 0;
    forever begin
      axi_tick();
      if (b_seen && answered < 0)
        answered = axi_cycle;
      if (b_taken)
        break;
      if (answered >= 0 && axi_cycle >= answered + 1)
        s_axi_bready = 1'b1;
      if (++ticks > HANDSHAKE_LIMIT) begin
        report_error($sformatf("write to 0x%04h got no response in %0d clk_axi cycles", address, HANDSHAKE_LIMIT));
        finish_bench();
      end
    end
    response = b_response;
    s_axi_bready = 1'b0;
    wait_cycles = 2 * (answered - accepted);
  endtask

  task automatic axi_read(input logic [15:0] address, input int style,
                          output logic [31:0] data, output logic [1:0] response, output longint wait_cycles);
    int ticks = 0;
    longint accepted;
    longint answered = -1;
    axi_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = (style != 3);
    forever begin
      axi_tick();
      if (ar_taken)
        break;
      if (++ticks > HANDSHAKE_LIMIT) begin
        report_error($sformatf("read of 0x%04h not accepted in %0d clk_axi cycles", address, HANDSHAKE_LIMIT));
        finish_bench();
      end
    end
    s_axi_arvalid = 1'b0;
    accepted = axi_cycle;
    ticks = 0;
    forever begin
      axi_tick();
      if (r_seen && answered < 0)
        answered = axi_cycle;
      if (r_taken)
        break;
      if (answered >= 0 && axi_cycle >= answered + 1)
        s_axi_rready = 1'b1;
      if (++ticks > HANDSHAKE_LIMIT) begin
        report_error($sformatf("read of 0x%04h got no response in %0d clk_axi cycles", address, HANDSHAKE_LIMIT));
        finish_bench();
      end
    end
    data = r_data;
    response = r_response;
    s_axi_rready = 1'b0;
    wait_cycles = 2 * (answered - accepted);
  endtask

  // Checks that follow from the register map alone, then updates the model.
  task automatic check_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             input logic [1:0] response, input longint wait_cycles);
    if (response != write_response(address))
      report_error($sformatf("write 0x%08h to 0x%04h: response %0d, the register map gives %0d",
                             data, address, response, write_response(address)));
    if ((is_curve(address) || is_state(address)) && wait_cycles > WINDOW_LIMIT)
      report_error($sformatf("write to 0x%04h took %0d clk_core cycles", address, wait_cycles));
    if (response == OKAY)
      register_write({address[15:2], 2'b00}, data, strobes);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] data, input logic [1:0] response,
                            input longint wait_cycles);
    logic [31:0] expected;
    logic [15:0] word = {address[15:2], 2'b00};
    if (response != read_response(word))
      report_error($sformatf("read of 0x%04h: response %0d, the register map gives %0d", address, response, read_response(word)));
    else if (response == SLVERR && data != 0)
      report_error($sformatf("read of unmapped 0x%04h returned 0x%08h, not 0", address, data));
    if ((is_curve(word) || is_state(word)) && wait_cycles > WINDOW_LIMIT)
      report_error($sformatf("read of 0x%04h took %0d clk_core cycles", address, wait_cycles));
    if (response == OKAY && named_bits(word) != 0 && (data & ~named_bits(word)) != 0)
      report_error($sformatf("read of 0x%04h returned 0x%08h with unnamed bits set", address, data));
    if (response == OKAY && register_read(word, expected) && data != expected)
      report_error($sformatf("read of 0x%04h returned 0x%08h, last written 0x%08h", address, data, expected));
    if (response == OKAY && word == 16'h0008 && data[0])
      ready_confirmed = 1'b1;
    if (response == OKAY && word == 16'h000C && data[0] && register_known[4] && register_value[4][0]
        && axi_cycle > irq_enable_since)
      irq_check_due = 1'b1;
  endtask

  task automatic checked_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               input int style, output logic [1:0] response);
    longint wait_cycles;
    // irq may follow a new IRQ_ENABLE before the response shows the write
    if (address[15:2] == 14'h4)
      irq_enable_since = 64'h7FFF_FFFF_FFFF_FFFF;
    axi_write(address, data, strobes, style, response, wait_cycles);
    if (address[15:2] == 14'h4)
      irq_enable_since = axi_cycle + 3;
    check_write(address, data, strobes, response, wait_cycles);
  endtask

  task automatic checked_read(input logic [15:0] address, input int style,
                              output logic [31:0] data, output logic [1:0] response);
    longint wait_cycles;
    axi_read(address, style, data, response, wait_cycles);
    check_read(address, data, response, wait_cycles);
  endtask

  // Both requests are presented in one cycle. The read is checked against the
  // register model before the write, because the read is served first.
  task automatic checked_read_write(input logic [15:0] read_address, input logic [15:0] write_address,
                                    input logic [31:0] write_data, input logic [3:0] strobes,
                                    output logic [31:0] data, output logic [1:0] response,
                                    output logic [1:0] write_result);
    longint read_wait, write_wait;
    if (write_address[15:2] == 14'h4)
      irq_enable_since = 64'h7FFF_FFFF_FFFF_FFFF;
    fork
      axi_read(read_address, 0, data, response, read_wait);
      axi_write(write_address, write_data, strobes, 0, write_result, write_wait);
    join
    if (write_address[15:2] == 14'h4)
      irq_enable_since = axi_cycle + 3;
    check_read(read_address, data, response, read_wait);
    check_write(write_address, write_data, strobes, write_result, write_wait);
  endtask

  // AXI THREAD
  real reset_command_time = -1.0;

  task automatic wait_resets();
    wait (core_reset_left == 0 && axi_reset_left == 0 && rst_core_n && rst_axi_n);
  endtask

  task automatic wait_trigger(input axi_command_t command, output bit reached);
    longint target = (command.frame < 0) ? 0 : ((longint'(command.frame + 1) << 16) | longint'(command.line));
    wait (progress >= target || pixel_done);
    reached = (progress >= target);
    if (!reached)
      report_error($sformatf("commands line %0d: line %0d of frame %0d never began",
                             command.source_line, command.line, command.frame));
  endtask

  // The access is presented at the clk_core falling edge after a clk_axi edge and the core reset starts
  // DELAY core cycles later, so the access is still at the core when the reset reaches it.
  task automatic reset_with_access(input axi_command_t command);
    logic [31:0] data = '0;
    logic [1:0] response;
    longint wait_cycles;
    int j = command.address[9:3];
    logic [31:0] bytes = byte_mask(command.mask[3:0]);
    @(posedge clk_axi);
    fork
      begin
        if (command.kind == RESET_READ)
          axi_read(command.address, 0, data, response, wait_cycles);
        else
          axi_write(command.address, command.data, command.mask[3:0], 0, response, wait_cycles);
      end
      begin
        repeat (command.delay) @(posedge clk_core);
        core_reset_left = (command.cycles > core_reset_left) ? command.cycles : core_reset_left;
      end
    join
    if (response != SLVERR || data != 0)
      report_error($sformatf("commands line %0d: %s of 0x%04h met by a core reset gave 0x%08h response %0d, expected 0 and SLVERR",
                             command.source_line, (command.kind == RESET_READ) ? "read" : "write", command.address,
                             data, response));
    // The staging register has taken the bytes, and whether the entry was written is left open.
    if (command.kind == RESET_WRITE && is_curve(command.address)) begin
      curve_staging[63:32] = (curve_staging[63:32] & ~bytes) | (command.data & bytes);
      curve_known[j] = 1'b0;
    end
  endtask

  task automatic axi_thread();
    bit reached;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] write_result;
    foreach (axi_commands[i]) begin
      axi_command_t command = axi_commands[i];
      int style = i % 4;
      wait_trigger(command, reached);
      if (!reached)
        continue;
      if (command.kind == RESET_CORE || command.kind == RESET_AXI) begin
        // Resets with one trigger start in one cycle.
        if (!clk_core || $realtime != reset_command_time)
          @(posedge clk_core);
        reset_command_time = $realtime;
        if (command.kind == RESET_CORE) begin
          core_reset_left = (command.cycles > core_reset_left) ? command.cycles : core_reset_left;
        end else begin
          axi_reset_left = (command.cycles > axi_reset_left) ? command.cycles : axi_reset_left;
          register_reset();
        end
        continue;
      end
      wait_resets();
      if (command.kind == RESET_READ || command.kind == RESET_WRITE) begin
        reset_with_access(command);
      end else if (command.kind == WRITE) begin
        checked_write(command.address, command.data, command.mask[3:0], style, response);
        if (response != command.response)
          report_error($sformatf("commands line %0d: write 0x%08h to 0x%04h answered %0d, expected %0d",
                                 command.source_line, command.data, command.address, response, command.response));
      end else if (command.kind == READ_WRITE) begin
        checked_read_write(command.address, command.write_address, command.write_data, command.write_strobes,
                           data, response, write_result);
        if (response != command.response || (data & command.mask) != command.data
            || write_result != command.write_expected)
          report_error($sformatf("commands line %0d: read of 0x%04h with write to 0x%04h gave 0x%08h response %0d and write response %0d, expected 0x%08h under mask 0x%08h response %0d and write response %0d",
                                 command.source_line, command.address, command.write_address, data, response,
                                 write_result, command.data, command.mask, command.response,
                                 command.write_expected));
      end else begin
        checked_read(command.address, style, data, response);
        if (response != command.response || (data & command.mask) != command.data)
          report_error($sformatf("commands line %0d: read of 0x%04h gave 0x%08h response %0d, expected 0x%08h under mask 0x%08h response %0d",
                                 command.source_line, command.address, data, response,
                                 command.data, command.mask, command.response));
      end
    end
  endtask

  task automatic wait_until_ready();
    logic [31:0] data;
    logic [1:0] response;
    for (int poll = 0; poll < READY_POLLS; poll++) begin
      checked_read(16'h0008, 0, data, response);
      if (response == OKAY && data[0])
        return;
    end
    report_error($sformatf("STATUS.READY still 0 after %0d reads", READY_POLLS));
    finish_bench();
  endtask

  // OUTPUT CHECKER

  // Every input cycle leaves an expected output in a ring, compared five cycles later. A slot's mode is
  // 0 for no check, 1 for valid and marks only and 2 for the whole beat.
  logic         slot_valid [8];
  logic         slot_frame [8];
  logic         slot_line [8];
  logic [119:0] slot_data [8];
  logic [1:0]   slot_mode [8];
  int           slot_frame_index [8];
  int           slot_x [8];
  int           slot_y [8];

  int           frame_index = -1;
  int           beat_x = 0;
  int           beat_y = 0;
  bit           in_frame = 1'b0;
  bit           frame_uncertain = 1'b0;    // started close to the sweep's end
  bit           frame_checked = 1'b0;
  int           core_low_edges = 0;
  int           core_high_edges = 0;
  bit           reset_acted = 1'b0;
  bit           threads_started = 1'b0;

  int           frame_width, frame_height, frame_rows, frame_columns, frame_offset;
  int           vertical_line = -1;
  int           vertical_gain [3][64];

  initial
    for (int s = 0; s < 8; s++)
      slot_mode[s] = 2'd0;

  function automatic int node_gain(input int n, input int c, input int j);
    return int'(node_gains[frame_offset + n * frame_columns + c][16 * j +: 16]);
  endfunction

  function automatic int interpolate(input int low, input int high, input int fraction);
    return (128 * low + (high - low) * fraction) >>> 7;
  endfunction

  function automatic void prepare_line(input int y);
    int n0, fv;
    if (y < 64) begin
      n0 = 0;
      fv = 0;
    end else begin
      n0 = (y - 64) >> 7;
      fv = (y - 64) % 128;
    end
    if (n0 >= frame_rows - 1) begin
      n0 = frame_rows - 1;
      fv = 0;
    end
    for (int c = 0; c < frame_columns; c++)
      for (int j = 0; j < 3; j++)
        vertical_gain[j][c] = interpolate(node_gain(n0, c, j), fv == 0 ? node_gain(n0, c, j) : node_gain(n0 + 1, c, j), fv);
    vertical_line = y;
  endfunction

  function automatic logic [119:0] corrected_beat(input logic [119:0] data, input int x, input int y);
    logic [119:0] beat;
    int px, c0, fh, gain, value;
    if (vertical_line != y)
      prepare_line(y);
    for (int k = 0; k < 4; k++) begin
      px = 4 * x + k;
      if (px < 64) begin
        c0 = 0;
        fh = 0;
      end else begin
        c0 = (px - 64) >> 7;
        fh = (px - 64) % 128;
      end
      if (c0 >= frame_columns - 1) begin
        c0 = frame_columns - 1;
        fh = 0;
      end
      for (int j = 0; j < 3; j++) begin
        gain = interpolate(vertical_gain[j][c0], fh == 0 ? vertical_gain[j][c0] : vertical_gain[j][c0 + 1], fh);
        value = (int'(data[30 * k + 10 * j +: 10]) * gain + 8192) >> 14;
        beat[30 * k + 10 * j +: 10] = (value > 1023) ? 10'd1023 : 10'(value);
      end
    end
    return beat;
  endfunction

  function automatic void start_frame();
    frame_index++;
    beat_x = 0;
    beat_y = 0;
    vertical_line = -1;
    if (frame_index >= expect_width.size()) begin
      if (frame_index == expect_width.size())
        report_error($sformatf("frame %0d has no entry in expect.txt", frame_index));
      in_frame = 1'b0;
      return;
    end
    frame_width = expect_width[frame_index];
    frame_height = expect_height[frame_index];
    frame_rows = (frame_height + 127) / 128;
    frame_columns = frame_width / 128;
    frame_offset = expect_offset[frame_index];
    frame_checked = expect_check[frame_index];
  endfunction

  function automatic void report_beat(input int s, input string what, input logic [119:0] expected);
    string text;
    bit found = 1'b0;
    text = $sformatf("MISMATCH frame %0d line %0d beat %0d: %s", slot_frame_index[s], slot_y[s], slot_x[s], what);
    if (what == "data") begin
      for (int k = 0; k < 4; k++)
        for (int j = 0; j < 3; j++)
          if (!found && po_data[30 * k + 10 * j +: 10] != expected[30 * k + 10 * j +: 10]) begin
            text = {text, $sformatf(" (pixel %0d color %0d expected %0d got %0d)", k, j,
                                    expected[30 * k + 10 * j +: 10], po_data[30 * k + 10 * j +: 10])};
            found = 1'b1;
          end
    end
    text = {text, $sformatf(", expected valid %b frame %b line %b data %030h, got valid %b frame %b line %b data %030h",
                            slot_valid[s], slot_frame[s], slot_line[s], expected, po_valid, po_frame, po_line, po_data)};
    report_error(text);
  endfunction

  always @(posedge clk_core) begin
    int s, old;
    core_cycle++;

    // core reset as seen at the ports
    if (rst_core_n) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      if (core_low_edges == 0)
        for (int back = 1; back < LATENCY; back++)
          slot_mode[(core_cycle - back) & 7] = 2'd0;
      core_low_edges++;
      core_high_edges = 0;
      in_frame = 1'b0;
      frame_uncertain = 1'b0;
      ready_confirmed = 1'b0;
      if (core_low_edges > RESET_DELAY)
        reset_acted = 1'b1;
    end

    // expected output of this input cycle
    s = core_cycle & 7;
    slot_valid[s] = pi_valid;
    slot_frame[s] = pi_valid && pi_frame;
    slot_line[s] = pi_valid && pi_line;
    slot_data[s] = '0;
    slot_frame_index[s] = frame_index;
    slot_x[s] = 0;
    slot_y[s] = 0;
    if (pi_valid) begin
      if (pi_frame) begin
        start_frame();
        in_frame = frame_index < expect_width.size() && (ready_confirmed || core_high_edges >= FRAME_AFTER_RESET);
        frame_uncertain = !in_frame && frame_index < expect_width.size();
      end else if (pi_line) begin
        beat_x = 0;
        beat_y = (beat_y < 8191) ? beat_y + 1 : 8191;
      end else begin
        beat_x = (beat_x < 2047) ? beat_x + 1 : 2047;
      end
      slot_frame_index[s] = frame_index;
      slot_x[s] = beat_x;
      slot_y[s] = beat_y;
      if (threads_started && first_input_cycle < 0)
        first_input_cycle = core_cycle;
    end
    if (!rst_core_n || core_high_edges < SETTLE_CYCLES || !reset_acted) begin
      slot_mode[s] = 2'd0;
    end else if (!pi_valid) begin
      slot_mode[s] = 2'd2;
    end else if (frame_uncertain) begin
      slot_mode[s] = 2'd1;
    end else if (!in_frame) begin
      slot_mode[s] = 2'd2;
      slot_data[s] = pi_data;
    end else if (!frame_checked) begin
      slot_mode[s] = 2'd1;
    end else begin
      slot_mode[s] = 2'd2;
      if (beat_x < frame_width / 4 && beat_y < frame_height)
        slot_data[s] = corrected_beat(pi_data, beat_x, beat_y);
      else
        slot_data[s] = pi_data;
    end

    // output of the input cycle five edges back
    old = (core_cycle - LATENCY) & 7;
    if (core_low_edges > RESET_DELAY || (reset_acted && core_high_edges > 0 && core_high_edges <= RESET_DELAY)) begin
      if (po_valid)
        report_error("po_valid high during a core reset");
    end
    if (reset_acted && !po_valid && po_data != 0)
      report_error($sformatf("po_data %030h while po_valid is low", po_data));
    if (po_valid) begin
      output_beats++;
      if (first_input_cycle >= 0 && first_output_cycle < 0)
        first_output_cycle = core_cycle;
    end
    if (core_cycle > LATENCY && slot_mode[old] != 0) begin
      if (po_valid !== slot_valid[old])
        report_beat(old, "valid", slot_data[old]);
      else if (po_valid && (po_frame !== slot_frame[old] || po_line !== slot_line[old]))
        report_beat(old, "marks", slot_data[old]);
      else if (po_valid && slot_mode[old] == 2 && po_data !== slot_data[old])
        report_beat(old, "data", slot_data[old]);
    end
    if (po_valid && slot_valid[old] && slot_frame_index[old] >= 0 && slot_frame_index[old] < frame_sustained.size()
        && slot_frame_index[old] < expect_check.size()
        && frame_sustained[slot_frame_index[old]] && expect_check[slot_frame_index[old]]) begin
      if (sustained_frame != slot_frame_index[old]) begin
        close_window();
        sustained_frame = slot_frame_index[old];
        sustained_first = core_cycle;
        sustained_base = output_beats - 1;
      end
      sustained_last = core_cycle;
      sustained_end = output_beats;
    end

    if (core_cycle >= cycle_limit) begin
      report_error($sformatf("watchdog: no verdict after %0d core cycles", cycle_limit));
      finish_bench();
    end
  end

  // MAIN

  // A run after the first starts as the bench does, with both domains reset. The curve table keeps its
  // entries, and the register model keeps them too.
  task automatic next_run();
    close_window();
    pixel_commands.delete();
    range_first.delete();
    range_last.delete();
    range_beats.delete();
    axi_commands.delete();
    frame_sustained.delete();
    expect_width.delete();
    expect_height.delete();
    expect_check.delete();
    expect_offset.delete();
    node_gains.delete();
    frame_index = -1;
    in_frame = 1'b0;
    frame_uncertain = 1'b0;
    progress = 0;
    pixel_done = 1'b0;
    axi_done = 1'b0;
    @(posedge clk_core);
    core_reset_left = 24;
    axi_reset_left = 24;
    register_reset();
  endtask

  initial begin
    string names[$];
    int from = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      report_error("no +test=NAME given");
      finish_bench();
    end
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";

    // +test=A,B plays the runs one after the other
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name.getc(i) == 8'h2C) begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end

    foreach (names[n]) begin
      if (n > 0)
        next_run();
      load_commands({case_folder, "/", names[n], "/commands.txt"});
      load_expected({case_folder, "/", names[n], "/expect.txt"});
      if (errors != 0)
        finish_bench();
      $display("run %s: %0d pixel commands, %0d AXI and reset commands, limit %0d core cycles",
               names[n], pixel_commands.size(), axi_commands.size(), cycle_limit);

      wait_resets();
      wait_until_ready();

      threads_started = 1'b1;
      fork
        pixel_thread();
        begin
          axi_thread();
          axi_done = 1'b1;
        end
      join
      wait_resets();
      repeat (2 * LATENCY + 4) @(negedge clk_core);
    end
    finish_bench();
  end

endmodule

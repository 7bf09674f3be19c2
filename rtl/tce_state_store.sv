// Eight state banks of the block grid with the solver, converter and AXI read ports.
module tce_state_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        init_busy,
  input  logic [7:0]  init_addr,

  input  logic        solver_read,           // own word of a block
  input  logic [10:0] solver_read_index,
  input  logic        solver_side_read,      // temperature of a south or north neighbour
  input  logic [10:0] solver_side_index,
  input  logic        solver_write,
  input  logic [10:0] solver_write_index,
  input  logic [63:0] solver_write_data,
  input  logic        owed,                  // blocks from solver_write_index to owed_end - 1
  input  logic [10:0] owed_end,
  input  logic        waiting_owed,          // blocks from waiting_base to waiting_end - 1
  input  logic [10:0] waiting_base,
  input  logic [10:0] waiting_end,
  output logic [63:0] solver_read_word,      // two cycles after solver_read
  output logic [15:0] solver_side_temp,      // two cycles after solver_side_read

  input  logic        conv_state_req,
  input  logic [10:0] conv_state_index,
  output logic        conv_state_gnt,
  output logic        conv_state_rvalid,
  output logic [15:0] conv_state_rtemp,

  input  logic        axi_state_req,
  input  logic [10:0] axi_state_index,
  output logic        axi_state_gnt,
  output logic        axi_state_rvalid,
  output logic [63:0] axi_state_rdata
);

  // BANK SELECTION
  logic [2:0] read_bank;
  logic [2:0] side_bank;
  logic [2:0] write_bank;
  logic [2:0] conv_bank;
  logic [2:0] axi_bank;
  logic [7:0] solver_banks;

  assign read_bank = solver_read_index[2:0];
  assign side_bank = solver_side_index[2:0];
  assign write_bank = solver_write_index[2:0];
  assign conv_bank = conv_state_index[2:0];
  assign axi_bank = axi_state_index[2:0];

  assign solver_banks = ({7'b0, solver_read} << read_bank)
                      | ({7'b0, solver_side_read} << side_bank)
                      | ({7'b0, solver_write} << write_bank);

  // GRANTS
  // The converter shares the return path of the solver's side read and the AXI bridge that
  // of its own read, so each is granted only in a cycle when that path is free. The AXI
  // bridge also gives way to a converter request for its bank, granted or not, which keeps
  // the grants parallel.
  logic ports_open;
  logic conv_owed;
  logic conv_free;
  logic axi_free;

  // A converter read of a block that the solver has yet to write for a completed row waits
  // for that write, so that a node row never takes a temperature from before the update.
  // The solver never waits for the converter, so the wait ends. Every bound is a register,
  // and the two ranges are compared side by side.
  logic running_hold;
  logic waiting_hold;

  assign running_hold = owed & (conv_state_index >= solver_write_index) & (conv_state_index < owed_end);
  assign waiting_hold = waiting_owed & (conv_state_index >= waiting_base) & (conv_state_index < waiting_end);
  assign conv_owed = running_hold | waiting_hold;

  assign ports_open = ~rst & ~init_busy;
  assign conv_free = ports_open & ~solver_side_read & ~solver_banks[conv_bank] & ~conv_owed;
  assign axi_free = ports_open & ~solver_read & ~solver_banks[axi_bank]
                  & ~(conv_state_req & (conv_bank == axi_bank));
  assign conv_state_gnt = conv_state_req & conv_free;
  assign axi_state_gnt = axi_state_req & axi_free;

  // BANKS
  logic [7:0]  bank_ce;
  logic [7:0]  bank_we;
  logic [7:0]  bank_addr [8];
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata [8];
  logic [7:0]  bank_read_done;    // read in the previous cycle
  logic [7:0]  capture_clk;
  logic [63:0] capture [8];

  assign bank_wdata = init_busy ? 64'd0 : solver_write_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic read_hit;
    logic side_hit;
    logic write_hit;
    logic conv_hit;
    logic axi_hit;

    assign read_hit = solver_read & (read_bank == bank);
    assign side_hit = solver_side_read & (side_bank == bank);
    assign write_hit = solver_write & (write_bank == bank);
    assign conv_hit = conv_state_gnt & (conv_bank == bank);
    assign axi_hit = axi_state_gnt & (axi_bank == bank);

    assign bank_ce[bank] = init_busy | read_hit | side_hit | write_hit | conv_hit | axi_hit;
    assign bank_we[bank] = init_busy | write_hit;

    // At most one source hits a bank in a cycle, so the address is an AND-OR select.
    assign bank_addr[bank] = ({8{init_busy}} & init_addr)
                           | ({8{read_hit}} & solver_read_index[10:3])
                           | ({8{side_hit}} & solver_side_index[10:3])
                           | ({8{write_hit}} & solver_write_index[10:3])
                           | ({8{conv_hit}} & conv_state_index[10:3])
                           | ({8{axi_hit}} & axi_state_index[10:3]);

    tce_sram_256x64 u_bank (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (bank_ce[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_addr[bank]),
      .wdata   (bank_wdata),
      .rdata   (bank_rdata[bank])
    );

    // Read capture runs on its own gate, opened in the cycle after a read of this bank.
    tce_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (bank_read_done[bank]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (capture_clk[bank])
    );

    logic [63:0] capture_word;

    always_ff @(posedge capture_clk[bank])
      capture_word <= bank_rdata[bank];

    assign capture[bank] = capture_word;
  end

  always_ff @(posedge clk)
    if (rst)
      bank_read_done <= 8'd0;
    else
      bank_read_done <= bank_ce & ~bank_we;

  // READ RETURN
  logic [2:0] word_bank_d1;    // solver own read or AXI read
  logic [2:0] word_bank_d2;
  logic [2:0] temp_bank_d1;    // solver side read or converter read
  logic [2:0] temp_bank_d2;
  logic       conv_gnt_d1;
  logic       axi_gnt_d1;

  always_ff @(posedge clk) begin
    word_bank_d1 <= solver_read ? read_bank : axi_bank;
    word_bank_d2 <= word_bank_d1;
    temp_bank_d1 <= solver_side_read ? side_bank : conv_bank;
    temp_bank_d2 <= temp_bank_d1;
  end

  always_ff @(posedge clk)
    if (rst) begin
      conv_gnt_d1 <= 1'b0;
      conv_state_rvalid <= 1'b0;
      axi_gnt_d1 <= 1'b0;
      axi_state_rvalid <= 1'b0;
    end else begin
      conv_gnt_d1 <= conv_state_gnt;
      conv_state_rvalid <= conv_gnt_d1;
      axi_gnt_d1 <= axi_state_gnt;
      axi_state_rvalid <= axi_gnt_d1;
    end

  assign solver_read_word = capture[word_bank_d2];
  assign axi_state_rdata = capture[word_bank_d2];
  assign solver_side_temp = capture[temp_bank_d2][63:48];
  assign conv_state_rtemp = capture[temp_bank_d2][63:48];

  // CHECKS

  // From a random start the synchronized reset can read low before the
  // reset has reached it, so the checks wait until it has been seen high.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      checking <= 1'b1;

  always_ff @(posedge clk)
    if (checking && !rst) begin
      assert (!(solver_read && solver_side_read && read_bank == side_bank));
      assert (!(solver_write && solver_read && write_bank == read_bank));
      assert (!(solver_write && solver_side_read && write_bank == side_bank));
      assert (!(init_busy && (solver_read || solver_side_read || solver_write)));
    end

endmodule

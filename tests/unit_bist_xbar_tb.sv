// =============================================================================
// unit_bist_xbar_tb.sv    Gated bank crossbar of release 2.2 against its rules
// =============================================================================

`timescale 1ns/1ps

module unit_bist_xbar_tb;
  import dsf_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam realtime PERIOD_NS  = 8.0;
  localparam int      CYCLES     = 20000;
  localparam int      RETURN_LAG = 4;       // request register to return register

  int seed;

  // ===========================================================================
  // Crossbar
  // ===========================================================================

  logic              clk                = 1'b0;
  logic              rst_n              = 1'b0;
  logic              readout_valid      = 1'b0;
  logic [2:0]        readout_bank       = '0;
  logic [9:0]        readout_address    = '0;
  logic [3:0]        readout_track      = '0;
  logic              outer_read         = 1'b0;
  logic [5:0]        outer_read_column  = '0;
  logic              outer_read_half    = 1'b0;
  logic              outer_write        = 1'b0;
  logic [5:0]        outer_write_column = '0;
  logic              outer_write_half   = 1'b0;
  logic [7:0][63:0]  outer_write_data   = '0;
  logic              fill_valid         = 1'b0;
  logic [2:0]        fill_bank          = '0;
  logic [9:0]        fill_address       = '0;
  logic [63:0]       fill_data          = '0;
  logic [7:0][63:0]  bank_read_data     = '0;
  logic [7:0]        bist_read          = '0;
  wire               fill_grant;
  wire  [7:0]        bank_menable;
  wire  [7:0]        bank_wenable;
  wire  [7:0]        bank_renable;
  wire  [7:0][9:0]   bank_address;
  wire  [7:0][63:0]  bank_write_data;
  wire  [7:0][63:0]  bank_read_q;
  wire  [7:0][63:0]  parity_return;
  wire  [63:0]       readout_word;
  wire  [15:0]       readout_load;

  bank_xbar dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .readout_valid      (readout_valid),
    .readout_bank       (readout_bank),
    .readout_address    (readout_address),
    .readout_track      (readout_track),
    .outer_read         (outer_read),
    .outer_read_column  (outer_read_column),
    .outer_read_half    (outer_read_half),
    .outer_write        (outer_write),
    .outer_write_column (outer_write_column),
    .outer_write_half   (outer_write_half),
    .outer_write_data   (outer_write_data),
    .fill_valid         (fill_valid),
    .fill_bank          (fill_bank),
    .fill_address       (fill_address),
    .fill_data          (fill_data),
    .fill_grant         (fill_grant),
    .bank_menable       (bank_menable),
    .bank_wenable       (bank_wenable),
    .bank_renable       (bank_renable),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data),
    .bist_read          (bist_read),
    .bank_read_q        (bank_read_q),
    .parity_return      (parity_return),
    .readout_word       (readout_word),
    .readout_load       (readout_load)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ===========================================================================
  // Random source and failures
  // ===========================================================================

  int unsigned random_state = 32'h1;
  int          failures     = 0;
  int          checks       = 0;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void check(bit ok, string message);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 12)
        $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // ===========================================================================
  // Expected bank requests
  // ===========================================================================

  // One bank's request as the rules of mallee-DSF specification, sections 4
  // and 5, give it: readout first, then the outer encoder on all banks, then
  // fill on its own bank.
  typedef struct packed {
    logic        menable;
    logic        wenable;
    logic        renable;
    logic [9:0]  address;
    logic [63:0] data;
  } request_t;

  function automatic request_t expected_request(int b);
    request_t   request;
    logic [5:0] column;
    logic       half;
    logic [2:0] parity_row;

    request = '0;
    if (readout_valid && readout_bank == 3'(b)) begin
      request.menable = 1'b1;
      request.renable = 1'b1;
      request.address = readout_address;
    end
    else if (outer_read || outer_write) begin
      column          = outer_write ? outer_write_column : outer_read_column;
      half            = outer_write ? outer_write_half : outer_read_half;
      parity_row      = 3'(b) - column[2:0];
      request.menable = 1'b1;
      request.wenable = outer_write;
      request.renable = outer_read;
      request.address = {half, PARITY_ROW_TOP, parity_row, column[5:3]};
      request.data    = outer_write_data[b];
    end
    else if (fill_valid && fill_bank == 3'(b)) begin
      request.menable = 1'b1;
      request.wenable = 1'b1;
      request.address = fill_address;
      request.data    = fill_data;
    end
    return request;
  endfunction

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Readout and the outer encoder never meet, and the outer encoder reads or
  // writes, never both, as their fixed slots ensure. Fill comes at any time.
  task automatic drive_cycle();
    int kind;

    kind               = random_next() % 10;
    readout_valid      = kind < 3;
    outer_read         = kind == 3 || kind == 4;
    outer_write        = kind == 5 || kind == 6;
    readout_bank       = 3'(random_next());
    readout_address    = 10'(random_next());
    readout_track      = 4'(random_next());
    outer_read_column  = 6'(random_next() % 58);
    outer_read_half    = 1'(random_next());
    outer_write_column = 6'(random_next() % 58);
    outer_write_half   = 1'(random_next());
    fill_valid         = random_next() % 10 < 6;
    fill_bank          = 3'(random_next());
    fill_address       = 10'(random_next());
    fill_data          = {random_next(), random_next()};
    for (int b = 0; b < BANKS; b++) begin
      outer_write_data[b] = {random_next(), random_next()};
      bank_read_data[b]   = {random_next(), random_next()};
      bist_read[b]        = random_next() % 8 == 0;
    end
  endtask

  // ===========================================================================
  // Read-data registers
  // ===========================================================================

  // Each bank's read-data register loads at the second edge after its
  // request register took a read, or after the engine's read enable was
  // high, and holds its word otherwise. The register has no reset, so it is
  // checked from its first load.
  bit          renable_held [BANKS];
  bit          load_enable  [BANKS];
  bit          read_known   [BANKS];
  logic [63:0] read_word    [BANKS];

  task automatic model_read_data(input request_t expected [BANKS]);
    for (int b = 0; b < BANKS; b++) begin
      if (load_enable[b]) begin
        read_word[b]  = bank_read_data[b];
        read_known[b] = 1'b1;
      end
      load_enable[b]  = renable_held[b] || bist_read[b];
      renable_held[b] = expected[b].renable;
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  request_t         requests [BANKS];
  logic [63:0]      readout_expected [$];
  logic [15:0]      load_expected    [$];
  logic [7:0][63:0] parity_expected  [$];
  bit               read_kind        [$];     // 1 for a readout, per cycle
  int               read_bank        [$];
  int               read_rotation    [$];
  bit               read_outer       [$];
  int               read_track       [$];
  logic [7:0][63:0] data_history     [$];
  int               readout_hits     = 0;
  int               fill_refusals    = 0;
  int               bist_reads       = 0;

  initial begin
    bit               grant;
    logic [7:0][63:0] parity;
    logic [63:0]      word;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (random_state == 0)
      random_state = 1;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk);
      drive_cycle();
      #(PERIOD_NS / 4.0);

      // Fill is granted unless readout reads its bank or the outer encoder
      // holds every bank
      grant = fill_valid && !(readout_valid && readout_bank == fill_bank) && !outer_read && !outer_write;
      check(fill_grant === grant, $sformatf("fill_grant %b, expected %b (fill bank %0d, readout %b bank %0d, outer %b%b)",
                                            fill_grant, grant, fill_bank, readout_valid, readout_bank, outer_read,
                                            outer_write));
      if (fill_valid && !grant)
        fill_refusals++;
      if (readout_valid)
        readout_hits++;
      bist_reads += $countones(bist_read);
      for (int b = 0; b < BANKS; b++)
        requests[b] = expected_request(b);
      read_kind.push_back(readout_valid);
      read_bank.push_back(int'(readout_bank));
      read_track.push_back(int'(readout_track));
      read_outer.push_back(outer_read);
      read_rotation.push_back(int'(outer_read_column[2:0]));
      data_history.push_back(bank_read_data);

      // Bank requests after the edge
      @(posedge clk);
      #(PERIOD_NS / 10.0);
      model_read_data(requests);
      for (int b = 0; b < BANKS; b++)
        if (read_known[b])
          check(bank_read_q[b] === read_word[b],
                $sformatf("bank %0d read-data register %h, expected %h", b, bank_read_q[b], read_word[b]));
      for (int b = 0; b < BANKS; b++) begin
        check(bank_menable[b] === requests[b].menable && bank_wenable[b] === requests[b].wenable
              && bank_renable[b] === requests[b].renable,
              $sformatf("bank %0d enables %b%b%b, expected %b%b%b", b, bank_menable[b], bank_wenable[b],
                        bank_renable[b], requests[b].menable, requests[b].wenable, requests[b].renable));
        if (requests[b].menable) begin
          check(bank_address[b] === requests[b].address,
                $sformatf("bank %0d address %h, expected %h", b, bank_address[b], requests[b].address));
          if (requests[b].wenable)
            check(bank_write_data[b] === requests[b].data,
                  $sformatf("bank %0d write data %h, expected %h", b, bank_write_data[b], requests[b].data));
        end
      end

      // Returns of the request made RETURN_LAG cycles ago, whose data left
      // the banks two cycles after it
      if (read_kind.size() > RETURN_LAG) begin
        void'(read_kind.pop_front());
        void'(read_bank.pop_front());
        void'(read_track.pop_front());
        void'(read_outer.pop_front());
        void'(read_rotation.pop_front());
        void'(data_history.pop_front());
      end
      if (read_kind.size() == RETURN_LAG && k >= RETURN_LAG) begin
        word   = read_kind[0] ? data_history[2][read_bank[0]] : 64'd0;
        parity = '0;
        if (read_outer[0])
          for (int j = 0; j < BANKS; j++)
            parity[j] = data_history[2][(j + read_rotation[0]) % BANKS];
        check(readout_word === word, $sformatf("readout word %h, expected %h", readout_word, word));
        check(readout_load === (read_kind[0] ? 16'd1 << read_track[0] : 16'd0),
              $sformatf("readout load %h for a readout %b of track %0d", readout_load, read_kind[0], read_track[0]));
        check(parity_return === parity, "parity return differs from the rotated bank data");
      end
    end

    $display("NOTE %0d cycles, %0d readout reads, %0d fill requests refused, %0d self-test reads, %0d checks",
             CYCLES, readout_hits, fill_refusals, bist_reads, checks);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule

// =============================================================================
// unit_trk_enc_tb.sv    Track encoder serving two tracks, against the reference
// =============================================================================

`timescale 1ns/1ps

module unit_trk_enc_tb;
  import dsf_ref_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int      TRACKS_PER_ENCODER = 2;
  localparam int      ROUND_CYCLES       = 64;
  localparam int      ROW_ROUNDS         = 60;
  localparam int      DATA_ROUNDS        = 58;
  localparam int      FIRST_ROUND        = 4;
  localparam int      ROW_COUNT          = ROWS_PER_TRACK;
  localparam realtime PERIOD_NS          = 10.0;

  // Encoder e reads in slots 8e and 8e+4 of each 64-cycle round, and each
  // word is fetched in the round before it is sent.
  int encoder;
  int lookahead;
  int seed;

  // ===========================================================================
  // Encoder
  // ===========================================================================

  logic                          clk          = 1'b0;
  logic                          rst_n        = 1'b0;
  logic                          scan_en      = 1'b0;
  logic [63:0]                   readout_word = '0;
  logic [TRACKS_PER_ENCODER-1:0] readout_load = '0;
  logic                          track_row    = 1'b0;
  logic                          track_data   = 1'b0;
  logic                          word_start   = 1'b0;
  logic                          byte_start   = 1'b0;
  logic                          byte_middle  = 1'b0;
  wire  [TRACKS_PER_ENCODER-1:0] track_bit;

  trk_enc #(
    .TRACKS       (TRACKS_PER_ENCODER)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .readout_word (readout_word),
    .readout_load (readout_load),
    .track_row    (track_row),
    .track_data   (track_data),
    .word_start   (word_start),
    .byte_start   (byte_start),
    .byte_middle  (byte_middle),
    .track_bit    (track_bit)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ===========================================================================
  // Data and expected bits
  // ===========================================================================

  longint unsigned words    [TRACKS_PER_ENCODER][$];
  bit              expected [TRACKS_PER_ENCODER][$];
  logic            received [TRACKS_PER_ENCODER][$];
  int unsigned     random_state = 32'h1;
  int              failures     = 0;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void prepare();
    track_row_t      row;
    longint unsigned track_words [$];

    for (int track = 0; track < TRACKS_PER_ENCODER; track++) begin
      for (int w = 0; w < ROW_COUNT * COLUMNS; w++)
        words[track].push_back({random_next(), random_next()});
      track_words = words[track];
      for (int r = 0; r < ROW_COUNT; r++) begin
        encode_row(track_words, r * COLUMNS, row);
        for (int b = 0; b < ROW_BITS; b++)
          expected[track].push_back(row[b / 8][7 - b % 8]);
      end
    end
  endfunction

  // ===========================================================================
  // Timing and readout slots
  // ===========================================================================

  // Inputs for cycle k are set up after the edge before it
  task automatic drive_cycle(int k);
    int round;
    int phase;
    int row_round;
    int target;
    bit in_row;

    round     = k / ROUND_CYCLES - FIRST_ROUND;
    phase     = k % ROUND_CYCLES;
    in_row    = round >= 0 && round < ROW_COUNT * ROW_ROUNDS;
    row_round = in_row ? round % ROW_ROUNDS : 0;

    track_row    = in_row;
    track_data   = in_row && row_round < DATA_ROUNDS;
    word_start   = in_row && phase == 0;
    byte_start   = in_row && phase % 8 == 0;
    byte_middle  = in_row && phase % 8 == 4;
    readout_load = '0;
    readout_word = {random_next(), random_next()};

    for (int track = 0; track < TRACKS_PER_ENCODER; track++) begin
      target = round + lookahead;
      if (phase == 8 * encoder + 4 * track && target >= 0 && target < ROW_COUNT * ROW_ROUNDS
          && target % ROW_ROUNDS < DATA_ROUNDS) begin
        readout_load[track] = 1'b1;
        readout_word        = words[track][(target / ROW_ROUNDS) * COLUMNS + target % ROW_ROUNDS];
      end
    end
  endtask

  // ===========================================================================
  // Comparison
  // ===========================================================================

  // The encoder's latency is its own, so the offset of the stream is taken
  // from the data bytes of the first row; every bit is then compared at that
  // offset, and the track must hold 0 outside its rows.
  function automatic void compare(int track);
    int offset;
    int errors;
    int shown;
    int data_bits;

    data_bits = 8 * ROW_DATA_BYTES;
    offset    = -1;
    for (int candidate = 0; candidate + expected[track].size() <= received[track].size() && offset < 0;
         candidate++) begin
      errors = 0;
      for (int b = 0; b < data_bits && errors == 0; b++)
        if (received[track][candidate + b] !== expected[track][b])
          errors++;
      if (errors == 0)
        offset = candidate;
    end
    if (offset < 0) begin
      failures++;
      $display("ERROR track %0d: the data bytes of the first row appear at no offset", track);
      return;
    end

    errors = 0;
    for (int b = 0; b < expected[track].size(); b++)
      if (received[track][offset + b] !== expected[track][b]) begin
        errors++;
        if (errors <= 8)
          $display("ERROR track %0d: row %0d byte %0d bit %0d expected %b got %b", track, b / ROW_BITS,
                   (b % ROW_BITS) / 8, 7 - b % 8, expected[track][b], received[track][offset + b]);
      end
    if (errors > 0) begin
      failures++;
      $display("ERROR track %0d: %0d of %0d bits differ", track, errors, expected[track].size());
    end

    shown = 0;
    for (int k = 0; k < received[track].size(); k++)
      if ((k < offset || k >= offset + expected[track].size()) && received[track][k] !== 1'b0) begin
        if (shown == 0)
          failures++;
        if (shown < 4)
          $display("ERROR track %0d: bit %b in cycle %0d, outside its rows", track, received[track][k], k);
        shown++;
      end
    $display("NOTE track %0d: first bit %0d cycles after the first round, %0d of %0d bits as expected",
             track, offset - FIRST_ROUND * ROUND_CYCLES, expected[track].size() - errors, expected[track].size());
  endfunction

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    int total;

    if (!$value$plusargs("encoder=%d", encoder))
      encoder = 7;
    if (!$value$plusargs("lookahead=%d", lookahead))
      lookahead = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545F491 ^ seed;
    prepare();

    // Reset
    repeat (4) @(posedge clk);
    #1.0;
    rst_n = 1'b1;

    // Three rows on each track, back to back
    total = (FIRST_ROUND + ROW_COUNT * ROW_ROUNDS + 4) * ROUND_CYCLES;
    for (int k = 0; k < total; k++) begin
      drive_cycle(k);
      @(posedge clk);
      for (int track = 0; track < TRACKS_PER_ENCODER; track++)
        received[track].push_back(track_bit[track]);
      #1.0;
    end

    for (int track = 0; track < TRACKS_PER_ENCODER; track++)
      compare(track);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $error("BENCH FAIL: %0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0e6);
    $error("BENCH FAIL: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
